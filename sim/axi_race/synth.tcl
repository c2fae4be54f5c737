yosys -import

set rtl     $::env(RTL_DIR)
set slave   $::env(SLAVE_FILE)
set liberty $::env(LIBERTY)
set netlist $::env(NETLIST)

# Cells synthesis must not pick
set dont_use {}
foreach cell {*probe* *lpflow* *sdlclkp* *dlclkp* *fill* *tap* *decap* *diode* *conb*} {
  lappend dont_use -dont_use $cell
}

read_liberty -lib -ignore_miss_func $liberty
read_slang $rtl/csv_clock_gate.sv $slave
hierarchy -check -top csv_axi_slave
synth -top csv_axi_slave -flatten
dfflibmap -liberty $liberty {*}$dont_use
abc -liberty $liberty {*}$dont_use
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge

# Icarus finds no instance whose name holds an escaped dot
yosys cd csv_axi_slave
foreach gate {address data read issue rdata} {
  yosys rename u_gate_$gate.u_gate u_gate_$gate
}
yosys cd ..

check -assert
tee -o $::env(STAT) stat -liberty $liberty
write_verilog -noattr -noexpr $netlist
