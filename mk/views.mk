# siceq views for the chip integrator

# Routed design and sign-off parasitics
# Every source can be pointed elsewhere on the command line, for example at
# a copy of a routed run.
VIEWS_DB ?= $(FINAL_DB)
VIEWS_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(FINAL_NETLIST)
VIEWS_PG_NETLIST ?= $(SIGNOFF_OUT)/layout/final.pg.v
VIEWS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

VIEWS_OUT := build/views
VIEWS_CHECK := $(VIEWS_OUT)/check
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
VIEWS_SKEW ?= 0.5
VIEWS_THREADS ?= 4

# Smallest and largest slew in ns that the chip presents to a data input,
# derived in the integration guide, section Port loads and slews
VIEWS_INPUT_SLEW_MIN ?= 0.012
VIEWS_INPUT_SLEW_MAX ?= 0.10
VIEWS_SLEW_STAMP := $(VIEWS_CHECK)/input_slews.txt

VIEWS_SOURCES = $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef) \
  $(wildcard constraints/*.sdc) signoff/siceq.toml
VIEWS_STAMP := $(VIEWS_OUT)/sources.md5
VIEWS_TCL := scripts/views/common.tcl scripts/views/siceq_views.sdc

VIEWS_RUNS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_LIBS := $(foreach run,$(VIEWS_RUNS),$(VIEWS_OUT)/siceq_$(run).lib)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/siceq_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/siceq_$(mode).sdc)
VIEWS_FILES := $(VIEWS_OUT)/siceq.gds $(VIEWS_OUT)/siceq.v $(VIEWS_OUT)/siceq.pg.v \
  $(VIEWS_OUT)/siceq.lef $(VIEWS_OUT)/siceq.pins $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)

VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA := sta -no_init -exit -threads $(VIEWS_THREADS)

.PHONY: views pin-match port-caps liberty-check two-copy views-tests pin-match-break port-caps-break \
  liberty-check-break two-copy-break two-copy-load-break guide-tables guide-tables-break FORCE

views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_OUT)"

# Source stamp
# Rewritten only when a source's content changes, so that pointing the views
# at another routed run rebuilds them even if its files are older.
$(VIEWS_STAMP): FORCE
	@mkdir -p $(@D) $(VIEWS_CHECK) $(VIEWS_LOGS)
	@for file in $(VIEWS_SOURCES); do \
	  test -r $$file || { echo "views: FAIL  cannot read $$file"; exit 1; }; \
	done
	@md5sum $(VIEWS_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: sources changed"; fi

# Layout and netlists as routed
$(VIEWS_OUT)/siceq.gds: $(VIEWS_STAMP)
	cp $(VIEWS_GDS) $@

$(VIEWS_OUT)/siceq.v: $(VIEWS_STAMP)
	cp $(VIEWS_NETLIST) $@

$(VIEWS_OUT)/siceq.pg.v: $(VIEWS_STAMP)
	cp $(VIEWS_PG_NETLIST) $@

$(VIEWS_OUT)/siceq_%.spef: $(VIEWS_STAMP)
	cp $(VIEWS_SPEF_DIR)/$*.spef $@

# Abstract, pin shapes and pin order
$(VIEWS_OUT)/siceq.lef: $(VIEWS_STAMP) scripts/views/abstract.tcl $(VIEWS_TCL)
	@echo "views: abstract of $(VIEWS_DB)"
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@.new VIEWS_PIN_SHAPES=$(VIEWS_CHECK)/pin_shapes.tsv \
	  $(VIEWS_OPENROAD) scripts/views/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/abstract.log | grep '^abstract:'
	mv $@.new $@

$(VIEWS_CHECK)/pin_shapes.tsv: $(VIEWS_OUT)/siceq.lef

$(VIEWS_OUT)/siceq.pins: $(VIEWS_CHECK)/pin_shapes.tsv scripts/views/pin_order.py
	scripts/views/pin_order.py $< --out $@

# Timing models, one mode and corner in each session
# With several corners loaded, write_timing_model gives every model the slow
# corner's clock to output.
$(VIEWS_OUT)/siceq_%.lib: $(VIEWS_STAMP) scripts/views/timing_model.tcl $(VIEWS_TCL)
	@run=$*; mode=$${run%%_*}; corner=$${run#*_}; \
	echo "views: $$mode model at $$corner"; \
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$$corner.spef VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	  VIEWS_MODEL=$@.new $(VIEWS_OPENROAD) scripts/views/timing_model.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/timing_model_$*.log | grep '^timing_model:'
	mv $@.new $@

# Integration constraints of each mode
$(VIEWS_OUT)/siceq_%.sdc: $(VIEWS_STAMP) scripts/views/integration_sdc.tcl $(VIEWS_TCL)
	VIEWS_DB=$(VIEWS_DB) VIEWS_MODE=$* VIEWS_SDC_OUT=$@.new \
	  $(VIEWS_OPENROAD) scripts/views/integration_sdc.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/integration_sdc_$*.log | grep '^integration_sdc:'
	mv $@.new $@

# West and east pins on the abstract and the database
pin-match: $(VIEWS_OUT)/siceq.lef $(VIEWS_CHECK)/pin_shapes.tsv
	scripts/views/pin_match.py --shapes $(VIEWS_CHECK)/pin_shapes.tsv --lef $(VIEWS_OUT)/siceq.lef \
	  --summary $(VIEWS_OUT)/pin_match.txt

# Pin capacitance of the models against the port targets
port-caps: $(VIEWS_LIBS)
	scripts/views/port_caps.py --summary $(VIEWS_OUT)/port_caps.txt \
	  $(foreach run,$(VIEWS_RUNS),$(run):$(VIEWS_OUT)/siceq_$(run).lib)

# Models against full timing of the routed design
$(VIEWS_SLEW_STAMP): FORCE
	@mkdir -p $(@D)
	@echo "min $(VIEWS_INPUT_SLEW_MIN) max $(VIEWS_INPUT_SLEW_MAX)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_CHECK)/arcs_%.tsv: $(VIEWS_STAMP) $(VIEWS_SLEW_STAMP) scripts/views/arc_times.tcl $(VIEWS_TCL)
	@run=$*; mode=$${run%%_*}; corner=$${run#*_}; \
	echo "liberty_check: timing the routed design, $$mode at $$corner"; \
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$$corner.spef VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	  VIEWS_INPUT_SLEW_MIN=$(VIEWS_INPUT_SLEW_MIN) VIEWS_INPUT_SLEW_MAX=$(VIEWS_INPUT_SLEW_MAX) \
	  VIEWS_ARCS=$@.new $(VIEWS_OPENROAD) scripts/views/arc_times.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/arc_times_$*.log | grep '^liberty_check:'
	mv $@.new $@

liberty-check: $(VIEWS_LIBS) $(foreach run,$(VIEWS_RUNS),$(VIEWS_CHECK)/arcs_$(run).tsv)
	scripts/views/liberty_check.py --summary $(VIEWS_OUT)/liberty_check.txt \
	  $(foreach run,$(VIEWS_RUNS),$(run):$(VIEWS_OUT)/siceq_$(run).lib:$(VIEWS_CHECK)/arcs_$(run).tsv)

# Two abutted copies, by models and flat
$(VIEWS_CHECK)/siceq_pair.v: $(VIEWS_STAMP) scripts/views/copies.py
	scripts/views/copies.py $(VIEWS_NETLIST) --copies 2 --top siceq_pair --out $@

# A pattern rule with two targets makes both in one run
$(VIEWS_CHECK)/links_%.spef $(VIEWS_CHECK)/links_%.tsv: $(VIEWS_CHECK)/siceq_pair.v scripts/views/stitch_links.py
	scripts/views/stitch_links.py $< $(VIEWS_SPEF_DIR)/$*.spef --out $(VIEWS_CHECK)/links_$*.spef \
	  --shares $(VIEWS_CHECK)/links_$*.tsv

$(VIEWS_CHECK)/slacks_model_%.tsv: $(VIEWS_CHECK)/siceq_pair.v $(VIEWS_OUT)/siceq_%.lib $(VIEWS_SDCS) scripts/views/two_copy.tcl
	@run=$*; mode=$${run%%_*}; corner=$${run#*_}; \
	VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_PAIR_KIND=model VIEWS_PAIR=$< VIEWS_SKEW=$(VIEWS_SKEW) \
	  VIEWS_SDC=$(VIEWS_OUT)/siceq_$$mode.sdc VIEWS_MODEL=$(VIEWS_OUT)/siceq_$*.lib VIEWS_SLACKS=$@.new \
	  $(VIEWS_STA) scripts/views/two_copy.tcl 2>&1 | tee $(VIEWS_LOGS)/two_copy_model_$*.log | grep '^two_copy:'
	mv $@.new $@

# The flat runs also record the slew and capacitance of every link
$(VIEWS_CHECK)/slacks_flat_%.tsv: $(VIEWS_CHECK)/siceq_pair.v $(VIEWS_SDCS) scripts/views/two_copy.tcl \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/links_$(corner).spef $(VIEWS_CHECK)/links_$(corner).tsv)
	@run=$*; mode=$${run%%_*}; corner=$${run#*_}; \
	VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_PAIR_KIND=flat VIEWS_PAIR=$< VIEWS_SKEW=$(VIEWS_SKEW) \
	  VIEWS_SDC=$(VIEWS_OUT)/siceq_$$mode.sdc VIEWS_NETLIST=$(VIEWS_PG_NETLIST) \
	  VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$$corner.spef VIEWS_LINK_SPEF=$(VIEWS_CHECK)/links_$$corner.spef \
	  VIEWS_LINK_CAPS=$(VIEWS_CHECK)/links_$$corner.tsv \
	  VIEWS_SLACKS=$@.new $(VIEWS_STA) scripts/views/two_copy.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/two_copy_flat_$*.log | grep '^two_copy:'
	mv $@.new $@

two-copy: $(foreach kind,model flat,$(foreach run,$(VIEWS_RUNS),$(VIEWS_CHECK)/slacks_$(kind)_$(run).tsv))
	scripts/views/two_copy.py --input-slew-max $(VIEWS_INPUT_SLEW_MAX) --summary $(VIEWS_OUT)/two_copy.txt $^

# Each check must fail on a doctored input
pin-match-break: $(VIEWS_OUT)/siceq.lef $(VIEWS_CHECK)/pin_shapes.tsv
	tests/views/pin_match_break.sh $(VIEWS_OUT)

liberty-check-break: $(VIEWS_OUT)/siceq_func_slow_1p08V_125C.lib $(VIEWS_CHECK)/arcs_func_slow_1p08V_125C.tsv
	tests/views/liberty_break.sh $(VIEWS_OUT) func slow_1p08V_125C

two-copy-break: $(VIEWS_CHECK)/siceq_pair.v $(VIEWS_OUT)/siceq_func_fast_1p32V_m40C.lib $(VIEWS_OUT)/siceq_func.sdc
	tests/views/two_copy_break.sh $(VIEWS_OUT) func fast_1p32V_m40C

port-caps-break: $(VIEWS_LIBS)
	tests/views/port_caps_break.sh $(VIEWS_OUT)

two-copy-load-break: $(VIEWS_CHECK)/siceq_pair.v $(VIEWS_OUT)/siceq_func.sdc $(VIEWS_OUT)/siceq.pg.v \
    $(VIEWS_OUT)/siceq_fast_1p32V_m40C.spef $(VIEWS_CHECK)/links_fast_1p32V_m40C.spef $(VIEWS_CHECK)/links_fast_1p32V_m40C.tsv
	tests/views/two_copy_load_break.sh $(VIEWS_OUT) func fast_1p32V_m40C $(VIEWS_INPUT_SLEW_MAX)

views-tests: pin-match-break port-caps-break liberty-check-break two-copy-break two-copy-load-break

# Tables of the integration guide from one run's checks
# The run and the release are named in every table, so both must be given,
# for example make guide-tables GUIDE_RUN=28 GUIDE_RELEASE=1.3.
GUIDE_OUT := doc/guide

guide-tables:
	$(if $(GUIDE_RUN),,$(error GUIDE_RUN must name the run whose figures the guide shows))
	$(if $(GUIDE_RELEASE),,$(error GUIDE_RELEASE must name the release, for example 1.3))
	scripts/views/guide_tables.py --run $(GUIDE_RUN) --release $(GUIDE_RELEASE) --views $(VIEWS_OUT) \
	  --clock-tree build/clock_tree.txt --report $(SIGNOFF_OUT)/report.json --port-ramps build/port_ramps.txt \
	  --out $(GUIDE_OUT)

# The generator must stop on doctored copies of a run's outputs
guide-tables-break:
	tests/views/guide_tables_break.sh
