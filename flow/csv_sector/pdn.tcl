source flow/common.tcl
load_db 2_floorplan.odb

# TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# SUPPLIES
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# GRID
# Rails on met1 and straps on met4. The straps are the block's supply pins, and
# the top joins them with its met5 straps.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers [list met1 $strap_layer]
pdngen

# CHECKS
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
set open [open_supply_pins]
if {[llength $open]} {
  error "[llength $open] supply pins have no net, first [lindex $open 0]"
}

save_db 3_pdn.odb
