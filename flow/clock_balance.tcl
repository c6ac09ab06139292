# Clock subtree balancing

# Give the subtree root above a register clock pin
# The walk climbs through the tree builder's buffers and stops below a tap,
# a clock gate or a port, so every gated or tapped subtree is one group.
proc subtree_root {iterm} {
  set root $iterm
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$root getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $root
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]
        || [string match "clk_core_t*" $name] || [string match "clock_balance_*" $name]} {
      return $root
    }
    set root [$inst findITerm A]
  }
  return $root
}

# Measure the late latency of every subtree
proc subtree_latencies {} {
  set groups [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set root [subtree_root $iterm]
      set key "[[$root getInst] getName]/[[$root getMTerm] getName]"
      dict set groups $key root $root
      dict set groups $key clock [get_name $clock]
      dict lappend groups $key arrivals $arrival
    }
  }
  return $groups
}

set skew_target $::env(SICEQ_SKEW_TARGET)
set buffer_cell $::env(SICEQ_BALANCE_BUFFER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0

# Delay the early subtrees
# Each round puts a chain of buffers ahead of every subtree whose earliest
# register is more than the target ahead of its clock's latest, then times
# again, since the first guess of a buffer's delay is rough.
set step 0.12
for {set round 1} {$round <= 3} {incr round} {
  set groups [subtree_latencies]
  set latest [dict create]
  dict for {key group} $groups {
    set clock [dict get $group clock]
    set late [tcl::mathfunc::max {*}[dict get $group arrivals]]
    if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} {
      dict set latest $clock $late
    }
  }
  set inserted 0
  dict for {key group} $groups {
    set early [tcl::mathfunc::min {*}[dict get $group arrivals]]
    set target [expr {[dict get $latest [dict get $group clock]] - $skew_target}]
    if {$early >= $target} {
      continue
    }
    set stages [expr {int(ceil(($target - $early) / $step))}]
    set load [dict get $group root]
    lassign [$load getAvgXY] found x y
    if {[llength [get_pins -quiet $key]] != 1} {
      puts "clock_balance: round $round $key is not found by name and is left"
      continue
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr count
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance_$count -net_name clock_balance_net_$count
      set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
      incr inserted
    }
    puts [format "clock_balance: round %d %s earliest %.3f ns, target %.3f ns, %d buffers" \
      $round $key $early $target $stages]
  }
  if {$inserted == 0} {
    break
  }
  siceq_refresh_timing
}

# Report the spread left
set groups [subtree_latencies]
dict for {clock late} $latest {
  set arrivals {}
  dict for {key group} $groups {
    if {[dict get $group clock] eq $clock} {
      lappend arrivals {*}[dict get $group arrivals]
    }
  }
  puts [format "clock_balance: %s latest %.3f ns, earliest %.3f ns, %d buffers in all" \
    $clock [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals] $count]
}
