# Worst paths by group

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [env_or SICEQ_DB build/flow/results/ihp-sg13g2/siceq/base_eco/6_final.odb]
set spef_dir [env_or SICEQ_SPEF_DIR build/signoff/siceq/parasitics]
set config [env_or SICEQ_SIGNOFF_CONFIG signoff/siceq.toml]
set out [env_or SICEQ_PATH_GROUPS_OUT build/path_groups]
set modes [env_or SICEQ_MODES "func shift"]
set corners [env_or SICEQ_CORNERS "slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"]
set threads [env_or SICEQ_THREADS 4]
set parallel [env_or SICEQ_PARALLEL 2]
set session_limit [env_or SICEQ_SESSION_LIMIT 3600]
set mode [env_or SICEQ_SESSION_MODE ""]
set corner [env_or SICEQ_SESSION_CORNER ""]

set columns {mode corner group clocks paths check slack_ns role startpoint endpoint launch_clock capture_clock}

# Groups that must have a setup and a hold path
set expected {
  {reg2reg clk_core all} {reg2reg clk_cfg all} {in2reg - all} {reg2out - all}
}
set expected_func {
  {reg2reg clk_core functional} {reg2reg clk_cfg functional} {in2reg - functional} {reg2out - functional}
}

# Read the mode's constraint files from the sign-off configuration
proc config_tables {path kind} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set tables {}
  foreach section [lrange [split [string map [list "\[\[" \x01] $text] \x01] 1 end] {
    if {[string match "$kind\]\]*" $section]} {
      lappend tables $section
    }
  }
  return $tables
}

