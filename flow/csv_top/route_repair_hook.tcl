# CLOCK ALIGNMENT AND PARTITION OUTPUT HOLD ON GLOBAL-ROUTE PARASITICS
# The ECO aligns the clock branches on the extracted layout and pads the
# partition outputs that miss their hold budget. With spare cells, the
# partition branch came 0.47 ns late there, the top's registers were made
# 0.26 ns later to meet it, and 56 output hold cells followed in the crowded
# band east of the partitions, whose ECO route did not converge in five hours
# (development record, "Top, third session"). Both steps run here first, so
# that the main detailed route takes their cells and nets, and the ECO mends
# only what this estimate missed.
set report [open [report_file route_align.txt] w]
source flow/csv_top/clock_align.tcl

align_clocks

# The ECO pads an output whose extracted margin lies under 0.04 ns. Here the
# margin is wider by the estimate's error, so that the ECO finds few.
set route_output_hold_margin 0.15
puts $report "[pad_partition_outputs $route_output_hold_margin] delay cells on partition outputs for their hold budget"
write_output_hold_margins [report_file output_hold_route.txt]
close $report
