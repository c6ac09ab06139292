# Cell counts by stage and kind

foreach name {SICEQ_STAGE SICEQ_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "cell_counts: FAIL  $name is not set"
    exit 1
  }
}
set kinds {logic flops clock_gates ties clock_buffers repair_buffers hold_cells lockup_latches diodes macros}

# Sort one instance into its kind
# Clock buffers drive a clock net or are the tree's dummy loads. Buffers and
# inverters that OpenROAD added elsewhere carry the resizer's names, and
# synthesis's own inverters count as logic.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[$master isFiller] || [regexp {^sg13g2_(fill|decap)} $cell]} {
    return ""
  }
  if {[regexp {^sg13g2_s?df} $cell]} {
    return flops
  }
  if {[regexp {^sg13g2_s?lgcp} $cell]} {
    return clock_gates
  }
  if {[regexp {^sg13g2_tie} $cell]} {
    return ties
  }
  if {[regexp {^sg13g2_dl[lh]} $cell]} {
    return lockup_latches
  }
  if {[regexp {^sg13g2_antenna} $cell]} {
    return diodes
  }
  if {[regexp {^sg13g2_dlygate} $cell]} {
    return hold_cells
  }
  if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
    if {[string match "clkload*" $name]} {
      return clock_buffers
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return clock_buffers
      }
    }
    if {[regexp {^(hold|delay)} $name]} {
      return hold_cells
    }
    if {[string match "sg13g2_buf_*" $cell] || ![regexp {^_[0-9]+_$} $name]} {
      return repair_buffers
    }
  }
  return logic
}

set stage $::env(SICEQ_STAGE)
set database $::env(SICEQ_DB)
if {![file readable $database]} {
  puts "cell_counts: FAIL  cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq ""} {
    continue
  }
  set master [$inst getMaster]
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Print one row of the table
set total 0
set total_area 0.0
set row [list $stage]
foreach kind $kinds {
  lappend row $count($kind)
  if {$kind ne "macros"} {
    incr total $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
  }
}
lappend row $total [format %.0f $total_area]
puts "cell_counts: stage [join $kinds { }] standard_cells standard_cell_area_um2"
puts "cell_counts: [join $row { }]"
