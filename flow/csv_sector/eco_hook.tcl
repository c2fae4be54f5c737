# USEFUL SKEW FOR THE MASK READ REGISTER
# The read select of the mask words follows cfg_mask_addr after its 6.25 ns
# input budget, and missed setup at ss_100C_1v60 by up to 0.158 ns on 11 of the
# 32 cfg_mask_rdata registers in the second sign-off of the routed partition,
# while their outputs to the cfg_mask_rdata pins kept 0.94 ns. Their clock
# comes 0.35 ns later here; hold is repaired after this hook.
source flow/eco_clock.tcl
set read_clock_pins [lsort [lmap pin [get_pins -of_objects [get_cells -hierarchical {u_mask/cfg_mask_rdata*}] -filter "name == CLK"] {get_full_name $pin}]]
if {[llength $read_clock_pins] != 32} {
  error "expected 32 cfg_mask_rdata registers, found [llength $read_clock_pins]"
}
puts "[delay_registers $read_clock_pins 0.35] clock cells for the mask read register"
