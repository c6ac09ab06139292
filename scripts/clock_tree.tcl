# Clock tree insertion and skew

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [env_or SICEQ_DB build/flow/results/ihp-sg13g2/siceq/base/4_cts.odb]
set modes [env_or SICEQ_MODES "func shift"]
set mode [env_or SICEQ_MODE ""]
set insertion_limit [env_or SICEQ_INSERTION_LIMIT 2.7]
set skew_limit [env_or SICEQ_SKEW_LIMIT 0.6]
set corners [env_or SICEQ_CORNERS "slow typ fast"]
set slew_limit [env_or SICEQ_CLOCK_SLEW_LIMIT 0.150]
set slew_corner [env_or SICEQ_CLOCK_SLEW_CORNER typ]
set path_slew_limit [env_or SICEQ_CLOCK_PATH_SLEW_LIMIT 0.190]
set corner [env_or SICEQ_CORNER ""]
set spef_dir [env_or SICEQ_SPEF_DIR ""]

# Run each corner and mode in a session of its own
# With two corners loaded, a clock pin's arrival property is the worst over
# both, so the top session starts one child per corner and mode and judges
# their lines.
if {$corner eq ""} {
  set failed 0
  foreach name $corners {
    foreach mode_name $modes {
      puts "clock_tree: corner $name mode $mode_name on $database"
      set ::env(SICEQ_CORNER) $name
      set ::env(SICEQ_MODE) $mode_name
      set status [catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] 2>@1} output]
      foreach line [split $output "\n"] {
        if {[string match "clock_tree:*" $line]} {
          puts $line
        }
      }
      if {![string match "*clock_tree: corner $name mode $mode_name done*" $output]} {
        puts "clock_tree: FAIL  corner $name mode $mode_name did not finish"
        incr failed
      } elseif {$status != 0 || [string match "*clock_tree: FAIL*" $output]} {
        incr failed
      }
    }
  }
  if {$failed > 0} {
    puts "clock_tree: FAILED in $failed session(s)"
    exit 1
  }
  puts "clock_tree: passed at every corner ($corners) and mode ($modes)"
  exit 0
}

# Read the database and this corner's Liberty
set sdc constraints/siceq_$mode.sdc
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    puts "clock_tree: FAIL  cannot read $file"
    exit 1
  }
}
read_db $database
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}]
if {![dict exists $libraries $corner]} {
  puts "clock_tree: FAIL  unknown corner $corner"
  exit 1
}
lassign [dict get $libraries $corner] cells sram_suffix corner_name
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Annotate parasitics
if {$spef_dir ne ""} {
  set spef $spef_dir/$corner_name.spef
  if {![file readable $spef]} {
    puts "clock_tree: FAIL  cannot read $spef"
    exit 1
  }
  puts "clock_tree: corner $corner parasitics from $spef"
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "clock_tree: corner $corner parasitics estimated from placement"
}

# Measure each clock at its flops
# Latency is the late arrival at the flop's clock pin less the edge time, so
# it includes the clock port's driver and the 5% derate. Skew is the spread
# of those late arrivals, which leaves out the early and late derate gap.
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set latencies {}
  set latest ""
  set earliest ""
  foreach {edge offset} [list rise 0.0 fall [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        continue
      }
      set latency [expr {$arrival - $offset}]
      lappend latencies $latency
      if {$latest eq "" || $latency > [lindex $latest 0]} {
        set latest [list $latency [get_full_name $pin]]
      }
      if {$earliest eq "" || $latency < [lindex $earliest 0]} {
        set earliest [list $latency [get_full_name $pin]]
      }
    }
  }
  if {[llength $latencies] == 0} {
    puts "clock_tree: FAIL  corner $corner $name reaches no flop"
    incr failures
    continue
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "clock_tree: corner %s mode $mode %s flops %d insertion %.3f ns (limit %.3f) at %s" \
    $corner $name [llength $latencies] $insertion $insertion_limit [lindex $latest 1]]
  puts [format "clock_tree: corner %s mode $mode %s earliest %.3f ns at %s, mean %.3f ns" \
    $corner $name [lindex $earliest 0] [lindex $earliest 1] $mean]
  puts [format "clock_tree: corner %s mode $mode %s skew %.3f ns (limit %.3f)" \
    $corner $name $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    puts [format "clock_tree: FAIL  corner %s %s insertion %.3f ns over %.3f" \
      $corner $name $insertion $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "clock_tree: FAIL  corner %s %s skew %.3f ns over %.3f" \
      $corner $name $skew $skew_limit]
    incr failures
  }
}

