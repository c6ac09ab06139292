# Clock nets over the fanout limit

# Give the latest arrival among the registers below a clock pin
proc siceq_latest_below {pin} {
  set latest 0.0
  set pending [list $pin]
  while {[llength $pending] > 0} {
    set load [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set cell [get_cells -of_objects $load]
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $ref] || [string match sg13g2_*lgcp_* $ref]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net ne ""} {
          lappend pending {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        }
      }
      continue
    }
    set arrival [get_property $load arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e3 && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
set block [ord::get_db_block]
set fanout_limit 8
set split_master $::env(SICEQ_TREE_BUFFER)
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  if {$count <= $fanout_limit} {
    continue
  }
  set loads {}
  foreach pin [get_pins -of_objects [sta::find_net [$net getName]] -filter "direction == input"] {
    lappend loads [list [sta::sta_to_db_pin $pin] [siceq_latest_below $pin] $pin]
  }
  if {[llength $loads] != $count} {
    utl::error FLW 961 "clock net [$net getName] has $count loads in the database and [llength $loads] in timing"
  }
  set direct $fanout_limit
  while {$direct > 0 && $direct + (($count - $direct + $fanout_limit - 1) / $fanout_limit) > $fanout_limit} {
    incr direct -1
  }
  set ordered [lsort -real -index 1 $loads]
  set moved [lrange $ordered 0 [expr {$count - $direct - 1}]]
  set moved [lsort -command {apply {{a b} {
    lassign [[lindex $a 0] getAvgXY] found ax ay
    lassign [[lindex $b 0] getAvgXY] found bx by
    expr {$ax - $bx}
  }}} $moved]
  for {set first 0} {$first < [llength $moved]} {incr first $fanout_limit} {
    set group [lrange $moved $first [expr {$first + $fanout_limit - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach member $group {
      lassign [[lindex $member 0] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [lindex $member 2]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
    insert_buffer -buffer_cell $split_master -load_pins $pins -location $location \
      -buffer_name clock_split_$splits -net_name clock_split_net_$splits
    incr splits
  }
  puts "cts: [$net getName] had $count loads, $direct stay and [expr {$count - $direct}] go behind new buffers"
}
puts "cts: $splits buffers split clock nets over the fanout limit"
