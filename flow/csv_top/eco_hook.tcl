# ECO STEPS AT THE TOP, ON THE EXTRACTED LAYOUT
# The procedures are in clock_align.tcl, shared with the global-route stage,
# which aligned the clock and padded the partition outputs on global-route
# parasitics; here both steps run again on the extracted layout and mend
# what that estimate missed.
source flow/csv_top/clock_align.tcl

# PARASITICS OF EACH CORNER
# The ECO stage reads one extraction at the platform's rules for both corners.
# The flat checks read the slow corner on wires extracted at the kit's
# maximum rules and the fast corner at its minimum (flow/extract_corner.tcl,
# as the repair stage does). On the platform's rules the top's clk registers
# came 0.13 ns earlier at ss than in the flat check (T 4.823 against 4.956
# ns) and the partition pins 0.06 to 0.10 ns earlier, so the alignment centred
# the pins under the check's due time and u_sector1 and u_sector2 then missed
# the clock-pin budget at ss by 0.025 and 0.051 ns (record "Top, fourth
# session"). The routed layout, as saved in eco_named.odb before any change,
# is extracted here at each corner's own rules, and the whole first round is
# judged on those wires.
foreach sta_corner {slow fast} corner_name {ss_100C_1v60 ff_n40C_1v95} {
  exec env LEVEL=$level CORNER=$corner_name DATABASE=eco_named.odb SPEF=$build/eco_before_$corner_name.spef \
    openroad -no_init -exit flow/extract_corner.tcl >@ stdout 2>@ stderr
  read_spef -corner $sta_corner $build/eco_before_$corner_name.spef
}
report_slack "routed, wires extracted at each corner's rules"

# PARTITION PINS ONE BY ONE
# The branch alignment moves the four partition pins together, by the middle
# of their spread. Extracted at the slow corner's rules the pins spread 0.16
# ns (2.472 to 2.627 ns on the routed top, u_sector2 earliest, u_sector0
# latest), and the clock-pin budget holds each pin within 0.1 ns of T - I, so
# centring the middle leaves about 0.02 ns. Each pin has a leaf buffer of its
# own (clk_u_sector<n>_leaf, which drives nothing else), so each pin more than
# 0.05 ns earlier than its target, the latest pin or T - I if that is later,
# gets a cell ahead of its leaf; of the clock buffers and delay cells, the one
# that brings the pin nearest the target is kept, and none if none comes
# nearer. pad_fine, which takes the first cell under the target plus 0.05 ns,
# overshot by 0.047 and 0.030 ns here. Then the branch alignment brings the
# four together to T - I.
set pin_pad_cells {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1
}
proc pad_nearest {pin_name measure target} {
  set added 0
  while {[set deficit [expr {$target - [{*}$measure]}]] >= 0.05} {
    set pin [get_pins $pin_name]
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {expr {$value / 1000.0}}]
    insert_buffer -buffer_cell [lindex $::pin_pad_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name clock_align -net_name clock_align
    set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set best ""
    foreach cell $::pin_pad_cells {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      set off [expr {abs([{*}$measure] - $target)}]
      if {$best eq "" || $off < [lindex $best 0]} {
        set best [list $off $cell]
      }
    }
    if {[lindex $best 0] >= $deficit} {
      remove_buffers [get_full_name $inst]
      break
    }
    replace_cell $inst [lindex [get_lib_cells */[lindex $best 1]] 0]
    incr added
    if {$added >= 4} {
      break
    }
  }
  return $added
}
proc align_partition_pins {} {
  set arrivals [dict create]
  foreach pin [sector_pins] {
    dict set arrivals $pin [clock_arrival $pin slow]
  }
  set due [expr {[top_mean] - $::sector_mean}]
  set target [expr {max([tcl::mathfunc::max {*}[dict values $arrivals]], $due)}]
  set added 0
  dict for {pin arrival} $arrivals {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] != 1} {
      error "$pin has [llength $driver] drivers and its net [llength $loads] loads, not one leaf of its own"
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    set cells [pad_nearest $leaf/A [list clock_arrival $pin slow] $target]
    puts $::report [format "partition pin %s: %.3f ns, target %.3f ns (T - I %.3f ns), now %.3f ns, %d cells ahead of %s" \
      $pin $arrival $target $due [clock_arrival $pin slow] $cells $leaf]
    incr added $cells
  }
  flush $::report
  return $added
}

puts $report "partition pins: [align_partition_pins] delay cells ahead of their leaves"
align_clocks

