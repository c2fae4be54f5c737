source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The insertion target of the partition tree stands for the tree until it is built.
set_clock_latency 2.0 [get_clocks clk]

# TEST
# The tester holds the scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set outside [at_mean_arrival clk]

# SCAN
# The tester's 16 ns at the top's pins plus 4 ns for the top's wiring.
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set inputs [get_ports {hit_data* phase_first cfg_mask_we cfg_mask_addr* cfg_mask_wdata* cfg_large_min*}]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set outputs [get_ports {lc_valid* lc_centre* lc_overflow* lc_count* lc_size* cfg_mask_rdata*}]
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# RESET
# In test mode the top bypasses its reset synchronizer, so this pin follows the
# asynchronous reset pin of the block. Its release is bounded from the pin, not
# timed to a clock edge.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
