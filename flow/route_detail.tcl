source flow/common.tcl
load_db 6_grt.odb

# DETAILED ROUTE
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
# A report every ten iterations shows where a slow tail of violations lies.
detailed_route -output_drc [report_file route_drc_first.rpt] -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1

# ANTENNAS
# Detailed routing can lengthen a net past the rule that global routing met.
# Diodes go in where it did, and only the changed nets are routed again.
# Passes of one, stopped once a pass mends nothing (repair_antennas_passes
# in flow/common.tcl), up to three rounds, each followed by the router.
# The diodes are placed with the tie cells' padding held, as in every other
# placing stage: a diode abutting a spare tie cell at the top failed the
# ECO's placement check.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas_passes
  detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter 64 -verbose 1
}

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

set open [open_supply_pins]
if {[llength $open]} {
  error "[llength $open] supply pins have no net, first [lindex $open 0]"
}
save_db 6_route.odb
