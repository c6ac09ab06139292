# Die size from the synthesized netlist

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

# Solve for a core at the target utilization whose die is 3.5 times as wide
# as it is tall, with margins of whole sites and rows.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set aspect $::env(SICEQ_ASPECT)
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(SICEQ_UTILIZATION)}]
set offset [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$aspect * ($core_height + 2 * $margin_y) - 2 * $margin_x}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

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
puts [format "siceq die: %.2f x %.2f um (%.2f to 1), core %.2f x %.2f um at %s%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $::env(SICEQ_UTILIZATION)]
