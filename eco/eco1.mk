# ECO 1, LLR scaling (release 1.1), on the release 1.0 final database

ECO1_DIR := $(CURDIR)/build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/llr_scaling_rtl.patch $(wildcard eco/llr_scaling_tb.patch)

include tools/eco1.mk

.PHONY: eco1-sources

# Patched sources
# The release 1.0 RTL and testbench are copied and patched here. A patch
# that no longer applies exactly stops the build.
eco1-sources: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	sha256sum $(ECO1_PATCHES) > $@

# Synthesis of the patched RTL
# The same script and settings as release 1.0's, on the patched copy.
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_CONES := $(ECO1_DIR)/cones.tcl
ECO1_RESULTS := $(FLOW_DIR)/results/asap7/cancan_sde/eco1
ECO1_REPORTS := $(FLOW_DIR)/reports/asap7/cancan_sde/eco1
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/cancan_sde.v
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

.PHONY: eco1-synth eco1 eco1-final

ifndef LAYOUT_AS_BUILT
eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_NETLIST): private RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH_NETLIST): $(ECO1_SRC)/applied $(SDC_FILES) $(SYNTH_INPUTS)
	rm -rf $(ECO1_SYNTH_DIR).new
	mkdir -p $(ECO1_SYNTH_DIR).new
	@$(call synth_run,$(ECO1_SYNTH_DIR).new)
	rm -rf $(ECO1_SYNTH_DIR)
	mv $(ECO1_SYNTH_DIR).new $(ECO1_SYNTH_DIR)

# Cones of the changed registers
$(ECO1_CONES): $(ECO1_SYNTH_NETLIST) $(SYNTH_NETLIST) eco/llr_scaling_registers.txt eco/cone_patch.py
	python3 eco/cone_patch.py $(ECO1_SYNTH_NETLIST) $(SYNTH_NETLIST) eco/llr_scaling_registers.txt $@ --lef $(LEFS)

# The ECO on the routed database
# Its result enters the flow as the fill stage of a variant of its own, from
# which the final report, netlist, parasitics and GDS are written as for
# release 1.0.
eco1: $(ECO1_RESULTS)/6_1_fill.odb
eco1-final: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO1_CONES) eco/eco1.tcl flow/route.tcl $(SDC_FILES)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(call eco1_run,$(RESULTS)/6_final.odb,$(ECO1_RESULTS)/6_1_fill.new.odb,$(ECO1_CONES),$(ECO1_REPORTS)) \
	  > $(ECO1_REPORTS)/eco1.log 2>&1 || { grep "^ECO1" $(ECO1_REPORTS)/eco1.log; tail -20 $(ECO1_REPORTS)/eco1.log; exit 1; }
	@grep "^ECO1" $(ECO1_REPORTS)/eco1.log
	cp $(RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	mv $(ECO1_RESULTS)/6_1_fill.new.odb $@

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 do-6_report
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco1 do-gds
endif

# Stall and broadcast slack on the ECO layout
# LLRCFG and its lane copies join the script's source groups. The bad input
# holds a multicycle path from them, which the script must refuse.
ECO1_SOURCES := llr_shift {*llrcfg_shift* *shift_copy*}
ECO1_STALL_BAD := $(ECO1_DIR)/stall_slack_bad

.PHONY: eco1-stall-slack eco1-stall-slack-bad
eco1-stall-slack: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_REPORTS)
	@EXTRA_SOURCES='$(ECO1_SOURCES)' SPEF_FILE=$(ECO1_RESULTS)/6_final.spef \
	  $(call stall_slack_run,$<,$(ECO1_RESULTS)/6_final.sdc,$(ECO1_REPORTS)/stall_slack_final.txt) \
	  > $(ECO1_REPORTS)/stall_slack_final.log 2>&1 || { tail -5 $(ECO1_REPORTS)/stall_slack_final.log; exit 1; }
	@cat $(ECO1_REPORTS)/stall_slack_final.txt

eco1-stall-slack-bad: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_STALL_BAD)
	@cat $(ECO1_RESULTS)/6_final.sdc tests/cases/stall_multicycle_llrcfg.sdc > $(ECO1_STALL_BAD)/constraints.sdc
	@! EXTRA_SOURCES='$(ECO1_SOURCES)' SPEF_FILE=$(ECO1_RESULTS)/6_final.spef \
	  $(call stall_slack_run,$<,$(ECO1_STALL_BAD)/constraints.sdc,$(ECO1_STALL_BAD)/stall_slack.txt) \
	  > $(ECO1_STALL_BAD)/stall_slack.log 2>&1
	@grep -q "the constraints hold multicycle paths" $(ECO1_STALL_BAD)/stall_slack.log
	@grep "refused: set_multicycle_path.*llrcfg" $(ECO1_STALL_BAD)/stall_slack.txt
	@echo "eco1-stall-slack-bad: the script refuses the multicycle path from LLRCFG, as it must"

# The shift broadcast on the ECO layout, net by net, at each corner
.PHONY: eco1-shift-nets
eco1-shift-nets: $(CORNER_NAMES:%=$(ECO1_REPORTS)/shift_nets_%.txt)
	@cat $^

