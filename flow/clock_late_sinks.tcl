# Late clock sinks

# Move every register clock pin whose late arrival is over
# SICEQ_LATE_SINK_LIMIT onto the clock net of the nearest register of the
# same buffer chain within SICEQ_LATE_SINK_RADIUS that arrives at least
# SICEQ_LATE_SINK_MARGIN under the limit. In run 41 the tree builder served
# the reset synchronizers beside the clk_cfg pin from a leaf 1.9 mm to the
# west, and the repeaters on that wire made them the latest clk_cfg
# registers at 2.804 ns, while a flop 10 um away arrived at 2.453 ns.
# Buffers left without a load are removed, and every net whose pins changed
# is routed again by the ECO.
set late_limit $::env(SICEQ_LATE_SINK_LIMIT)
set late_margin $::env(SICEQ_LATE_SINK_MARGIN)
set late_radius [expr {$::env(SICEQ_LATE_SINK_RADIUS) * [$block getDbUnitsPerMicron]}]
set ::siceq_late_sink_nets {}

# Give the top of the buffer chain above a pin
# The walk climbs through buffers only, so it stops at a clock gate's output,
# an inverter or a port, and two pins with the same top share their gating.
proc buffer_top {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 970 "no top above [[$iterm getInst] getName] within 64 buffers"
}

# Remove the buffers above a net that has lost its last load
proc drop_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      lappend ::siceq_late_sink_nets $net
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 971 "clock net [$net getName] has neither load nor driver"
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      utl::error FLW 972 "[$inst getName] drives the unloaded clock net [$net getName]"
    }
    set above [[$inst findITerm A] getNet]
    puts "eco: removing [$inst getName], which drove only moved clock pins"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# Collect the register clock pins of each clock with their latencies
# As in the clock-tree check, a falling-edge register's latency counts from
# the falling edge, and latches are left out.
set moved 0
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set sinks {}
  foreach {edge offset} [list rise 0.0 fall [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {$arrival - $offset}] $x $y [buffer_top $iterm]]
    }
  }

  # Move each late pin to the nearest early neighbour's net
  set emptied {}
  foreach late $sinks {
    lassign $late iterm arrival x y top
    if {$arrival <= $late_limit} {
      continue
    }
    set best ""
    set best_distance $late_radius
    foreach other $sinks {
      lassign $other other_iterm other_arrival other_x other_y other_top
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$other_top eq $top && $other_arrival <= $late_limit - $late_margin && $distance <= $best_distance
          && [$other_iterm getNet] ne [$iterm getNet]} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s/%s of %s arrives at %.3f ns and has no earlier neighbour" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_name $clock] $arrival]
      continue
    }
    set old_net [$iterm getNet]
    set new_net [[lindex $best 0] getNet]
    $iterm disconnect
    $iterm connect $new_net
    lappend ::siceq_late_sink_nets $new_net
    if {[lsearch -exact $emptied $old_net] < 0} {
      lappend emptied $old_net
    }
    incr moved
    puts [format "eco: %s/%s of %s from %.3f ns to the net of %s at %.3f ns, %.1f um away" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_name $clock] $arrival \
      [[[lindex $best 0] getInst] getName] [lindex $best 1] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
  foreach net $emptied {
    drop_unloaded $net
  }
}
puts "eco: $moved late clock pins moved"
