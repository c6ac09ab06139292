# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Time with sign-off's extraction
# Sign-off extracts every corner with its own scaling of the kit's rules, and
# the flow's single nominal extraction reads 12% less capacitance.
set ::clock_tree_built 1
set ::siceq_flow_sdc [file join $::env(SICEQ_CONSTRAINTS) siceq_flow.sdc]
read_sdc $::siceq_flow_sdc
set_propagated_clock [all_clocks]
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner [file join $::env(SICEQ_ECO_SPEF) $name.spef]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every instance as it stands
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Balance the clock subtrees again
# Only subtrees more than the ECO's own target ahead of their clock's latest
# register are delayed, so a tree that meets it gets no buffer. The new
# buffers' nets carry no extracted load, which the timing after the ECO
# route corrects.
proc siceq_refresh_timing {} {
  read_sdc $::siceq_flow_sdc
}
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental
# Split clock nets over the fanout limit
# The same step as in the tree step, for a database whose tree was built
# before it existed. It must leave the extracted parasitics in place. When it
# estimated them from placement (runs 26 and 27), the ECO repaired setup and
# hold against those estimates, and sign-off then read -0.029 ns of setup
# on a path that the ECO had seen at +0.34 ns.
source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] clock_late_sinks.tcl]
siceq_refresh_timing
set ::env(SICEQ_SKEW_TARGET) $::env(SICEQ_ECO_SKEW_TARGET)
source [file join [file dirname [info script]] clock_balance.tcl]
siceq_refresh_timing

# Output buffers' input ramps
# Each output port's buffer, its timing pin, the pin's worst slew, and the
# driver of its input net.
proc siceq_output_ramps {} {
  set block [ord::get_db_block]
  set ramps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 961 "output [$bterm getName] has no net"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      utl::error FLW 962 "output [$bterm getName] has [llength $drivers] drivers"
    }
    set buffer [[lindex $drivers 0] getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::error FLW 963 "output [$bterm getName] is not driven by a buffer"
    }
    set feeders {}
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend feeders $iterm
      }
    }
    if {[llength $feeders] != 1} {
      utl::error FLW 964 "the buffer of output [$bterm getName] has [llength $feeders] drivers"
    }
    set pin ""
    foreach candidate [get_pins -of_objects [sta::find_net [[$input getNet] getName]]] {
      if {[sta::sta_to_db_pin $candidate] eq $input} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      utl::error FLW 965 "[$buffer getName]/A is not found by timing"
    }
    set slew 0.0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {![string is double -strict $value]} {
        utl::error FLW 966 "no slew at [get_full_name $pin]"
      }
      if {$value < 1e3 && $value > $slew} {
        set slew $value
      }
    }
    lappend ramps [list [$bterm getName] $input $pin $slew [lindex $feeders 0]]
  }
  return $ramps
}

