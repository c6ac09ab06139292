# siceq checks outside the flow

SIGNOFF_CONFIG := signoff/siceq.toml
PLACED_DB := $(FLOW_RESULTS)/3_place.odb

.PHONY: model unit xcheck signoff-function signoff-early signoff ci

# Reference model against cases worked by hand
model:
	tests/model/run.sh

# Unit benches of the datapath and the control units
unit:
	tests/unit/run.sh
	tests/unit/run_ctrl.sh

# Four-state reset check in Icarus
xcheck:
	tests/xcheck/run.sh

# Bench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Constraints and taps on the placed database
signoff-early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# Whole flow to GDS and the full sign-off
signoff: final
	signoff run $(SIGNOFF_CONFIG)

# Test command of the README
ci:
	scripts/ci.sh
