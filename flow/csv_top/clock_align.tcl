# CLOCK ALIGNMENT AND PARTITION OUTPUT HOLD AT THE TOP
# Procedures for the top's global-route stage (route_repair_hook.tcl, on
# global-route parasitics) and ECO stage (eco_hook.tcl, on the extracted
# layout). Both write to ::report.
#
# The tree was balanced on placement parasitics. Once extracted, the top's own
# register groups spread 0.62 ns at ss (4.34 to 4.96 ns): the groups behind
# the u_regs clock gate come 0.3 ns early and some u_crossbar groups, whose
# chains of clkbuf_2 delay cells were sized on the estimate, 0.3 ns late; and
# the partition pins come 0.23 to 0.35 ns after the pins' due time T - I, with
# T the mean arrival at the top's registers and I the partition's own mean
# insertion (record "Closure pass"). Aligning whole branches by added delay
# cannot narrow the registers' own spread and lifts every insertion, so this
# step works at the level of the groups and of the branches, both ways:
#   1. a register group (the registers on one clock net) whose mean lies more
#      than $window from T loses a delay cell of its own chain when it is
#      late, or gets delay cells ahead of its buffer when it is early;
#   2. each branch (the partitions, the top's clk registers, the map macros,
#      the aclk registers) loses delay cells between the clock port and its
#      root buffer when its pins are late against their due time, or gets
#      delay there when early.
# A delay cell goes only where it brings the group nearer its due time. All
# figures are at the slow corner, midway between early and late arrival.


source flow/eco_clock.tcl

set channel [open build/csv_sector/csv_sector_ss_100C_1v60.insertion]
lassign [read $channel] sector_mean sector_min sector_max
close $channel

# Half width of the band around T that a register group may lie in, in ns.
set window 0.2