# Walk the clock networks from the clock ports
# The walk passes through buffers, inverters and clock gates and stops at
# flops, latches and macros, so it holds the trunk, taps, repeaters,
# balancing buffers, every clock gate and its copies, the lockup latches and
# every SRAM and flop clock pin.
proc is_sink {master} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^sg13g2_(s?df|dl[lh]|sdf|edf)} [$master getName]]
}
set block [ord::get_db_block]
set visited [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[is_sink $master]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Read the slew at every pin of those nets
# The flow constraints limit clock-path slew to 0.19 ns in every mode and at
# every corner. The sign-off's own 0.15 ns limit at the typical corner
# applies to the register clock pins as well.
set worst_slew ""
set slew_pins 0
set path_over 0
set pin_over 0
set worst_by_kind [dict create]
dict for {name net} $visited {
  set timing_net [sta::find_net $name]
  if {$timing_net eq "NULL"} {
    puts "clock_tree: FAIL  corner $corner mode $mode clock net $name is unknown to timing"
    incr failures
    continue
  }
  foreach pin [get_pins -quiet -of_objects $timing_net] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set slew ""
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {[string is double -strict $value] && abs($value) < 1e3 && ($slew eq "" || $value > $slew)} {
        set slew $value
      }
    }
    if {$slew eq ""} {
      continue
    }
    set kind [expr {[is_sink $master] ? "sink" : [$master getName]}]
    if {![dict exists $worst_by_kind $kind] || $slew > [lindex [dict get $worst_by_kind $kind] 0]} {
      dict set worst_by_kind $kind [list $slew [get_full_name $pin]]
    }
    incr slew_pins
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
    if {$slew > $path_slew_limit} {
      incr path_over
      if {$path_over <= 10} {
        puts [format "clock_tree: corner %s mode %s slew %.3f ns over %.3f at %s" \
          $corner $mode $slew $path_slew_limit [get_full_name $pin]]
      }
    }
    if {$corner eq $slew_corner && $kind eq "sink" && $slew > $slew_limit} {
      incr pin_over
    }
  }
}
if {$slew_pins < 1000} {
  puts "clock_tree: FAIL  corner $corner mode $mode found only $slew_pins clock network pins"
  incr failures
} else {
  puts [format "clock_tree: corner %s mode %s clock slew %.3f ns at worst over %d pins of %d nets, at %s" \
    $corner $mode [lindex $worst_slew 0] $slew_pins [dict size $visited] [lindex $worst_slew 1]]
  dict for {kind worst} $worst_by_kind {
    puts [format "clock_tree: corner %s mode %s worst slew %.3f ns on %s at %s" \
      $corner $mode [lindex $worst 0] $kind [lindex $worst 1]]
  }
}
if {$path_over > 0} {
  puts [format "clock_tree: FAIL  corner %s mode %s %d clock network pins over %.3f ns, worst %.3f ns" \
    $corner $mode $path_over $path_slew_limit [lindex $worst_slew 0]]
  incr failures
}
if {$pin_over > 0} {
  puts [format "clock_tree: FAIL  corner %s mode %s %d clock pins over %.3f ns" \
    $corner $mode $pin_over $slew_limit]
  incr failures
}

# Report the SRAM clock pins
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet [$instance getName]/*CLK*] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      puts [format "clock_tree: corner %s macro %s %.3f ns" $corner [get_full_name $pin] $arrival]
    }
  }
}

puts "clock_tree: corner $corner mode $mode done, $failures failure(s)"
exit [expr {$failures > 0}]
