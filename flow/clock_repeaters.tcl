# Clock repeaters on long wires

# Split every clock net's sinks into groups by location, and give each group
# that lies further than the limit from the driver its own chain of
# repeaters. The tree for clk_cfg serves registers at both ends of the die
# and left leaf wires of up to 1.1 mm, and the trunk's first wires run
# 0.8 mm. Both had over 0.26 ns of slew at the slow corner. The tree
# builder's dummy loads stay beside their driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_cell $::env(SICEQ_REPEATER_BUFFER)
set longest [expr {double($::env(SICEQ_CLOCK_WIRE_LIMIT)) * $dbu}]
set slew_limit $::env(SICEQ_CLOCK_SLEW_LIMIT)

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Find the far groups
set far_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set origin [driver_location $net]
  if {[llength $origin] == 0} {
    continue
  }
  lassign $origin driver_x driver_y
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match "clkload*" [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend groups "[expr {int($x / $longest)}] [expr {int($y / $longest)}]" $iterm
  }
  dict for {cell members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    set slew 0.0
    foreach iterm $members {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach edge {rise fall} {
        set value [expr {[llength $pin] == 1 ? [get_property $pin slew_max_$edge] : 0.0}]
        if {[string is double -strict $value] && $value < 1e3 && $value > $slew} {
          set slew $value
        }
      }
    }
    if {$distance > $longest && $slew > $slew_limit} {
      lappend far_groups [list [$net getName] $driver_x $driver_y $centre_x $centre_y $distance $slew $members]
    }
  }
}

# Put repeaters at equal steps from the driver, the last beside the group
set count 0
foreach entry $far_groups {
  lassign $entry name driver_x driver_y centre_x centre_y distance slew members
  set stages [expr {int(ceil($distance / $longest))}]

  # A lone buffer at the far end is a repeater already
  set last $stages
  if {[llength $members] == 1 && [string match "sg13g2_buf_*" [[[[lindex $members 0] getInst] getMaster] getName]]} {
    incr last -1
  }
  set timing_pins [dict create]
  foreach pin [get_pins -of_objects [sta::find_net $name]] {
    dict set timing_pins [sta::sta_to_db_pin $pin] $pin
  }
  set loads {}
  foreach iterm $members {
    if {![dict exists $timing_pins $iterm]} {
      utl::error FLW 950 "clock net $name has a sink that timing cannot find"
    }
    lappend loads [dict get $timing_pins $iterm]
  }
  set first [lindex $members 0]
  for {set stage $last} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {($driver_x + ($centre_x - $driver_x) * $fraction) / $dbu}]
    set y [expr {($driver_y + ($centre_y - $driver_y) * $fraction) / $dbu}]
    incr count
    insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location [list $x $y] \
      -buffer_name clock_repeater_$count -net_name clock_repeater_net_$count
    set repeater [[[$first getNet] getFirstOutput] getInst]
    set first [$repeater findITerm A]
    set loads [get_pins [$repeater getName]/A]
  }
  puts [format "clock_repeaters: %s, %d sinks %.0f um from the driver, %.3f ns of slew, %d repeaters" \
    $name [llength $members] [expr {$distance / $dbu}] $slew $last]
}
puts "clock_repeaters: $count repeaters on [llength $far_groups] groups"
