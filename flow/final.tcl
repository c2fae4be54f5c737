source flow/common.tcl
# The top's last stage before this one is 6_clock.odb.
set from 6_eco.odb
if {[info exists ::env(FINAL_FROM)]} {
  set from $::env(FINAL_FROM)
}
load_db $from

# UNIQUE NAMES
# A net that bears an instance's name stops netlist readers, so it is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# DATABASE AND VIEWS
# The DEF is written before extraction, which drops the router's patches.
save_db final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# REPORT
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set report [report_file final.txt]
set out [open $report w]
puts $out "level $level, mode func, corner $corner, extracted parasitics"
puts $out "wns [format %.3f [sta::worst_slack -max]] ns"
puts $out "hold wns [format %.3f [sta::worst_slack -min]] ns"
close $out
report_clock_latency >> $report
report_design_area >> $report