# The top's register clock pins of one clock, by the net that clocks them.
proc register_groups {clock} {
  set groups [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  return $groups
}

# T: the mean arrival over the top's clk registers.
proc top_mean {} {
  set times {}
  dict for {net pins} [register_groups clk] {
    foreach pin $pins {
      lappend times [clock_arrival $pin slow]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The delay cell that drives the input of a cell, if it is a clock delay cell
# of this flow that drives nothing else: its name, else "".
proc delay_cell_ahead {inst_name pattern} {
  set input [get_pins $inst_name/A]
  set net [get_nets -of_objects $input]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![string match $pattern [get_full_name $cell]]} {
    return ""
  }
  set kind [get_property $cell ref_name]
  if {![regexp {^sky130_fd_sc_hd__(clkbuf_[12]|dlygate4sd[0-9]_1|clkdlybuf4s[0-9]+_1)$} $kind]} {
    return ""
  }
  return [get_full_name $cell]
}

# Takes a one-input, one-output delay cell out: its load pins move to its
# input net, and the cell and its output net go.
proc remove_delay_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  foreach iterm $loads {
    $iterm connect $input_net
  }
}

# Takes delay cells out ahead of a cell while that brings the measure nearer
# the target: a cell of delay d goes when the measure lies more than d/2 after
# the target. Returns the number of cells taken out.
proc unpad {inst_name pattern measure target} {
  set removed 0
  while {[set cell [delay_cell_ahead $inst_name $pattern]] ne ""} {
    set delay [expr {[clock_arrival $inst_name/A slow] - [clock_arrival $cell/A slow]}]
    set late [expr {[{*}$measure] - $target}]
    if {$late < $delay / 2.0 || $late < 0.05} {
      break
    }
    remove_delay_cell $cell
    incr removed
    puts $::report [format "clock alignment: %s taken out ahead of %s (%.3f ns), was %.3f ns late, now %.3f ns" \
      $cell $inst_name $delay $late [expr {[{*}$measure] - $target}]]
  }
  return $removed
}

proc pins_window {pins} {
  set times [lmap pin $pins {clock_arrival $pin slow}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc report_groups {label} {
  set means {}
  set all {}
  dict for {net pins} [register_groups clk] {
    foreach pin $pins {
      lappend all [clock_arrival $pin slow]
    }
    lappend means [pins_mean $pins]
  }
  puts $::report [format "clock alignment, %s: clk registers %.3f to %.3f ns (%d groups, means %.3f to %.3f ns), T %.3f ns" \
    $label [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $means] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [top_mean]]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "csv_sector"} {
      set pin [clock_arrival [$inst getName]/clk slow]
      puts $::report [format "clock alignment, %s: %s pin %.3f ns, registers %.3f to %.3f ns" $label [$inst getName] \
        $pin [expr {$pin + $::sector_min}] [expr {$pin + $::sector_max}]]
    } elseif {[$master isBlock]} {
      puts $::report [format "clock alignment, %s: %s/clk0 %.3f ns" $label [$inst getName] [clock_arrival [$inst getName]/clk0 slow]]
    }
  }
  dict for {net pins} [register_groups aclk] {
    lassign [pins_window $pins] low high
    puts $::report [format "clock alignment, %s: aclk group %s %.3f to %.3f ns" $label $net $low $high]
  }
  flush $::report
}

# 1. REGISTER GROUPS
proc align_register_groups {} {
  set target [top_mean]
  set changed 0
  dict for {net pins} [register_groups clk] {
    set mean [pins_mean $pins]
    if {abs($mean - $target) <= $::window} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set head [get_full_name $driver]
    if {$mean > $target} {
      set removed [unpad $head clock_skew* [list pins_mean $pins] $target]
      if {!$removed} {
        puts $::report [format "clock alignment: group %s at %.3f ns is late and has no delay cell of its own" $net $mean]
      }
      incr changed $removed
    } elseif {[string match clock_skew* $head]} {
      set added [pad_extracted $head/A [list pins_mean $pins] $target 1]
      puts $::report [format "clock alignment: group %s from %.3f to %.3f ns, %d delay cells ahead of %s" \
        $net $mean [pins_mean $pins] $added $head]
      incr changed $added
    } else {
      incr changed [delay_registers $pins $target]
    }
  }
  return $changed
}


# 2. BRANCHES
# Each branch's pins against their due time, by the midpoint of the earliest
# and latest pin; the delay cells between the port and the branch's root.
# The partition branch goes first: it has the longest way from the port, so
# where it stays late once its delay cells are out, the common target T' of
# every other branch is raised to meet it, and the top's registers get delay
# at their root.
proc sector_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "csv_sector"} {
      lappend pins [$inst getName]/clk
    }
  }
  return $pins
}
proc map_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "csv_sector"} {
      lappend pins [$inst getName]/clk0
    }
  }
  return $pins
}
proc pins_middle {pins} {
  lassign [pins_window $pins] low high
  return [expr {($low + $high) / 2.0}]
}
proc aclk_middle {} {
  set pins {}
  dict for {net group} [register_groups aclk] {
    lappend pins {*}$group
  }
  return [pins_middle $pins]
}
proc root_of {pattern} {
  set found [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
# Delay cells ahead of a pin until the measure reaches the target within
# 0.05 ns, as pad_extracted does, with a finer last step: after the delay
# cells, clock buffers from the weakest to the strongest, down to about
# 0.06 ns at ss. The cell that ends nearest the target is kept.
proc pad_fine {pin_name measure target} {
  set cells {
    sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  }
  set added 0
  while {[set deficit [expr {$target - [{*}$measure]}]] >= 0.05} {
    set pin [get_pins $pin_name]
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {expr {$value / 1000.0}}]
    insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name clock_align -net_name clock_align
    set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set best ""
    foreach cell $cells {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      set off [expr {abs([{*}$measure] - $target)}]
      if {$best eq "" || $off < [lindex $best 0]} {
        set best [list $off $cell]
      }
      if {[{*}$measure] < $target + 0.05} {
        break
      }
    }
    replace_cell $inst [lindex [get_lib_cells */[lindex $best 1]] 0]
    if {[lindex $best 0] >= $deficit} {
      remove_buffers [get_full_name $inst]
      break
    }
    incr added
    if {[{*}$measure] >= $target + 0.05} {
      break
    }
    if {$added > 20} {
      error "$pin_name is still early after 20 delay cells"
    }
  }
  return $added
}

# Takes delay out of a branch that is late, or adds delay to one that is early.
proc align_branch {name root measure due} {
  set middle [{*}$measure]
  if {$middle > $due} {
    set changed [unpad $root clock_delay* $measure $due]
  } else {
    set changed [pad_fine $root/A $measure $due]
  }
  puts $::report [format "clock alignment: %s from %.3f to %.3f ns against %.3f ns, %d delay cells" \
    $name $middle [{*}$measure] $due $changed]
  return $changed
}

# A delay ahead of a root moves every sink below it alike, so the padding of
# the top's register trees is measured at one sink of the root buffer's
# output, against that sink's arrival plus the delay that the mean lacks.
proc root_sink {root} {
  return [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $root/X]] -filter "direction == input"] 0]]
}
proc align_root {name root mean target} {
  set lacking [expr {$target - $mean}]
  set sink [root_sink $root]
  if {$lacking < 0.05} {
    puts $::report [format "clock alignment: %s at %.3f ns, target %.3f ns, nothing added" $name $mean $target]
    return 0
  }
  set added [pad_fine $root/A [list clock_arrival $sink slow] [expr {[clock_arrival $sink slow] + $lacking}]]
  puts $::report [format "clock alignment: %s from %.3f ns against %.3f ns, %d delay cells" $name $mean $target $added]
  return $added
}

