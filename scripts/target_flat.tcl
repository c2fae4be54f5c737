set corner $::env(CORNER)
set mode $::env(MODE)
set results build/signoff
if {[info exists ::env(SIGNOFF_RESULTS)]} {
  set results $::env(SIGNOFF_RESULTS)
}
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8

# LIMITS
# The specification's targets, in ns, and no driver without its parasitics. A
# limits file given in LIMITS may change them.
set limit(setup_wns) 0.0
set limit(setup_tns) 0.0
set limit(hold_wns) 0.0
set limit(hold_tns) 0.0
set limit(insertion) 6.0
set limit(skew) 0.8
set limit(incomplete_drivers) 0
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
}

set failures 0
proc result {name ok detail} {
  global failures corner mode
  if {$ok} {
    puts "PASS $name $mode $corner: $detail"
  } else {
    puts "FAIL $name $mode $corner: $detail"
    incr failures
  }
}

# Anything that stops the session before the last figure is a failure.
proc stop {message} {
  global corner mode
  puts "FAIL flat $mode $corner: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  return $path
}

set cell_lib [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
set sram_lib [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_cell}_TT_1p8V_25C.lib]
set sector_netlist [need $results/csv_sector/layout/final.v]
set top_netlist [need $results/csv_top/layout/final.v]
set spef [need $::env(SPEF)]
set sdc_files [list [need constraints/csv_top.$mode.sdc]]
if {[info exists ::env(EXTRA_SDC)]} {
  lappend sdc_files [need $::env(EXTRA_SDC)]
}

proc names {objects} {
  return [lsort [lmap object $objects {get_full_name $object}]]
}

if {[catch {

# NETLISTS AND PARASITICS
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $sector_netlist
read_verilog $top_netlist
link_design csv_top

set sectors [names [get_cells -filter "ref_name == csv_sector" *]]
set maps [names [get_cells -hierarchical -filter "ref_name == $sram_cell" *]]
if {[llength $sectors] != 4 || [llength $maps] != 4} {
  stop "expected 4 partitions and 4 map macros, found [llength $sectors] and [llength $maps]"
}
read_spef $spef
puts "NOTE netlists $top_netlist with $sector_netlist for [join $sectors {, }]"
puts "NOTE parasitics $spef, joined from both levels"

# Every driver that has loads must see its whole wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially unannotated} $annotation -> partial
result annotation [expr {[llength $missing] <= $limit(incomplete_drivers)}] \
  "[llength $missing] drivers with loads lack parasitics or part of them ($unannotated unannotated, $partial partly annotated in all), limit $limit(incomplete_drivers), first [lrange $missing 0 4]"
foreach name $missing {
  puts "  incomplete parasitics at $name"
}

# CONSTRAINTS
# Clock-path slew limits are taken from the SDC as it is read, so that a limit
# set in one mode only is measured in that mode only.
set clock_slew_limits {}
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}] 0]
    set objects [lindex $args end]
    lappend ::clock_slew_limits [list $value [names [get_clocks $objects]]]
  }
  uplevel 1 [list sdc_max_transition {*}$args]
}
set ::clock_tree_built 1
foreach file $sdc_files {
  source $file
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SRAM view is typical only, so its cells are derated by 10%, the rest by 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_cell]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_cell]
puts "NOTE constraints [join $sdc_files {, }], propagated clocks, 5% OCV, 10% on $sram_cell"
puts "NOTE figures on paths through $sram_cell rest on its typical-only Liberty and are estimates"

# SETUP AND HOLD
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
result setup_wns [expr {$setup_wns >= $limit(setup_wns)}] [format "%.3f ns, limit >= %.3f ns" $setup_wns $limit(setup_wns)]
result setup_tns [expr {$setup_tns >= $limit(setup_tns)}] [format "%.3f ns, limit >= %.3f ns" $setup_tns $limit(setup_tns)]
result hold_wns [expr {$hold_wns >= $limit(hold_wns)}] [format "%.3f ns, limit >= %.3f ns" $hold_wns $limit(hold_wns)]
result hold_tns [expr {$hold_tns >= $limit(hold_tns)}] [format "%.3f ns, limit >= %.3f ns" $hold_tns $limit(hold_tns)]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

