# Scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(SICEQ_SCAN_CHAINS)

# Follow a net back through buffers, inverters and clock gates to a port or
# a register. Returns {port NAME} or {cell INSTANCE} or {none {}}.
proc net_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return [list none {}]
}

proc location {inst axis} {
  lassign [$inst getLocation] x y
  return [expr {$axis eq "x" ? $x : $y}]
}

# Collect the scan flops with their clock port, and mark those whose data
# input comes straight from a port or from a register of the other clock.
# Every synchronizer's first stage is among them.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [lindex [net_source [[$inst findITerm CLK] getNet]] 1]
  lappend flops $inst
  set domain($inst) $clock
}
set first_stages 0
foreach inst $flops {
  set synchronizer($inst) 0
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    set synchronizer($inst) 1
  } elseif {$kind eq "cell" && [info exists domain($source)] && $domain($source) ne $domain($inst)} {
    set synchronizer($inst) 1
  }
  incr first_stages $synchronizer($inst)
}

# Order the clocks by the mean x of their flops, west first.
set clocks {}
foreach clock [lsort -unique [lmap inst $flops {set domain($inst)}]] {
  set members [lmap inst $flops {expr {$domain($inst) eq $clock ? [location $inst x] : [continue]}}]
  lappend clocks [list $clock [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}]]
}
set clocks [lmap pair [lsort -real -index 1 $clocks] {lindex $pair 0}]
puts "siceq scan: [llength $flops] scan flops on [join $clocks {, }], $first_stages fed from a port or the other clock"

# Split the flops into bands of equal count from south to north, one chain
# a band, and order each chain west to east, one clock after the other, so
# that a chain changes clock at most once.
set by_height [lsort -integer -index 1 [lmap inst $flops {list $inst [location $inst y]}]]
set total [llength $by_height]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band($chain) [lmap pair [lrange $by_height $first $last] {lindex $pair 0}]
}

# Move a band's flops of one clock to the nearest band that has a flop of
# that clock which is no first stage, where the band has none of its own.
# Each clock's run of a chain can then end on such a flop.
proc run_end_count {members clock} {
  set count 0
  foreach inst $members {
    if {$::domain($inst) eq $clock && !$::synchronizer($inst)} {
      incr count
    }
  }
  return $count
}
foreach inst $flops {
  set ::domain($inst) $domain($inst)
  set ::synchronizer($inst) $synchronizer($inst)
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach clock $clocks {
    set stranded [lmap inst $band($chain) {expr {$domain($inst) eq $clock ? $inst : [continue]}}]
    if {[llength $stranded] == 0 || [run_end_count $band($chain) $clock] > 0} {
      continue
    }
    set target -1
    for {set step 1} {$step < $chain_count && $target < 0} {incr step} {
      foreach other [list [expr {$chain - $step}] [expr {$chain + $step}]] {
        if {$target < 0 && $other >= 0 && $other < $chain_count && [run_end_count $band($other) $clock] > 0} {
          set target $other
        }
      }
    }
    if {$target < 0} {
      utl::error FLW 931 "no scan chain can end the run of $clock"
    }
    set band($chain) [lmap inst $band($chain) {expr {$inst in $stranded ? [continue] : $inst}}]
    lappend band($target) {*}$stranded
    puts "siceq scan: [llength $stranded] first stages on $clock moved from chain $chain to chain $target"
  }
}

