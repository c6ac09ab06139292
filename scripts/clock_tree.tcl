# Clock tree insertion and skew

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [env_or SICEQ_DB build/flow/results/ihp-sg13g2/siceq/base/4_cts.odb]
set sdc [env_or SICEQ_SDC constraints/siceq_func.sdc]
set insertion_limit [env_or SICEQ_INSERTION_LIMIT 2.7]
set skew_limit [env_or SICEQ_SKEW_LIMIT 0.6]
set corners [env_or SICEQ_CORNERS "slow typ fast"]
set slew_limit [env_or SICEQ_CLOCK_SLEW_LIMIT 0.150]
set slew_corner [env_or SICEQ_CLOCK_SLEW_CORNER typ]
set corner [env_or SICEQ_CORNER ""]
set spef_dir [env_or SICEQ_SPEF_DIR ""]

# Run each corner in a session of its own
# With two corners loaded, a clock pin's arrival property is the worst over
# both, so the top session starts one child per corner and judges their lines.
if {$corner eq ""} {
  set failed 0
  foreach name $corners {
    puts "clock_tree: corner $name on $database"
    set ::env(SICEQ_CORNER) $name
    set status [catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[string match "clock_tree:*" $line]} {
        puts $line
      }
    }
    if {![string match "*clock_tree: corner $name done*" $output]} {
      puts "clock_tree: FAIL  corner $name did not finish"
      incr failed
    } elseif {$status != 0 || [string match "*clock_tree: FAIL*" $output]} {
      incr failed
    }
  }
  if {$failed > 0} {
    puts "clock_tree: FAILED at $failed corner(s)"
    exit 1
  }
  puts "clock_tree: passed at every corner ($corners)"
  exit 0
}

# Read the database and this corner's Liberty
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
  puts [format "clock_tree: corner %s %s flops %d insertion %.3f ns (limit %.3f) at %s" \
    $corner $name [llength $latencies] $insertion $insertion_limit [lindex $latest 1]]
  puts [format "clock_tree: corner %s %s earliest %.3f ns at %s, mean %.3f ns" \
    $corner $name [lindex $earliest 0] [lindex $earliest 1] $mean]
  puts [format "clock_tree: corner %s %s skew %.3f ns (limit %.3f)" \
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

# Measure the slew at every pin of the clock networks
# The specification limits clock slew at one corner, so the others are only
# reported.
set worst_slew ""
set slew_pins 0
set slew_over 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      continue
    }
    set slew 0.0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {[string is double -strict $value] && abs($value) < 1e3 && $value > $slew} {
        set slew $value
      }
    }
    incr slew_pins
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
    if {$corner eq $slew_corner && $slew > $slew_limit} {
      incr slew_over
    }
  }
}
if {$slew_pins == 0} {
  puts "clock_tree: FAIL  corner $corner found no clock net pin"
  incr failures
} else {
  puts [format "clock_tree: corner %s clock slew %.3f ns at worst over %d pins, at %s" \
    $corner [lindex $worst_slew 0] $slew_pins [lindex $worst_slew 1]]
}
if {$slew_over > 0} {
  puts [format "clock_tree: FAIL  corner %s %d clock pins over %.3f ns, worst %.3f ns" \
    $corner $slew_over $slew_limit [lindex $worst_slew 0]]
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

puts "clock_tree: corner $corner done, $failures failure(s)"
exit [expr {$failures > 0}]