# CLOCK ARRIVAL
# Early and late arrival of the rising source edge at a pin, in ns, for each
# clock that reaches it uninverted.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock path_corner edge
      if {$edge eq "rise"} {
        dict set found $clock $side [expr {$time * 1e9}]
      }
    }
  }
  return $found
}

set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [$pin instance]] in $maps} {
    continue
  }
  set name [get_full_name $pin]
  set group top
  foreach sector $sectors {
    if {[string first $sector/ $name] == 0} {
      set group $sector
    }
  }
  set found [arrivals $pin]
  if {![dict size $found]} {
    lappend unclocked $name
    continue
  }
  lappend sinks [list $name $group $found]
}
foreach map $maps {
  set pin [get_pins $map/clk0]
  set found [arrivals $pin]
  if {![dict size $found]} {
    stop "no clock reaches $map/clk0"
  }
  lappend sinks [list $map/clk0 $map/clk0 $found]
}
puts "NOTE [llength $sinks] clock pins measured, [llength $unclocked] register clock pins reached by no clock [lrange $unclocked 0 4]"

# INSERTION DELAY
# Insertion is the late arrival, against the specification's limit. Skew is
# taken on the arrival midway between early and late, as OCV is budgeted apart.
set table {}
foreach sink $sinks {
  lassign $sink name group found
  dict for {clock times} $found {
    dict lappend table [list $group $clock] [dict get $times max]
  }
}
puts [format "NOTE insertion %-30s %-5s %6s %8s %8s %8s" group clock pins min mean max]
foreach key [lsort -index 0 [dict keys $table]] {
  set values [dict get $table $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "NOTE insertion %-30s %-5s %6d %8.3f %8.3f %8.3f" {*}$key [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
set worst_pin ""
set worst 0.0
foreach sink $sinks {
  lassign $sink name group found
  dict for {clock times} $found {
    if {$worst_pin eq "" || [dict get $times max] > $worst} {
      set worst [dict get $times max]
      set worst_pin $name
    }
  }
}
result insertion [expr {$worst <= $limit(insertion)}] \
  [format "%.3f ns at %s, limit %.3f ns" $worst $worst_pin $limit(insertion)]

# SKEW
foreach clock [names [all_clocks]] {
  set early ""
  set late ""
  foreach sink $sinks {
    lassign $sink name group found
    if {![dict exists $found $clock]} {
      continue
    }
    set times [dict get $found $clock]
    set arrival [expr {([dict get $times min] + [dict get $times max]) / 2}]
    if {$early eq "" || $arrival < [lindex $early 0]} {
      set early [list $arrival $name]
    }
    if {$late eq "" || $arrival > [lindex $late 0]} {
      set late [list $arrival $name]
    }
  }
  if {$early eq ""} {
    stop "clock $clock reaches no register or map clock pin"
  }
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  result skew_$clock [expr {$skew <= $limit(skew)}] [format "%.3f ns, %s at %.3f ns to %s at %.3f ns, limit %.3f ns" \
    $skew [lindex $early 1] [lindex $early 0] [lindex $late 1] [lindex $late 0] $limit(skew)]
}

# CLOCK-PATH SLEW
if {![llength $clock_slew_limits]} {
  puts "NOTE clock_slew $mode $corner: the constraints set no clock-path slew limit (set_max_transition -clock_path), nothing measured"
} else {
  foreach entry $clock_slew_limits {
    lassign $entry value clocks
    set worst ""
    set over 0
    set measured 0
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin] || [get_property $pin direction] eq "internal"} {
        continue
      }
      set match 0
      foreach pin_clock [names [get_property $pin clocks]] {
        if {$pin_clock in $clocks} {
          set match 1
        }
      }
      if {!$match} {
        continue
      }
      set slew [get_property $pin slew_max]
      incr measured
      if {$slew > $value} {
        incr over
      }
      if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
    if {!$measured} {
      stop "no clock-tree pin of [join $clocks {, }] was found"
    }
    result clock_slew [expr {$over == 0}] [format "%s: %d of %d clock-tree pins over, worst %.3f ns at %s, limit %.3f ns" \
      [join $clocks {, }] $over $measured [lindex $worst 0] [lindex $worst 1] $value]
  }
}

} message]} {
  stop $message
}

if {$failures} {
  puts "FAIL flat $mode $corner: $failures targets missed"
  exit 1
}
puts "PASS flat $mode $corner: every target met"
exit 0