# FINE TRIM OF THE PARTITION BRANCH
# A delay cell ahead of a clock root moves its branch by 0.07 ns or more at
# ss, and the branch alignment acts only on 0.05 ns or more, so after it the
# four pins' middle can stand up to about 0.05 ns from T - I (0.042 ns late on
# the routed top once its pins were brought together). Moves of either
# branch are tried: another master for the cell that the alignment put ahead
# of the partition root or of the clk registers' root (resizing it shifts its
# branch by about 0.02 to 0.15 ns), and, where that stays more than 0.02 ns
# off, one new cell ahead of the root that moves the right way. The move that
# brings the middle nearest T - I is kept, and none if none comes nearer.
# T is measured once; a move at the clk registers' root shifts every one of
# its registers alike, so T then follows one sink of that root.
proc partition_offset {} {
  set sink_shift [expr {[clock_arrival $::trim_sink slow] - $::trim_sink_start}]
  return [expr {[pins_middle [sector_pins]] - ($::trim_mean + $sink_shift - $::sector_mean)}]
}
proc cell_ahead_of {root} {
  set net [get_nets -of_objects [get_pins $root/A]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    return ""
  }
  set cell [get_full_name [get_cells -of_objects $driver]]
  if {![regexp {^clock_(align|delay)} $cell]} {
    return ""
  }
  return $cell
}
proc trim_partitions {} {
  set roots [list clk_partitions_root [root_of {^clk_root[0-9]+$}]]
  set ::trim_mean [top_mean]
  set ::trim_sink [root_sink [lindex $roots 1]]
  set ::trim_sink_start [clock_arrival $::trim_sink slow]
  set start [partition_offset]
  set best [list [expr {abs($start)}] "no move"]
  if {abs($start) > 0.02} {
    foreach root $roots {
      set cell [cell_ahead_of $root]
      if {$cell eq ""} {
        continue
      }
      set original [get_property [get_cells $cell] ref_name]
      foreach master $::pin_pad_cells {
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
        set off [expr {abs([partition_offset])}]
        if {$off < [lindex $best 0] - 0.001} {
          set best [list $off "resize $cell $master"]
        }
      }
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$original] 0]
    }
  }
  if {[lindex $best 0] > 0.02} {
    # Partitions late: delay at the clk registers' root raises T; early:
    # delay at the partition root.
    set root [lindex $roots [expr {$start > 0 ? 1 : 0}]]
    set pin [get_pins $root/A]
    set location [lmap value [[sta::sta_to_db_inst [get_cells $root]] getLocation] {expr {$value / 1000.0}}]
    insert_buffer -buffer_cell [lindex $::pin_pad_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name clock_align -net_name clock_align
    set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set inserted ""
    foreach master $::pin_pad_cells {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      set off [expr {abs([partition_offset])}]
      if {$off < [lindex $best 0] - 0.001} {
        set best [list $off "insert $master $root"]
        set inserted $master
      }
    }
    if {$inserted eq ""} {
      remove_buffers [get_full_name $inst]
    } else {
      replace_cell $inst [lindex [get_lib_cells */$inserted] 0]
    }
  }
  set move [lindex $best 1]
  if {[lindex $move 0] eq "resize"} {
    replace_cell [get_cells [lindex $move 1]] [lindex [get_lib_cells */[lindex $move 2]] 0]
  }
  set mean [top_mean]
  puts $::report [format "partition branch trim: pins' middle %+.3f ns from T - I, after %s %+.3f ns (T %.3f ns)" \
    $start $move [partition_offset] $mean]
  foreach pin [sector_pins] {
    puts $::report [format "partition branch trim: %s %.3f ns, T - I %.3f ns" $pin [clock_arrival $pin slow] \
      [expr {$mean - $::sector_mean}]]
  }
  flush $::report
  return [expr {$move ne "no move"}]
}
trim_partitions
puts $report "[buffer_partition_outputs] partition outputs buffered"

# PARTITION OUTPUT HOLD BUDGET
# A partition's output hold budget lets its outputs change as early as its
# reference register's clock (plus the hold uncertainty), whatever its real
# clock-to-output; the top's own hold check reads the real one through the
# partition's view. After the alignment made the top's capture later, the
# flat budget check missed u_sector2/lc_overflow[4] by 0.086 ns at ff, while
# the top's own hold on that path read +0.208 ns. Here each partition output's
# hold requirement at the fast corner is set against the reference estimated
# from the extracted layout, (pin arrival + the partition's mean insertion at
# ff) less the 5% early derate, and an output whose margin lies under
# $output_hold_margin gets delay cells at the centre of its loads. With the
# partition's fast view timed on one extraction for every corner, the flat
# check read that pin 0.054 ns worse than this estimate, and a margin of
# 0.09 ns (that difference and 0.03 ns more) padded 17 outputs. The view is
# now timed on wires extracted at the fast corner, which lowers its mean
# insertion by 0.060 ns and so this estimate by 0.057 ns; a margin of 0.04 ns
# keeps the same threshold on the flat figure with 0.01 ns to spare. A margin
# of 0.2 ns on the old estimate padded 49 outputs and left the detailed route
# of their cells at 658 violations after 80 minutes (record "Top ECO with
# two-way clock alignment"). That margin was set on the platform's single
# extraction; the estimate now reads the fast corner's own wires, as the flat
# check does, and the margin is kept. The global-route stage pads these
# outputs with a margin of 0.15 ns, so this step is a second look.
set output_hold_margin 0.04
write_output_hold_margins [report_file output_hold_eco.txt]
puts $report "[pad_partition_outputs $output_hold_margin] delay cells on partition outputs for their hold budget"
