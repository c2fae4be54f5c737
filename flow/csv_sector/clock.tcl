# The partition's tree is timed from its clock pin, and the top delivers the
# clock there at the target less this tree's insertion delay.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} -sink_clustering_enable
