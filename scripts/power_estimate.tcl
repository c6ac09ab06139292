# Power estimate of a placed database

# Read the typical corner, the database and its constraints
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob -nocomplain [file join $::env(SICEQ_SIGNOFF) power macro*.lib]] {
  read_liberty $lib
}
read_db $::env(SICEQ_DB)
set ::clock_tree_built 1
read_sdc $::env(SICEQ_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# Take the activity of a signed-off workload
# Pins that the database shares with the signed-off netlist get its
# activity; the rest, new clock buffers among them, are propagated.
namespace eval ::so {}
source [file join $::env(SICEQ_SIGNOFF) activity activity.tcl]
report_power

# Write each instance's power
set table [open $::env(SICEQ_POWER_OUT) w]
foreach inst [get_cells *] {
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power_estimate: wrote $::env(SICEQ_POWER_OUT)"
