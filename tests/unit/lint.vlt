`verilator_config
// The package serves every unit, so a unit linted alone leaves some of its
// constants unused.
lint_off -rule UNUSEDPARAM -file "*siceq_pkg.sv"
