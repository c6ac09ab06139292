# Tie cell sharing

set block [ord::get_db_block]
set ::tie_units [$block getDbUnitsPerMicron]
set ::tie_fanout 8

# Name the tie cells here, because the place stage erases the platform's
# TIEHI_CELL_AND_PORT and TIELO_CELL_AND_PORT.
set tie_masters {sg13g2_tiehi sg13g2_tielo}

# Keep the loads of a shared tie within a 24 um square, about six rows, so
# that its net stays on the lower metals within a few routing cells and
# draws no long wire through the congested core.
set ::tie_box [expr {24 * $::tie_units}]

proc tie_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::tie_units / $::tie_units}]
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc tie_loads {net output} {
  return [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
}

# Collect the ties that drive one input pin
proc tie_candidates {master_name} {
  set records {}
  set skipped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set output [tie_output $inst]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$inst isDoNotTouch]
        || [$inst getPlacementStatus] ne "PLACED" || [llength [$net getBTerms]] > 0} {
      incr skipped
      continue
    }
    set loads [tie_loads $net $output]
    if {[llength $loads] != 1 || ![[lindex $loads 0] isInputSignal]} {
      incr skipped
      continue
    }
    set load [lindex $loads 0]
    lassign [$load getAvgXY] found x y
    if {!$found} {
      set box [[$load getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend records [list $x $y $load $inst $net]
  }
  return [list $records $skipped]
}

# Cluster the loads west to east
proc tie_clusters {records} {
  set records [lsort -integer -index 0 $records]
  set count [llength $records]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $records $index] x y
    set bin_x [expr {$x / $::tie_box}]
    set bin_y [expr {$y / $::tie_box}]
    lappend bins($bin_x,$bin_y) $index
    set free($index) 1
  }

  set clusters {}
  for {set seed 0} {$seed < $count} {incr seed} {
    if {!$free($seed)} {
      continue
    }
    lassign [lindex $records $seed] x_min y_min
    set x_max $x_min
    set y_max $y_min
    set members [list $seed]
    set free($seed) 0

    # Gather free loads near the seed
    set bin_x [expr {$x_min / $::tie_box}]
    set bin_y [expr {$y_min / $::tie_box}]
    set nearby {}
    foreach column [list $bin_x [expr {$bin_x + 1}]] {
      foreach row [list [expr {$bin_y - 1}] $bin_y [expr {$bin_y + 1}]] {
        if {![info exists bins($column,$row)]} {
          continue
        }
        foreach other $bins($column,$row) {
          if {$free($other)} {
            lappend nearby $other
          }
        }
      }
    }

    # Grow the group within the box
    while {[llength $members] < $::tie_fanout} {
      set center_x [expr {($x_min + $x_max) / 2.0}]
      set center_y [expr {($y_min + $y_max) / 2.0}]
      set best -1
      foreach other $nearby {
        if {!$free($other)} {
          continue
        }
        lassign [lindex $records $other] x y
        if {max($x_max, $x) - min($x_min, $x) > $::tie_box || max($y_max, $y) - min($y_min, $y) > $::tie_box} {
          continue
        }
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best < 0} {
        break
      }
      lassign [lindex $records $best] x y
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
      lappend members $best
      set free($best) 0
    }
    lappend clusters [lmap member $members {lindex $records $member}]
  }
  return $clusters
}

# Merge a group onto the tie nearest its centre
proc tie_merge {cluster} {
  set sum_x 0.0
  set sum_y 0.0
  foreach record $cluster {
    lassign $record x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $cluster]}]
  set center_y [expr {$sum_y / [llength $cluster]}]
  set keep ""
  foreach record $cluster {
    set box [[lindex $record 3] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $center_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $center_y)}]
    if {$keep eq "" || $distance < $keep_distance} {
      set keep $record
      set keep_distance $distance
    }
  }

  set shared_net [lindex $keep 4]
  set area 0.0
  foreach record $cluster {
    if {$record eq $keep} {
      continue
    }
    lassign $record x y load tie net
    $load disconnect
    $load connect $shared_net
    set area [expr {$area + [tie_area $tie]}]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  return $area
}

# Share the ties of each kind
set removed_total 0
set area_total 0.0
foreach master_name $tie_masters {
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    utl::error FLW 938 "tie cell $master_name is not in the library"
  }
  lassign [tie_candidates $master_name] records skipped
  set clusters [tie_clusters $records]
  set area 0.0
  foreach cluster $clusters {
    set area [expr {$area + [tie_merge $cluster]}]
  }
  set removed [expr {[llength $records] - [llength $clusters]}]
  incr removed_total $removed
  set area_total [expr {$area_total + $area}]
  utl::info FLW 935 [format "%s: %d loads on %d ties, %d left alone, %d removed (%.1f um^2)" \
    $master_name [llength $records] [llength $clusters] $skipped $removed $area]
}

# Check the fanout of every tie net
set largest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} {
    continue
  }
  set output [tie_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set fanout [expr {[llength [tie_loads $net $output]] + [llength [$net getBTerms]]}]
  set largest [expr {max($largest, $fanout)}]
  if {$fanout > $::tie_fanout} {
    utl::error FLW 936 "tie [$inst getName] drives $fanout loads, more than $::tie_fanout"
  }
}
utl::info FLW 937 [format "Removed %d tie cells (%.1f um^2), largest tie fanout %d" $removed_total $area_total $largest]
