# siceq scan shift mode

# Core clock pin, 25 MHz from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Configuration clock pin, in phase with the core clock pin
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en and test_mode high while the tester shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester keeps both resets released while it shifts, and test_mode
# routes them past their synchronizers, so hold them high here.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_cfg_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {desc_ready sym_valid sym_last sym_data*}]

# Port budgets
source [file join [file dirname [info script]] siceq_ports.sdc]

# The position strap is static. Bound it to one core period and drop the
# hold check, which has no launching edge.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {strap_pos*}]
set_false_path -hold -from [get_ports {strap_pos*}]
