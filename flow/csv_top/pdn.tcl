source flow/common.tcl
load_db 2_floorplan.odb

# TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# SUPPLIES
# The map macros' vccd1 and vssd1 and the partitions' pins join the top's nets.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern {.*u_map_.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern {.*u_map_.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# GRID
# met1 rails in the rows, met4 straps where no macro lies, and met5 straps over
# the whole die.
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps land on the partitions' met4 pins and on the met4 sides of the
# map macros' rings.
define_pdn_grid -name partitions -macro -cells csv_sector -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name maps -macro -cells $sram -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid maps -layers {met4 met5}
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
