# CLOCK SPREAD OF THE TOP'S OWN REGISTERS
# Lists the clock arrival (ss, midway between early and late) at every
# register clock pin of one level outside the partitions and clock gates, the
# ten earliest and latest pins, and the mean of each leaf driver's group.
# Reads DATABASE (default final.odb) and SPEF (default final.spef) under
# build/LEVEL; with SPEF=placement or SPEF=global_route, the parasitics are
# estimated from the placement or from the global route saved in DATABASE
# instead. Fails when no register pin is reached by a clock.
#   env LEVEL=csv_top openroad -no_init -exit scripts/clock_spread.tcl
source flow/common.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final.spef"}]
load_db_corners $database
set ::csv_flow 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {$spef eq "placement" || $spef eq "global_route"} {
  set_parasitics
  if {$spef eq "global_route"} {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[string match u_sector* $name] || [string match *u_gate* $name]} {
    continue
  }
  if {[catch {set arrival [clock_arrival $name slow]}]} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  lappend rows [list $arrival $name [get_full_name $driver]]
}
if {![llength $rows]} {
  error "no register clock pin is reached by a clock"
}
set rows [lsort -real -index 0 $rows]
puts [format "register clock pins %d, earliest %.3f ns, latest %.3f ns, spread %.3f ns at ss" \
  [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]]
foreach row [lrange $rows 0 9] {
  puts [format "early %.3f %s (%s)" {*}$row]
}
foreach row [lrange $rows end-9 end] {
  puts [format "late  %.3f %s (%s)" {*}$row]
}
set groups [dict create]
foreach row $rows {
  dict lappend groups [lindex $row 2] [lindex $row 0]
}
set means {}
dict for {driver times} $groups {
  lappend means [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] $driver]
}
foreach group [lsort -real -index 0 $means] {
  puts [format "group %.3f %3d %s" {*}$group]
}
