set block [ord::get_db_block]
set buffer sky130_fd_sc_hd__clkbuf_8
set root_buffer sky130_fd_sc_hd__clkbuf_16

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] / 1000.0 - 10.0}]]
}

# A buffer at a place, between two nets.
proc place_buffer {name master input output location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}[lmap value $location {expr {round($value * 1000)}}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A branch of its own from the clock port: a root buffer beside the port, a
# hub halfway along the sinks, and a leaf buffer beside each sink, so that the
# outer and the inner leaves are alike. Wire delay is small against a
# buffer's on met3 and met4, so a buffer stands every 400 um at most, and
# each leaf is as strong as the root, for a sharp edge at the sink.
proc clock_branch {name sinks offset} {
  global root_buffer buffer
  set block [ord::get_db_block]
  set port_xy [port_location clk]
  set column_x [expr {[lindex [pin_location [lindex $sinks 0]] 0] + $offset}]
  set sinks_y [lmap sink $sinks {lindex [pin_location $sink] 1}]
  set hub_y [expr {([tcl::mathfunc::min {*}$sinks_y] + [tcl::mathfunc::max {*}$sinks_y]) / 2}]

  set trunk [odb::dbNet_create $block clk_$name]
  place_buffer clk_${name}_root $root_buffer [[$block findBTerm clk] getNet] $trunk $port_xy
  set span [expr {[lindex $port_xy 1] - $hub_y}]
  set stops [expr {int(ceil($span / 400.0))}]
  for {set stop 1} {$stop < $stops} {incr stop} {
    set next [odb::dbNet_create $block clk_${name}_$stop]
    set y [expr {[lindex $port_xy 1] - $stop * $span / $stops}]
    place_buffer clk_${name}_trunk_$stop $root_buffer $trunk $next [list $column_x $y]
    set trunk $next
  }
  set hub [odb::dbNet_create $block clk_${name}_hub]
  place_buffer clk_${name}_hub $root_buffer $trunk $hub [list $column_x $hub_y]

  # Every leaf hangs behind as many buffers as the farthest one, so that the
  # inner and the outer sinks are alike.
  set reach [tcl::mathfunc::max {*}[lmap sink_y $sinks_y {expr {abs($sink_y - $hub_y)}}]]
  set stops [expr {max(1, int(ceil($reach / 400.0)))}]
  set leaves {}
  foreach sink $sinks sink_y $sinks_y {
    set sink_name [[$sink getInst] getName]
    set net $hub
    set span [expr {$sink_y - $hub_y}]
    for {set stop 1} {$stop < $stops} {incr stop} {
      set next [odb::dbNet_create $block clk_${sink_name}_$stop]
      place_buffer clk_${sink_name}_$stop $root_buffer $net $next [list $column_x [expr {$hub_y + $stop * $span / $stops}]]
      set net $next
    }
    set leaf [odb::dbNet_create $block clk_$sink_name]
    lappend leaves [place_buffer clk_${sink_name}_leaf $root_buffer $net $leaf [list $column_x $sink_y]]
    $sink connect $leaf
  }
  return $leaves
}

# MACRO CLOCK PINS
# The partitions and the map macros are left out of the tree builder, which
# would balance them with the top registers. Each group gets its own branch.
set sectors {}
set maps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "csv_sector"} {
    lappend sectors [$inst findITerm clk]
  } elseif {[$master isBlock]} {
    lappend maps [$inst findITerm clk0]
  }
}
set by_name {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}}
set sectors [lsort -command $by_name $sectors]
set maps [lsort -command $by_name $maps]
foreach sink [concat $sectors $maps] {
  $sink disconnect
}

# TREES OF THE TOP REGISTERS
clock_tree_synthesis -root_buf $root_buffer -buf_list [list sky130_fd_sc_hd__clkbuf_4 $buffer] \
  -sink_clustering_enable

