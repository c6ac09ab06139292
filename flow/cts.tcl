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

# Estimate clock wires with Metal4's resistance and capacitance
# Against the sign-off extraction of run 11's routed tree, the platform's
# clock wire figures put every register 0.11 to 0.22 ns late at the slow
# corner, and Metal4's figures within 0.05 ns either way. The balancing
# below then judges the skew that routing will give. The repeaters above
# keep the platform's figures, which placed them where run 11 met the slew
# limit.
set_wire_rc -clock -layer Metal4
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
