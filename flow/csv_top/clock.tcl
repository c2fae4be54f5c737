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
# Clusters of at most 16 registers within 60 um keep each leaf short, and the
# builder gives gated and free branches alike the same number of levels.
clock_tree_synthesis -root_buf $root_buffer -buf_list [list sky130_fd_sc_hd__clkbuf_4 $buffer] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 60 -balance_levels

# Each tree hangs from one root buffer beside its port, so that a delay at its
# root moves every sink of the tree alike.
foreach port {clk aclk} {
  set net [get_nets [[[$block findBTerm $port] getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell $root_buffer -net $net -load_pins $loads -location [port_location $port] \
    -buffer_name ${port}_root -net_name ${port}_root_net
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

# SLEW
# A clock pin whose edge is slower than 0.22 ns at ss_100C_1v60 (150 ps at
# tt_025C_1v80 is about 0.25 ns at ss) gets the strongest cell of its
# driver's kind.
proc strengthen_clock_drivers {limit} {
  set resized 0
  set seen [dict create]
  # Only nets that reach register and gate clock pins (CLK) count: the delay
  # cells of the balancing below drive one buffer each and keep their size.
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input && name == CLK"] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set kind [get_property $cell ref_name]
    if {[regexp {^(sky130_fd_sc_hd__clkbuf)_([0-9]+)$} $kind -> family size] && $size < 16} {
      replace_cell $cell ${family}_16
      incr resized
    } elseif {[regexp {^(sky130_fd_sc_hd__sdlclkp)_([0-9]+)$} $kind -> family size] && $size < 4} {
      replace_cell $cell ${family}_4
      incr resized
    }
  }
  estimate_parasitics -placement
  return $resized
}
puts "[strengthen_clock_drivers 0.22] clock drivers strengthened"

# A leaf whose registers lie too far apart for even the strongest buffer
# gets a twin: a second buffer of the same kind on the same input net, so at
# the same level of the tree, which takes the half of the registers on the
# far side and stands at their centre.
proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input && name == CLK"] {
    if {[get_property $pin slew_max] > $limit} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set split 0
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$driver_inst getMaster]
    if {![string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
      continue
    }
    set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {sta::sta_to_db_pin $pin}]
    if {[llength $loads] < 2} {
      continue
    }
    # Split across the longer side of the loads' box.
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
      expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $loads]
    set half [expr {[llength $sorted] / 2}]
    set driver_xy [$driver_inst getLocation]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    # The twin takes the half farther from the driver.
    set first_mean [expr {[tcl::mathop::+ {*}[lmap i $first {lindex [[$i getInst] getLocation] $axis}]] / [llength $first]}]
    set second_mean [expr {[tcl::mathop::+ {*}[lmap i $second {lindex [[$i getInst] getLocation] $axis}]] / [llength $second]}]
    set far [expr {abs($first_mean - [lindex $driver_xy $axis]) > abs($second_mean - [lindex $driver_xy $axis]) ? $first : $second}]
    set twin_name [$driver_inst getName]_twin
    set twin [odb::dbInst_create $block $master $twin_name]
    set twin_net [odb::dbNet_create $block ${twin_name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    set cx 0
    set cy 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      incr cx $x
      incr cy $y
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation [expr {$cx / [llength $far]}] [expr {$cy / [llength $far]}]
    $twin setPlacementStatus PLACED
    incr split
  }
  detailed_placement
  estimate_parasitics -placement
  return $split
}
puts "[split_slow_leaves 0.22] clock leaves split"

# SKEW
# The tree builder leaves whole gated trees up to a nanosecond ahead of the
# rest. Registers are grouped by the net that clocks them, and a group more
# than the threshold ahead of the latest one gets a buffer of its own at the
# centre of its registers, and small clock buffers ahead of it in later
# passes: the balancing delay stands above the leaf, never between a leaf and
# its registers. Nothing upstream is touched, so no other group moves. The
# groups are balanced once after the tree is built and again once the roots
# and branches are padded, since those delays change the slews below them.
proc group_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc balance_groups {threshold} {
  global buffer
  foreach clock {clk aclk} {
    set groups [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    # A group that an earlier call gave its own buffer keeps it, and later
    # delay goes ahead of that buffer.
    set heads [dict create]
    dict for {net pins} $groups {
      set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      set driver_cell [get_cells -of_objects $driver]
      if {[string match clock_skew* [get_full_name $driver_cell]]} {
        dict set heads $net [get_full_name [get_pins -of_objects $driver_cell -filter "direction == input"]]
      }
    }
    set delayed 0
    set means [dict map {net pins} $groups {group_mean $pins}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    for {set pass 0} {$pass < 10} {incr pass} {
      set added 0
      dict for {net mean} $means {
        set missing [expr {$latest - $mean}]
        if {$missing < $threshold} {
          continue
        }
        set pins [get_pins [dict get $groups $net]]
        puts [format "balance %s: group %s mean %.3f missing %.3f head %s" $clock $net $mean $missing [expr {[dict exists $heads $net] ? [dict get $heads $net] : "-"}]]
        # The group's own buffer stands where the tree put the group's driver, and
        # is of the same kind, so the wire to the registers keeps its load and slew.
        set group_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
        set location [lmap value [[sta::sta_to_db_inst $group_driver] getLocation] {expr {$value / 1000.0}}]
        if {![dict exists $heads $net]} {
          set load_pins $pins
          # A new group buffer stands at the centre of its registers, so that
          # the long wire, if any, lies ahead of it and its registers see a
          # sharp edge; its delay cells stand beside it.
          set cx 0.0
          set cy 0.0
          foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            set cx [expr {$cx + $x / 1000.0}]
            set cy [expr {$cy + $y / 1000.0}]
          }
          set location [list [expr {$cx / [llength $pins]}] [expr {$cy / [llength $pins]}]]
          set cell [get_property $group_driver ref_name]
          if {![string match sky130_fd_sc_hd__clkbuf_* $cell]} {
            set cell $buffer
          }
        } else {
          set load_pins [get_pins [dict get $heads $net]]
          # Delay cells such as clkdlybuf4s50 gave their group's buffer
          # 2 ns of input slew and its registers 0.33 ns at ss, so the delay
          # is a chain of small clock buffers, about 0.17 ns each at ss.
          set cell sky130_fd_sc_hd__clkbuf_2
        }
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
          -location $location -buffer_name clock_skew -net_name clock_skew_net
        if {![dict exists $heads $net]} {
          set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
          dict set heads $net [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
        }
        incr added
      }
      incr delayed $added
      # New cells are legalized before they are measured: stacked at their
      # group's driver, they were moved far enough by a later legalization to
      # spread the registers by 0.9 ns again.
      detailed_placement
      estimate_parasitics -placement
      set means [dict map {net pins} $groups {group_mean $pins}]
      puts [format "%s pass %d: %d groups, latest %.3f ns, earliest %.3f ns, %d cells" $clock $pass \
        [dict size $groups] [tcl::mathfunc::max {*}[dict values $means]] [tcl::mathfunc::min {*}[dict values $means]] $added]
      if {!$added} {
        break
      }
    }
  }
}

balance_groups 0.15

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
detailed_placement
# The delay at a root changes the slew that each gate and buffer below it
# sees, so the groups are balanced once more against the latest.
balance_groups 0.1
set target [expr {max($target, [mean_clock_arrival clk slow])}]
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

detailed_placement
balance_groups 0.1
puts "[strengthen_clock_drivers 0.22] clock drivers strengthened after the delays"
set worst 0.0
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input && name == CLK"] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}

set report [open [report_file clock.txt] w]
puts $report [format "worst clock pin slew %.3f ns at ss_100C_1v60" $worst]
puts $report [format "target %.3f ns, partition insertion %.3f ns, partition pins at %.3f ns" $target $insertion [expr {$target - $insertion}]]
foreach clock {clk aclk} {
  puts $report [format "%s registers: mean %.3f ns" $clock [mean_clock_arrival $clock slow]]
}
foreach pin [concat $map_pins $sector_pins] {
  puts $report [format "%-40s %.3f ns (slow) %.3f ns (fast)" $pin [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
close $report
