# Macro input buffers

# Put a buffer beside every SRAM input whose slew is over the limit
# repair_design sees these pins over their margined limit but leaves short
# nets behind slow drivers alone. It judges the wire from the driver's
# resistance alone, without the driver's own input slew, and without the
# SRAM Liberty's 30 to 70% slew thresholds, which scale the slew by 4/3 at
# the pin.
proc siceq_buffer_macro_inputs {stage} {
  set limit [expr {$::env(SICEQ_MACRO_SLEW_LIMIT) * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set memories [get_cells -hierarchical -filter "is_memory == 1" *]
  if {[llength $memories] == 0} {
    utl::error FLW 970 "no memory macro found for the macro input buffers"
  }
  set count 0
  foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slew 0.0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {![string is double -strict $value]} {
        utl::error FLW 971 "no slew on macro input [get_full_name $pin]"
      }
      set slew [expr {max($slew, $value)}]
    }
    if {$slew <= $limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_input_${stage}_$count -net_name macro_input_net_${stage}_$count
    puts [format "macro_inputs: %s %.3f ns over %.3f ns" [get_full_name $pin] $slew $limit]
  }
  utl::info FLW 972 "Buffered $count macro inputs over $limit ns of slew at $stage."
}
