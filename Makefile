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
PLACE_TCL := flow/scan_stitch.tcl flow/tie_share.tcl flow/port_buffers.tcl
DETAIL_PLACE_TCL := flow/place_repair.tcl flow/macro_inputs.tcl
CTS_TCL := flow/clock.mk flow/clock_trunk.tcl flow/cts.tcl flow/clock_split.tcl flow/clock_repeaters.tcl flow/clock_balance.tcl
ROUTE_INPUTS := flow/route.mk flow/global_route.tcl flow/macro_inputs.tcl flow/macro_diodes.tcl

# Content stamps
# A stage reruns when the md5 of its inputs changes, not their dates. A stamp
# is rewritten only when its sums differ. A new stamp takes the date of its
# newest input, so that results built before the stamps existed stay valid.
STAMPS := $(FLOW_WORK)/stamps/ihp-sg13g2/siceq/$(FLOW_VARIANT)
define content_stamp
$(shell mkdir -p $(STAMPS) && md5sum $(2) > $(STAMPS)/$(1).new && \
  if [ ! -e $(STAMPS)/$(1).md5 ]; then \
    mv $(STAMPS)/$(1).new $(STAMPS)/$(1).md5 && touch -r "$$(ls -t $(2) | head -1)" $(STAMPS)/$(1).md5; \
  elif cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).md5; then \
    rm $(STAMPS)/$(1).new; \
  else \
    mv $(STAMPS)/$(1).new $(STAMPS)/$(1).md5; \
  fi)$(STAMPS)/$(1).md5
endef
SYNTH_STAMP := $(call content_stamp,synth,$(RTL) $(CONSTRAINTS) flow/config.mk)
FLOORPLAN_STAMP := $(call content_stamp,floorplan,$(FLOORPLAN_TCL))
PLACE_STAMP := $(call content_stamp,place,$(PLACE_TCL))
DETAIL_PLACE_STAMP := $(call content_stamp,detail_place,$(DETAIL_PLACE_TCL))
CTS_STAMP := $(call content_stamp,cts,$(CTS_TCL))
ROUTE_STAMP := $(call content_stamp,route,$(ROUTE_INPUTS))

.PHONY: synth floorplan place cts route final ci-flow check-flow check-floorplan clean-flow

# Flow stages
# Each stage starts again from its own results once its inputs or hooks
# change, and leaves the earlier stages' databases in place. Past synthesis,
# only ORFS's do- targets are called, because its own targets judge every
# earlier result by date back to the RTL and rebuild the chain.
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_STAMP)
	@echo "flow: synthesis ($(FLOW_VARIANT))"
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_STAMP)
	@echo "flow: floorplan ($(FLOW_VARIANT))"
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_STAMP)
	@echo "flow: global placement ($(FLOW_VARIANT))"
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(DETAIL_PLACE_STAMP)
	@echo "flow: detailed placement ($(FLOW_VARIANT))"
	rm -f $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_RESULTS)/3_5_place_dp.odb \
	  $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_STAMP)
	@echo "flow: clock tree ($(FLOW_VARIANT))"
	$(ORFS) clean_cts
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_STAMP)
	@echo "flow: routing ($(FLOW_VARIANT))"
	$(ORFS) clean_route
	$(ORFS) do-route

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	@echo "flow: final ($(FLOW_VARIANT))"
	$(ORFS) clean_finish
	$(ORFS) do-finish do-gds

# Routed-database ECO
# The last slew, load and timing misses are repaired on a copy of the routed
# variant, timed with sign-off's own extraction of it. The copy is the flow
# variant NAME_eco, whose fill stage the ECO script writes.
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/siceq/$(ECO_VARIANT)
ECO_SPEF := $(CURDIR)/build/signoff/$(FLOW_VARIANT)_parasitics
include flow/eco.mk
ECO_STAMP := $(call content_stamp,eco,flow/eco.tcl flow/eco.mk flow/clock_balance.tcl flow/clock_split.tcl flow/clock_late_sinks.tcl flow/macro_diodes.tcl)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds $(ECO_STAMP)
	@echo "flow: ECO ($(ECO_VARIANT) from $(FLOW_VARIANT))"
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only parasitics --out $(ECO_SPEF)
	for kind in results logs objects reports; do \
	  rm -rf $(FLOW_WORK)/$$kind/ihp-sg13g2/siceq/$(ECO_VARIANT); \
	  mkdir -p $(FLOW_WORK)/$$kind/ihp-sg13g2/siceq/$(ECO_VARIANT); \
	  cp -rp $(FLOW_WORK)/$$kind/ihp-sg13g2/siceq/$(FLOW_VARIANT)/. $(FLOW_WORK)/$$kind/ihp-sg13g2/siceq/$(ECO_VARIANT)/; \
	done
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  SICEQ_ECO_SPEF=$(ECO_SPEF)/parasitics
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds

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
include mk/paths.mk
include mk/views.mk
include mk/power.mk