# The partition branch first: delay cells out at its root where it is late.
# Its four pins stay as the tree left them (0.10 ns apart on the closure
# layout): the finest cell ahead of a leaf, 0.18 ns, spread them further.
proc align_branches {} {
  set changed 0
  set sector_measure [list pins_middle [sector_pins]]
  incr changed [align_branch partitions clk_partitions_root $sector_measure [expr {[top_mean] - $::sector_mean}]]
  set target [expr {max([top_mean], [{*}$sector_measure] + $::sector_mean)}]
  puts $::report [format "clock alignment: common target T' %.3f ns, T %.3f ns" $target [top_mean]]
  incr changed [align_root "clk registers" [root_of {^clk_root[0-9]+$}] [top_mean] $target]
  incr changed [align_branch maps clk_maps_root [list pins_middle [map_pins]] $target]
  set aclk_root [root_of {^aclk_root[0-9]+$}]
  set aclk_now [aclk_middle]
  if {$aclk_now > $target} {
    incr changed [align_branch aclk $aclk_root aclk_middle $target]
  } else {
    incr changed [align_root "aclk registers" $aclk_root $aclk_now $target]
  }
  return $changed
}

# Both steps, with the clock arrivals before and after in the report.
proc align_clocks {} {
  report_groups "before"
  set changed [align_register_groups]
  incr changed [align_branches]
  puts $::report "clock alignment: $changed delay cells added or taken out"
  report_groups "after"
  return $changed
}


# PARTITION OUTPUTS ON LONG WIRES
# A partition output drives its top wire through the partition's own port
# cell; where that wire breaks the slew limit (u_sector1/scan_out[0], 1.04 ns
# over 0.13 pF at ss), a buffer goes beside the partition pin. repair_design
# cannot size a partition pin and did not split the routed wire.
# Slew at which a load of a partition output counts as too slow: 10% under
# the 1.0 ns limit, since the diodes of the antenna repair come later.
set partition_output_slew 0.9
proc buffer_partition_outputs {} {
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "csv_sector"} {
      continue
    }
    foreach driver [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $driver]
      if {![llength $net]} {
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set slew 0.0
      foreach load $loads {
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
      if {$slew <= $::partition_output_slew} {
        continue
      }
      set box [[sta::sta_to_db_pin $driver] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net $net -load_pins $loads -location $location \
        -buffer_name partition_out -net_name partition_out
      puts $::report [format "partition output %s: slew %.3f ns at its loads, buffer at %.1f %.1f um" \
        [get_full_name $driver] $slew {*}$location]
      incr buffered
    }
  }
  flush $::report
  return $buffered
}

