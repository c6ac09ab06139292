# Port budgets after the clock tree

# Read the constraints again now that the tree exists, so that every port
# budget counts from the mean clock arrival at the registers, then repair
# against them. The stock repair in the tree step runs before this and is
# switched off.
set ::clock_tree_built 1
set ::siceq_flow_sdc [file join $::env(SICEQ_CONSTRAINTS) siceq_flow.sdc]
read_sdc $::siceq_flow_sdc
estimate_parasitics -placement

# Keep the configuration clock's tree strong
# The clk_cfg tree reaches registers at both ends of the die through about
# ten levels of tree buffers, and its latest register set the insertion.
# With sg13g2_buf_8 there it came 0.16 ns later than with sg13g2_buf_16, for
# a tree that drew 1.1 mW in all, so its tree buffers go back to the
# stronger cell. Clock gates are followed but not resized.
set block [ord::get_db_block]
set strong_master [[ord::get_db] findMaster $::env(SICEQ_TREE_STRONG_BUFFER)]
set nets [list [$block findNet $::env(SICEQ_TREE_STRONG_CLOCK)]]
set strengthened 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell]} {
      set output [$inst findITerm X]
    } elseif {[string match sg13g2_*lgcp_* $cell]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
    if {[string match clkbuf_* [$inst getName]] && $cell ne [$strong_master getName]} {
      $inst swapMaster $strong_master
      incr strengthened
    }
  }
}
puts "cts: $strengthened $::env(SICEQ_TREE_STRONG_CLOCK) tree buffers set to [$strong_master getName]"

# Give the clock gates strong drivers
# A tap tree's leaf drives the copies of several clock gates over a long
# wire (up to 180 fF), and the gated trees below hold the latest registers.
set strengthened 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {[string match clkbuf_* [$buffer getName]] && [[$buffer getMaster] getName] ne [$strong_master getName]} {
    $buffer swapMaster $strong_master
    incr strengthened
  }
}
puts "cts: $strengthened clock gate drivers set to [$strong_master getName]"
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
