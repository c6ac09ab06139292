# Flow checks after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(SICEQ_CHECK_DB)]} {
  set database $::env(SICEQ_CHECK_DB)
}
puts "checks: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "checks: FAIL $message"
}

# Read the flow constraints afresh and keep every warning.
puts "checks: reading $::env(SDC_FILE)"
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*Warning*} $line]} {
    fail "constraint: [string trim $line]"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Look for endpoints, registers and clocks that the constraints miss. An
# endpoint that only an asynchronous input reaches is bounded by
# set_max_delay, which check_setup does not count, so excuse those.
proc bounded {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return 0
  }
  set ends [find_timing_paths -to $pins -unconstrained -path_delay max -group_path_count 100]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return 1
}

puts "checks: check_setup"
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set text [utl::teeStringEnd]
set excused 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match {Warning: There * unconstrained endpoint*} $line]} {
    continue
  }
  if {[bounded $line]} {
    incr excused
    continue
  }
  fail "timing setup: $line"
}
puts "checks: $excused endpoints reached only from asynchronous inputs under set_max_delay"

# Macros: placed and fixed, inside the core, on the grids, apart, and with
# no row beneath.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
puts "checks: [llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    fail "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$box xMin] < [$span xMax] && [$span xMin] < [$box xMax] && [$box yMin] < [$span yMax] && [$span yMin] < [$box yMax]} {
      fail "row [$row getName] runs under macro $name"
      break
    }
  }
}

# Supply pins: every one on a supply net of its own kind.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins are not on a supply net"
}

# Macro supply pins: a via of the pin's own net lands on every pin shape.
set vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      dict lappend vias "$net [[$via getBottomLayer] getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set bare 0
    set shapes 0
    foreach pair [$iterm getGeometries] {
      lassign $pair layer shape
      incr shapes
      set key "[[$iterm getNet] getName] [$layer getName]"
      set landed 0
      if {[dict exists $vias $key]} {
        foreach cut [dict get $vias $key] {
          lassign $cut x0 y0 x1 y1
          if {$x0 < [$shape xMax] && $x1 > [$shape xMin] && $y0 < [$shape yMax] && $y1 > [$shape yMin]} {
            set landed 1
            break
          }
        }
      }
      incr bare [expr {!$landed}]
    }
    if {$bare} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName]: $bare of $shapes shapes without a via"
    }
  }
}
puts "checks: macro supply pins checked for vias"

# Grid: each supply net in one piece, reaching its pins and the macros.
foreach net {VDD VSS} {
  puts "checks: check_power_grid $net"
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "checks: [llength $failures] failures"
  exit 1
}
puts "checks: all passed"
