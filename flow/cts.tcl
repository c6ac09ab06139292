# Port budgets after the clock tree

# Read the constraints again now that the tree exists, so that every port
# budget counts from the mean clock arrival at the registers, then repair
# against them. The stock repair in the tree step runs before this and is
# switched off.
set ::clock_tree_built 1
set ::siceq_flow_sdc [file join $::env(SICEQ_CONSTRAINTS) siceq_flow.sdc]
read_sdc $::siceq_flow_sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# Split clock nets over the fanout limit
# With tree buffers 200 um apart the tree builder drove up to 32 branches
# from one root buffer in small gated trees, against the kit's fanout limit
# of 8. The latest branches stay on the root, and the earliest go behind new
# buffers in groups of up to 8 by location, so that the insertion delay
# does not grow and the balancing below absorbs the extra stage.
source [file join [file dirname [info script]] clock_split.tcl]
estimate_parasitics -placement

# Move gated-tree roots beside their gates
# A clock gate (sg13g2_slgcp_1) is the weakest driver in the tree, and the
# tree builder puts the root buffer at the middle of its sinks. In run 27 one
# gate drove 155 um of wire to its root at 0.193 ns of slew at the slow
# corner, over the flow's 0.19 ns. The root buffer, an sg13g2_buf_8, takes
# the long wire instead.
set dbu [$block getDbUnitsPerMicron]
set root_limit [expr {double($::env(SICEQ_GATE_ROOT_DISTANCE)) * $dbu}]
set moved_roots 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*gcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match clkbuf_* [$root getName]]} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  if {abs($gate_x - $root_x) + abs($gate_y - $root_y) > $root_limit} {
    $root setLocation $gate_x $gate_y
    $root setPlacementStatus PLACED
    incr moved_roots
  }
}
puts "cts: $moved_roots gated-tree roots moved beside their gates"
detailed_placement
estimate_parasitics -placement

# Hang far registers on a nearer leaf
# With sparse sinks the tree builder can leave a register on a leaf over a
# millimetre away, behind a chain of repeaters. Such a register moves to
# the nearest leaf of the same tree, the tree below the same clock gate or
# clock pin, that has room within the fanout limit of 8.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
      return [$inst getName]
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net $input
  }
}
set far_limit [expr {double($::env(SICEQ_CLOCK_REHANG)) * $dbu}]
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr sinks
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
  }
  if {$registers > 0} {
    lassign [$driver getAvgXY] found x y
    dict lappend leaves [tree_root $net] [list $net $x $y $sinks]
  }
}
set moved 0
dict for {root members} $leaves {
  foreach member $members {
    lassign $member net driver_x driver_y sinks
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"
          || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other [dict get $leaves $root] {
        lassign $other other_net other_x other_y other_sinks
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_net ne $net && $other_sinks < 8 && $other_distance < $best_distance / 2} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} {
        continue
      }
      set target [lindex $best 0]
      $iterm disconnect
      $iterm connect $target
      incr moved
      puts [format "cts: %s moved from %s (%.0f um) to %s (%.0f um)" [$iterm getName] [$net getName] \
        [expr {$distance / $dbu}] [$target getName] [expr {$best_distance / $dbu}]]
      # Count the move in both leaves
      set updated {}
      foreach other [dict get $leaves $root] {
        lassign $other other_net other_x other_y other_sinks
        if {$other_net eq $target} {
          incr other_sinks
        } elseif {$other_net eq $net} {
          incr other_sinks -1
        }
        lappend updated [list $other_net $other_x $other_y $other_sinks]
      }
      dict set leaves $root $updated
    }
  }
}
puts "cts: $moved far registers hung on nearer leaves"
estimate_parasitics -placement

# Swap the core clock's tree buffers for weaker ones
# Every buffer below the clk_cfg port, and every buffer that drives a clock
# gate, keeps its cell. A tap tree's leaf drives the copies of several gates
# over a long wire, up to 180 fF, and the gated trees below it hold the
# latest registers.
set kept [dict create]
set pending [list [$block findNet clk_cfg]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $kept [$inst getName]]} {
      dict set kept [$inst getName] 1
      lappend pending [$output getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set kept [[$driver getInst] getName] 1
    }
  }
}
set weak_master [[ord::get_db] findMaster $::env(SICEQ_TREE_BUFFER)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ![dict exists $kept [$inst getName]]
      && [[$inst getMaster] getName] eq $::env(SICEQ_TREE_BUILD_BUFFER)} {
    $inst swapMaster $weak_master
    incr swapped
  }
}
puts "cts: $swapped tree buffers set to $::env(SICEQ_TREE_BUFFER), [dict size $kept] clk_cfg cells and gate drivers kept"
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