# Cut each slow input ramp of an output buffer
# A weak driver over a long wire gave one output buffer 1.48 ns of input slew
# at the slow corner, and its abutted link 0.102 ns against the models'
# 0.100 ns. Each ramp over SICEQ_PORT_DRIVE_TARGET gets a chain of buffers on
# the line from its driver to the output buffer, one a segment of at most
# SICEQ_PORT_DRIVE_SEGMENT, the first beside the driver. They are kept
# through setup repair, which would otherwise remove them.
# The ramps are read here, before any repair, while every output net still
# carries its extracted load. In run 28 they were read after repair_design,
# which had given the 1.65 ns ramp of cfg_e_addr[6] one sg13g2_buf_8 halfway
# along; its new net had no extracted load, so this step read the ramp as
# met and left it, and sign-off read 0.301 ns.
set dbu [$block getDbUnitsPerMicron]
set drive_buffers {}
foreach ramp [siceq_output_ramps] {
  lassign $ramp port input pin slew feeder
  if {$slew <= $::env(SICEQ_PORT_DRIVE_TARGET)} {
    continue
  }
  lassign [$feeder getAvgXY] found x0 y0
  if {!$found} {
    lassign [[$feeder getInst] getLocation] x0 y0
  }
  lassign [$input getAvgXY] found x1 y1
  if {!$found} {
    lassign [[$input getInst] getLocation] x1 y1
  }
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set segments [expr {max(1, int(ceil($length / $::env(SICEQ_PORT_DRIVE_SEGMENT))))}]
  set load $pin
  for {set i [expr {$segments - 1}]} {$i >= 0} {incr i -1} {
    set name eco_port_drive_[expr {[llength $drive_buffers] + 1}]_
    set x [expr {($x0 + ($x1 - $x0) * double($i) / $segments) / $dbu}]
    set y [expr {($y0 + ($y1 - $y0) * double($i) / $segments) / $dbu}]
    # insert_buffer appends a number to the names and returns the instance
    set buffer [insert_buffer -buffer_cell $::env(SICEQ_PORT_DRIVE_CELL) -load_pins $load \
      -location [list $x $y] -buffer_name $name -net_name ${name}net]
    set inst [sta::sta_to_db_inst $buffer]
    if {$buffer eq "" || $inst eq "NULL"} {
      utl::error FLW 967 "insert_buffer gave no instance for $name"
    }
    lappend drive_buffers $inst
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    if {[llength $load] != 1} {
      utl::error FLW 968 "[$inst getName] has [llength $load] inputs"
    }
  }
  puts [format "eco: %d buffers drive output %s over %.0f um, slew %.3f ns" \
    $segments $port $length $slew]
}
puts "eco: [llength $drive_buffers] buffers drive output buffers"

# Repair slew, load, setup and hold
# The new nets carry no extracted load until the ECO route, so the repair
# sees only their pins. Antenna diodes take a few long nets over the fanout
# limit, and the split that repair makes leaves the whole wire on one new
# driver (an sg13g2_buf_1 drove 335 fF at sign-off, and with it barred a
# delay cell drove 647 fF). Drivers under sg13g2_buf_8, the strength of the
# routed nets' own, are barred for this step.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_design -cap_margin 20 -slew_margin 20 -verbose
unset_dont_use {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Buffer every macro input still over the slew limit
# repair_design left two SRAM control pins over their 0.595 ns limit at the
# slow corner. A buffer beside each such pin drives it alone.
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin ""
    foreach candidate [get_pins -of_objects [sta::find_net [$net getName]]] {
      if {[sta::sta_to_db_pin $candidate] eq $iterm} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      utl::error FLW 960 "macro pin [$inst getName]/[[$iterm getMTerm] getName] is not found by timing"
    }
    set slew 0.0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {[string is double -strict $value] && $value < 1e3 && $value > $slew} {
        set slew $value
      }
    }
    if {$slew <= $::env(SICEQ_MACRO_SLEW_LIMIT)} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr macro_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name eco_macro_$macro_buffers -net_name eco_macro_net_$macro_buffers
    puts [format "eco: buffer beside %s, slew %.3f ns" [get_full_name $pin] $slew]
  }
}

