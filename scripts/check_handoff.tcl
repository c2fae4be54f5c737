set_thread_count 4

set level $::env(LEVEL)
set mode $::env(MODE)
set variant full
if {[info exists ::env(NETLIST)]} {
  set variant $::env(NETLIST)
}
if {$variant ni {full logic}} {
  error "NETLIST must be full or logic, not $variant"
}
set folder $::env(HANDOFF)/$level
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set physical {sky130_[a-z]+_sc_hd__(fill|decap|lpflow_decapkapwr|tap|tapvgnd2?|tapvpwrvgnd|diode|fakediode)_[0-9]+}
set failures 0

proc fail {name message} {
  puts "FAIL $name: $message"
  incr ::failures
}

# The warnings, errors and unmatched names that a command prints, less those
# that match allowed.
proc complaints {command {allowed {^$}}} {
  set failed [tee -variable output [list catch $command ::command_error]]
  set found {}
  foreach line [split $output \n] {
    if {([regexp {^\s*(\[(WARNING|ERROR|CRITICAL)|(Warning|Error):)} $line] || [regexp -nocase {not found} $line])
        && ![regexp $allowed $line]} {
      lappend found [string trim $line]
    }
  }
  if {$failed && ![llength $found]} {
    lappend found $::command_error
  }
  return $found
}

proc read_view {name command {allowed {^$}}} {
  set found [complaints $command $allowed]
  if {![llength $found]} {
    return 1
  }
  foreach line [lrange $found 0 4] {
    puts "FAIL $name: $line"
  }
  if {[llength $found] > 5} {
    puts "FAIL $name: [expr {[llength $found] - 5}] more"
  }
  incr ::failures
  return 0
}

# Pin or port names, buses left out
proc bit_names {pins} {
  set names {}
  foreach pin $pins {
    if {![$pin is_bus]} {
      lappend names [get_name $pin]
    }
  }
  return [lsort $names]
}

# LEF
foreach lef [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef] {
  read_view [file tail $lef] [list read_lef $lef]
}
if {$level eq "csv_top"} {
  read_view $sram.lef [list read_lef $sram_kit/lef/$sram.lef]
  read_view csv_sector.lef [list read_lef $::env(HANDOFF)/csv_sector/csv_sector.lef]
}
read_view $level.lef [list read_lef $folder/$level.lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || ![$master isBlock]} {
  fail $level.lef "no block macro $level"
  puts "FAIL hand-off of $level: no LEF of the level"
  exit 1
}
set lef_pins {}
set lef_signals {}
foreach mterm [$master getMTerms] {
  lappend lef_pins [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_signals [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
set lef_signals [lsort $lef_signals]
puts [format "PASS %s.lef: block %s, %.2f x %.2f um, %d pins" $level $level \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $lef_pins]]

# LIBERTY
# The SRAM has a typical view only, which serves every corner. Reading it
# once for each corner warns that the library exists already.
define_corners {*}$corners
foreach corner $corners {
  read_view sky130_fd_sc_hd__$corner.lib [list read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib]
  if {$level eq "csv_top"} {
    read_view ${sram}_TT_1p8V_25C.lib [list read_liberty -corner $corner $sram_kit/lib/${sram}_TT_1p8V_25C.lib] \
      "STA-1140\\\].* library ${sram}_TT_1p8V_25C_lib already exists"
    read_view csv_sector_$corner.lib [list read_liberty -corner $corner $::env(HANDOFF)/csv_sector/csv_sector_$corner.lib]
  }
  set name ${level}_$corner.lib
  if {![read_view $name [list read_liberty -corner $corner $folder/$name]]} {
    continue
  }
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {![llength $cell]} {
    fail $name "no cell $level in library ${level}_$corner"
    continue
  }
  set lib_pins [bit_names [get_lib_pins -of_objects $cell]]
  if {$lib_pins ne $lef_pins} {
    fail $name "pins differ from the LEF's"
    continue
  }
  puts "PASS $name: cell $level, [llength $lib_pins] pins as in the LEF"
}

# NETLIST
# The PDK's Liberty has no fill and tap cells, so the full netlist warns once
# for each of their masters.
set netlist [expr {$variant eq "full" ? "$level.v" : "$level.logic.v"}]
if {![read_view $netlist [list read_verilog $folder/$netlist]]
    || ![read_view $netlist [list link_design $level] "ORD-2011\\\] LEF master $physical has no liberty cell"]} {
  puts "FAIL hand-off of $level: the $variant netlist does not link"
  exit 1
}
set instances [[ord::get_db_block] getInsts]
set removable 0
foreach inst $instances {
  if {[regexp "^$physical\$" [[$inst getMaster] getName]]} {
    incr removable
  }
}
if {[bit_names [get_ports *]] ne $lef_signals} {
  fail $netlist "ports differ from the LEF's signal pins"
} elseif {$variant ne "full" && $removable} {
  fail $netlist "$removable physical-only cells left"
} else {
  puts "PASS $netlist: linked, [llength $instances] instances ($removable physical-only), ports as in the LEF"
}

# PARASITICS
# Each file is read under its own name, so that its annotation is reported
# alone. The timer does not use named parasitics, and no timing is run here.
# A driver without loads has no wire to extract.
if {$variant eq "full"} {
  foreach corner $corners {
    set name ${level}_$corner.spef
    if {![read_view $name [list read_spef -name $corner -corner $corner $folder/$name]]} {
      continue
    }
    tee -quiet -variable report [list report_parasitic_annotation -name $corner -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers.} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers.} $report -> partial]} {
      fail $name "no annotation report"
      continue
    }
    set missing {}
    set section {}
    foreach line [split $report \n] {
      if {[regexp {^Found} $line]} {
        set section $line
        continue
      }
      set driver [string trim $line]
      if {$driver eq ""} {
        continue
      }
      if {[string match "*partially*" $section]} {
        lappend missing $driver
        continue
      }
      set pin [get_pins -quiet $driver]
      if {![llength $pin]} {
        set pin [get_ports -quiet $driver]
      }
      if {![llength $pin]} {
        lappend missing $driver
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {{} NULL}} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend missing $driver
      }
    }
    if {[llength $missing]} {
      fail $name "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
      continue
    }
    puts "PASS $name: every loaded net annotated ($unannotated drivers without loads)"
  }
}

# CONSTRAINTS
# Every name must match, and the file must stand alone.
set name $level.$mode.sdc
if {[catch {open $folder/$name} source]} {
  fail $name $source
} else {
  set text [read $source]
  close $source
  if {[regexp -line {^\s*source\s} $text]} {
    fail $name "sources another file"
  } elseif {[read_view $name [list read_sdc $folder/$name]]} {
    puts "PASS $name: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]], every name matched"
  }
}

if {$failures} {
  puts "FAIL hand-off of $level: $failures views refused, $variant netlist, $mode"
  exit 1
}
puts "PASS hand-off of $level: $variant netlist, $mode"