# Each tree hangs from one root buffer beside its port, so that a delay at its
# root moves every sink of the tree alike.
foreach port {clk aclk} {
  set net [get_nets [[[$block findBTerm $port] getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell $root_buffer -net $net -load_pins $loads -location [port_location $port] \
    -buffer_name ${port}_root -net_name ${port}_root
  set root_output [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  set root_pin($port) [get_full_name [get_pins -of_objects [get_cells -of_objects $root_output] -filter "direction == input"]]
}

# BRANCHES
# Partition pins face the logic column from the west, map pins from the east.
set sector_leaves [clock_branch partitions $sectors 14.0]
set map_leaves [clock_branch maps $maps -20.0]

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SKEW
# The tree builder leaves whole gated trees up to a nanosecond ahead of the
# rest. Registers are grouped by the net that clocks them, and a group more
# than 0.15 ns ahead of the latest one gets a buffer of its own on that net,
# and delay cells ahead of it in later passes. Nothing upstream is touched, so
# no other group moves.
proc group_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

foreach clock {clk aclk} {
  set groups [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  set heads [dict create]
  set delayed 0
  set means [dict map {net pins} $groups {group_mean $pins}]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  for {set pass 0} {$pass < 6} {incr pass} {
    set added 0
    dict for {net mean} $means {
      set missing [expr {$latest - $mean}]
      if {$missing < 0.15} {
        continue
      }
      set pins [get_pins [dict get $groups $net]]
      # The group's own buffer stands where the tree put the group's driver, and
      # is of the same kind, so the wire to the registers keeps its load and slew.
      set group_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
      set location [lmap value [[sta::sta_to_db_inst $group_driver] getLocation] {expr {$value / 1000.0}}]
      if {![dict exists $heads $net]} {
        set load_pins $pins
        set cell [get_property $group_driver ref_name]
        if {![string match sky130_fd_sc_hd__clkbuf_* $cell]} {
          set cell $buffer
        }
      } else {
        set load_pins [get_pins [dict get $heads $net]]
        set cell [expr {$missing > 0.9 ? "sky130_fd_sc_hd__clkdlybuf4s50_1" : "sky130_fd_sc_hd__clkbuf_2"}]
      }
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
        -location $location -buffer_name clock_skew -net_name clock_skew
      if {![dict exists $heads $net]} {
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
        dict set heads $net [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
      }
      incr added
    }
    incr delayed $added
    estimate_parasitics -placement
    set means [dict map {net pins} $groups {group_mean $pins}]
    puts [format "%s pass %d: %d groups, latest %.3f ns, earliest %.3f ns, %d cells" $clock $pass \
      [dict size $groups] [tcl::mathfunc::max {*}[dict values $means]] [tcl::mathfunc::min {*}[dict values $means]] $added]
    if {!$added} {
      break
    }
  }
}

# TARGET
# The top registers, the macros' clk0 pins and the aclk registers all meet at T,
# and each partition pin at T less the partition's own insertion delay. T is
# the planned value unless a branch already arrives later.

set channel [open build/csv_sector/csv_sector_ss_100C_1v60.insertion]
set insertion [lindex [read $channel] 0]
close $channel

set target $clock_target
foreach clock {clk aclk} {
  puts [format "%s registers before delays %.3f ns" $clock [mean_clock_arrival $clock slow]]
  set target [expr {max($target, [mean_clock_arrival $clock slow])}]
}
set sector_pins [lmap sink $sectors {expr {"[[$sink getInst] getName]/clk"}}]
foreach pin $sector_pins {
  puts [format "%s before delays %.3f ns" $pin [clock_arrival $pin]]
  set target [expr {max($target, [clock_arrival $pin] + $insertion)}]
}
set map_pins [lmap sink $maps {expr {"[[$sink getInst] getName]/clk0"}}]
foreach pin $map_pins {
  puts [format "%s before delays %.3f ns" $pin [clock_arrival $pin]]
  set target [expr {max($target, [clock_arrival $pin])}]
}
puts [format "clock target %.3f ns, partition insertion %.3f ns" $target $insertion]

# DELAYS AT THE ROOTS
foreach clock {clk aclk} {
  pad_clock $root_pin($clock) [list mean_clock_arrival $clock slow] $target [port_location $clock]
}
# The common part of a branch's delay goes at its root, the rest ahead of each leaf buffer.
proc earliest {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin}]]
}
foreach branch {partitions maps} pins [list $sector_pins $map_pins] leaves [list $sector_leaves $map_leaves] \
    branch_target [list [expr {$target - $insertion}] $target] {
  pad_clock clk_${branch}_root/A [list earliest $pins] $branch_target [port_location clk]
  foreach pin $pins leaf $leaves {
    pad_clock [$leaf getName]/A [list clock_arrival $pin] $branch_target [pin_location [$leaf findITerm A]]
  }
}

set report [open [report_file clock.txt] w]
puts $report [format "target %.3f ns, partition insertion %.3f ns, partition pins at %.3f ns" $target $insertion [expr {$target - $insertion}]]
foreach clock {clk aclk} {
  puts $report [format "%s registers: mean %.3f ns" $clock [mean_clock_arrival $clock slow]]
}
foreach pin [concat $map_pins $sector_pins] {
  puts $report [format "%-40s %.3f ns (slow) %.3f ns (fast)" $pin [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
close $report