$(ECO1_REPORTS)/shift_nets_%.txt: $(ECO1_RESULTS)/6_final.odb eco/shift_nets.tcl
	SCAN_FREE=0 ODB_FILE=$< SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(ECO1_RESULTS)/6_final.spef CORNER=$* \
	  CORNER_LIBS="$(call corner_libs,$*)" REPORT=$@ \
	  $(call pnr_script,eco/shift_nets.tcl) > $(ECO1_REPORTS)/shift_nets_$*.log 2>&1 || { tail -5 $(ECO1_REPORTS)/shift_nets_$*.log; exit 1; }

# Hand-off views of release 1.1
# Written from the ECO database as release 1.0's are from its own, each
# Liberty model in a session with its corner alone.
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_VIEW_FILES := $(addprefix $(ECO1_VIEWS)/cancan_sde,.gds .v .spef .lef $(MODES:%=_%.sdc) $(CORNER_NAMES:%=_%.lib))
eco1_view_run = SCAN_FREE=0 ODB_FILE=$(ECO1_RESULTS)/6_final.odb SPEF_FILE=$(ECO1_RESULTS)/6_final.spef OUT=$@ \
  $(1) $(call pnr_script,scripts/views.tcl) > $(ECO1_REPORTS)/views_$(@F).log 2>&1 || { tail -5 $(ECO1_REPORTS)/views_$(@F).log; exit 1; }

.PHONY: eco1-views eco1-views-check eco1-views-check-bad eco1-lef-check eco1-lef-pins eco1-lef-pins-bad
eco1-views: $(ECO1_VIEW_FILES)

