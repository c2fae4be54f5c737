source flow/common.tcl
load_db final.odb

# TIMING VIEW
# One corner a session, so that no corner's arcs leak into another's view. The
# constraints are read without drivers and source latency, which the top supplies.
set ::csv_view 1
set ::clock_tree_built 1
read_constraints func
read_spef $build/final.spef
set_propagated_clock [all_clocks]

# The top balances its tree to the mean insertion delay of this one. The
# earliest and latest registers follow, for the skew across both levels. They
# are measured with the slew that a top leaf buffer gives the clock pin (0.3 ns
# at the slow corner in flat timing of an earlier layout): an ideal edge read
# 0.35 ns short there. The view itself is written with an ideal edge, since its
# tables take the slew from the top.
set_input_transition 0.3 [get_ports clk]
lassign [::clock_arrival::measure clk] name pins
set times [lmap {pin corners} $pins {expr {[lindex $corners 1] * 1e9}}]
set out [open $build/${level}_$corner.insertion w]
puts $out [format "%.3f %.3f %.3f" [mean_clock_arrival clk] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
close $out
report_clock_latency > [report_file view_$corner.txt]
set_input_transition 0.0 [get_ports clk]
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
