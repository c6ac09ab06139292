# siceq flow configuration

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = siceq
export DESIGN_NICKNAME = siceq

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow

export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(PROJECT_DIR)/constraints/siceq_flow.sdc
export SICEQ_CONSTRAINTS = $(PROJECT_DIR)/constraints

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# Timing corners
# The SRAMs' fast Liberty is characterised at -55 C and the kit's fast cells
# at -40 C, both at 1.32 V. The kit has no closer pair, so the fast corner
# mixes the two temperatures.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)

# Synthesis
# Yosys maps against the slow corner, and the slang front end leaves every
# Liberty cell, SRAMs and the instantiated clock gates included, a black box
# once ADDITIONAL_LIBS is set.
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline was frozen at RTL freeze: the synthesis of the frozen RTL at
# 52% starting utilization with a 3.5 to 1 aspect, in whole sites and rows
# with a margin of 16 sites and 2 rows. A later flow change that saves area
# lowers the utilization and leaves the outline and the macro rows alone.
export SICEQ_UTILIZATION = 52
export SICEQ_ASPECT = 3.5
export SICEQ_DIE_WIDTH = 3188.64
export SICEQ_DIE_HEIGHT = 910.98
export SICEQ_MARGIN_X = 7.68
export SICEQ_MARGIN_Y = 7.56
export SICEQ_CHANNEL = 40
export SICEQ_HALO = 10
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export SICEQ_SIDE_LAYER = Metal3
export SICEQ_EDGE_LAYER = Metal2
export IO_PLACER_H = $(SICEQ_SIDE_LAYER)
export IO_PLACER_V = $(SICEQ_EDGE_LAYER)

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_trim.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SICEQ_SCAN_CHAINS = 8
export SICEQ_SCAN_CLOCK = clk_core

# Port buffers
# Every signal port meets one buffer placed at its pin after global
# placement, fixed and kept from repair, so that a neighbour sees one cell
# input or a strong driver and a stub. The constraints drive and load the
# ports as this cell would, and the plan derives the stub from the pin
# capacitance target.
export SICEQ_PORT_BUFFER = sg13g2_buf_4
export SICEQ_CLOCK_PORTS = clk_core clk_cfg
export SICEQ_PORT_SEARCH = 30
export SICEQ_PORT_STUB = 20

# Clock tree
include $(FLOW_DIR)/clock.mk

# Repair
# A hold margin of 0.03 ns left misses at sign-off, whose parasitics come
# from its own extraction. With no setup margin, run 24 left the tree step
# at +0.01 ns and sign-off read -0.013 ns, against a bar of +0.05 ns, so
# setup repair aims at the ECO's 0.10 ns. The slew margin keeps the SRAM
# data pins, whose Liberty limit binds at the slow corner, clear of that
# limit.
export SETUP_SLACK_MARGIN = 0.10
export HOLD_SLACK_MARGIN = 0.08
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export TNS_END_PERCENT = 100

# Routing layers, signals up to Metal5 under the TopMetal1 straps
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Routing and finishing
include $(FLOW_DIR)/route.mk
