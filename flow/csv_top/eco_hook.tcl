# ECO STEPS AT THE TOP, ON THE EXTRACTED LAYOUT
# The procedures are in clock_align.tcl, shared with the global-route stage,
# which aligned the clock and padded the partition outputs on global-route
# parasitics; here both steps run again on the extracted layout and mend
# what that estimate missed.
source flow/csv_top/clock_align.tcl

align_clocks
puts $report "[buffer_partition_outputs] partition outputs buffered"

# PARTITION OUTPUT HOLD BUDGET
# A partition's output hold budget lets its outputs change as early as its
# reference register's clock (plus the hold uncertainty), whatever its real
# clock-to-output; the top's own hold check reads the real one through the
# partition's view. After the alignment made the top's capture later, the
# flat budget check missed u_sector2/lc_overflow[4] by 0.086 ns at ff, while
# the top's own hold on that path read +0.208 ns. Here each partition output's
# hold requirement at the fast corner is set against the reference estimated
# from the extracted layout, (pin arrival + the partition's mean insertion at
# ff) less the 5% early derate, and an output whose margin lies under
# $output_hold_margin gets delay cells at the centre of its loads. With the
# partition's fast view timed on one extraction for every corner, the flat
# check read that pin 0.054 ns worse than this estimate, and a margin of
# 0.09 ns (that difference and 0.03 ns more) padded 17 outputs. The view is
# now timed on wires extracted at the fast corner, which lowers its mean
# insertion by 0.060 ns and so this estimate by 0.057 ns; a margin of 0.04 ns
# keeps the same threshold on the flat figure with 0.01 ns to spare. A margin
# of 0.2 ns on the old estimate padded 49 outputs and left the detailed route
# of their cells at 658 violations after 80 minutes (record "Top ECO with
# two-way clock alignment").
set output_hold_margin 0.04
write_output_hold_margins [report_file output_hold_eco.txt]
puts $report "[pad_partition_outputs $output_hold_margin] delay cells on partition outputs for their hold budget"
