# Repair margins at global routing

# Keep 30% of each capacitance limit in hand in the repair after global
# routing. Sign-off's extraction gave a flop output 12% over its 300 fF limit
# where this repair, at 10%, had seen the net within bounds.
set ::env(CAP_MARGIN) 30

# Buffer the SRAM inputs after the stage's own repair
# The stock repair is a procedure of ORFS's global route step, so the buffers
# are chained to it, and the step's detailed placement and incremental route
# take them.
source [file join [file dirname [info script]] macro_inputs.tcl]
if {[info commands siceq_stock_repair_design] eq ""} {
  rename repair_design_helper siceq_stock_repair_design
  proc repair_design_helper {} {
    siceq_stock_repair_design
    siceq_buffer_macro_inputs route
  }
}

# Antenna diodes at the SRAMs
# They go in after the stage's timing repair, whose buffers could otherwise
# part a diode from its pin, and are legalised and routed in an incremental
# round of their own. The stock step then legalises and routes again.
source [file join [file dirname [info script]] macro_diodes.tcl]
if {[info commands siceq_stock_repair_timing] eq ""} {
  rename repair_timing_helper siceq_stock_repair_timing
  proc repair_timing_helper {args} {
    siceq_stock_repair_timing {*}$args
    global_route -start_incremental
    siceq_macro_diodes route
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_diodes.rpt
  }
}
