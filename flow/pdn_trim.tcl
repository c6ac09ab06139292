# Supply strap ends at the die edge

# Trim every TopMetal1 strap and pin to half the layer's spacing short of
# the die edge, so that the straps of two abutted copies keep the full
# spacing between them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set gap [expr {[$layer getSpacing] / 2}]
set grid [$tech getManufacturingGrid]
set gap [expr {int(ceil(double($gap) / $grid)) * $grid}]
set low [expr {[$die yMin] + $gap}]
set high [expr {[$die yMax] - $gap}]
set trimmed 0

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      if {[$box yMin] >= $low && [$box yMax] <= $high} {
        continue
      }
      set shape [list [$box xMin] [expr {max([$box yMin], $low)}] [$box xMax] [expr {min([$box yMax], $high)}]]
      set type [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$shape $type $direction
      incr trimmed
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box yMin] >= $low && [$box yMax] <= $high} {
        continue
      }
      set shape [list [$box xMin] [expr {max([$box yMin], $low)}] [$box xMax] [expr {min([$box yMax], $high)}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$shape
      incr trimmed
    }
  }
}
puts "siceq grid: trimmed $trimmed TopMetal1 shapes to [expr {double($gap) / [$block getDbUnitsPerMicron]}] um inside the die edge"
