source flow/common.tcl
load_db 4_place.odb

# TIMING VIEW
# One corner a session, so that no corner's arcs leak into another's view. The
# constraints are read without drivers and source latency, which the top supplies.
set ::csv_view 1
read_constraints func
set_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
