# Budgets that no top meets, read after the partition's own constraints.
set_input_delay {*}$outside -max 1.0 [get_ports hit_data*]
set_input_delay {*}$outside -min 2.0 [get_ports hit_data*]
set_output_delay {*}$outside -max 1.0 [get_ports lc_valid*]
set_output_delay {*}$outside -min 2.0 [get_ports lc_valid*]
set_case_analysis 1 [get_ports scan_en]
