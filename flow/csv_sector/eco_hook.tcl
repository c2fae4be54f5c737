# USEFUL SKEW FOR THE MASK READ REGISTER
# The read select of the mask words follows cfg_mask_addr after its 6.25 ns
# input budget, and missed setup at ss_100C_1v60 by up to 0.158 ns on 11 of the
# 32 cfg_mask_rdata registers in the second sign-off of the routed partition,
# while their outputs to the cfg_mask_rdata pins kept 0.94 ns. Their clock
# comes later here, to 0.22 ns after the mean arrival of all registers: the
# sign-off keeps registers at ports within 0.3 ns of that mean, since the port
# budgets refer to it (0.35 ns later than before came to 0.41 ns after the mean
# in the third run). Hold is repaired after this hook.
source flow/eco_clock.tcl
set read_clock_pins [lsort [lmap pin [get_pins -of_objects [get_cells -hierarchical {u_mask/cfg_mask_rdata*}] -filter "name == CLK"] {get_full_name $pin}]]
if {[llength $read_clock_pins] != 32} {
  error "expected 32 cfg_mask_rdata registers, found [llength $read_clock_pins]"
}
set read_target [expr {[mean_clock_arrival clk slow] + 0.22}]
puts $report [format "useful skew: target %.3f ns" $read_target]
puts "[delay_registers $read_clock_pins $read_target] clock cells for the mask read register"