ifndef LAYOUT_AS_BUILT
$(ECO1_VIEWS)/cancan_sde.gds $(ECO1_VIEWS)/cancan_sde.v $(ECO1_VIEWS)/cancan_sde.spef: $(ECO1_VIEWS)/cancan_sde.%: $(ECO1_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/6_final.odb

$(ECO1_VIEWS)/cancan_sde.lef: $(ECO1_RESULTS)/6_final.odb scripts/views.tcl
	mkdir -p $(@D) $(ECO1_REPORTS)
	$(call eco1_view_run,VIEW=.lef CORNER_LIBS="$(SLOW_LIBS)")

$(ECO1_VIEWS)/cancan_sde_%.sdc: $(ECO1_RESULTS)/6_final.odb scripts/views.tcl $(SDC_FILES)
	mkdir -p $(@D) $(ECO1_REPORTS)
	$(call eco1_view_run,VIEW=.sdc SDC_FILE=constraints/cancan_sde_$*.sdc CORNER_LIBS="$(SLOW_LIBS)")

$(ECO1_VIEWS)/cancan_sde_%.lib: $(ECO1_RESULTS)/6_final.odb scripts/views.tcl $(SDC_FILES)
	mkdir -p $(@D) $(ECO1_REPORTS)
	$(call eco1_view_run,VIEW=.lib SDC_FILE=$(FUNC_SDC) CORNER=$* CORNER_LIBS="$(call corner_libs,$*)")
endif

# Each Liberty model against flat timing of the ECO layout, and the LEF
# against the floorplan's sides and against release 1.0's pins. The bad
# cases shift the hready setup arc and move in_tvalid.
ECO1_VIEWS_BAD := $(ECO1_DIR)/views_bad
eco1_liberty_check = MODEL=$(1) REPORT=$(2) SCAN_FREE=0 ODB_FILE=$(ECO1_RESULTS)/6_final.odb SDC_FILE=$(FUNC_SDC) \
  SPEF_FILE=$(ECO1_RESULTS)/6_final.spef CORNER=$(3) CORNER_LIBS="$(call corner_libs,$(3))" \
  $(call pnr_script,scripts/liberty_check.tcl) > $(basename $(2)).log 2>&1

eco1-views-check: $(CORNER_NAMES:%=$(ECO1_REPORTS)/liberty_check_%.txt)
	@grep -h "LIBERTY CHECK" $^

$(ECO1_REPORTS)/liberty_check_%.txt: $(ECO1_VIEWS)/cancan_sde_%.lib scripts/liberty_check.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@$(call eco1_liberty_check,$<,$@,$*) || { tail -20 $(basename $@).log; exit 1; }

eco1-views-check-bad: $(ECO1_VIEWS)/cancan_sde_SS.lib
	@mkdir -p $(ECO1_VIEWS_BAD)
	@python3 tests/cases/shift_liberty_arc.py $< $(ECO1_VIEWS_BAD)/cancan_sde_SS.lib hready setup_rising
	@! $(call eco1_liberty_check,$(ECO1_VIEWS_BAD)/cancan_sde_SS.lib,$(ECO1_VIEWS_BAD)/liberty_check.txt,SS)
	@test $$(grep -cE "^setup_rising +hclk +hready +(rise|fall) .*  FAIL" $(ECO1_VIEWS_BAD)/liberty_check.txt) -eq 2
	@test $$(grep -cE "  FAIL" $(ECO1_VIEWS_BAD)/liberty_check.txt) -eq 2
	@echo "eco1-views-check-bad: the check fails on the shifted hready setup arc alone, as it must"

eco1-lef-check: $(ECO1_VIEWS)/cancan_sde.lef scripts/lef_check.py
	@$(call lef_check,$<)

eco1-lef-pins: $(ECO1_VIEWS)/cancan_sde.lef $(VIEWS)/cancan_sde.lef eco/lef_pins_equal.py
	@python3 eco/lef_pins_equal.py $(VIEWS)/cancan_sde.lef $<

eco1-lef-pins-bad: $(ECO1_VIEWS)/cancan_sde.lef $(VIEWS)/cancan_sde.lef eco/lef_pins_equal.py
	@mkdir -p $(ECO1_VIEWS_BAD)
	@python3 tests/cases/move_lef_pin.py $< $(ECO1_VIEWS_BAD)/cancan_sde.lef in_tvalid
	@! python3 eco/lef_pins_equal.py $(VIEWS)/cancan_sde.lef $(ECO1_VIEWS_BAD)/cancan_sde.lef > $(ECO1_VIEWS_BAD)/lef_pins.log
	@cat $(ECO1_VIEWS_BAD)/lef_pins.log
	@test "$$(grep -c "^FAIL" $(ECO1_VIEWS_BAD)/lef_pins.log)" -eq 1
	@grep -q "^FAIL in_tvalid:" $(ECO1_VIEWS_BAD)/lef_pins.log
	@echo "eco1-lef-pins-bad: the comparison fails on the moved pin alone, as it must"

# The [frozen] exceptions from the ECO run's lists
.PHONY: eco1-frozen-except
eco1-frozen-except: $(ECO1_RESULTS)/6_1_fill.odb eco/frozen_except.py
	python3 eco/frozen_except.py $(ECO1_REPORTS)/eco1_swept.txt $(ECO1_CONES) $(ECO1_REPORTS)/eco1_scan_links.txt eco/llr_scaling_frozen.toml
	git diff --stat -- eco/llr_scaling_frozen.toml

# Own simulations on the ECO netlist and the patched RTL
# The scan shift test takes its chain table from the ECO netlist, so the new
# flops are shifted through with the rest of their chains.
.PHONY: eco1-scan-shift eco1-xcheck eco1-xcheck-rtl eco1-xcheck-netlist eco1-fault-cut-scan-link
ECO1_SIM_ARGS = LAYOUT_AS_BUILT=1 FINAL_NETLIST=$(ECO1_RESULTS)/6_final.v SIM_DIR=$(ECO1_DIR)/sim

eco1-scan-shift: $(ECO1_RESULTS)/6_final.v
	@$(MAKE) --no-print-directory scan-shift $(ECO1_SIM_ARGS)

eco1-xcheck: eco1-xcheck-rtl eco1-xcheck-netlist

eco1-xcheck-rtl: $(ECO1_SRC)/applied
	@$(MAKE) --no-print-directory xcheck-rtl $(ECO1_SIM_ARGS) RTL_FILES="$(ECO1_RTL_FILES)"

eco1-xcheck-netlist: $(ECO1_RESULTS)/6_final.v
	@$(MAKE) --no-print-directory xcheck-netlist $(ECO1_SIM_ARGS)

# The fault of a cut scan link, planted in the ECO netlist
eco1-fault-cut-scan-link:
	python3 tests/cases/cut_scan_link.py $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.v --lef $(LEFS)

# Equivalence of the ECO's routed netlist with the patched RTL
.PHONY: eco1-equivalence
eco1-equivalence: private RTL_FILES = $(ECO1_RTL_FILES)
eco1-equivalence: private SYNTH_DIR = $(ECO1_SYNTH_DIR)
eco1-equivalence: private EQ_DIR = $(realpath $(ECO1_DIR))/equivalence
eco1-equivalence: $(ECO1_RESULTS)/6_final.odb $(ECO1_SYNTH_NETLIST)
	$(call equivalence_run,$<)

# Picture of the ECO layout with its new cells picked out
ECO1_NEW_CELLS := eco1_* *shift_copy* *llrcfg_shift*

runs/cancan_sde_eco1.png: $(ECO1_RESULTS)/6_final.def scripts/picture.tcl
	DEF_FILE=$< LEF_FILES="$(KIT_LEF)/asap7_tech_1x_201209.lef $(LEFS)" IMAGE_FILE=$@ HIGHLIGHT='$(ECO1_NEW_CELLS)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

# Skew in the core domain on the ECO layout, each corner in a session of its own
.PHONY: eco1-skew
eco1-skew: $(foreach corner,$(CORNER_NAMES),$(ECO1_REPORTS)/skew_$(corner).txt)
	@cat $^

$(ECO1_REPORTS)/skew_%.txt: $(ECO1_RESULTS)/6_final.odb scripts/skew.tcl
	ODB_FILE=$< SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(ECO1_RESULTS)/6_final.spef CORNER=$* \
	  CORNER_LIBS="$(call corner_libs,$*)" REPORT=$@ \
	  $(call pnr_script,scripts/skew.tcl) > $(ECO1_REPORTS)/skew_$*.log 2>&1 || { cat $@; exit 1; }