# Give back hold delay that setup needs
# The flow's hold repair gave a scan input into a far clk_cfg flop two delay
# cells, 1.18 and 1.40 ns at the slow corner, and the path then missed setup
# by 0.39 ns with 0.50 ns of hold slack left at the fast corner. Each delay
# cell on a failing setup path takes the shortest of the smaller delay cells
# that leaves the path's hold slack at or above SICEQ_GIVE_BACK_MARGIN. The
# hold repair below then tops the path up to its own margin.
proc siceq_hold_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay min]
  if {[llength $paths] == 0} {
    return 1e3
  }
  return [get_property [lindex $paths 0] slack]
}
set given_back 0
# Name the paths first, since a change to the netlist frees the paths found
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1] {
  set delay_cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [set cell [get_cells -of_objects $pin]] eq ""} {
      continue
    }
    if {[string match sg13g2_dlygate* [get_property $cell ref_name]] && [get_full_name $cell] ni $delay_cells} {
      lappend delay_cells [get_full_name $cell]
    }
  }
  if {[llength $delay_cells] > 0} {
    lappend failing [list [get_full_name [get_property $path endpoint]] $delay_cells]
  }
}
foreach entry $failing {
  lassign $entry endpoint_name delay_cells
  set endpoint [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint_name]]
  if {$endpoint eq ""} {
    set endpoint [get_ports $endpoint_name]
  }
  foreach name [lreverse $delay_cells] {
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set master [get_property $cell ref_name]
    foreach candidate $::env(SICEQ_GIVE_BACK_CELLS) {
      if {$candidate eq $master} {
        break
      }
      replace_cell $cell $candidate
      set hold [siceq_hold_slack $endpoint]
      if {$hold >= $::env(SICEQ_GIVE_BACK_MARGIN)} {
        incr given_back
        puts [format "eco: %s from %s to %s ahead of %s, hold %.3f ns" $name $master $candidate \
          $endpoint_name $hold]
        break
      }
      replace_cell $cell $master
    }
  }
}
puts "eco: $given_back delay cells made shorter"

# Keep the hold cells during setup repair
# Setup repair once swapped the hold cell on scan_w_si[7] for a faster one.
# The flow constraints then read +0.029 ns of hold there, and shift mode,
# whose scan inputs count from another clock arrival, missed by 0.116 ns at
# the fast corner.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend hold_cells $inst
  }
}
foreach inst $drive_buffers {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend hold_cells $inst
  }
}

# Size cells and keep pins in place
# A pin swap moves a routed net's pins away from its extracted nodes. After
# two swaps and two resizes the ECO read +0.035 ns or more on every path,
# and sign-off then read -0.069 ns on a path that the ECO had repaired. The
# margin covers the rest of that gap.
repair_timing -setup -setup_margin 0.10 -skip_pin_swap -verbose
foreach inst $hold_cells {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.05 -verbose

# Give each hold miss that is left a delay cell of its own
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0.02] {
  set pin [get_property $path endpoint]
  incr count
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  puts "eco: delay cell ahead of [get_full_name $pin]"
}

# Repair hold in shift mode as well
# The flow constraints free scan_en and test_mode, and their port budgets
# count from the functional clock arrivals. Sign-off times shift mode with
# both pins and the resets held high, where the scan inputs count from the
# shift tree's mean arrival, so a scan link can pass here and miss there.
# Functional hold checks are a subset of the flow's, with the same arrivals.
read_sdc [file join $::env(SICEQ_CONSTRAINTS) siceq_shift.sdc]
set_propagated_clock [all_clocks]
puts "eco: shift mode"
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -verbose
report_worst_slack -min
unset_case_analysis [get_ports {rst_core_n rst_cfg_n}]
siceq_refresh_timing
set_propagated_clock [all_clocks]
puts "eco: flow constraints again"
report_worst_slack -max
report_worst_slack -min

# Antenna diodes at the SRAMs
# The ECO's buffers beside SRAM pins and on the nets out of them take new
# nets, which get diodes as in the route stage.
source [file join [file dirname [info script]] macro_diodes.tcl]
siceq_macro_diodes eco

# Move only new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized instances"

# Route the nets whose pins changed
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::siceq_late_sink_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas

# Fill and save as the flow's fill stage
filler_placement $::env(FILL_CELLS)
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set worst {"" 0.0}
foreach ramp [siceq_output_ramps] {
  if {[lindex $ramp 3] > [lindex $worst 1]} {
    set worst [list [lindex $ramp 0] [lindex $ramp 3]]
  }
}
puts [format "eco: worst input slew of an output buffer %.3f ns, at output %s (global-route estimate)" \
  [lindex $worst 1] [lindex $worst 0]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
