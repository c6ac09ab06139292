# Arc times of the routed block

set views_tool liberty_check
source [file join [file dirname [info script]] common.tcl]
set corner [required_env VIEWS_CORNER]
set views_mode [required_env VIEWS_MODE]
set out [required_env VIEWS_ARCS]
set input_slews [list min [required_env VIEWS_INPUT_SLEW_MIN] max [required_env VIEWS_INPUT_SLEW_MAX]]
foreach {label slew} $input_slews {
  if {![string is double -strict $slew] || $slew <= 0} {
    stop "the $label input slew is $slew, not a time in ns"
  }
}

# Load the routed design
puts "liberty_check: routed design, $views_mode at $corner"
set database [readable [required_env VIEWS_DB]]
set spef [readable [required_env VIEWS_SPEF]]
if {![string match *$corner* [file tail $spef]]} {
  stop "$spef is not the parasitics of $corner"
}
read_corner_libraries $corner
read_db $database

# Apply the views constraints without their port budgets and drivers
# The model counts every arc from an input or a clock pin at time zero, so
# the budgets are replaced below by zero delays on every port. The data
# inputs get a ramp at the pin instead of the sg13g2_buf_4 driver, because
# at the chip the delay of the neighbour's output buffer is already in its
# own clock-to-output arc.
set replaced {set_input_delay set_output_delay set_driving_cell}
foreach command $replaced {
  rename $command kept_$command
  proc $command {args} {}
}
source [file join [file dirname [info script]] siceq_views.sdc]
foreach command $replaced {
  rename $command {}
  rename kept_$command $command
}

# Drop the on-chip variation derates, which write_timing_model leaves out
unset_timing_derate
set_propagated_clock [all_clocks]

# Launch every data input at each clock's edge with no delay
foreach clock [all_clocks] {
  set_input_delay 0.0 -clock $clock -add_delay [all_inputs -no_clocks]
}

read_parasitics $spef
check_annotation
sta::worst_slack_cmd max

set handle [open $out w]
proc emit {args} {
  puts $::handle [join $args \t]
}
proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

# Setup and hold of each data input against each clock, at each input slew
# An arc's value is the data delay less the capture clock's latency, plus
# the register's own setup time, or the reverse for hold. Only paths that a
# clock launches and captures itself count, as the model knows no crossing,
# along with paths under a bound set on the port itself. In shift mode both
# clocks reach the same endpoints in phase, so several paths are asked for at
# each endpoint to find the one of its own clock.
foreach {label slew} $input_slews {
  puts "liberty_check: data inputs with a $slew ns ramp at the pin"
  emit input_slew - - - $label [format %.5f $slew] -
  set_input_transition $slew [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst {}
        foreach end [sta::find_timing_paths -${edge}_from $port -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 8] {
          set target [$end target_clk]
          if {$target eq "NULL"} {
            continue
          }
          set clock [get_name $target]
          if {![$end is_path_delay]
              && (![$end is_check] || [get_name [sta::get_property $end startpoint_clock]] ne $clock)} {
            continue
          }
          if {$side eq "max"} {
            set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
          } else {
            set value [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
          }
          if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $value [get_full_name [$end pin]]]
          }
        }
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        dict for {clock found} $worst {
          lassign $found value endpoint
          emit $kind $name $clock $edge $label [ns $value] $endpoint
        }
      }
    }
  }
}
set inputs [llength [all_inputs -no_clocks]]

# Clock to each output, from every clock edge that reaches it
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
  foreach edge {rise fall} {
    foreach side {max min} {
      set worst {}
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
          continue
        }
        set clock_object [sta::find_clock $clock]
        if {$clock_object eq "NULL"} {
          continue
        }
        set launch [expr {$mark eq "^" ? "rise" : "fall"}]
        set value [expr {[$path arrival] - [$clock_object time $launch]}]
        set key [list $clock $launch]
        if {![dict exists $worst $key]
            || ($side eq "max" && $value > [dict get $worst $key])
            || ($side eq "min" && $value < [dict get $worst $key])} {
          dict set worst $key $value
        }
      }
      $paths finish
      dict for {key value} $worst {
        lassign $key clock launch
        emit clock_to_output $name $clock $edge $launch/$side [ns $value] -
      }
    }
  }
  incr outputs
}
# Loads on the outputs
foreach port [all_outputs] {
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  emit load [get_full_name $port] - - - [format %.6f [expr {$load * 1e12}]] -
}

# Each clock's earliest and latest arrival at a register, by edge
set latencies {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock scene source
        if {$source ne $edge} {
          continue
        }
        set entry [list $clock $edge $side]
        if {![dict exists $latencies $entry] || [tcl::mathfunc::$side $time [dict get $latencies $entry]] != [dict get $latencies $entry]} {
          dict set latencies $entry $time
        }
      }
    }
  }
}
dict for {entry time} $latencies {
  lassign $entry clock edge side
  emit latency - $clock $edge $side [ns $time] -
}

emit end $inputs $outputs
close $handle
puts "liberty_check: $inputs inputs and $outputs outputs timed into $out"
