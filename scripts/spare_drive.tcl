# Output slew at ss of the weakest spare gates driving a lumped wire of
# 0.172 fF/um (the platform's met1 figure) and 5 fF of pins, from a 0.5 ns
# input slew: how far a spare can drive within the 1.0 ns limit.
file mkdir build/checks
set netlist build/checks/spare_drive.v
set channel [open $netlist w]
puts $channel "module spare_drive (input a, input b, output y1, output y2, output y3);
  sky130_fd_sc_hd__xor2_1 u_xor2_1 (.A(a), .B(b), .X(y1));
  sky130_fd_sc_hd__a21oi_1 u_a21oi_1 (.A1(a), .A2(b), .B1(a), .Y(y2));
  sky130_fd_sc_hd__nand2_2 u_nand2_2 (.A(a), .B(b), .Y(y3));
endmodule"
close $channel
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $netlist
link_design spare_drive
set_input_transition 0.5 [all_inputs]
puts [format "%-10s %-10s %-12s %-12s %-12s" wire_um load_fF xor2_1 a21oi_1 nand2_2]
foreach length {50 100 125 150 200 300} {
  set load [expr {$length * 0.172e-3 + 0.005}]
  set_load $load [all_outputs]
  puts [format "%-10d %-10.1f %-12.3f %-12.3f %-12.3f" $length [expr {$load * 1000}] \
    [get_property [get_pins u_xor2_1/X] slew_max] [get_property [get_pins u_a21oi_1/Y] slew_max] \
    [get_property [get_pins u_nand2_2/Y] slew_max]]
}
