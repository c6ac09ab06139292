# siceq worst paths by group

# Routed design and sign-off parasitics
# Either can be pointed elsewhere on the command line, for example at a copy
# of a routed run.
SICEQ_DB ?= $(FINAL_DB)
SICEQ_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
PATH_GROUPS_OUT := build/path_groups

.PHONY: path-groups path-groups-break port-ramps port-ramps-break

# Worst setup and hold by group in each mode and corner
path-groups: $(SICEQ_DB)
	SICEQ_DB=$(SICEQ_DB) SICEQ_SPEF_DIR=$(SICEQ_SPEF_DIR) SICEQ_PATH_GROUPS_OUT=$(PATH_GROUPS_OUT) \
	  openroad -no_init -no_splash -exit scripts/path_groups.tcl

# The check must fail with the core clock tightened
path-groups-break: $(SICEQ_DB)
	tests/timing/path_groups_break.sh $(SICEQ_DB) $(SICEQ_SPEF_DIR)

# Input slew of every output port's buffer at the slow corner, against the
# ECO's limit
port-ramps: $(SICEQ_DB)
	SICEQ_DB=$(SICEQ_DB) SICEQ_SPEF_DIR=$(SICEQ_SPEF_DIR) SICEQ_RAMP_LIMIT=$(SICEQ_PORT_DRIVE_SLEW) \
	  openroad -no_init -no_splash -exit scripts/port_ramps.tcl

# The check must fail with one output buffer's input net loaded
port-ramps-break: $(SICEQ_DB)
	tests/timing/port_ramps_break.sh $(SICEQ_DB) $(SICEQ_SPEF_DIR) $(SICEQ_PORT_DRIVE_SLEW)
