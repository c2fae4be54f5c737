source flow/common.tcl
source flow/eco_spares.tcl

# A metal-only change must meet the SDC's slew limit and setup at ss on the
# nets that it joins, with no cell moved or added. This stage applies the
# patch to the routed top in memory, estimates the changed nets from their
# placement and fails when one of them breaks a limit.
load_db $::env(DATABASE)
eco_begin
source $::env(PATCH)
eco_end
eco_check

# ESTIMATED PARASITICS
# Every net is estimated from placement on the platform's met1 figures
# (0.172 fF/um), between met2's 0.136 and met3's 0.215. WIRE_LAYER takes
# another layer's figures.
set_parasitics
if {[info exists ::env(WIRE_LAYER)]} {
  set_wire_rc -signal -layer $::env(WIRE_LAYER)
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set limit [sta::max_slew_check_limit]
if {$limit eq "" || $limit <= 0} {
  set limit 1.0
}

# CHANGED NETS
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "patch $::env(PATCH) on $::env(DATABASE), corner $corner, placement estimates[expr {[info exists ::env(WIRE_LAYER)] ? " on $::env(WIRE_LAYER)" : ""}]"
puts $report "spares used [llength $::eco_used_spares], nets changed [llength $::eco_changed_nets], slew limit $limit ns"
puts $report [format "%-44s %-28s %8s %8s %8s %s" net driver span_um slew_ns setup_ns status]
set broken {}
foreach name [lsort $::eco_changed_nets] {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  set driver "-"
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {[$iterm isOutputSignal]} {
      set driver [string map {sky130_fd_sc_hd__ ""} [[[$iterm getInst] getMaster] getName]]
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set slew 0.0
  set setup 1e30
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} {
      set setup $slack
    }
  }
  if {$setup > 1e9} {
    set setup "-"
  }
  set status ok
  if {$slew > $limit} {
    set status "slew over limit"
    lappend broken $name
  } elseif {$setup ne "-" && $setup < 0} {
    set status "setup missed"
    lappend broken $name
  }
  puts $report [format "%-44s %-28s %8.1f %8.3f %8s %s" $name $driver $span $slew \
    [expr {$setup eq "-" ? "-" : [format %.3f $setup]}] $status]
}

# VERDICT
if {[llength $broken]} {
  puts $report "FAIL [llength $broken] of [llength $::eco_changed_nets] changed nets break a limit, so the change cannot be made in metal alone"
} else {
  puts $report "PASS every changed net meets the slew limit and setup at $corner"
}
close $report
puts [exec tail -n 1 $::env(REPORT)]
if {[llength $broken]} {
  exit 1
}
