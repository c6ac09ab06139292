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
# the links. Budgets and drivers of the block's own ports are left out, and
# the output loads and slew limits are kept as targets for the link nets.
set replay [interp create]
foreach command {get_ports get_clocks} prefix {port clock} {
  $replay eval [list proc $command {args} "lmap name \[lindex \$args end\] { string cat $prefix: \$name }"]
}
$replay eval {
  set recorded {}
  proc record {args} { lappend ::recorded $args }
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_max_delay set_false_path
                   set_load set_max_transition} {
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
set port_loads {}
set port_slew_limits {}
set design_slew_limit ""
foreach entry $recorded {
  set arguments [lassign $entry command]
  switch $command {
    set_load {
      if {"-min" in $arguments || "-subtract_pin_load" in $arguments} {
        continue
      }
      set load_kind [expr {"-wire_load" in $arguments ? "wire" : "pin"}]
      set value [lindex [lsearch -inline -all -regexp [lrange $arguments 0 end-1] {^[-+]?[0-9.]+(e[-+]?[0-9]+)?$}] end]
      foreach word [atoms [lindex $arguments end]] {
        if {[regexp {^port:(.+)$} $word -> name]} {
          dict set port_loads $name $load_kind $value
        }
      }
    }
    set_max_transition {
      if {"-clock_path" in $arguments} {
        continue
      }
      set value [lindex [lsearch -inline -all -regexp [lrange $arguments 0 end-1] {^[0-9.]+(e[-+]?[0-9]+)?$}] end]
      set ports [lmap word [atoms [lindex $arguments end]] { regsub {^port:} $word {} }]
      if {[llength $ports] == 0} {
        set design_slew_limit $value
      }
      foreach name $ports {
        dict set port_slew_limits $name $value
      }
    }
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
# Record the slew and load of every link in the flat runs
# Hierarchical pins carry no slew, so each link is seen at its leaf pins: the
# driver in the sending copy and the loads in the receiving copy. Each copy's
# share of the wire comes from stitch_links.py and must add up to the wire
# that the timer holds for the stitched net.
if {$kind eq "flat"} {
  set share_file [readable [required_env VIEWS_LINK_CAPS]]
  set shares {}
  set stream [open $share_file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      stop "$share_file: cannot read '$line'"
    }
    dict set shares [lindex $fields 0] [lrange $fields 3 4]
  }
  close $stream

  sta::set_report_path_digits 5
  set scene [sta::cmd_scene]
  set receiving_group {}
  dict for {group pins} $group_pins {
    foreach pin $pins {
      dict set receiving_group [get_full_name $pin] $group
    }
  }

  # Read the Liberty slew limit of each leaf pin from the timer's report
  proc slew_limits {net} {
    sta::redirect_string_begin
    sta::report_slew_checks $net 1000 0 1 [sta::scenes] max
    set text [sta::redirect_string_end]
    set limits {}
    foreach {match pin limit} [regexp -all -inline {Pin (\S+) [\^v]\s+max slew\s+([0-9.]+)} $text] {
      dict set limits $pin $limit
    }
    return $limits
  }

  proc value_or_dash {value format} {
    if {[string is double -strict $value] && abs($value) < 1e3} {
      return [format $format $value]
    }
    return -
  }

  set worst_slews {}
  foreach net [get_nets link_*] {
    set link [get_full_name $net]
    set send ""
    set receive ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set send $pin
      } else {
        set receive $pin
      }
    }
    if {$send eq "" || $receive eq ""} {
      stop "$link does not join an output of one copy to an input of the other"
    }
    set send_name [get_full_name $send]
    set receive_name [get_full_name $receive]
    set send_copy [lindex [split $send_name /] 0]
    set group [dict get $receiving_group $receive_name]
    if {![dict exists $shares $link]} {
      stop "$share_file has no wire shares for $link"
    }
    lassign [dict get $shares $link] wire_copy0 wire_copy1
    set wire_send [expr {$send_copy eq "u_copy0" ? $wire_copy0 : $wire_copy1}]
    set wire_receive [expr {$send_copy eq "u_copy0" ? $wire_copy1 : $wire_copy0}]

    # Walk the leaf pins of the link
    set drivers {}
    set pin_caps [dict create send 0.0 receive 0.0]
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf]} continue
      set name [get_full_name $pin]
      set side [expr {[string match $send_copy/* $name] ? "send" : "receive"}]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[$pin is_driver]} {
        lappend drivers $pin
      } else {
        dict set pin_caps $side [expr {[dict get $pin_caps $side] + [[$pin liberty_port] capacitance $scene max] * 1e12}]
        if {$side eq "receive"} {
          incr loads
        }
      }
      set limits [slew_limits [$pin net]]
      if {![dict exists $limits $name]} {
        stop "the timer reports no slew limit for $name"
      }
      set port [expr {$side eq "send" ? $send_name : $receive_name}]
      set constraint $design_slew_limit
      set port_name [lindex [split $port /] end]
      if {[dict exists $port_slew_limits $port_name]} {
        set value [dict get $port_slew_limits $port_name]
        set constraint [expr {$constraint eq "" ? $value : min($constraint, $value)}]
      }
      set rise [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      emit slew $group $link $name $cell $side [value_or_dash $rise %.5f] [value_or_dash $fall %.5f] \
        [dict get $limits $name] [expr {$constraint eq "" ? "-" : $constraint}]
      if {$side eq "receive" && [string is double -strict $rise] && [string is double -strict $fall]} {
        set slew [expr {max($rise, $fall)}]
        if {![dict exists $worst_slews $group] || $slew > [lindex [dict get $worst_slews $group] 0]} {
          dict set worst_slews $group [list $slew $name]
        }
      }
    }
    $pins finish
    if {[llength $drivers] != 1 || $loads == 0} {
      stop "$link has [llength $drivers] drivers and $loads loads in the receiving copy"
    }

    # Measure the net, each copy's part of it and its driver's limit
    set driver [lindex $drivers 0]
    sta::redirect_string_begin
    sta::report_capacitance_checks [$driver net] 1000 0 1 [sta::scenes] max
    set text [sta::redirect_string_end]
    if {![regexp {max capacitance\s+([0-9.]+)} $text -> max_cap]} {
      stop "the timer reports no capacitance limit for [get_full_name $driver]"
    }
    set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
    if {abs($wire - $wire_send - $wire_receive) > max(1e-4, 0.01 * $wire)} {
      stop [format "%s holds %.5f pF of wire, and the copies' shares add up to %.5f pF" $link $wire [expr {$wire_send + $wire_receive}]]
    }
    set total [expr {[$net capacitance $scene max] * 1e12}]
    set port_name [lindex [split $send_name /] end]
    set target -
    if {[dict exists $port_loads $port_name]} {
      set target [format %.5f [tcl::mathop::+ {*}[dict values [dict get $port_loads $port_name]]]]
    }
    emit net $group $link $send_name $receive_name [get_full_name $driver] \
      [get_property [get_cells -of_objects $driver] ref_name] [format %.6f $total] \
      [format %.6f $wire_send] [format %.6f $wire_receive] [format %.6f [dict get $pin_caps send]] \
      [format %.6f [dict get $pin_caps receive]] $max_cap $target
  }
  dict for {group worst} $worst_slews {
    puts [format "two_copy: flat %s %s %-22s worst slew into the receiving copy %.3f ns at %s" \
      $mode $corner $group {*}$worst]
  }
}

emit end
close $handle
