source flow/common.tcl
load_db 4_place.odb
set mode $::env(MODE)
read_constraints $mode
set_parasitics
estimate_parasitics -placement

# SUMMARY
set report [report_file timing_$mode.txt]
set out [open $report w]
puts $out "level $level, mode $mode, corner $corner, placement parasitics"
puts $out "wns [format %.3f [sta::worst_slack -max]] ns"
puts $out "tns [format %.3f [sta::total_negative_slack -max]] ns"
puts $out "hold wns [format %.3f [sta::worst_slack -min]] ns"

# FAILING PATHS BY UNIT
# A unit is a port bus, or the first level of the RTL hierarchy in an instance name.
proc unit {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    regsub {\[[0-9]+\]$} $name {} name
    return $name
  }
  regexp {^((?:g_[^./]+\.)?[^./]+)} $name -> unit
  return $unit
}
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
  set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts $out "\nfailing endpoints by start and end unit, count and worst slack"
foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
  puts $out [format "%-60s %6d %8.3f" $key {*}$value]
}
close $out

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
