read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design csv_regs

# Without this the RESET_B and SET_B arcs are written as zero delays
set sta_preset_clear_arcs_enabled 1

create_clock -name clk -period 12.5 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.1 [all_inputs]
set_load 0.01 [all_outputs]

write_sdf -divider . -include_typ -digits 4 $::env(SDF)
