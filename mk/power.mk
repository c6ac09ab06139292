# siceq power split

# Sign-off results
# The folder can be pointed elsewhere on the command line, for example at a
# kept copy of a signed-off run.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_SPLIT_OUT ?= build/power_split

# Release 1.3's budget, 15% below release 1.2's 47.52 mW (run 19)
POWER_BUDGET_MW := 40.4

.PHONY: power-split power-split-break

# Power by kind, clock gate, unit, register group and SRAM
power-split:
	scripts/power_split.py $(POWER_SIGNOFF) --out $(POWER_SPLIT_OUT) --budget-mw $(POWER_BUDGET_MW)

# The split must fail on an unknown instance, a cut line and a budget miss
power-split-break:
	tests/power/power_split_break.sh $(POWER_SIGNOFF)

.PHONY: sram-use sram-use-break

# SRAM enabled cycles and used read words on the workload
sram-use:
	tests/power/sram_use.sh

# The count must fail on a missing SRAM, a shifted trace and broken logs
sram-use-break: sram-use
	tests/power/sram_use_break.sh
