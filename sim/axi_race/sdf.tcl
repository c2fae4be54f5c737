read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design csv_axi_slave

# Without this the RESET_B arc of the port flop is written as a zero delay
set sta_preset_clear_arcs_enabled 1

create_clock -name aclk -period 25 [get_ports aclk]
set_propagated_clock [all_clocks]
set_input_transition 0.1 [all_inputs]
set_load 0.01 [all_outputs]

write_sdf -divider . -include_typ -digits 4 $::env(SDF)