proc mode_constraints {path mode} {
  foreach table [config_tables $path mode] {
    if {[regexp -line "^name = \"$mode\"" $table] && [regexp -line {^sdc = \[(.*)\]} $table -> files]} {
      return [regexp -all -inline {[^", ]+} $files]
    }
  }
  return {}
}

# Run every mode and corner in a session of its own
# One corner is loaded in each, as in the sign-off. At most $parallel
# sessions run at once, and a session past $session_limit seconds is killed
# and counted as unfinished.
if {$mode eq ""} {
  file mkdir $out/logs
  set started [clock seconds]
  set queue {}
  foreach mode_name $modes {
    foreach corner_name $corners {
      lappend queue [list $mode_name $corner_name]
      file delete $out/${mode_name}_$corner_name.tsv
    }
  }
  set running [dict create]
  set finished [dict create]

  proc start_next {} {
    if {[llength $::queue] == 0} {
      return
    }
    lassign [lindex $::queue 0] mode_name corner_name
    set ::queue [lrange $::queue 1 end]
    set ::env(SICEQ_SESSION_MODE) $mode_name
    set ::env(SICEQ_SESSION_CORNER) $corner_name
    set log [open $::out/logs/${mode_name}_$corner_name.log w]
    set channel [open |[list openroad -no_init -no_splash -exit -threads $::threads [info script] 2>@1] r]
    fconfigure $channel -blocking 0 -buffering line
    dict set ::running $channel [list $mode_name $corner_name $log [clock seconds]]
    fileevent $channel readable [list session_output $channel]
    puts "path_groups: session $mode_name $corner_name started"
  }

  proc session_output {channel} {
    lassign [dict get $::running $channel] mode_name corner_name log begun
    while {[gets $channel line] >= 0} {
      puts $log $line
      if {[string match "path_groups:*" $line]} {
        puts $line
      }
    }
    if {![eof $channel]} {
      return
    }
    fconfigure $channel -blocking 1
    set status 0
    if {[catch {close $channel} message options]} {
      set status 1
      set code [dict get $options -errorcode]
      if {[lindex $code 0] eq "CHILDSTATUS"} {
        set status [lindex $code 2]
      }
    }
    close $log
    dict unset ::running $channel
    dict set ::finished "$mode_name $corner_name" $status
    puts "path_groups: session $mode_name $corner_name ended with status $status after [expr {[clock seconds] - $begun}] s"
    start_next
    if {[dict size $::running] == 0} {
      set ::all_done 1
    }
  }

  # Kill overdue sessions by their own process id
  proc watch_time {} {
    dict for {channel session} $::running {
      lassign $session mode_name corner_name log begun
      if {[clock seconds] - $begun > $::session_limit} {
        puts "path_groups: session $mode_name $corner_name over $::session_limit s, stopping it"
        foreach process [pid $channel] {
          catch {exec kill $process}
        }
      }
    }
    after 10000 watch_time
  }

  for {set slot 0} {$slot < $parallel} {incr slot} {
    start_next
  }
  after 10000 watch_time
  if {[dict size $running] > 0} {
    vwait all_done
  }

  # Read back every session's table
  set failures 0
  proc fail {message} {
    puts "path_groups: FAIL  $message"
    incr ::failures
  }
  set rows {}
  foreach mode_name $modes {
    foreach corner_name $corners {
      set tsv $out/${mode_name}_$corner_name.tsv
      set log_text ""
      catch {
        set handle [open $out/logs/${mode_name}_$corner_name.log]
        set log_text [read $handle]
        close $handle
      }
      set status [dict get $finished "$mode_name $corner_name"]
      if {$status != 0 || ![string match "*path_groups: mode $mode_name corner $corner_name done*" $log_text]
          || ![file readable $tsv]} {
        fail "mode $mode_name corner $corner_name did not finish (status $status, log $out/logs/${mode_name}_$corner_name.log)"
        continue
      }
      set handle [open $tsv]
      set lines [split [string trimright [read $handle] "\n"] "\n"]
      close $handle
      if {[lindex $lines 0] ne [join $columns \t]} {
        fail "$tsv has no header line"
        continue
      }
      set found [dict create]
      foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $columns]
            || !([string is double -strict [lindex $fields 6]] || [lindex $fields 6] eq "-")} {
          fail "$tsv: cannot read the line '$line'"
          continue
        }
        lappend rows $fields
        lassign $fields - - group clocks paths check slack
        dict set found [list $group $clocks $paths $check] $slack
      }

      # Require the expected groups
      set wanted $expected
      if {$mode_name eq "func"} {
        lappend wanted {*}$expected_func
      }
      foreach key $wanted {
        foreach check {setup hold} {
          if {![dict exists $found [list {*}$key $check]] || [dict get $found [list {*}$key $check]] eq "-"} {
            fail "mode $mode_name corner $corner_name has no $check path in [join $key { }]"
          }
        }
      }

      # Reject negative slack
      foreach fields $rows {
        lassign $fields row_mode row_corner group clocks paths check slack role start end
        if {$row_mode eq $mode_name && $row_corner eq $corner_name && $slack ne "-" && $slack < 0} {
          fail "mode $mode_name corner $corner_name $group $clocks $paths $check slack $slack ns from $start to $end"
        }
      }

      # Require the session's worst path to fall in a group
      # Otherwise a path kind that no group covers could hide the worst
      # slack from the table.
      foreach check {setup hold} {
        set overall ""
        set grouped ""
        foreach fields $rows {
          lassign $fields row_mode row_corner group clocks paths row_check slack role start end
          if {$row_mode ne $mode_name || $row_corner ne $corner_name || $row_check ne $check || $slack eq "-"} {
            continue
          }
          if {$group eq "all"} {
            set overall [list $slack $start $end]
          } elseif {$paths eq "all" && ($grouped eq "" || $slack < $grouped)} {
            set grouped $slack
          }
        }
        if {$overall eq ""} {
          fail "mode $mode_name corner $corner_name has no $check path at all"
        } elseif {$grouped eq "" || $grouped - [lindex $overall 0] > 1e-4} {
          fail "mode $mode_name corner $corner_name worst $check path [lindex $overall 1] to [lindex $overall 2] ([lindex $overall 0] ns) is in no group"
        }
      }
    }
  }

  # Write the summary table
  set handle [open $out/summary.txt w]
  foreach mode_name $modes {
    puts $handle "Worst slack by path group, mode $mode_name (ns)"
    puts $handle ""
    set heading [format "%-10s %-18s %-10s" group clocks paths]
    foreach check {setup hold} {
      foreach corner_name $corners {
        append heading [format " %10s" "$check [lindex [split $corner_name _] 0]"]
      }
    }
    puts $handle $heading
    set keys {}
    foreach fields $rows {
      if {[lindex $fields 0] eq $mode_name && [lrange $fields 2 4] ni $keys} {
        lappend keys [lrange $fields 2 4]
      }
    }
    foreach key $keys {
      set line [format "%-10s %-18s %-10s" {*}$key]
      foreach check {setup hold} {
        foreach corner_name $corners {
          set value "n/a"
          foreach fields $rows {
            if {[lindex $fields 0] eq $mode_name && [lindex $fields 1] eq $corner_name
                && [lrange $fields 2 4] eq $key && [lindex $fields 5] eq $check} {
              set value [lindex $fields 6]
              if {$value ne "-"} {
                set value [format %.3f $value]
              }
            }
          }
          append line [format " %10s" $value]
        }
      }
      puts $handle $line
    }
    puts $handle ""
    puts $handle "A dash marks a group without a timed path, n/a a session that did not finish."
    puts $handle ""
    puts $handle "Worst path of each group over the corners, mode $mode_name"
    puts $handle ""
    foreach key $keys {
      foreach check {setup hold} {
        set worst ""
        foreach fields $rows {
          if {[lindex $fields 0] eq $mode_name && [lrange $fields 2 4] eq $key && [lindex $fields 5] eq $check
              && [lindex $fields 6] ne "-" && ($worst eq "" || [lindex $fields 6] < [lindex $worst 6])} {
            set worst $fields
          }
        }
        if {$worst ne ""} {
          lassign $worst - row_corner - - - - slack role start end launch capture
          puts $handle [format "%-10s %-18s %-10s %-5s %7.3f %-5s %s (%s) to %s (%s), %s" \
            {*}$key $check $slack [lindex [split $row_corner _] 0] $start $launch $end $capture $role]
        }
      }
    }

    # State the margin of the logic without the scan paths
    set scan_groups [lmap key $keys {
      if {[lindex $key 2] ne "functional"} continue
      lrange $key 0 1
    }]
    if {[llength $scan_groups] > 0} {
      puts $handle ""
      foreach check {setup hold} {
        set worst ""
        foreach fields $rows {
          lassign $fields row_mode row_corner group clocks paths row_check slack
          if {$row_mode ne $mode_name || $row_check ne $check || $slack eq "-" || $group eq "all"
              || ($paths eq "all" && [list $group $clocks] in $scan_groups)} {
            continue
          }
          if {$worst eq "" || $slack < [lindex $worst 6]} {
            set worst $fields
          }
        }
        if {$worst ne ""} {
          lassign $worst - row_corner group clocks - - slack role start end
          set margin [format "Functional %s margin in mode %s without scan paths: %+.3f ns at %s, %s %s from %s to %s" \
            $check $mode_name $slack $row_corner $group $clocks $start $end]
          puts $handle $margin
          puts "path_groups: $margin"
        }
      }
    }
    puts $handle ""
  }
  puts $handle "Sessions of [join $modes {, }] at [join $corners {, }] on $database with $spef_dir, $failures failure(s)"
  close $handle
  puts "path_groups: summary in $out/summary.txt after [expr {[clock seconds] - $started}] s"

  if {$failures > 0} {
    puts "path_groups: FAILED with $failures failure(s)"
    exit 1
  }
  puts "path_groups: passed in every mode ($modes) and corner ($corners)"
  exit 0
}

