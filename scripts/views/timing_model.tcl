# Liberty timing model of one mode at one corner

set views_tool timing_model
source [file join [file dirname [info script]] common.tcl]
set database [readable [required_env VIEWS_DB]]
set spef [readable [required_env VIEWS_SPEF]]
set corner [required_env VIEWS_CORNER]
set views_mode [required_env VIEWS_MODE]
set model [required_env VIEWS_MODEL]
if {![string match *$corner* [file tail $spef]]} {
  stop "$spef is not the parasitics of $corner"
}

# Load the routed design with this corner alone
puts "timing_model: $views_mode at $corner from $database"
read_corner_libraries $corner
read_db $database

# Apply the views constraints
# The port budgets do not enter the model, so they are left against the
# clock pins and need no timing before the parasitics are read.
source [file join [file dirname [info script]] siceq_views.sdc]
set_propagated_clock [all_clocks]

# Annotate this corner's parasitics
# Read them after the constraints, and ask for no timing before the model is
# written. Once arrivals have been found with parasitics, the model's load
# sweep misses the reduced nets, and the clock-to-output tables came out about
# 20 ps slow at the fast corner, as if the constraints' 10 fF load stayed on.
read_parasitics $spef
check_annotation

# Write the model
set name siceq_${views_mode}_$corner
write_timing_model -library_name $name -cell_name siceq $model
if {![file exists $model] || [file size $model] == 0} {
  stop "write_timing_model left no $model"
}
puts "timing_model: $name written to $model"
