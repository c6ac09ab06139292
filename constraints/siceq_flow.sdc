# siceq flow constraints

# ORFS reads a copy of this file from its results folder, so the folder of the
# constraint files comes from the flow configuration there.
set constraints [file dirname [info script]]
if {[info exists ::env(SICEQ_CONSTRAINTS)]} {
  set constraints $::env(SICEQ_CONSTRAINTS)
}

# Keep the hold checks between the two clocks. Functionally they are
# asynchronous, but in scan capture and shift both pins are driven in phase,
# and hold repair then has to cover the held configuration and status words.
set ::siceq_hold_crossings 1
source [file join $constraints siceq_func.sdc]

# Free scan_en and test_mode, so that repair also sees the shift paths and
# the reset bypass. Sign-off holds both pins by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Give scan_en and test_mode a whole core cycle, so that the flow builds
# their fanout trees without trading them against the datapath. Both pins
# change only between shift and capture, many cycles apart.
set_input_delay {*}[at_mean_arrival clk_core] -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports {scan_en test_mode}]

# The clock slew limit is 150 ps at the typical corner. The flow repairs at
# the slow corner, where the same tree is about a quarter slower.
set_max_transition 0.19 -clock_path [get_clocks {clk_core clk_cfg}]