# PARTITION OUTPUT HOLD BUDGET
# A partition's output hold budget lets its outputs change as early as its
# reference register's clock (plus the hold uncertainty), whatever its real
# clock-to-output; the top's own hold check reads the real one through the
# partition's view. pad_partition_outputs sets each partition output's hold
# requirement at the fast corner against the reference estimated from the
# parasitics loaded, (pin arrival + the partition's mean insertion at ff) less
# the 5% early derate, and an output whose margin lies under the margin given
# gets delay cells at the centre of its loads, at most three.

# Earliest arrival and latest hold requirement (ns) at a pin at the fast corner.
proc fast_hold_times {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set required ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lsearch -exact [split [$path tag]] fast] < 0 || [string match "*(clock *" [$path tag]]} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      set need [expr {[$path required] * 1e9}]
      if {$arrival eq "" || $time < $arrival} {
        set arrival $time
      }
      if {abs($need) < 1e6 && ($required eq "" || $need > $required)} {
        set required $need
      }
    }
    $paths finish
  }
  return [list $arrival $required]
}

proc pad_partition_outputs {margin} {
  set channel [open build/csv_sector/csv_sector_ff_n40C_1v95.insertion]
  set fast_mean [lindex [read $channel] 0]
  close $channel
  set padded 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "csv_sector"} {
      continue
    }
    set sector [$inst getName]
    set reference [expr {([clock_arrival $sector/clk fast] + $fast_mean) * 0.95 + 0.05}]
    foreach pin [get_pins -of_objects [get_cells $sector] -filter "direction == output"] {
      for {set cells 0} {$cells < 3} {incr cells} {
        sta::worst_slack_cmd max
        sta::find_requireds
        lassign [fast_hold_times $pin] arrival required
        if {$required eq "" || $reference - $required >= $margin} {
          break
        }
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set cx 0.0
        set cy 0.0
        foreach load $loads {
          lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
          set cx [expr {$cx + $x / 1000.0}]
          set cy [expr {$cy + $y / 1000.0}]
        }
        set location [list [expr {$cx / [llength $loads]}] [expr {$cy / [llength $loads]}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net $net -load_pins $loads \
          -location $location -buffer_name output_hold -net_name output_hold
        puts $::report [format "output hold: %s margin %+.3f ns against the reference %.3f ns, delay cell at %.1f %.1f um" \
          [get_full_name $pin] [expr {$reference - $required}] $reference {*}$location]
        incr padded
      }
    }
  }
  flush $::report
  return $padded
}

# Every partition output's margin against its hold budget, as
# pad_partition_outputs measures it, one line each into a file: the
# global-route stage and the ECO write one each, so that the estimate on
# global-route parasitics can be set against the extracted one.
proc write_output_hold_margins {path} {
  set channel [open build/csv_sector/csv_sector_ff_n40C_1v95.insertion]
  set fast_mean [lindex [read $channel] 0]
  close $channel
  sta::worst_slack_cmd max
  sta::find_requireds
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "csv_sector"} {
      continue
    }
    set sector [$inst getName]
    set reference [expr {([clock_arrival $sector/clk fast] + $fast_mean) * 0.95 + 0.05}]
    foreach pin [get_pins -of_objects [get_cells $sector] -filter "direction == output"] {
      lassign [fast_hold_times $pin] arrival required
      if {$required eq ""} {
        puts $out "[get_full_name $pin] unconstrained"
      } else {
        puts $out [format "%s %+.3f" [get_full_name $pin] [expr {$reference - $required}]]
      }
    }
  }
  close $out
}
