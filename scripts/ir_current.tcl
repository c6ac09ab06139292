# Supply current density

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "ir_current: FAIL  $message"
  incr ::failures
}

set database [env_or SICEQ_DB build/flow/results/ihp-sg13g2/siceq/base/6_final.odb]
set folder [env_or SICEQ_IR_DIR build/signoff/siceq/ir]
set tech_lef [env_or SICEQ_TECH_LEF $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set nets [env_or SICEQ_NETS "VDD VSS"]
set failures 0

foreach file [list $database $tech_lef] {
  if {![file readable $file]} {
    puts "ir_current: FAIL  cannot read $file"
    exit 1
  }
}

# Read the limits
# DCCURRENTDENSITY AVERAGE is taken in mA per um of width on a routing layer
# and in mA per cut on a cut layer. A table form is not read and fails.
set limits [dict create]
set handle [open $tech_lef]
set layer ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {[regexp {DCCURRENTDENSITY} $line]} {
    if {$layer eq "" || ![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      puts "ir_current: FAIL  cannot read '[string trim $line]' in $tech_lef"
      exit 1
    }
    dict set limits $layer $value
  }
}
close $handle
puts "ir_current: limits from $tech_lef: $limits"

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bin 20.0

# Reach for via nodes
# The solver's via nodes can sit up to a couple of um off the via itself
# where a macro pin meets a strap.
set via_reach 3.0

# Index supply shapes by layer and bin
proc add_shape {net layer box_list {reach 0.0}} {
  lassign $box_list x0 y0 x1 y1
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]
  for {set bx [expr {int(floor($x0 / $::bin))}]} {$bx <= int(floor($x1 / $::bin))} {incr bx} {
    for {set by [expr {int(floor($y0 / $::bin))}]} {$by <= int(floor($y1 / $::bin))} {incr by} {
      dict lappend ::shapes($net) "$layer,$bx,$by" $box_list
    }
  }
}

proc find_shapes {net layer x y} {
  set key "$layer,[expr {int(floor($x / $::bin))}],[expr {int(floor($y / $::bin))}]"
  if {![dict exists $::shapes($net) $key]} {
    return {}
  }
  return [dict get $::shapes($net) $key]
}

proc um_box {box} {
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

# Count the cuts of a via
proc via_cuts {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  set cuts 0
  set cut_layer ""
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr cuts
      set cut_layer [[$box getTechLayer] getName]
    }
  }
  return [list $cut_layer $cuts]
}

foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "$net_name is no net of $database"
    continue
  }
  set ::shapes($net_name) [dict create]
  set vias($net_name) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lassign [via_cuts $box] cut_layer cuts
        lappend vias($net_name) [list $cut_layer $cuts {*}[um_box $box]]
        add_shape $net_name $cut_layer [list {*}[um_box $box] [expr {[llength $vias($net_name)] - 1}] $cuts] $via_reach
      } else {
        add_shape $net_name [[$box getTechLayer] getName] [um_box $box]
      }
    }
  }

  # Add the macros' supply pins
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set origin [$inst getBBox]
    set height [$master getHeight]
    set width [$master getWidth]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
          set x0 [$box xMin]
          set y0 [$box yMin]
          set x1 [$box xMax]
          set y1 [$box yMax]
          switch $orient {
            R0 {}
            MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
            MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
            R180 {
              lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
              lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            default {fail "[$inst getName] has orientation $orient, which is not read"}
          }
          set layer [[$box getTechLayer] getName]
          add_shape $net_name $layer [list [expr {double($x0 + [$origin xMin]) / $dbu}] \
            [expr {double($y0 + [$origin yMin]) / $dbu}] [expr {double($x1 + [$origin xMin]) / $dbu}] \
            [expr {double($y1 + [$origin yMin]) / $dbu}]]
        }
      }
    }
  }
  puts "ir_current: $net_name has [llength $vias($net_name)] vias and [dict size $::shapes($net_name)] indexed bins"
}

# Give the cut layer between two routing layers
proc cut_between {lower upper} {
  set layer [[ord::get_db_tech] findLayer $lower]
  set cut [$layer getUpperLayer]
  if {$cut eq "NULL" || [[$cut getUpperLayer] getName] ne $upper} {
    set layer [[ord::get_db_tech] findLayer $upper]
    set cut [$layer getUpperLayer]
    if {$cut eq "NULL" || [[$cut getUpperLayer] getName] ne $lower} {
      return ""
    }
  }
  return [$cut getName]
}

