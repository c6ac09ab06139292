# siceq checks outside the flow

SIGNOFF_CONFIG := signoff/siceq.toml
PLACED_DB := $(FLOW_RESULTS)/3_place.odb

.PHONY: model unit xcheck signoff-function signoff-early signoff ci own-checks clock-tree ir-current held-words scan-flush scan-flush-break topmetal2 strict-antenna strict-antenna-test extra-drc extra-drc-test cell-counts

# Reference model against cases worked by hand
model:
	tests/model/run.sh

# Unit benches of the datapath, the control units and the clock gates
unit:
	tests/unit/run.sh
	tests/unit/run_ctrl.sh
	tests/unit/run_gates.sh

# Four-state reset check in Icarus
xcheck:
	tests/xcheck/run.sh

# Bench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Constraints and taps on the placed database
signoff-early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# Whole flow to GDS with the ECO, the full sign-off and the own layout checks
# The sign-off's verdict is kept, and the own checks run whatever it is. The
# run writes its figures to runs/signoff.csv, which is committed with its
# record.
FINAL_DB := $(ECO_RESULTS)/6_final.odb
FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
FINAL_GDS := $(ECO_RESULTS)/6_final.gds
SIGNOFF_OUT := build/signoff/siceq

signoff: eco
	signoff run $(SIGNOFF_CONFIG) -D variant=$(ECO_VARIANT) -j $(NUM_CORES) --record ; echo $$? > build/signoff.status
	$(MAKE) -k own-checks
	test "$$(cat build/signoff.status)" = 0

# Project checks of the routed design
own-checks: clock-tree ir-current held-words scan-flush scan-flush-break topmetal2 strict-antenna strict-antenna-test path-groups path-groups-break port-ramps port-ramps-break pin-match port-caps liberty-check two-copy views-tests power-split power-split-break sram-use sram-use-break

# Keep the output for the guide's tables
clock-tree: $(FINAL_DB)
	@mkdir -p build
	SICEQ_DB=$(FINAL_DB) SICEQ_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl 2>&1 | tee build/clock_tree.txt

ir-current: $(FINAL_DB)
	SICEQ_DB=$(FINAL_DB) SICEQ_IR_DIR=$(SIGNOFF_OUT)/ir \
	  openroad -no_init -no_splash -exit -threads 4 scripts/ir_current.tcl

held-words: $(FINAL_DB)
	scripts/held_words.py $(FINAL_NETLIST)

# Test command of the README
ci:
	scripts/ci.sh

scan-flush: $(FINAL_DB)
	scripts/scan_flush.py $(FINAL_NETLIST) --out build/scan_flush

# The scan flush must fail on a copy with one chain broken
scan-flush-break: $(FINAL_DB)
	tests/scan/break_check.sh $(FINAL_NETLIST) 3

# TopMetal2 wide-line spacing on the final GDS, and on a bad layout
topmetal2: $(FINAL_DB)
	tests/layout/topmetal2_check.sh $(FINAL_GDS)

# Antenna ratios on the final GDS with the SRAMs' metal and gates, a diode
# counting only from the metal that joins it (about 40 minutes on four
# threads), and the check on a drawn bad layout
STRICT_ANTENNA_GDS ?= $(FINAL_GDS)
STRICT_ANTENNA_THREADS ?= 4

strict-antenna: $(FINAL_DB)
	scripts/strict_antenna.py $(STRICT_ANTENNA_GDS) --out build/strict_antenna --threads $(STRICT_ANTENNA_THREADS)

strict-antenna-test:
	tests/layout/antenna_check.sh

# The kit's extra DRC rules on the final GDS, in windows, with the SRAMs as
# black boxes. It takes about an hour on six cores, so it stays out of
# own-checks. EXTRA_DRC_CPUS (for example 9-14) pins each run of the deck to
# one of the cores listed.
EXTRA_DRC_GDS ?= $(FINAL_GDS)
EXTRA_DRC_JOBS ?= 6
EXTRA_DRC_CPUS ?=

extra-drc:
	scripts/extra_drc.py $(EXTRA_DRC_GDS) --out build/extra_drc --jobs $(EXTRA_DRC_JOBS) \
	  $(if $(EXTRA_DRC_CPUS),--cpus $(EXTRA_DRC_CPUS))

# The extra DRC check must fail on a drawn bad layout
extra-drc-test:
	tests/layout/extra_drc_check.sh

# Cells by kind at each stage of the flow and after the ECO
cell-counts: $(FINAL_DB)
	for stage in synth:$(FLOW_RESULTS)/1_synth.odb floorplan:$(FLOW_RESULTS)/2_floorplan.odb \
	  place:$(FLOW_RESULTS)/3_place.odb cts:$(FLOW_RESULTS)/4_cts.odb route:$(FLOW_RESULTS)/6_final.odb \
	  eco:$(FINAL_DB); do \
	  SICEQ_STAGE=$${stage%%:*} SICEQ_DB=$${stage#*:} \
	    openroad -no_init -no_splash -exit -threads 2 scripts/cell_counts.tcl | grep "cell_counts:" || exit 1; \
	done
