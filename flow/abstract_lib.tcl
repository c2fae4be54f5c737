source flow/common.tcl
load_db 4_place.odb

# TIMING VIEW
# One corner a session, so that no corner's arcs leak into another's view. The
# constraints are read without drivers and source latency, which the top supplies.
set ::csv_view 1
read_constraints func
set_parasitics
set_dont_use $dont_use

# A tree built in this session only gives the view the partition's insertion
# delay and a clock pin that loads the top like a buffer. The saved database
# keeps no tree.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency > [report_file view_$corner.txt]
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