# Even out the band sizes again
# Move one flop at a time from the largest band to the smallest, taking the
# flop nearest to the smaller band in height. A first stage never moves, and
# a flop moves only while its band keeps another flop of that clock that is
# no first stage.
proc band_height {members} {
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [location $inst y]}]
  }
  return [expr {$sum / max(1, [llength $members])}]
}
for {set step 0} {$step < $total} {incr step} {
  set sizes [lmap chain [lsort -integer [array names band]] {list $chain [llength $band($chain)]}]
  set largest [lindex [lsort -integer -decreasing -index 1 $sizes] 0 0]
  set smallest [lindex [lsort -integer -index 1 $sizes] 0 0]
  if {[llength $band($largest)] - [llength $band($smallest)] <= 1} {
    break
  }
  set height [band_height $band($smallest)]
  set best ""
  foreach inst $band($largest) {
    if {$synchronizer($inst) || [run_end_count $band($largest) $domain($inst)] < 2} {
      continue
    }
    set distance [expr {abs([location $inst y] - $height)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 933 "scan chain $largest has no flop that can move to chain $smallest"
  }
  set moved [lindex $best 0]
  set band($largest) [lmap inst $band($largest) {expr {$inst eq $moved ? [continue] : $inst}}]
  lappend band($smallest) $moved
}

# Order each chain west to east, one clock's run after another, ending on
# the clock that times the scan outputs, since a chain that ends on the other
# clock makes its output an unlisted crossing. Of the orders that do, a chain
# takes the one with the shortest path from its input pin through its flops
# to its output pin. One order splits the output clock's flops around the
# other clock's run, so that a chain whose other-clock flops lie far east
# still starts near its pin. Run 24 took the clocks in one order for every
# chain, and chain 7 then began on a clk_cfg flop 2.4 mm east of its input
# pin, whose hold repair cost the scan input over 0.6 ns of setup.
set scan_clock $::env(SICEQ_SCAN_CLOCK)
proc clock_run {members clock} {
  set group [lmap inst $members {expr {$::domain($inst) eq $clock ? $inst : [continue]}}]
  set group [lsort -integer -index 1 [lmap inst $group {list $inst [location $inst x]}]]
  set group [lmap pair $group {lindex $pair 0}]

  # Never end a clock's run of a chain on a synchronizer's first stage.
  # The run's last flop feeds a lockup latch, which is no scan flop, so a
  # first stage there would feed more than its second stage. Move the
  # easternmost other flop to the end.
  set end [expr {[llength $group] - 1}]
  for {set index $end} {$index > 0 && $::synchronizer([lindex $group $index])} {incr index -1} {}
  if {$index != $end} {
    set keep [lindex $group $index]
    set group [linsert [lreplace $group $index $index] end $keep]
  }
  return $group
}

proc orders {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [orders [lsearch -all -inline -not -exact $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}

proc pin_point {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin]]
}

proc chain_length {start flops finish} {
  set length 0
  set previous $start
  foreach flop $flops {
    set point [$flop getLocation]
    set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  return [expr {$length + abs([lindex $finish 0] - [lindex $previous 0]) + abs([lindex $finish 1] - [lindex $previous 1])}]
}

proc run_list {runs} {
  set ordered {}
  foreach run $runs {
    lappend ordered {*}[clock_run [lindex $run 1] [lindex $run 0]]
  }
  return $ordered
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members $band($chain)
  set present [lmap clock $clocks {expr {[lsearch -exact [lmap inst $members {set domain($inst)}] $clock] >= 0 ? $clock : [continue]}}]
  if {$scan_clock ni $present} {
    utl::error FLW 934 "scan chain $chain has no flop on $scan_clock to end on"
  }
  set others [lsearch -all -inline -not -exact $present $scan_clock]

  # Candidate orders, each a list of runs of one clock
  set candidates {}
  foreach order [orders $others] {
    lappend candidates [lmap clock [list {*}$order $scan_clock] {list $clock $members}]
  }
  if {[llength $others] == 1} {
    set other [lindex $others 0]
    set edge [tcl::mathfunc::min {*}[lmap inst $members {expr {$domain($inst) eq $other ? [location $inst x] : [continue]}}]]
    set west [lmap inst $members {expr {$domain($inst) eq $scan_clock && [location $inst x] < $edge ? $inst : [continue]}}]
    set east [lmap inst $members {expr {$domain($inst) eq $scan_clock && [location $inst x] >= $edge ? $inst : [continue]}}]
    if {[run_end_count $west $scan_clock] > 0 && [llength $east] > 0} {
      lappend candidates [list [list $scan_clock $west] [list $other $members] [list $scan_clock $east]]
    }
  }

  set start [pin_point "scan_w_si\[$chain\]"]
  set finish [pin_point "scan_e_so\[$chain\]"]
  set best {}
  foreach runs $candidates {
    set ordered [run_list $runs]
    set length [chain_length $start $ordered $finish]
    if {$best eq {} || $length < [lindex $best 0]} {
      set best [list $length $ordered [lmap run $runs {lindex $run 0}]]
    }
  }
  set chains($chain) [lindex $best 1]
  puts "siceq scan: chain $chain takes [join [lindex $best 2] {, }], [format %.0f [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]] um from pin to pin"
}

# Tie cell for the lockup latches' reset
proc tie_high {name x y} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] $name]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm L_HI] connect $net
  return $net
}

