# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set halo $::env(SICEQ_HALO)
set side_layer $::env(SICEQ_SIDE_LAYER)
set edge_layer $::env(SICEQ_EDGE_LAYER)

# Order ports by name, with bus bits in ascending order.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc track_pitch {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {$axis eq "y"} {
    return [list [expr {double([lindex [$grid getGridPatternY 0] 0]) / $dbu}] \
      [expr {double([lindex [$grid getGridPatternY 0] 2]) / $dbu}]]
  }
  return [list [expr {double([lindex [$grid getGridPatternX 0] 0]) / $dbu}] \
    [expr {double([lindex [$grid getGridPatternX 0] 2]) / $dbu}]]
}

proc on_track {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Spread names evenly over a stretch, each on a track.
proc spread {names low high origin pitch} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  if {$step < 2 * $pitch} {
    utl::error FLW 920 [format "%d pins do not fit in %.1f um" $count [expr {$high - $low}]]
  }
  set places {}
  set index 0
  foreach name $names {
    dict set places $name [on_track [expr {$low + ($index + 0.5) * $step}] $origin $pitch]
    incr index
  }
  return $places
}

# Find the macro rows.
set north_low $die_top
set south_high $die_bottom
set north_spans {}
set south_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set span [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box xMax]) / $dbu + $halo}]]
  if {[$box yMax] + [$box yMin] > [$die yMax] + [$die yMin]} {
    set north_low [expr {min($north_low, double([$box yMin]) / $dbu)}]
    lappend north_spans $span
  } else {
    set south_high [expr {max($south_high, double([$box yMax]) / $dbu)}]
    lappend south_spans $span
  }
}
set north_spans [lsort -real -index 0 $north_spans]
set south_spans [lsort -real -index 0 $south_spans]

# West and east pins across the spine, each west pin level with its partner.
set west [concat [ports cfg_w_req] [ports cfg_w_we] [ports cfg_w_addr*] [ports cfg_w_wdata*] \
  [ports cfg_w_ack] [ports cfg_w_rdata*] [ports smp_w_*] [ports scan_w_si*]]
lassign [track_pitch $side_layer y] origin pitch
set places [spread $west [expr {$south_high + $halo}] [expr {$north_low - $halo}] $origin $pitch]
set pin_count 0
dict for {name y} $places {
  set partner [string map {smp_w_ smp_e_ cfg_w_ cfg_e_ scan_w_si scan_e_so} $name]
  if {[$block findBTerm $partner] eq "NULL"} {
    utl::error FLW 921 "$name has no east partner $partner"
  }
  place_pin -pin_name $name -layer $side_layer -location [list $die_left $y] -pin_size {0.8 0.2} -force_to_die_boundary
  place_pin -pin_name $partner -layer $side_layer -location [list $die_right $y] -pin_size {0.8 0.2} -force_to_die_boundary
  incr pin_count 2
}
puts "siceq pins: $pin_count west and east pins on $side_layer"

# Core clock in the north channel between chip buffers 0 and 1.
lassign [track_pitch $edge_layer x] origin pitch
set chip_channel_left [lindex [lindex $north_spans 1] 1]
set chip_channel_right [lindex [lindex $north_spans 2] 0]
set x [on_track [expr {($chip_channel_left + $chip_channel_right) / 2}] $origin $pitch]
place_pin -pin_name clk_core -layer $edge_layer -location [list $x $die_top] -pin_size {0.2 0.8} -force_to_die_boundary
puts [format "siceq pins: clk_core at %.2f between %.2f and %.2f" $x $chip_channel_left $chip_channel_right]

# Other north pins east of the north row.
set north [concat [ports clk_cfg] [ports rst_core_n] [ports rst_cfg_n] [ports strap_pos*] \
  [ports scan_en] [ports test_mode] [ports desc_valid] [ports desc_last] [ports desc_ready] [ports desc_data*]]
set low [lindex [lindex $north_spans end] 1]
set places [spread $north $low [expr {$die_right - $halo}] $origin $pitch]
dict for {name x} $places {
  place_pin -pin_name $name -layer $edge_layer -location [list $x $die_top] -pin_size {0.2 0.8} -force_to_die_boundary
}
puts [format "siceq pins: %d north pins from %.2f to %.2f" [llength $north] $low [expr {$die_right - $halo}]]

# South pins east of the south row.
set south [concat [ports sym_valid] [ports sym_ready] [ports sym_last] [ports sym_data*]]
set low [lindex [lindex $south_spans end] 1]
set places [spread $south $low [expr {$die_right - $halo}] $origin $pitch]
dict for {name x} $places {
  place_pin -pin_name $name -layer $edge_layer -location [list $x $die_bottom] -pin_size {0.2 0.8} -force_to_die_boundary
}
puts [format "siceq pins: %d south pins from %.2f to %.2f" [llength $south] $low [expr {$die_right - $halo}]]

# Stop on any port left without a place.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 922 "ports without a place: [join $unplaced { }]"
}
