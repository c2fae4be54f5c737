source flow/common.tcl
load_db_corners 4_stitch.odb

# Test pins stay free, so that shift paths get hold repair too.
set ::csv_flow 1
read_constraints func
set_parasitics
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# CLOCK TREE
source flow/$level/clock.tcl

# Clock cells are legalized before repair, so that hold is repaired on the
# tree as it will stay.
detailed_placement

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100

# Hold is repaired at both corners with the delay cells, which placement kept out.
set cell_area_before [standard_cell_area]
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__clkdlybuf4s*}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
set hold_area [expr {[standard_cell_area] - $cell_area_before}]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set report [open [report_file cts.txt] w]
foreach corner {slow fast} {
  puts $report "$corner setup wns [format %.3f [sta::worst_slack -corner $corner -max]] ns, hold wns [format %.3f [sta::worst_slack -corner $corner -min]] ns"
}
puts $report [format "hold repair %.0f um2, %.2f%% of the standard-cell area" $hold_area [expr {100.0 * $hold_area / [standard_cell_area]}]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report [format "%s mean arrival at the registers %.3f ns (slow) %.3f ns (fast)" $name \
    [mean_clock_arrival $name slow] [mean_clock_arrival $name fast]]
}
close $report
report_clock_latency -include_internal_latency >> [report_file cts.txt]

global_connect
save_db 5_cts.odb
