# Frozen outline

# Count each flop at its scan twin's area, because scan replacement follows
# the floorplan, and leave out the buffers that ABC inserted, which the
# floorplan step removes.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]]
  if {$twin ne "NULL" && $twin ne $master} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
puts [format "siceq die: %d cells (%d flops) of %.0f um2 with scan, macros %.0f um2" \
  $cells $flops $cell_area $macro_area]

# Take the frozen outline and report the utilization it gives
set die_width $::env(SICEQ_DIE_WIDTH)
set die_height $::env(SICEQ_DIE_HEIGHT)
set margin_x $::env(SICEQ_MARGIN_X)
set margin_y $::env(SICEQ_MARGIN_Y)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Check that two macro rows and their channels fit.
set widths {}
set height 0.0
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  set master [$db findMaster $name]
  dict set widths $name [expr {double([$master getWidth]) / $dbu}]
  set height [expr {max($height, double([$master getHeight]) / $dbu)}]
}
set row_width [expr {2 * [dict get $widths RM_IHPSG13_1P_512x64_c2_bm_bist] \
  + 2 * max([dict get $widths RM_IHPSG13_1P_512x32_c2_bm_bist], [dict get $widths RM_IHPSG13_1P_256x32_c2_bm_bist]) \
  + 3 * $::env(SICEQ_CHANNEL)}]
if {$row_width > $core_width || 2 * $height + 2 * $::env(SICEQ_CHANNEL) > $core_height} {
  utl::error FLW 901 [format "core %.2f x %.2f um is too small for the macro rows (%.2f um wide)" \
    $core_width $core_height $row_width]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "siceq die: %.2f x %.2f um (%.2f to 1), core %.2f x %.2f um at %.1f%% (%s%% at RTL freeze)" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $utilization \
  $::env(SICEQ_UTILIZATION)]
