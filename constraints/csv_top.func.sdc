source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# aclk is divided from the source of clk outside the block, so its rising
# edges fall on every other rising edge of clk and both are timed together.
create_clock -name aclk -period 25.0 -waveform {0.0 12.5} [get_ports aclk]
set_clock_uncertainty -setup 0.75 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]
set_clock_uncertainty -setup 0.75 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.75 -from [get_clocks aclk] -to [get_clocks clk]

# TEST
# Placement leaves both test pins free (csv_flow), so that the scan enable net
# and the bypassed resets are buffered like any other net.
if {![info exists ::csv_flow]} {
  # Functional operation keeps the reset synchronizers in the path.
  set_case_analysis 0 [get_ports test_mode]
  # The clock gates follow their enables and the chains hold.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The map macros are characterized to 0.04 ns input slew only. The design
# limit below binds their pins instead.
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The map macros have a typical view only.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

set core [at_mean_arrival clk]
set control [at_mean_arrival aclk]

# HITS
set hits [get_ports {hit_s0* hit_s1* hit_s2* hit_s3* hit_first}]
set_input_delay {*}$core -max 5.0 $hits
set_input_delay {*}$core -min 0.0 $hits

# STUBS
set stubs [get_ports {stub_valid* stub_sector* stub_key* stub_bend*}]
set_input_delay {*}$core -max 6.25 $stubs
set_input_delay {*}$core -min 0.0 $stubs

# VETOED STUBS
set_output_delay {*}$core -max 5.0 [get_ports vstub_*]
set_output_delay {*}$core -min 0.0 [get_ports vstub_*]

# AXI4-LITE
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$control -max 11.25 $axi_in
set_input_delay {*}$control -min 0.0 $axi_in
set_output_delay {*}$control -max 11.25 $axi_out
set_output_delay {*}$control -min 0.0 $axi_out

# RESETS
# Both resets are asynchronous at the pins and released through a synchronizer
# in each clock. The bound from the pin keeps the raw net short, and hold has no
# meaning here.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock aclk 0.0 [get_ports aresetn]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# SCAN
# Scan pins are timed at 40% of their clock's period in this mode too, because
# the chains pass through them whatever the scan enable.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 5.0 $clk_scan_in
set_input_delay {*}$core -min 0.0 $clk_scan_in
set_input_delay {*}$control -max 10.0 [get_ports {scan_in[12]}]
set_input_delay {*}$control -min 0.0 [get_ports {scan_in[12]}]

set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -max 5.0 $clk_scan_out
set_output_delay {*}$core -min 0.0 $clk_scan_out
set_output_delay {*}$control -max 10.0 [get_ports {scan_out[12]}]
set_output_delay {*}$control -min 0.0 [get_ports {scan_out[12]}]
