# Links between two abutted copies

set views_tool two_copy
source [file join [file dirname [info script]] common.tcl]
set corner [required_env VIEWS_CORNER]
set mode [required_env VIEWS_MODE]
set kind [required_env VIEWS_PAIR_KIND]
set pair [readable [required_env VIEWS_PAIR]]
set sdc [readable [required_env VIEWS_SDC]]
set skew [required_env VIEWS_SKEW]
set out [required_env VIEWS_SLACKS]

# Load two copies as models, or flat with each copy's parasitics
puts "two_copy: $kind copies, $mode at $corner, skew allowance $skew ns"
read_corner_libraries $corner
if {$kind eq "model"} {
  read_liberty [readable [required_env VIEWS_MODEL]]
} elseif {$kind eq "flat"} {
  # Drop the warning on every supply pin of the netlist with supplies, which
  # the cell views leave out
  suppress_msg 201
  read_verilog [readable [required_env VIEWS_NETLIST]]
} else {
  stop "VIEWS_PAIR_KIND is model or flat, not $kind"
}
read_verilog $pair
link_design siceq_pair

# Annotate each copy, then the nets that join them
# Each copy's parasitics end at its own port, so a link net seen from its
# driver would lose the wire inside the other copy. The stitched link
# parasitics, read last, replace both halves of every link.
if {$kind eq "flat"} {
  set spef [readable [required_env VIEWS_SPEF]]
  if {![string match *$corner* [file tail $spef]]} {
    stop "$spef is not the parasitics of $corner"
  }
  read_spef -path u_copy0 $spef
  read_spef -path u_copy1 $spef
  read_spef [readable [required_env VIEWS_LINK_SPEF]]
}

# Replay the block's integration constraints on both copies
# Only clocks, uncertainty, derates, case analysis and exceptions matter to
# the links. Budgets, drivers and loads of the block's own ports are left out.
set replay [interp create]
foreach command {get_ports get_clocks} prefix {port clock} {
  $replay eval [list proc $command {args} "lmap name \[lindex \$args end\] { string cat $prefix: \$name }"]
}
$replay eval {
  set recorded {}
  proc record {args} { lappend ::recorded $args }
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_max_delay set_false_path} {
    proc $command {args} "record $command {*}\$args"
  }
  proc unknown {args} {}
}
$replay eval [list source $sdc]
set recorded [$replay eval {set recorded}]
interp delete $replay

proc atoms {words} {
  if {[llength $words] == 1 && [lindex $words 0] eq $words} {
    return [list $words]
  }
  return [concat {*}[lmap word $words { atoms $word }]]
}

proc objects {words} {
  set found {}
  foreach word [atoms $words] {
    if {[regexp {^port:(.+)$} $word -> name]} {
      lappend found [get_ports copy0_$name] [get_ports copy1_$name]
    } elseif {[regexp {^clock:(.+)$} $word -> name]} {
      lappend found [get_clocks $name]
    } else {
      lappend found [get_clocks $word]
    }
  }
  return $found
}

set clock_ports {}
set clocks 0
foreach entry $recorded {
  set arguments [lassign $entry command]
  switch $command {
    create_clock {
      set options [lrange $arguments 0 end-1]
      set ports [lmap word [lindex $arguments end] { regsub {^port:} $word {} }]
      lappend clock_ports {*}$ports
      create_clock {*}$options [get_ports [concat [lmap name $ports { string cat copy0_ $name }] [lmap name $ports { string cat copy1_ $name }]]]
      incr clocks
    }
    set_clock_uncertainty - set_case_analysis {
      $command {*}[lrange $arguments 0 end-1] [objects [list [lindex $arguments end]]]
    }
    set_timing_derate {
      set_timing_derate {*}$arguments
    }
    set_max_delay - set_false_path {
      set options {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-from -to -through}} {
          lappend options $word [objects [list [lindex $arguments [incr index]]]]
        } else {
          lappend options $word
        }
      }
      $command {*}$options
    }
  }
}
if {$clocks == 0} {
  stop "$sdc creates no clock"
}
set_propagated_clock [all_clocks]

# Link pins on the receiving side, by link
set groups {
  "sample chain" {u_copy1/smp_w_*}
  "register requests" {u_copy1/cfg_w_req u_copy1/cfg_w_we u_copy1/cfg_w_addr* u_copy1/cfg_w_wdata*}
  "register acknowledges" {u_copy0/cfg_e_ack u_copy0/cfg_e_rdata*}
  "scan chains" {u_copy1/scan_w_si*}
}
set link_bits [llength [get_nets link_*]]
set counted 0
dict for {group patterns} $groups {
  dict set group_pins $group [get_pins $patterns]
  incr counted [llength [dict get $group_pins $group]]
}
if {$counted != $link_bits} {
  stop "the link groups hold $counted pins, and the pair has $link_bits link nets"
}

set handle [open $out w]
proc emit {args} {
  puts $::handle [join $args \t]
}

# Time every link with copy 1's clock pins later, then earlier
foreach offset [list $skew -$skew] {
  set_clock_latency -source $offset [get_ports [lmap name $clock_ports { string cat copy1_ $name }]]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    dict for {group pins} $group_pins {
      set ends [sta::find_timing_paths -through $pins -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst ""
      set misses 0
      foreach end $ends {
        set slack [$end slack]
        if {$slack < 0} {
          incr misses
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [sta::get_property $end startpoint]] [get_full_name [$end pin]]]
        }
      }
      if {$worst eq ""} {
        stop "no $check path through the $group links with skew $offset"
      }
      lassign $worst slack start finish
      emit $kind $corner $mode $offset $check $group [llength $ends] [format %.4f [expr {$slack * 1e9}]] $misses $start $finish
      puts [format "two_copy: %s %s %s skew %+.2f %s %-22s %4d paths, worst %+.3f ns, %d missed" \
        $kind $mode $corner $offset $check $group [llength $ends] [expr {$slack * 1e9}] $misses]
    }
  }
}
emit end
close $handle
