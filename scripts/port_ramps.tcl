# Input ramps of the output port buffers
#
# Times the routed design in functional mode at the slow corner with
# sign-off's extraction, and fails where the buffer that drives an output
# port sees more input slew than the limit (flow/eco.mk,
# SICEQ_PORT_DRIVE_SLEW), where an output is not driven by a one-input
# buffer, or where a pin carries no slew. SICEQ_RAMP_BREAK names an output
# whose buffer input net gets SICEQ_RAMP_BREAK_LOAD pF of extra wire, as a
# bad input for the check's own test.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set views_tool port_ramps
source [file join [file dirname [info script]] views common.tcl]
set database [env_or SICEQ_DB build/flow/results/ihp-sg13g2/siceq/base_eco/6_final.odb]
set spef_dir [env_or SICEQ_SPEF_DIR build/signoff/siceq/parasitics]
set corner [env_or SICEQ_CORNER slow_1p08V_125C]
set sdc [env_or SICEQ_SDC constraints/siceq_func.sdc]
set limit [required_env SICEQ_RAMP_LIMIT]
set out [env_or SICEQ_RAMP_OUT build/port_ramps.txt]
set break_port [env_or SICEQ_RAMP_BREAK ""]
set break_load [env_or SICEQ_RAMP_BREAK_LOAD 1.0]
set spef $spef_dir/$corner.spef
foreach file [list $database $spef $sdc] {
  readable $file
}
if {![string is double -strict $limit] || $limit <= 0} {
  stop "limit '$limit' is not a positive number"
}

# Load the routed design, its constraints and its parasitics
suppress_message STA 1212
read_corner_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_parasitics $spef
check_annotation

# Find each output's buffer and the slew at its input
set block [ord::get_db_block]
set rows {}
set failures 0
set outputs 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr outputs
  set port [$bterm getName]
  set net [$bterm getNet]
  set drivers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
  }
  if {[llength $drivers] != 1} {
    puts "port_ramps: FAIL  output $port has [llength $drivers] cell drivers"
    incr failures
    continue
  }
  set buffer [[lindex $drivers 0] getInst]
  set inputs {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
    puts "port_ramps: FAIL  output $port is driven by [[$buffer getMaster] getName], not a one-input buffer"
    incr failures
    continue
  }
  set input [lindex $inputs 0]
  set input_net [$input getNet]
  set pin ""
  foreach candidate [get_pins -of_objects [sta::find_net [$input_net getName]]] {
    if {[sta::sta_to_db_pin $candidate] eq $input} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    stop "[$buffer getName]/[[$input getMTerm] getName] is not found by timing"
  }
  if {$port eq $break_port} {
    set_load $break_load [sta::find_net [$input_net getName]]
    puts "port_ramps: $break_load pF of extra wire on [$input_net getName] ahead of $port"
  }
  lappend rows [list $port [$buffer getName] [[$buffer getMaster] getName] $pin]
}
if {$break_port ne "" && [lsearch -index 0 $rows $break_port] < 0} {
  stop "SICEQ_RAMP_BREAK names no buffered output $break_port"
}
if {$outputs == 0} {
  stop "$database has no signal output"
}

# Judge every ramp
set table [open $out w]
puts $table "# Input slew of each output buffer, ns, worst of rise and fall, $corner, limit $limit ns"
puts $table "# scripts/port_ramps.tcl on $database"
puts $table "port\tbuffer\tcell\tslew"
set groups [dict create]
foreach row $rows {
  lassign $row port name master pin
  set slew -1.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {![string is double -strict $value] || $value >= 1e3} {
      stop "no $edge slew at [get_full_name $pin]"
    }
    set slew [expr {max($slew, $value)}]
  }
  puts $table [format "%s\t%s\t%s\t%.3f" $port $name $master $slew]
  regsub {\[.*} $port {} group
  if {![dict exists $groups $group] || $slew > [lindex [dict get $groups $group] 0]} {
    dict set groups $group [list $slew $port]
  }
  if {$slew > $limit} {
    puts [format "port_ramps: FAIL  %s: %.3f ns into its buffer %s, over %s ns" $port $slew $name $limit]
    incr failures
  }
}
close $table

puts "port_ramps: worst input slew of the output buffers by port group, $corner"
dict for {group worst} $groups {
  puts [format "port_ramps:   %-18s %.3f ns  (%s)" $group {*}$worst]
}
puts "port_ramps: [llength $rows] of $outputs outputs judged, table in $out"
if {$failures > 0} {
  puts "port_ramps: FAILED with $failures failure(s)"
  exit 1
}
puts "port_ramps: passed, every output buffer within $limit ns"
exit 0
