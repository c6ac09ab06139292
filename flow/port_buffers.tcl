# Port buffers at the pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set port_master [[ord::get_db] findMaster $::env(SICEQ_PORT_BUFFER)]
set clock_ports $::env(SICEQ_CLOCK_PORTS)
set ::port_search [expr {round($::env(SICEQ_PORT_SEARCH) * $dbu)}]

# Collect the row segments
set ::port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::port_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

# Mark the cells that later stages will not move
set ::port_taken [dict create]
proc take {row_y x_low x_high} {
  dict lappend ::port_taken $row_y [list $x_low $x_high]
}

proc is_free {row_y x_low x_high} {
  if {![dict exists $::port_taken $row_y]} {
    return 1
  }
  foreach span [dict get $::port_taken $row_y] {
    if {$x_low < [lindex $span 1] && $x_high > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $::port_rows {
    lassign $row x_low y_low x_high y_high
    if {[$box yMin] < $y_high && [$box yMax] > $y_low} {
      take $y_low [$box xMin] [$box xMax]
    }
  }
}

# Find the free site nearest the pin
# Candidates step one site at a time away from the pin along each row within
# the search distance, and the nearest free one by Manhattan distance wins.
proc nearest_site {pin_x pin_y width} {
  set best {}
  set best_distance -1
  foreach row $::port_rows {
    lassign $row x_low y_low x_high y_high orient site
    set row_distance [expr {$pin_y < $y_low ? $y_low - $pin_y : ($pin_y > $y_high ? $pin_y - $y_high : 0)}]
    if {$row_distance > $::port_search} {
      continue
    }
    set start [expr {$x_low + ((min(max($pin_x, $x_low), $x_high - $width) - $x_low) / $site) * $site}]
    for {set step 0} {$step * $site <= $::port_search} {incr step} {
      foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        if {$x < $x_low || $x + $width > $x_high || ![is_free $y_low $x [expr {$x + $width}]]} {
          continue
        }
        set x_distance [expr {$pin_x < $x ? $x - $pin_x : ($pin_x > $x + $width ? $pin_x - $x - $width : 0)}]
        set distance [expr {$x_distance + $row_distance}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list $x $y_low $orient]
          set best_distance $distance
        }
      }
      if {$best_distance >= 0 && $step * $site > $best_distance} {
        break
      }
    }
  }
  return $best
}

# Give each signal port one buffer of its own
# An input's net keeps only the buffer's input, and an output's net only the
# buffer's output, so that the pin sees one cell and the wire to the logic
# lies between the block's own cells.
set placed 0
set created 0
set port_buffers {}
set unread {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend unread $name
    continue
  }
  set iterms [$net getITerms]
  set buffer "NULL"
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq "NULL"} {
    set inner [odb::dbNet_create $block "${name}_port_net"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $port_master "${name}_port_buffer"]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    incr created
  } elseif {[$buffer getMaster] ne $port_master} {
    $buffer swapMaster $port_master
  }

  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set site [nearest_site $pin_x $pin_y [$port_master getWidth]]
  if {$site eq ""} {
    utl::error FLW 950 "no free site within $::env(SICEQ_PORT_SEARCH) um of port $name"
  }
  lassign $site x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend port_buffers $buffer $net [$bterm getIoType]
  take $y $x [expr {$x + 2 * [$port_master getWidth]}]
  incr placed
}
puts "siceq ports: $placed port buffers ($::env(SICEQ_PORT_BUFFER)) placed at their pins, $created of them new"
puts "siceq ports: [llength $unread] ports without a load or driver: [join $unread { }]"

# Keep the buffers and their pin nets from repair
# The global connection skips cells marked do-not-touch, so it comes first.
# An output buffer stays open to sizing, because repair stops with RSZ-3006
# where a net to be buffered ends on a do-not-touch cell. Its pin net still
# keeps repair from removing it, and the free site beside each buffer leaves
# room to size it up in place.
global_connect
foreach {buffer net direction} $port_buffers {
  if {$direction eq "INPUT"} {
    $buffer setDoNotTouch 1
  }
  $net setDoNotTouch 1
}
