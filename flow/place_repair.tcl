# Setup repair after detailed placement

# Repair setup once the cells are legal, because the stock place stage only
# buffers for slew and fanout and leaves chains of weak buffers on the long
# nets of the datapath. Hold waits for the clock tree.
estimate_parasitics -placement
report_worst_slack -max

# Buffer the SRAM inputs over their slew limit
source [file join [file dirname [info script]] macro_inputs.tcl]
siceq_buffer_macro_inputs place
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
