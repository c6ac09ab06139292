# siceq build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/siceq/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/siceq/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOORPLAN_TCL := $(addprefix flow/,floorplan.tcl tracks.tcl fastroute.tcl scan_replace.tcl \
  macros.tcl pins.tcl rows.tcl pdn.tcl pdn_trim.tcl)
PLACE_TCL := flow/scan_stitch.tcl
DETAIL_PLACE_TCL := flow/place_repair.tcl
CTS_TCL := flow/cts.tcl

.PHONY: synth floorplan place cts route final ci-flow check-flow check-floorplan clean-flow

# Flow stages
# Each stage starts again from its own results once its inputs or hooks
# change, and leaves the earlier stages' databases in place.
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.odb: $(RTL) $(CONSTRAINTS) flow/config.mk
	@echo "flow: synthesis ($(FLOW_VARIANT))"
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_TCL)
	@echo "flow: floorplan ($(FLOW_VARIANT))"
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_TCL)
	@echo "flow: global placement ($(FLOW_VARIANT))"
	$(ORFS) clean_place
	$(ORFS) 3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(DETAIL_PLACE_TCL)
	@echo "flow: detailed placement ($(FLOW_VARIANT))"
	rm -f $(FLOW_RESULTS)/3_5_place_dp.odb $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc
	$(ORFS) place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_TCL)
	@echo "flow: clock tree ($(FLOW_VARIANT))"
	$(ORFS) clean_cts
	$(ORFS) cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	@echo "flow: routing ($(FLOW_VARIANT))"
	$(ORFS) clean_route
	$(ORFS) route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	@echo "flow: final ($(FLOW_VARIANT))"
	$(ORFS) finish

# Flow checks
# The flow's own checks judge the globally placed database. The floorplan
# check needs legal cells, so it reads the detailed placement.
check-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	@echo "flow: checks on 3_3_place_gp.odb"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	@echo "flow: floorplan and scan targets on 3_place.odb"
	SICEQ_CONFIG=flow/config.mk SICEQ_DB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl \
	  2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

ci-flow: check-flow check-floorplan

clean-flow:
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/siceq/$(FLOW_VARIANT)

include mk/checks.mk
