set_thread_count 8

set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# The top reads the partition's views from the routed partition; CI points it
# at views of the placed partition instead.
set sector_views build/csv_sector
if {[info exists ::env(SECTOR_VIEWS)]} {
  set sector_views $::env(SECTOR_VIEWS)
}
source flow/$level/settings.tcl
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
}

# Timing and placement stages work at the slow corner unless told otherwise.
set corner ss_100C_1v60
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# Delay cells are kept for hold repair once the clock tree is built.
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}

proc read_libraries {} {
  global level cell_libs corner sram sector_views
  read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
  if {$level eq "csv_top"} {
    read_liberty build/csv_top/sram/${sram}_TT_1p8V_25C.lib
    read_liberty $sector_views/csv_sector_$corner.lib
  }
}

proc load_netlist {} {
  global level platform sram sector_views
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  if {$level eq "csv_top"} {
    read_lef build/csv_top/sram/$sram.lef
    read_lef $sector_views/csv_sector.lef
  }
  read_libraries
  read_verilog build/$level/synth.v
  link_design $level
}

# Liberty comes first, so that the database links to it.
proc load_db {name} {
  global build
  read_libraries
  read_db $build/$name
}

proc save_db {name} {
  global build
  write_db $build/$name
}

# A constraint that matches no object is an error, not a warning.
proc read_constraints {mode} {
  global level
  tee -variable ::sdc_messages [list read_sdc constraints/$level.$mode.sdc]
  set messages $::sdc_messages
  set missing [regexp -all -line -inline {^.*not found.*$} $messages]
  if {[llength $missing]} {
    error "constraints/$level.$mode.sdc names objects that do not exist:\n[join $missing \n]"
  }
}

proc set_parasitics {} {
  global platform min_layer max_layer clock_min_layer
  source $platform/setRC.tcl
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
}

# Scan twin of a flop master, or "" for any other cell.
proc scan_twin {master} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "[$master getName] has no scan twin"
  }
  return $twin
}

proc area_um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}

# Supply pins left without a net, as INSTANCE/PIN.
proc open_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $open
}

# Pins in the given order, evenly spread between lo and hi (um) along one die
# edge, each on the nearest free track of the layer.
proc spread_pins {names side layer lo hi} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [expr {[$tech_layer getWidth] / 1000.0}]
  if {$side in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
    set size [list 1.0 $width]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set size [list $width 1.0]
  }
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($hi - $lo) / ($count - 1) : 0.0}]
  set last -1
  set index 0
  foreach name $names {
    set along [expr {round(($lo + $index * $pitch) * 1000)}]
    set track [expr {max($last + 1, round(double($along - $origin) / $step))}]
    set along [expr {($origin + $track * $step) / 1000.0}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / 1000.0}] $along] }
      east  { set location [list [expr {[$die xMax] / 1000.0}] $along] }
      south { set location [list $along [expr {[$die yMin] / 1000.0}]] }
      north { set location [list $along [expr {[$die yMax] / 1000.0}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set last $track
    incr index
  }
}

# Port names that match any of the patterns, in pattern order and bit order.
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc report_file {name} {
  global build
  file mkdir $build/reports
  return $build/reports/$name
}

# Slow and fast corners in one session, for the stages that repair hold.
proc load_db_corners {name} {
  global level cell_libs sram build sector_views
  define_corners slow fast
  foreach corner {slow fast} library {ss_100C_1v60 ff_n40C_1v95} {
    read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$library.lib
    if {$level eq "csv_top"} {
      read_liberty -corner $corner build/csv_top/sram/${sram}_TT_1p8V_25C.lib
      read_liberty -corner $corner $sector_views/csv_sector_$library.lib
    }
  }
  read_db $build/$name
}

# Clock arrival at a pin in ns, midway between early and late, at one corner.
proc clock_arrival {pin_name {corner slow}} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    return [expr {[dict get $corners $corner] * 1e9}]
  }
  error "no clock reaches $pin_name"
}

# Delay cells go in ahead of a pin until the clock arrives there within 0.1 ns
# of the target. The measure is a command that returns ns. A cell that
# overshoots is swapped for the next smaller one, or taken out again.
proc pad_clock {pin_name measure target location} {
  set cells {
    sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
  }
  set added 0
  while {1} {
    estimate_parasitics -placement
    set missing [expr {$target - [{*}$measure]}]
    if {$missing < 0.1} {
      return $added
    }
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell [lindex $cells 0] -net $net -load_pins $pin -location $location \
      -buffer_name clock_delay -net_name clock_delay
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [get_cells -of_objects $driver]
    foreach cell $cells {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      estimate_parasitics -placement
      if {[{*}$measure] < $target + 0.1} {
        break
      }
    }
    if {[{*}$measure] >= $target + 0.1} {
      remove_buffers [get_full_name $inst]
      return $added
    }
    incr added
    if {$added > 20} {
      error "the clock at $pin_name is still $missing ns early after 20 delay cells"
    }
  }
}

# Standard-cell area in um2, macros left out.
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + [area_um2 $master]}]
    }
  }
  return $area
}

# PORT BUFFERS AT THEIR PINS
# Global placement pulls a port buffer toward its loads, and the wire between
# pin and buffer is then driven from outside the level, where no repair can
# reach it. Each port's buffer goes back beside its pin, inside the core, and
# the next detailed placement legalizes it.
proc pull_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match sky130_fd_sc_hd__buf_* [$master getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Antenna repair on a routed database, in passes of one: each pass adds
# diodes and then jumpers, and the checker counts the new diodes at once.
# Further passes mend nets that the first left short of the rule, but a net
# that a diode cannot mend gets more diodes in every pass (the top's second
# round once put 74 in for two or three nets): the passes stop as soon as one
# leaves as many violations as before it.
proc repair_antennas_passes {{passes 5}} {
  set count [check_antennas]
  for {set pass 0} {$pass < $passes && $count > 0} {incr pass} {
    repair_antennas -iterations 1 -ratio_margin 30
    set left [check_antennas]
    if {$left >= $count} {
      break
    }
    set count $left
  }
}
