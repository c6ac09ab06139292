# Floorplan and scan check

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $message"
  } else {
    puts "check_floorplan: FAIL  $message"
    incr failures
  }
}

proc stop {message} {
  puts "check_floorplan: FAIL  $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the flow settings. SICEQ_DB and SICEQ_CONFIG can name another
# database and configuration than the base flow's.
set config [env_or SICEQ_CONFIG flow/config.mk]
set database [env_or SICEQ_DB build/flow/results/ihp-sg13g2/siceq/base/3_place.odb]
foreach file [list $config $database] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set handle [open $config]
set settings {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(\S.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

proc setting {name kind} {
  global settings config
  if {![dict exists $settings $name]} {
    stop "$config does not set $name"
  }
  set value [dict get $settings $name]
  if {$kind eq "number" && ![string is double -strict $value]} {
    stop "$name = '$value' in $config is not a number"
  }
  if {$kind eq "layer" && [[ord::get_db_tech] findLayer $value] eq "NULL"} {
    stop "$name = '$value' in $config is no layer of the technology"
  }
  return $value
}

puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no design"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set utilization [setting SICEQ_UTILIZATION number]
set aspect [setting SICEQ_ASPECT number]
set die_width [setting SICEQ_DIE_WIDTH number]
set die_height [setting SICEQ_DIE_HEIGHT number]
set margin_x [setting SICEQ_MARGIN_X number]
set margin_y [setting SICEQ_MARGIN_Y number]
set channel [setting SICEQ_CHANNEL number]
set halo [setting SICEQ_HALO number]
set chains [setting SICEQ_SCAN_CHAINS number]
set side_layer [setting SICEQ_SIDE_LAYER layer]
set edge_layer [setting SICEQ_EDGE_LAYER layer]
set top_signal [setting MAX_ROUTING_LAYER layer]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] \
  [format "die %.2f x %.2f um is %.3f to 1 (target %s)" [um [$die dx]] [um [$die dy]] $ratio $aspect]
check [expr {[$die xMin] == 0 && [$die yMin] == 0 \
  && abs([um [$die xMax]] - $die_width) < 0.001 && abs([um [$die yMax]] - $die_height) < 0.001}] \
  [format "die %.2f x %.2f um at the origin (frozen %.2f x %.2f um)" \
    [um [$die dx]] [um [$die dy]] $die_width $die_height]
check [expr {abs([um [$core xMin]] - $margin_x) < 0.001 && abs([um [$core yMin]] - $margin_y) < 0.001 \
  && abs([um [$core xMax]] - ($die_width - $margin_x)) < 0.001 \
  && abs([um [$core yMax]] - ($die_height - $margin_y)) < 0.001}] \
  [format "core %.2f %.2f %.2f %.2f um (frozen margins %.2f and %.2f um)" \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $margin_x $margin_y]

# Utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {$used <= $utilization + 10}] \
  [format "utilization %.1f%% (cells %.0f, macros %.0f, core %.0f um2; %s%% at RTL freeze, at most %s%% placed)" \
    $used $cell_area $macro_area $core_area $utilization [expr {$utilization + 10}]]

# Macros: rows, orientation, flush edges and channels
check [expr {[llength $macros] == 6}] "[llength $macros] SRAMs (6 expected)"
set north {}
set south {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    lappend north [list [$box xMin] $inst]
  } elseif {[$box yMin] == [$core yMin]} {
    lappend south [list [$box xMin] $inst]
  } else {
    check 0 "[$inst getName] is flush with neither the north nor the south core edge"
  }
}
foreach row {north south} orient {R0 MX} {
  set members [lmap pair [lsort -integer -index 0 [set $row]] {lindex $pair 1}]
  if {[llength $members] != 3} {
    stop "$row row holds [llength $members] SRAMs (3 expected)"
  }
  check 1 "$row row holds 3 SRAMs"
  foreach inst $members {
    check [expr {[$inst getOrient] eq $orient}] "[$inst getName] in the $row row is [$inst getOrient] ($orient expected)"
  }
  for {set index 1} {$index < [llength $members]} {incr index} {
    set gap [um [expr {[[[lindex $members $index] getBBox] xMin] - [[[lindex $members [expr {$index - 1}]] getBBox] xMax]}]]
    check [expr {$gap >= $channel}] [format "%s row channel %d is %.2f um (at least %s)" $row $index $gap $channel]
  }
  set ${row}_members $members
}
set spine [um [expr {[[[lindex $north_members 1] getBBox] yMin] - [[[lindex $south_members 1] getBBox] yMax]}]]
check [expr {$spine >= $channel}] [format "spine between the rows is %.2f um" $spine]

# Chip buffers centred, tap store west and symbol store east
set west_chip [[lindex $north_members 1] getBBox]
set east_chip [[lindex $north_members 2] getBBox]
set middle [um [expr {([$west_chip xMin] + [$east_chip xMax]) / 2.0 - ([$core xMin] + [$core xMax]) / 2.0}]]
check [expr {abs($middle) <= 1.0}] [format "chip buffers centred on the core within %.2f um" $middle]
check [expr {[[[lindex $north_members 0] getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"}] \
  "tap store at the west end of the north row"
check [expr {[[[lindex $south_members 2] getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"}] \
  "symbol store at the east end of the south row"
foreach index {1 2} {
  check [expr {[[[lindex $north_members $index] getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && \
    [[[lindex $south_members [expr {$index - 1}]] getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && \
    [[[lindex $north_members $index] getBBox] xMin] == [[[lindex $south_members [expr {$index - 1}]] getBBox] xMin]}] \
    "chip buffer column $index lines up across the spine"
}

# Keep-outs: no cell within the halo of a macro
set intruders 0
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set outer [$macro getBBox]
    if {[$box xMin] < [$outer xMax] + $margin && [$outer xMin] - $margin < [$box xMax] && \
        [$box yMin] < [$outer yMax] + $margin && [$outer yMin] - $margin < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan: [$inst getName] lies within $halo um of [$macro getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells within the $halo um halo of an SRAM"

# Pins: sides, layers and the west and east offset match
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

proc side_of {place} {
  set die [[ord::get_db_block] getDieArea]
  lassign $place layer x0 y0 x1 y1
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  if {$y1 == [$die yMax]} { return north }
  if {$y0 == [$die yMin]} { return south }
  return inside
}

set misplaced 0
set unmatched 0
set pairs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $name]
  if {$place eq ""} {
    puts "check_floorplan: $name has no pin shape"
    incr misplaced
    continue
  }
  set side [side_of $place]
  set layer [lindex $place 0]
  switch -glob $name {
    smp_w_* - cfg_w_* - scan_w_si* { set expected west }
    smp_e_* - cfg_e_* - scan_e_so* { set expected east }
    sym_* { set expected south }
    default { set expected north }
  }
  set expected_layer [expr {$expected in {west east} ? $side_layer : $edge_layer}]
  if {$side ne $expected || $layer ne $expected_layer} {
    puts "check_floorplan: $name is on the $side edge on $layer ($expected on $expected_layer expected)"
    incr misplaced
    continue
  }

  # North and south pins stay clear of the macros beneath.
  if {$expected in {north south}} {
    set centre [expr {([lindex $place 1] + [lindex $place 3]) / 2}]
    foreach macro [set ${expected}_members] {
      set box [$macro getBBox]
      if {$centre >= [$box xMin] && $centre <= [$box xMax]} {
        puts "check_floorplan: $name lies over [$macro getName]"
        incr misplaced
      }
    }
  }

  # Every west pin has an east partner at the same offset on the same layer.
  if {$expected eq "west"} {
    set partner [string map {smp_w_ smp_e_ cfg_w_ cfg_e_ scan_w_si scan_e_so} $name]
    set other [pin_place $partner]
    incr pairs
    if {$other eq "" || [lindex $other 0] ne $layer || [lindex $other 2] != [lindex $place 2] || \
        [lindex $other 4] != [lindex $place 4] || [side_of $other] ne "east"} {
      puts "check_floorplan: $name and $partner differ in offset or layer"
      incr unmatched
    }
  }
}
check [expr {$misplaced == 0}] "$misplaced ports off their side, layer or free stretch"
check [expr {$unmatched == 0 && $pairs > 0}] "$pairs west pins, $unmatched without an east partner at the same offset"

# Port buffers: one fixed buffer at each signal pin
set port_master [setting SICEQ_PORT_BUFFER text]
set clock_ports [setting SICEQ_CLOCK_PORTS text]
set stub_limit [setting SICEQ_PORT_STUB number]
if {![regexp {^sg13g2_buf_(\d+)$} $port_master -> port_strength]} {
  stop "SICEQ_PORT_BUFFER = $port_master is no sg13g2 buffer"
}
set buffered 0
set unbuffered 0
set far 0
set worst_stub 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set iterms [$net getITerms]
  set inst [[lindex $iterms 0] getInst]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set master [[$inst getMaster] getName]
  set strength [expr {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] ? $drive : 0}]
  if {[llength $iterms] != 1 || [$inst getPlacementStatus] ne "FIRM" || ![$net isDoNotTouch] || \
      ($input && ($master ne $port_master || ![$inst isDoNotTouch])) || \
      (!$input && $strength < $port_strength)} {
    puts "check_floorplan: $name is not met by one fixed $port_master kept from repair"
    incr unbuffered
    continue
  }
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  set x_gap [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax]))}]
  set y_gap [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax]))}]
  set stub [um [expr {$x_gap + $y_gap}]]
  set worst_stub [expr {max($worst_stub, $stub)}]
  if {$stub > $stub_limit} {
    puts [format "check_floorplan: %s has its buffer %.2f um away" $name $stub]
    incr far
  }
  incr buffered
}
check [expr {$unbuffered == 0 && $buffered > 0}] "$buffered signal ports with a fixed $port_master, $unbuffered without"
check [expr {$far == 0}] [format "port buffers within %.1f um of their pins, worst %.2f um" $stub_limit $worst_stub]

set clock [pin_place clk_core]
set west_edge [[lindex $north_members 1] getBBox]
set east_edge [[lindex $north_members 2] getBBox]
check [expr {[llength $clock] && [lindex $clock 1] >= [$west_edge xMax] && [lindex $clock 3] <= [$east_edge xMin]}] \
  "clk_core enters in the channel between chip buffers 0 and 1"

# Layers: nothing above TopMetal1 and nothing on TopMetal2
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
check [expr {[[$tech findLayer $top_signal] getRoutingLevel] <= $top_level}] "signal routing ends at $top_signal"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getRoutingLevel] > $top_level} {
          incr high_shapes
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getRoutingLevel] > $top_level} {
    incr high_shapes
  }
}
check [expr {$high_shapes == 0}] "$high_shapes wires, vias, pins or obstructions above TopMetal1"

