# Regions of the compact derivative against the production base

REGION_DIR := $(CURDIR)/build/regions
REGION_DEF ?= $(C_RESULTS)/6_final.def
REGION_MAX_UTILIZATION ?= 75
BASE_SIGNOFF ?= $(CURDIR)/build/signoff_spares
REGION_SLOT_DEF ?= $(C_RESULTS)/2_floorplan.def
REGION_MOVE_TO ?= hub_channel_1
REGION_LEFS = $(TECH_LEF) $(LEFS)

# The layouts are read as they stand and are not prerequisites, because the
# %.def rule would otherwise rebuild them from their databases.
.PHONY: compact-region-table compact-region-check compact-region-check-bad

# Base, slot and drop estimate
compact-region-table: scripts/region_table.py
	@mkdir -p $(REGION_DIR)
	python3 scripts/region_table.py table --lef $(REGION_LEFS) \
	  --base-def $(S_RESULTS)/5_1_grt.def --guides $(S_RESULTS)/route.guide \
	  --slot-def $(REGION_SLOT_DEF) --move-to $(REGION_MOVE_TO) \
	  --signoff $(BASE_SIGNOFF) --base-final $(S_RESULTS)/6_final.def \
	  --rst $(REGION_DIR)/region_table.rst > $(REGION_DIR)/region_table.txt
	@cat $(REGION_DIR)/region_table.txt

# Region densities and utilization
# No region may be denser than the base's densest routed region.
compact-region-check: scripts/region_table.py
	@python3 scripts/region_table.py check --lef $(REGION_LEFS) --base-def $(S_RESULTS)/6_final.def \
	  --def $(REGION_DEF) --max-utilization $(REGION_MAX_UTILIZATION)

# The bad input moves 2,000 cells into lane 0's pin channel.
compact-region-check-bad: scripts/region_table.py tests/cases/region_overfill.py
	@mkdir -p $(REGION_DIR)/overfill
	@python3 tests/cases/region_overfill.py $(REGION_DEF) $(REGION_DIR)/overfill/overfill.def --lef $(REGION_LEFS)
	@! python3 scripts/region_table.py check --lef $(REGION_LEFS) --base-def $(S_RESULTS)/6_final.def \
	  --def $(REGION_DIR)/overfill/overfill.def --max-utilization $(REGION_MAX_UTILIZATION) \
	  > $(REGION_DIR)/overfill/check.log
	@cat $(REGION_DIR)/overfill/check.log
	@grep -q "^REGION CHECK FAIL: lane0_channel density" $(REGION_DIR)/overfill/check.log
	@echo "compact-region-check-bad: the check fails on the overfilled lane 0 channel, as it must"
