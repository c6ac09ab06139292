# SRAM placement

# Find the six SRAMs by master and order the chip buffers by instance name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chips {}
set symbol_store {}
set tap_store {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend chips $inst }
    RM_IHPSG13_1P_512x32_c2_bm_bist { lappend symbol_store $inst }
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend tap_store $inst }
  }
}
if {[llength $chips] != 4 || [llength $symbol_store] != 1 || [llength $tap_store] != 1} {
  utl::error FLW 910 "expected four chip buffers, one symbol store and one tap store,\
    found [llength $chips], [llength $symbol_store] and [llength $tap_store]"
}
set chips [lsort -dictionary -index 0 [lmap inst $chips {list [$inst getName] $inst}]]
set chips [lmap pair $chips {lindex $pair 1}]
for {set index 0} {$index < 4} {incr index} {
  puts "siceq macros: chip buffer $index is [[lindex $chips $index] getName]"
}

# Read the core edges and the grids in microns.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set grid [expr {double([[ord::get_db_tech] getManufacturingGrid]) / $dbu}]
set channel $::env(SICEQ_CHANNEL)

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Snap west of a point for macros west of the centre and east of it for the
# others, so that no channel shrinks below its width.
proc snap_x {x left step direction} {
  set sites [expr {($x - $left) / $step}]
  set sites [expr {$direction eq "west" ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
  return [expr {$left + $sites * $step}]
}

proc snap_grid {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

lassign [macro_size [lindex $chips 0]] chip_width chip_height
lassign [macro_size $tap_store] tap_width tap_height
lassign [macro_size $symbol_store] symbol_width symbol_height
set centre [expr {($core_left + $core_right) / 2}]

# Centre the chip buffers about the middle channel.
set west_chips [snap_x [expr {$centre - $channel / 2.0 - $chip_width}] $core_left $site_width west]
set east_chips [snap_x [expr {$centre + $channel / 2.0}] $core_left $site_width east]

# Put the tap store west of buffer 0 and the symbol store east of buffer 3.
set tap_x [snap_x [expr {$west_chips - $channel - $tap_width}] $core_left $site_width west]
set symbol_x [snap_x [expr {$east_chips + $chip_width + $channel}] $core_left $site_width east]

# Put the north row flush with the core top with pins down (R0), and the
# south row flush with the core bottom with pins up (MX).
set north_chip_y [snap_grid [expr {$core_top - $chip_height}] $grid]
set north_tap_y [snap_grid [expr {$core_top - $tap_height}] $grid]
set placements [list \
  [list $tap_store $tap_x $north_tap_y R0] \
  [list [lindex $chips 0] $west_chips $north_chip_y R0] \
  [list [lindex $chips 1] $east_chips $north_chip_y R0] \
  [list [lindex $chips 2] $west_chips $core_bottom MX] \
  [list [lindex $chips 3] $east_chips $core_bottom MX] \
  [list $symbol_store $symbol_x $core_bottom MX]]

foreach placement $placements {
  lassign $placement inst x y orient
  set x [snap_grid $x $grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "siceq macros: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