# Supply pins on TopMetal1
set supply_pins 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          incr supply_pins
        }
      }
    }
  }
}
check [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on TopMetal1"

# Scan flops and chains
check [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

# Find the next scan flop or lockup latch on a chain, through any buffers
# that repair put on the way.
proc next_on_chain {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
        return [$iterm getInst]
      }
      if {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        set next [[[$iterm getInst] findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return "NULL"
}

proc reaches_port {net port} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    if {[lsearch -exact [[lindex $nets $index] getBTerms] $port] >= 0} {
      return 1
    }
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return 0
}

set lengths {}
set broken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_w_si\[$chain\]"]
  set output [$block findBTerm "scan_e_so\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    puts "check_floorplan: chain $chain has no ports"
    incr broken
    continue
  }
  set net [$input getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    if {[reaches_port $net $output]} {
      set ended 1
      break
    }
    set inst [next_on_chain $net]
    if {$inst eq "NULL"} {
      break
    }
    if {[$inst findITerm SCE] ne "NULL"} {
      incr length
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    puts "check_floorplan: chain $chain breaks after $length flops"
    incr broken
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {$broken == 0}] "$chains chains from scan_w_si to scan_e_so, $broken broken"
check [expr {$broken == 0 && [tcl::mathop::+ {*}$lengths] == $scan_flops}] \
  "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
check [expr {$longest - $shortest <= 1}] "chain lengths $lengths are balanced"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
