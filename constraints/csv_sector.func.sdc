source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The top delivers the clock to this pin at T - I = 1.5 ns, so that the
# partition registers see it at T = 3.5 ns through their own tree of I = 2.0 ns.
# Views for the top are written without the source part, which the top's tree
# supplies. The network part stands for the tree until it is built.
if {![info exists ::csv_view]} {
  set_clock_latency -source 1.5 [get_clocks clk]
}
set_clock_latency 2.0 [get_clocks clk]

# TEST
# Placement leaves the scan enable free (csv_flow), so that its net is buffered
# like any other.
if {![info exists ::csv_flow]} {
  # Scan shift is timed in the shift mode, so the scan enable is held low here.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Views for the top are written without drivers, because the top's own cells
# drive these pins and a driver here would be counted twice.
if {![info exists ::csv_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set outside [at_mean_arrival clk]

# HITS
set_input_delay {*}$outside -max 5.7 [get_ports hit_data*]
set_input_delay {*}$outside -min 0.0 [get_ports hit_data*]

# PHASE AND CONFIGURATION
set from_top [get_ports {phase_first cfg_mask_we cfg_mask_addr* cfg_mask_wdata* cfg_large_min*}]
set_input_delay {*}$outside -max 6.25 $from_top
set_input_delay {*}$outside -min 0.0 $from_top

# RESET
set_input_delay {*}$outside -max 6.25 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# LARGE CLUSTERS AND MASK READ DATA
set to_top [get_ports {lc_valid* lc_centre* lc_overflow* lc_count* lc_size* cfg_mask_rdata*}]
set_output_delay {*}$outside -max 9.5 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

# SCAN
set_input_delay {*}$outside -max 5.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
