# Antenna diodes at the SRAMs

# check_antennas sees an SRAM pin's gate area but not the SRAM's own metal
# behind it, which takes up to 41% of the kit's limit of 200, and it counts a
# driver's diffusion even where only a higher metal joins it. A net into or
# out of an SRAM can therefore break the rule in the GDS while
# check_antennas passes. Each SRAM input and each cell input that an SRAM
# output drives gets an sg13g2_antennanp beside it, unless one on the same
# net already lies within SICEQ_DIODE_REACH. The diode is joined on the lower
# metals next to the gate, so it protects the gate before the net's upper
# metal is etched.
#
# Nets driven by a tie cell are passed over. Their loads lie within the tie
# cells' 24 um box (flow/tie_share.tcl), and a diode beside each of up to
# eight loads would take the tie over the Liberty fanout limit of 8. The
# strict antenna check (make strict-antenna) judges them with the rest.
#
# Where a diode would take a cell driver past the fanout limit, a buffer
# (SICEQ_DIODE_BUFFER) beside the pin parts it from the net first, and the
# diode goes on the buffer's net. An SRAM output has no fanout limit. The
# caller legalises the new cells.

proc siceq_diode_target {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Just outside the macro's halo, level with the pin
proc siceq_diode_beside_macro {inst x y height halo} {
  set box [$inst getBBox]
  set gaps [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo - $height}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - $height}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] $y]]
  lassign [lindex [lsort -integer -index 0 $gaps] 0] gap px py
  return [list $px $py]
}

proc siceq_sta_pin {iterm net} {
  foreach candidate [get_pins -of_objects [sta::find_net [$net getName]]] {
    if {[sta::sta_to_db_pin $candidate] eq $iterm} {
      return $candidate
    }
  }
  utl::error FLW 984 "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not found by timing"
}

proc siceq_is_tie {inst} {
  return [regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]
}

proc siceq_net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc siceq_macro_diodes {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(SICEQ_DIODE_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 980 "no diode cell $::env(SICEQ_DIODE_CELL)"
  }
  set mterm [$master findMTerm A]
  if {$mterm eq "NULL"} {
    utl::error FLW 981 "diode cell $::env(SICEQ_DIODE_CELL) has no pin A"
  }
  set reach [expr {round($::env(SICEQ_DIODE_REACH) * $dbu)}]
  set halo [expr {round($::env(SICEQ_HALO) * $dbu)}]
  set height [$master getHeight]
  set width [$master getWidth]
  set fanout $::env(SICEQ_DIODE_FANOUT)

  # Targets: each SRAM input and each cell input that an SRAM output drives
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories $inst
    }
  }
  if {[llength $memories] == 0} {
    utl::error FLW 982 "no memory macro found for the antenna diodes"
  }
  set targets {}
  foreach memory $memories {
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list $iterm $net $memory]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {$sink ne $iterm && [$sink isInputSignal] && ![[$inst getMaster] isBlock]
              && [$inst getMaster] ne $master} {
            lappend targets [list $sink $net ""]
          }
        }
      }
    }
  }

  set added 0
  set had 0
  set tied 0
  set full 0
  foreach target $targets {
    lassign $target iterm net memory
    # A net that a tie cell drives
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [siceq_is_tie $driver]} {
      incr tied
      continue
    }
    set limited [expr {$driver ne "" && ![[$driver getMaster] isBlock]}]
    lassign [siceq_diode_target $iterm] x y
    set covered 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$inst getMaster] eq $master} {
        lassign [$inst getLocation] dx dy
        if {abs($dx + $width / 2 - $x) + abs($dy + $height / 2 - $y) <= $reach + $halo} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      incr had
      continue
    }
    if {$memory ne ""} {
      lassign [siceq_diode_beside_macro $memory $x $y $height $halo] x y
    } else {
      set x [expr {$x - $width / 2}]
      set y [expr {$y - $height / 2}]
    }
    if {$limited && [siceq_net_loads $net] >= $fanout} {
      # Part the pin from its full net with a buffer beside it
      incr full
      set pin [siceq_sta_pin $iterm $net]
      insert_buffer -buffer_cell $::env(SICEQ_DIODE_BUFFER) -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_diode_buffer_${stage}_$full -net_name macro_diode_net_${stage}_$full
      set net [$iterm getNet]
      puts "macro_diodes: buffer ahead of [get_full_name $pin], whose net had $fanout loads"
    }
    incr added
    set diode [odb::dbInst_create $block $master "macro_diode_${stage}_$added"]
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
  utl::info FLW 983 [format "Antenna diodes at %s: %d added, %d targets had one, %d on tie nets passed over, %d buffers ahead of pins on full nets." \
    $stage $added $had $tied $full]
  return $added
}
