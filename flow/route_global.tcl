source flow/common.tcl
load_db_corners 5_cts.odb
set ::csv_flow 1
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_propagated_clock [all_clocks]
set_dont_use $dont_use
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__clkdlybuf4s*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# The tree's non-default rules stop the incremental router during repair
# (GRT-0183, heap underflow on a clock net), so clock nets keep the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
dict for {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
# A level may add its own steps here, before global routing.
if {[file exists flow/$level/route_hook.tcl]} {
  source flow/$level/route_hook.tcl
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file [report_file congestion.rpt] -verbose

# REPAIR ON ROUTED PARASITICS
# Antenna diodes come later and load weak drivers, so slew keeps a wide margin here.
estimate_parasitics -global_routing
repair_design -slew_margin 50 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repair.rpt]
estimate_parasitics -global_routing
# A level may add its own steps here, on global-route parasitics and ahead of
# timing repair; cells that they add are legalised and globally routed here.
if {[file exists flow/$level/route_repair_hook.tcl]} {
  global_route -start_incremental
  source flow/$level/route_repair_hook.tcl
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file congestion_hook.rpt]
  estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_timing.rpt]

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
set report [open [report_file global_route.txt] w]
foreach corner {slow fast} {
  puts $report "$corner setup wns [format %.3f [sta::worst_slack -corner $corner -max]] ns, hold wns [format %.3f [sta::worst_slack -corner $corner -min]] ns"
}
close $report

global_connect
save_db 6_grt.odb
