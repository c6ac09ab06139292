# siceq functional mode

# Core clock, 120 MHz
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Configuration clock, 50 MHz
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins low, as in system use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {desc_ready sym_valid sym_last sym_data*}]

# Port budgets
source [file join [file dirname [info script]] siceq_ports.sdc]

# The configuration word and the status word cross between the asynchronous
# clocks as held words under four-phase handshakes through two-stage
# synchronizers. Bound every crossing to one core period, so that a held word
# settles before its synchronized request, and drop the hold check, which
# compares unrelated edges.
#
# The flow constraints set siceq_hold_crossings and keep these hold checks,
# since in scan capture and shift the tester drives both clock pins in
# phase and the held words are then sampled on the same edge.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
if {![info exists ::siceq_hold_crossings]} {
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
}

# The resets enter their synchronizers asynchronously and the position strap
# is static. Bound them to one core period and drop the hold check, which
# has no launching edge.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n strap_pos*}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n strap_pos*}]
