# Core clock trunk along the spine

# Place one trunk buffer and return its output net
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(SICEQ_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Give the tap region of a clock sink
proc tap_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tap [expr {int((double($x) / $dbu - $::siceq_trunk_left) / $::siceq_trunk_pitch)}]
  return [expr {max(0, min($::siceq_trunk_taps - 1, $tap))}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::siceq_trunk_taps 8
set ::siceq_trunk_left [expr {double([$core xMin]) / $dbu}]
set ::siceq_trunk_pitch [expr {double([$core dx]) / $dbu / $::siceq_trunk_taps}]
set centre [expr {$::siceq_trunk_left + 4 * $::siceq_trunk_pitch}]

# Find the spine between the macro rows
set spine_bottom [expr {double([$core yMin]) / $dbu}]
set spine_top [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
  }
}
set spine [expr {($spine_bottom + $spine_top) / 2}]
puts [format "clock_trunk: spine %.1f to %.1f um, centre line %.1f um, %d taps at %.1f um pitch" \
  $spine_bottom $spine_top $spine $::siceq_trunk_taps $::siceq_trunk_pitch]

# Cut the port net from its sinks
set root_net [$block findNet clk_core]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
puts "clock_trunk: [llength $sinks] sinks taken off clk_core"

# Build the binary trunk
# Every tap sits behind the same four buffers on wires of equal length, so
# the taps are balanced by construction.
set pitch $::siceq_trunk_pitch
set root [trunk_buffer clk_core_trunk_root $centre $spine $root_net]
set west_1 [trunk_buffer clk_core_trunk_w [expr {$centre - 2 * $pitch}] [expr {$spine - 5}] $root]
set east_1 [trunk_buffer clk_core_trunk_e [expr {$centre + 2 * $pitch}] [expr {$spine - 5}] $root]
set level_2 {}
lappend level_2 [trunk_buffer clk_core_trunk_ww [expr {$centre - 3 * $pitch}] $spine $west_1]
lappend level_2 [trunk_buffer clk_core_trunk_we [expr {$centre - 1 * $pitch}] [expr {$spine + 5}] $west_1]
lappend level_2 [trunk_buffer clk_core_trunk_ew [expr {$centre + 1 * $pitch}] [expr {$spine + 5}] $east_1]
lappend level_2 [trunk_buffer clk_core_trunk_ee [expr {$centre + 3 * $pitch}] $spine $east_1]
set taps {}
for {set tap 0} {$tap < $::siceq_trunk_taps} {incr tap} {
  set x [expr {$::siceq_trunk_left + ($tap + 0.5) * $pitch}]
  lappend taps [trunk_buffer clk_core_tap_$tap $x $spine [lindex $level_2 [expr {$tap / 2}]]]
}

# Split each clock gate by tap region
# A gate whose registers span several regions gets a copy in each further
# region, beside its registers there, so that no gated tree crosses the die.
# The copies share the gate's enable and test enable.
set gates {}
set plain {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match "*lgcp*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend plain $iterm
  }
}
set gated_nets {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set regions [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      dict lappend regions [tap_of $iterm] $iterm
    }
  }
  set home [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [dict map {region members} $regions {llength $members}]] 0]
  lappend gated_nets [$gated getName]
  dict for {region members} $regions {
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    # Keep the gate itself on its largest region
    if {$region == $home} {
      $gate setLocation $x $y
      [$gate findITerm CLK] connect [lindex $taps $region]
      continue
    }

    # Copy the gate into each other region
    set name [$gate getName]_tap$region
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [lindex $taps $region]
    [$copy findITerm GCLK] connect $net
    lappend gated_nets [$net getName]
    puts "clock_trunk: gate [$gate getName] copied to tap $region for [llength $members] sinks"
  }
}

# Hang the other sinks on their taps
set counts [lrepeat $::siceq_trunk_taps 0]
foreach iterm $plain {
  set tap [tap_of $iterm]
  $iterm connect [lindex $taps $tap]
  lset counts $tap [expr {[lindex $counts $tap] + 1}]
}
puts "clock_trunk: [llength $gates] gates, ungated sinks by tap: $counts"
global_connect

# Build trees below the taps only
# CTS_ARGS replaces the flow's tree options, so the cluster size and buffer
# distance are repeated here, or the kit's fanout limit of 8 breaks.
set clock_nets [lmap tap $taps {$tap getName}]
lappend clock_nets {*}$gated_nets clk_cfg
foreach gate_net [$block getNets] {
  set driver [$gate_net getFirstOutput]
  if {$driver ne "NULL" && [string match "*lgcp*" [[[$driver getInst] getMaster] getName]]
      && [$gate_net getName] ni $clock_nets} {
    lappend clock_nets [$gate_net getName]
  }
}
# The tree builder splits -clk_nets at spaces and reads each name as the
# database has it, so the names are joined, not passed as a Tcl list.
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(SICEQ_TREE_BUILD_BUFFER) -tree_buf $::env(SICEQ_TREE_BUILD_BUFFER) \
  -root_buf $::env(SICEQ_TREE_BUILD_BUFFER) -sink_clustering_buffer $::env(SICEQ_TREE_BUILD_BUFFER)]
puts "clock_trunk: trees on [llength $clock_nets] nets"