# Judge each segment
set tolerance 0.005
set cell_layer Metal1
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
foreach net_name $nets {
  if {![info exists ::shapes($net_name)]} {
    continue
  }
  set file [file join $folder $net_name.current.csv]
  if {![file readable $file]} {
    fail "cannot read $file"
    continue
  }
  puts "ir_current: reading $file"
  set handle [open $file]
  set number 0
  set wires 0
  set worst_wire {0 ""}
  set via_current [dict create]
  set over_wires 0
  set unmatched 0
  set links 0
  while {[gets $handle line] >= 0} {
    incr number
    if {$number == 1} {
      if {[string trim $line] ne $header} {
        fail "$file:1 has an unknown header"
        break
      }
      continue
    }
    set fields [split [string trim $line] ","]
    if {[llength $fields] != 7} {
      fail "$file:$number cannot be read: $line"
      continue
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    set numbers_ok 1
    foreach value [list $x0 $y0 $x1 $y1 $current] {
      if {![string is double -strict $value]} {
        set numbers_ok 0
      }
    }
    if {!$numbers_ok || [$tech findLayer $layer0] eq "NULL" || [$tech findLayer $layer1] eq "NULL"} {
      fail "$file:$number cannot be read: $line"
      continue
    }
    set milliamps [expr {abs($current) * 1e3}]

    # Skip the solver's links into cell pins
    # A link from a rail node to a cell's own pin nodes runs at a slant or
    # inside the cell, off every strap, so it has no width to judge. Such
    # links are counted. Off-strap segments on other layers still fail.
    if {$layer0 eq $layer1 && $x0 != $x1 && $y0 != $y1} {
      incr links
      continue
    }

    # Wire segment
    if {$layer0 eq $layer1} {
      incr wires
      set width 0.0
      foreach box [find_shapes $net_name $layer0 $x0 $y0] {
        lassign $box bx0 by0 bx1 by1
        if {min($x0, $x1) < $bx0 - $tolerance || max($x0, $x1) > $bx1 + $tolerance
            || min($y0, $y1) < $by0 - $tolerance || max($y0, $y1) > $by1 + $tolerance} {
          continue
        }
        set across [expr {abs($y1 - $y0) > abs($x1 - $x0) ? $bx1 - $bx0 : $by1 - $by0}]
        set width [expr {max($width, $across)}]
      }
      if {$width == 0.0 && $layer0 eq $cell_layer} {
        incr links
        continue
      }
      if {$width == 0.0} {
        incr unmatched
        if {$unmatched <= 5} {
          fail "$file:$number no $layer0 shape of $net_name holds the segment ($x0, $y0) to ($x1, $y1)"
        }
        continue
      }
      if {![dict exists $limits $layer0]} {
        fail "$file:$number $layer0 has no DCCURRENTDENSITY"
        continue
      }
      set limit [expr {[dict get $limits $layer0] * $width}]
      set use [expr {$milliamps / $limit}]
      if {$use > [lindex $worst_wire 0]} {
        set worst_wire [list $use [format "%s %.3f mA in %.2f um at (%s, %s), limit %.3f mA" \
          $layer0 $milliamps $width $x0 $y0 $limit]]
      }
      if {$use > 1.0} {
        incr over_wires
        if {$over_wires <= 20} {
          fail [format "%s %s %.3f mA in %.2f um at (%s, %s) over %.3f mA" \
            $net_name $layer0 $milliamps $width $x0 $y0 $limit]
        }
      }
      continue
    }

    # Via segment
    set cut [cut_between $layer0 $layer1]
    if {$cut eq ""} {
      fail "$file:$number joins $layer0 and $layer1, which are not adjacent"
      continue
    }
    # Take the nearest via within reach of either node
    set found ""
    set nearest $via_reach
    foreach point [list [list $x1 $y1] [list $x0 $y0]] {
      lassign $point px py
      foreach box [find_shapes $net_name $cut $px $py] {
        lassign $box bx0 by0 bx1 by1 index cuts
        set dx [expr {max($bx0 - $px, 0.0, $px - $bx1)}]
        set dy [expr {max($by0 - $py, 0.0, $py - $by1)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance <= $nearest} {
          set nearest $distance
          set found $index
        }
      }
    }
    if {$found eq ""} {
      incr unmatched
      if {$unmatched <= 5} {
        fail "$file:$number no $cut via of $net_name at ($x0, $y0) or ($x1, $y1)"
      }
      continue
    }
    dict set via_current $found [expr {[dict exists $via_current $found] ? [dict get $via_current $found] + $milliamps : $milliamps}]
  }
  close $handle
  if {$number < 2} {
    fail "$file holds no segment"
    continue
  }
  if {$unmatched > 5} {
    fail "$net_name: $unmatched segments in all matched no shape"
  }
  if {$over_wires > 20} {
    fail "$net_name: $over_wires wire segments in all over their limit"
  }

  # Judge the vias by current per cut
  set worst_via {0 ""}
  set over_vias 0
  dict for {index milliamps} $via_current {
    lassign [lindex $vias($net_name) $index] cut_layer cuts vx0 vy0 vx1 vy1
    if {![dict exists $limits $cut_layer]} {
      fail "$cut_layer has no DCCURRENTDENSITY"
      continue
    }
    set limit [expr {[dict get $limits $cut_layer] * $cuts}]
    set use [expr {$milliamps / $limit}]
    set text [format "%s %.3f mA through %d cuts at (%.2f, %.2f), limit %.3f mA" \
      $cut_layer $milliamps $cuts [expr {($vx0 + $vx1) / 2}] [expr {($vy0 + $vy1) / 2}] $limit]
    if {$use > [lindex $worst_via 0]} {
      set worst_via [list $use $text]
    }
    if {$use > 1.0} {
      incr over_vias
      if {$over_vias <= 20} {
        fail "$net_name $text"
      }
    }
  }
  if {$over_vias > 20} {
    fail "$net_name: $over_vias vias in all over their limit"
  }
  puts "ir_current: $net_name $links links into cell pins not judged"
  puts [format "ir_current: %s %d wire segments, worst at %.0f%% of its limit: %s" \
    $net_name $wires [expr {100 * [lindex $worst_wire 0]}] [lindex $worst_wire 1]]
  puts [format "ir_current: %s %d vias, worst at %.0f%% of its limit: %s" \
    $net_name [dict size $via_current] [expr {100 * [lindex $worst_via 0]}] [lindex $worst_via 1]]
}

if {$failures > 0} {
  puts "ir_current: FAILED, $failures finding(s)"
  exit 1
}
puts "ir_current: passed, every strap and via within its limit"
exit 0