# Add a lockup latch behind a flop, open while the flop's clock is low.
# It goes beside the flop unless a place is given.
proc lockup {flop name {place {}}} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  lassign [$flop getLocation] x y
  if {[llength $place]} {
    lassign $place x y
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect [output_net $flop]
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect [tie_high ${name}_tie $x $y]
  return $latch
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
  }
  return [$iterm getNet]
}

# Remove cells left driving nothing, such as the tie behind a scan output.
proc remove_dangling {inst} {
  while {$inst ne "NULL"} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set next "NULL"
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set next [$iterm getInst]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    set inst $next
  }
}

# Put a buffer between a scan port and the chain, placed at the port, so
# that no flop or latch meets the port directly.
proc port_buffer {name in_net out_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $out_net
  return $buffer
}

proc port_place {bterm} {
  set block [ord::get_db_block]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max([$box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max([$box yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# Stitch each chain from scan_w_si[k] to scan_e_so[k].
set enable [[$block findBTerm scan_en] getNet]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_w_si\[$chain\]"]
  set output [$block findBTerm "scan_e_so\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 930 "scan ports of chain $chain are missing"
  }
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_w_si_$chain"]
    $input connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      utl::error FLW 932 "scan input of chain $chain already drives [[$iterm getInst] getName]"
    }
  }
  set previous [odb::dbNet_create $block "scan_in_buf_${chain}_net"]
  port_buffer "scan_in_buf_$chain" $port_net $previous {*}[port_place $input]
  set previous_flop "NULL"
  set index 0
  foreach flop $chains($chain) {
    if {$previous_flop ne "NULL" && $domain($previous_flop) ne $domain($flop)} {
      set latch [lockup $previous_flop "scan_lockup_${chain}_$index"]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    foreach pin {SCE SCD} {
      set iterm [$flop findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        $iterm disconnect
        foreach other [$old getITerms] {
          if {[$other isOutputSignal]} {
            remove_dangling [$other getInst]
          }
        }
      }
    }
    [$flop findITerm SCE] connect $enable
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
    set previous_flop $flop
    incr index
  }

  # End every chain in a lockup latch so that the eastern twin captures the
  # bit half a shift cycle later, whichever of the two trees is faster. The
  # latch sits at the east edge level with its port, because it passes the
  # bit only from the falling edge and has half a cycle left for the wire.
  set pin_box [lindex [[lindex [$output getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set place [list [expr {[$core xMax] - 10 * [$block getDbUnitsPerMicron]}] [$pin_box yMin]]
  set latch [lockup $previous_flop "scan_lockup_${chain}_end" $place]
  incr latches
  set port_net [$output getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dangling $driver
    }
  }
  set latch_net [odb::dbNet_create $block "scan_out_buf_${chain}_net"]
  [$latch findITerm Q] connect $latch_net
  port_buffer "scan_out_buf_$chain" $latch_net $port_net {*}$place
  puts "siceq scan: chain $chain has [llength $chains($chain)] flops, from [[lindex $chains($chain) 0] getName] to [[lindex $chains($chain) end] getName]"
}
puts "siceq scan: stitched $chain_count chains with $latches lockup latches"

# Join the supply pins of the latches, ties and the placer's new buffers.
global_connect

# Share the tie cells between nearby loads
source [file join [file dirname [info script]] tie_share.tcl]

# Buffer every signal port at its pin
source [file join [file dirname [info script]] port_buffers.tcl]
