source flow/common.tcl
load_db 4_gpl.odb

# Test pins stay free during placement, see the constraints.
set ::csv_flow 1
read_constraints func
set_parasitics
set_dont_use $dont_use
puts "[pull_port_buffers] port buffers beside their pins"
# A level may add its own steps here, before repair.
if {[file exists flow/$level/place_hook.tcl]} {
  source flow/$level/place_hook.tcl
}
estimate_parasitics -placement

# REPAIR
# Capacitance is repaired with a margin, because routing adds to the placement
# estimate. The map macros' dout0 pins allow 27.6 fF, about 110 um of met3.
# A level may bound the wire between buffers ($max_wire_length in its
# settings), so that long nets are buffered here rather than loaded with
# antenna diodes after routing.
if {[info exists max_wire_length]} {
  repair_design -cap_margin 20 -max_wire_length $max_wire_length
} else {
  repair_design -cap_margin 20
}
repair_timing -setup -setup_margin 0.1

# DETAILED PLACEMENT
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
save_db 4_place.odb