# Check the inputs of this session
set begun [clock seconds]
set views_tool path_groups
source [file join [file dirname [info script]] views common.tcl]
set sdcs [env_or SICEQ_SDC [mode_constraints [readable $config] $mode]]
if {[llength $sdcs] == 0} {
  stop "mode $mode has no constraint files in $config"
}
set spef $spef_dir/$corner.spef
foreach file [list $database $spef {*}$sdcs] {
  readable $file
}

# Load the routed design and its parasitics
suppress_message STA 1212
read_corner_libraries $corner
read_db $database
read_parasitics $spef
puts "path_groups: mode $mode corner $corner loaded $database and $spef in [expr {[clock seconds] - $begun}] s"

# Read the constraints as the sign-off does
# The port budgets take the mean arrival of the propagated clocks with the
# tree's parasitics, so the parasitics are read before the constraints. They
# are read again after them because the timer keeps each net's reduced model
# once an arrival has been asked for, and a later set_load would not reach it.
set ::clock_tree_built 1
foreach sdc $sdcs {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef
check_annotation
sta::worst_slack_cmd max
puts "path_groups: mode $mode corner $corner constrained by [join $sdcs { }] in [expr {[clock seconds] - $begun}] s"

# Sort the instances
# SRAMs form their own groups, and clock gates are endpoints of their own.
# The lockup latches only carry scan data.
set flops {}
set srams {}
foreach clock [all_clocks] {
  dict set flops [get_name $clock] {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend srams $cell
    } else {
      dict lappend flops [get_name $clock] $cell
    }
  }
}
set srams [lsort -unique $srams]
set all_flops [lsort -unique [concat {*}[dict values $flops]]]
set lockup_names [lmap cell [all_registers -level_sensitive -cells] {
  if {![string match scan_lockup_* [get_full_name $cell]]} continue
  get_full_name $cell
}]
set gate_pins {}
foreach cell [get_cells -hier -filter "ref_name =~ sg13g2_*lgcp*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend gate_pins $pin
    }
  }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set clock_names [dict keys $flops]
