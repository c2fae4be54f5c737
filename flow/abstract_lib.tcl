source flow/common.tcl
load_db final.odb

# TIMING VIEW
# One corner a session, so that no corner's arcs leak into another's view. The
# constraints are read without drivers and source latency, which the top supplies.
set ::csv_view 1
set ::clock_tree_built 1
read_constraints func
read_spef $build/final_$corner.spef
set_propagated_clock [all_clocks]

# The top balances its tree to the mean insertion delay of this one. The
# earliest and latest registers follow, for the skew across both levels. They
# are measured on wires extracted at this corner (final_CORNER.spef) and with
# the slew that a top leaf buffer gives the clock pin at this corner: an ideal
# edge reads 0.35 ns short at ss. The pin slews are those of the flat timing of
# the final layouts, flow of commit 73cee06 (leaf buffer outputs 0.332 to
# 0.336 ns at ss, 0.212 to 0.214 ns at tt, 0.148 ns at ff). With 0.3 ns at
# every corner and one extraction for all corners, the mean insertion had read
# 2.286 ns at ss and 0.911 ns at ff, against 2.322 and 0.857 ns for the same
# partition in place; measured this way on the same layout it reads 2.318 and
# 0.851 ns. The top's own clock port keeps 0.3 ns, since the chip's clock
# driver is not known here. The view itself is written with an ideal edge,
# since its tables take the slew from the top.
array set pin_slew {ss_100C_1v60 0.33 tt_025C_1v80 0.21 ff_n40C_1v95 0.15}
if {$level eq "csv_sector"} {
  set_input_transition $pin_slew($corner) [get_ports clk]
} else {
  set_input_transition 0.3 [get_ports clk]
}
lassign [::clock_arrival::measure clk] name pins
set times [lmap {pin corners} $pins {expr {[lindex $corners 1] * 1e9}}]
set out [open $build/${level}_$corner.insertion w]
puts $out [format "%.3f %.3f %.3f" [mean_clock_arrival clk] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
close $out
report_clock_latency > [report_file view_$corner.txt]
set_input_transition 0.0 [get_ports clk]
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
