# Views session helpers

proc stop {message} {
  puts "$::views_tool: FAIL  $message"
  exit 1
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

# SRAM views exist at -55 C, not -40 C, for the fast corner
set views_sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}

# Read one corner's cell and SRAM Liberty
# The SRAM names come from the sign-off configuration's [[macro]] entries.
proc read_corner_libraries {corner} {
  if {![dict exists $::views_sram_corners $corner]} {
    stop "unknown corner $corner"
  }
  read_liberty [readable $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
  set handle [open [readable signoff/siceq.toml]]
  set srams [regexp -all -inline -line {^name = "(RM_[^"]+)"} [read $handle]]
  close $handle
  if {![llength $srams]} {
    stop "signoff/siceq.toml names no SRAM"
  }
  foreach {line sram} $srams {
    read_liberty [readable $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $::views_sram_corners $corner].lib]
  }
}

# Read a corner's parasitics and insist that they cover every net
proc read_parasitics {spef {path ""}} {
  if {$path eq ""} {
    read_spef [readable $spef]
  } else {
    read_spef -path $path [readable $spef]
  }
}

# Drivers without a load (unread inputs, spare SRAM outputs, tree dummy
# loads) have no parasitics and are left out.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    stop "cannot read report_parasitic_annotation"
  }
  set bare 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      stop "cannot find the unannotated driver $name"
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      incr bare
      puts "$::views_tool: no parasitics on $name"
    }
  }
  if {$bare > 0} {
    stop "$bare loaded drivers have no parasitics"
  }
}
