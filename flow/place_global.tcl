source flow/common.tcl
load_db 3_scan.odb

# Test pins stay free during placement, see the constraints.
set ::csv_flow 1
read_constraints func
set_parasitics
set_dont_use $dont_use

# PORT BUFFERS
# Synthesis buffers go, so that repair can buffer from placed positions.
remove_buffers
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_2

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# TIE CELLS
# Synthesis leaves one tie cell for each constant across the whole level. Each
# load gets its own, beside it.
set tie_library [get_name [get_property [get_lib_cells */sky130_fd_sc_hd__conb_1] library]]
foreach pin {LO HI} {
  repair_tie_fanout -separation 1.0 $tie_library/sky130_fd_sc_hd__conb_1/$pin
}
estimate_parasitics -placement

set report [open [report_file global_place.txt] w]
puts $report "wns [format %.3f [sta::worst_slack -max]] ns"
puts $report "tns [format %.3f [sta::total_negative_slack -max]] ns"
close $report

source flow/spares.tcl

global_connect
save_db 4_gpl.odb
