# siceq views constraints

# Apply the mode's constraints with the clock pins left undriven.
# write_timing_model counts a clock pin's driving cell into every arc, and on
# the chip the row's own tree drives these pins, so only data inputs keep the
# sg13g2_buf_4 driver.
if {![info exists ::views_mode] || $::views_mode ni {func shift}} {
  error "set ::views_mode to func or shift before sourcing [info script]"
}
set views_constraints [file normalize [file join [file dirname [info script]] ../../constraints]]

rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_ports [lmap port [get_ports [lindex $args end]] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  views_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
}
source [file join $views_constraints siceq_$::views_mode.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
