# Clock subtree balancing

# Tell whether a clock buffer's fanout holds anything but buffers and sinks
# A buffer that also feeds a clock gate, directly or through more buffers,
# is shared with the gated subtree, and a delay above it would move both.
proc feeds_other {inst} {
  global feeds_other_memo
  set name [$inst getName]
  if {[info exists feeds_other_memo($name)]} {
    return $feeds_other_memo($name)
  }
  set found 0
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      set cell [$master getName]
      if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh]|sdf)} $cell]
          || [string match "clkload*" [[$load getInst] getName]]} {
        continue
      }
      if {![string match "sg13g2_buf_*" $cell] || [feeds_other [$load getInst]]} {
        set found 1
        break
      }
    }
  }
  set feeds_other_memo($name) $found
  return $found
}

# Give the subtree root above a register clock pin
# The walk climbs through the tree builder's buffers and stops below a tap,
# a clock gate, a port or a buffer shared with another subtree, so every
# gated or tapped subtree is one group and no delay moves another group.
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
        || [string match "clk_core_t*" $name] || [string match "clock_balance_*" $name]
        || [feeds_other $inst]} {
      return $root
    }
    set root [$inst findITerm A]
  }
  return $root
}

# Give the pin just below a parent buffer on the way up from a register
proc child_root {iterm parent} {
  set root $iterm
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$root getNet] getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $parent} {
      return $root
    }
    set root [[$driver getInst] findITerm A]
  }
  return $root
}

# Find the timing pin of a database pin through its net, since escaped
# names do not always match
proc timing_pin {iterm} {
  foreach pin [get_pins -quiet -of_objects [sta::find_net [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  return ""
}

proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Measure the late latency of every subtree
# A subtree whose own registers spread over the target, such as one that
# serves both ends of the die, is split into the subtrees below its root
# buffer until each is within the target or is a single register.
proc subtree_latencies {} {
  global feeds_other_memo
  array unset feeds_other_memo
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
      set key [pin_key $root]
      set members {}
      if {[dict exists $groups $key members]} {
        set members [dict get $groups $key members]
      }
      dict set groups $key root $root
      dict set groups $key clock [get_name $clock]
      dict set groups $key members [linsert $members end [list $iterm $arrival]]
    }
  }

  # Split the wide subtrees
  set split 1
  while {$split} {
    set split 0
    foreach key [dict keys $groups] {
      set group [dict get $groups $key]
      set arrivals [lmap member [dict get $group members] {lindex $member 1}]
      if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] <= $::skew_target} {
        continue
      }
      set root [dict get $group root]
      if {![string match "sg13g2_buf_*" [[[$root getInst] getMaster] getName]]} {
        continue
      }
      set children [dict create]
      foreach member [dict get $group members] {
        set child [child_root [lindex $member 0] [$root getInst]]
        set child_key [pin_key $child]
        set members {}
        if {[dict exists $children $child_key members]} {
          set members [dict get $children $child_key members]
        }
        dict set children $child_key root $child
        dict set children $child_key clock [dict get $group clock]
        dict set children $child_key members [linsert $members end $member]
      }
      dict unset groups $key
      dict for {child_key child} $children {
        dict set groups $child_key $child
      }
      set split 1
    }
  }

  # Keep the arrivals of each group
  dict for {key group} $groups {
    dict set groups $key arrivals [lmap member [dict get $group members] {lindex $member 1}]
  }
  return $groups
}

set ::skew_target $::env(SICEQ_SKEW_TARGET)
set skew_target $::skew_target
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
  if {$round == 1} {
    dict for {clock late} $latest {
      set early ""
      dict for {key group} $groups {
        if {[dict get $group clock] eq $clock} {
          set low [tcl::mathfunc::min {*}[dict get $group arrivals]]
          if {$early eq "" || $low < $early} {
            set early $low
          }
        }
      }
      puts [format "clock_balance: %s before balancing, latest %.3f ns, earliest %.3f ns" $clock $late $early]
    }
  }
  set inserted 0
  dict for {key group} $groups {
    set early [tcl::mathfunc::min {*}[dict get $group arrivals]]
    set late [tcl::mathfunc::max {*}[dict get $group arrivals]]
    set clock_latest [dict get $latest [dict get $group clock]]
    set target [expr {$clock_latest - $skew_target}]
    if {$early >= $target} {
      continue
    }

    # Never delay a group's own latest register past the clock's latest
    # Whole buffers are rounded up unless the last one would pass the
    # latest, or the group is under 30 ps short.
    set headroom [expr {$clock_latest - $late}]
    set stages [expr {int(ceil(($target - $early - 0.03) / $step))}]
    if {$stages * $step > $headroom + 0.03} {
      set stages [expr {int(floor(($headroom + 0.03) / $step))}]
    }
    if {$stages < 1} {
      puts [format "clock_balance: round %d %s spreads %.3f to %.3f ns and is left" \
        $round $key $early $late]
      continue
    }
    set load [dict get $group root]
    lassign [$load getAvgXY] found x y
    if {[timing_pin $load] eq ""} {
      puts "clock_balance: round $round $key is unknown to timing and is left"
      continue
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr count
      set pin [timing_pin $load]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance_$count -net_name clock_balance_net_$count
      set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
      incr inserted
    }
    puts [format "clock_balance: round %d %s earliest %.3f ns, latest %.3f ns, target %.3f ns, %d buffers" \
      $round $key $early $late $target $stages]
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
