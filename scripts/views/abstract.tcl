# LEF abstract and pin shapes of the routed block

set views_tool abstract
source [file join [file dirname [info script]] common.tcl]
set database [readable [required_env VIEWS_DB]]
set lef [required_env VIEWS_LEF]
set shapes [required_env VIEWS_PIN_SHAPES]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Write the abstract with every used layer blocked over the whole die
write_abstract_lef -bloat_occupied_layers $lef
if {![file exists $lef] || [file size $lef] == 0} {
  stop "write_abstract_lef left no $lef"
}
puts "abstract: $lef written"

# Dump the die, the layers' spacing and every pin shape of the database
set handle [open $shapes w]
set die [$block getDieArea]
puts $handle [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $handle [join [list layer [$layer getName] [um [$layer getSpacing]]] \t]
  }
}
set count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
      incr count
    }
  }
}
puts $handle end
close $handle
puts "abstract: $count pin shapes of [llength [$block getBTerms]] pins written to $shapes"
