# Port budgets after the clock tree

# Read the constraints again now that the tree exists, so that every port
# budget counts from the mean clock arrival at the registers, then repair
# against them. The stock repair in the tree step runs before this and is
# switched off.
set ::clock_tree_built 1
set ::siceq_flow_sdc [file join $::env(SICEQ_CONSTRAINTS) siceq_flow.sdc]
read_sdc $::siceq_flow_sdc
estimate_parasitics -placement

# Break the long clock wires
# Timing keeps the old clock arrivals and slews after buffers go into the
# clock network, so the constraints are read again after each change.
proc siceq_refresh_timing {} {
  read_sdc $::siceq_flow_sdc
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] clock_repeaters.tcl]
siceq_refresh_timing

# Balance the subtrees before any repair
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