set owners [dict create]
foreach name $clock_names {
  foreach cell [dict get $flops $name] {
    dict incr owners [get_full_name $cell]
  }
}
set overlap 0
dict for {cell count} $owners {
  if {$count > 1} {
    incr overlap
  }
}

# Stop if a register has two clocks, which would mix the clock pairs below
puts "path_groups: mode $mode corner $corner [llength $all_flops] flops and latches ([join [lmap {name cells} $flops { format "%s %d" $name [llength $cells] }] {, }]), [llength $srams] SRAMs, [llength $gate_pins] clock gate pins, [llength $lockup_names] lockup latches"
if {$overlap > 0} {
  stop "mode $mode corner $corner has $overlap registers on more than one clock"
}

# Select the pins for the functional paths
# Scan data enters at SCD, passes the lockup latches and leaves at the
# scan_e_so ports. These paths are only live in shift mode but are timed in
# functional mode as well, because the case analysis on scan_en does not
# remove a check.
proc functional_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_full_name $cell] in $::lockup_names} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock] && [get_property $pin lib_pin_name] ne "SCD"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set functional_inputs [lmap port $inputs {
  if {[string match scan_* [get_full_name $port]] || [get_full_name $port] eq "test_mode"} continue
  set port
}]
set functional_outputs [lmap port $outputs {
  if {[string match scan_* [get_full_name $port]]} continue
  set port
}]

# Find the worst setup and hold path of one group
# An empty set of start or end points gives no path rather than an
# unfiltered search. A slack beyond a millisecond is the timer's infinity.
file mkdir $out
set handle [open $out/${mode}_$corner.tsv.new w]
puts $handle [join $columns \t]
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}
proc group {name clocks paths args} {
  set ends {}
  set empty 0
  foreach {option objects} $args {
    if {[llength $objects] == 0} {
      set empty 1
    }
  }
  if {!$empty} {
    set ends [sta::find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  }
  foreach check {setup hold} side {max min} {
    set worst ""
    foreach end $ends {
      if {[$end min_max] eq $side && abs([$end slack]) < 1e-3 && ($worst eq "" || [$end slack] < [$worst slack])} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts $::handle [join [list $::mode $::corner $name $clocks $paths $check - - - - - -] \t]
      puts "path_groups: mode $::mode corner $::corner $name $clocks $paths $check no path"
      continue
    }
    set slack [format %.4f [expr {[$worst slack] * 1e9}]]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [$worst pin]]
    puts $::handle [join [list $::mode $::corner $name $clocks $paths $check $slack [$worst check_role] \
      $start $end [clock_name [get_property $worst startpoint_clock]] [clock_name [$worst target_clk]]] \t]
    puts "path_groups: mode $::mode corner $::corner $name $clocks $paths $check $slack ns $start to $end"
  }
}

# Report the groups
group all - all
foreach launch $clock_names {
  foreach capture $clock_names {
    set clocks [expr {$launch eq $capture ? $launch : "$launch>$capture"}]
    group reg2reg $clocks all -from [dict get $flops $launch] -to [dict get $flops $capture]
    if {$mode eq "func"} {
      group reg2reg $clocks functional -from [dict get $flops $launch] -to [functional_pins [dict get $flops $capture]]
    }
  }
}
group in2reg - all -from $inputs -to $all_flops
if {$mode eq "func"} {
  group in2reg - functional -from $functional_inputs -to [functional_pins $all_flops]
}
group reg2out - all -from $all_flops -to $outputs
if {$mode eq "func"} {
  group reg2out - functional -from [lmap cell $all_flops {
    if {[get_full_name $cell] in $lockup_names} continue
    set cell
  }] -to $functional_outputs
}
group in2out - all -from $inputs -to $outputs
group reg2sram - all -from $all_flops -to $srams
group sram2reg - all -from $srams -to $all_flops
group clock_gate - all -to $gate_pins
close $handle
file rename -force $out/${mode}_$corner.tsv.new $out/${mode}_$corner.tsv

puts "path_groups: mode $mode corner $corner done in [expr {[clock seconds] - $begun}] s"
exit 0
