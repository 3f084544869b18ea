# The 1.2 GHz grade (release 2.0): release 1.1's function, implemented anew
# at 833 ps in release 1.0's outline, with release 1.0's pins and supply
# straps. Release 1.0's and ECO 1's files and stages stay as they are; the
# grade has its own sources, constraints, settings and build folder.

G_VARIANT := g1200
G_DIR ?= $(CURDIR)/build/g1200
G_SRC := $(G_DIR)/src
G_FLOW_DIR := $(G_DIR)/flow
G_RESULTS := $(G_FLOW_DIR)/results/asap7/cancan_sde/$(G_VARIANT)
G_REPORTS := $(G_FLOW_DIR)/reports/asap7/cancan_sde/$(G_VARIANT)
G_STAMPS := $(G_DIR)/stamps

G_FUNC_SDC := constraints/cancan_sde_1200_func.sdc
G_SHIFT_SDC := constraints/cancan_sde_shift.sdc
G_SDC_FILES := constraints/cancan_sde_common.sdc $(G_FUNC_SDC) $(G_SHIFT_SDC)

# Release 1.1's RTL is release 1.0's with the LLR scaling patch. Patches for
# timing, each with its run record, follow it in this order.
G_TIMING_PATCHES :=
G_PATCHES := eco/llr_scaling_rtl.patch $(G_TIMING_PATCHES)
G_TB_PATCHES := eco/llr_scaling_tb.patch
G_RTL_FILES = $(addprefix $(G_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

G_SYNTH_DIR := $(G_DIR)/synth
G_SYNTH_NETLIST := $(G_SYNTH_DIR)/cancan_sde.v

include tools/grade.mk

.PHONY: grade-sources grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-eco grade-final

# Patched sources
# The release 1.0 RTL and testbench are copied and patched here. A patch
# that no longer applies exactly stops the build.
grade-sources: $(G_SRC)/applied

$(G_SRC)/applied: $(G_PATCHES) $(G_TB_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*)
	rm -rf $(G_SRC)
	mkdir -p $(G_SRC)
	cp -r rtl tb $(G_SRC)/
	for patch in $(G_PATCHES) $(G_TB_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(G_SRC) < $$patch || exit 1; done
	sha256sum $(G_PATCHES) $(G_TB_PATCHES) > $@

# Content stamps, as for release 1.0's stages: a stamp is rewritten only when
# the content of one of its stage's inputs changes.
$(G_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(G_STAGE_INPUTS))" || { echo "no inputs for stage $*"; exit 1; }
	@sha256sum $(G_STAGE_INPUTS) | sed 's| $(CURDIR)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

G_FLOW_SHARED := grade/config.mk flow/outline.mk
$(G_STAMPS)/synth.sha: G_STAGE_INPUTS = $(G_SRC)/applied $(G_SDC_FILES) $(G_SYNTH_SCRIPT) tools/tools.mk tools/grade.mk
$(G_STAMPS)/synth.sha: $(G_SRC)/applied
$(G_STAMPS)/floorplan.sha: G_STAGE_INPUTS = $(G_SYNTH_NETLIST) $(G_FLOW_SHARED) $(G_SDC_FILES) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
$(G_STAMPS)/floorplan.sha: $(G_SYNTH_NETLIST)
$(G_STAMPS)/place.sha: G_STAGE_INPUTS = $(G_FLOW_SHARED) grade/pins.tcl grade/pins_release_1_0.tcl flow/scan_stitch.tcl
$(G_STAMPS)/cts.sha: G_STAGE_INPUTS = $(G_FLOW_SHARED) flow/cts.tcl grade/cts_finish.tcl flow/scan_restitch.tcl
$(G_STAMPS)/grt.sha: G_STAGE_INPUTS = $(G_FLOW_SHARED) flow/route.tcl
$(G_STAMPS)/eco.sha: G_STAGE_INPUTS = flow/eco.tcl flow/route.tcl $(G_SDC_FILES) tools/grade.mk

ifndef LAYOUT_AS_BUILT

# Synthesis at 833 ps, with release 1.0's script and libraries
grade-synth: $(G_SYNTH_NETLIST)

$(G_SYNTH_NETLIST): $(G_STAMPS)/synth.sha
	rm -rf $(G_SYNTH_DIR).new
	mkdir -p $(G_SYNTH_DIR).new
	@echo "synthesis of the grade, log in $(G_SYNTH_DIR)/synth.log"
	@$(call g_synth_run,$(G_SYNTH_DIR).new)
	rm -rf $(G_SYNTH_DIR)
	mv $(G_SYNTH_DIR).new $(G_SYNTH_DIR)

grade-floorplan: $(G_RESULTS)/2_floorplan.odb

$(G_RESULTS)/2_floorplan.odb: $(G_STAMPS)/floorplan.sha
	mkdir -p $(G_RESULTS)
	cp $(G_SYNTH_NETLIST) $(G_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(G_FUNC_SDC)" > $(G_RESULTS)/1_2_yosys.sdc
	$(G_ORFS) do-1_synth do-floorplan

grade-place: $(G_RESULTS)/3_place.odb

$(G_RESULTS)/3_place.odb: $(G_RESULTS)/2_floorplan.odb $(G_STAMPS)/place.sha
	$(G_ORFS) do-place do-3_6_place_repair_timing
	cp $(G_RESULTS)/3_6_place_repair_timing.odb $@

grade-cts: $(G_RESULTS)/4_cts.odb

$(G_RESULTS)/4_cts.odb: $(G_RESULTS)/3_place.odb $(G_STAMPS)/cts.sha
	$(G_ORFS) do-cts

grade-grt: $(G_RESULTS)/5_1_grt.odb
grade-route: $(G_RESULTS)/5_3_fillcell.odb

$(G_RESULTS)/5_1_grt.odb: $(G_RESULTS)/4_cts.odb $(G_STAMPS)/grt.sha
	$(G_ORFS) do-5_1_grt

$(G_RESULTS)/5_3_fillcell.odb: $(G_RESULTS)/5_1_grt.odb
	$(G_ORFS) do-5_2_route do-5_3_fillcell

# The last setup and hold misses, repaired on the routed database by release
# 1.0's ECO script under the grade's constraints
grade-eco: $(G_RESULTS)/5_route.odb

$(G_RESULTS)/5_route.odb: $(G_RESULTS)/5_3_fillcell.odb $(G_STAMPS)/eco.sha
	mkdir -p $(G_REPORTS)
	$(call g_eco_run,$<,$@) > $(G_REPORTS)/eco.log 2>&1 || { tail -20 $(G_REPORTS)/eco.log; exit 1; }
	@grep "^ECO" $(G_REPORTS)/eco.log
	@touch $@
	cp $(G_RESULTS)/5_1_grt.sdc $(G_RESULTS)/5_route.sdc

grade-final: $(G_RESULTS)/6_final.gds

$(G_RESULTS)/6_final.odb: $(G_RESULTS)/5_route.odb
	$(G_ORFS) do-finish

$(G_RESULTS)/6_final.gds: $(G_RESULTS)/6_final.odb
	$(G_ORFS) do-gds

$(G_RESULTS)/6_final.v $(G_RESULTS)/6_final.spef: $(G_RESULTS)/6_final.odb

endif

# The pin table from release 1.0's LEF abstract (generated, committed)
.PHONY: grade-pin-table
grade-pin-table: $(VIEWS)/cancan_sde.lef grade/pin_table.py
	python3 grade/pin_table.py $< grade/pins_release_1_0.tcl
	git diff --stat -- grade/pins_release_1_0.tcl

# Checks of the placed grade
# The floorplan check holds the placed design and the grade's settings to
# the floorplan and scan plan; its bad input puts signals on M9.
.PHONY: grade-check-floorplan grade-check-floorplan-bad grade-equivalence grade-equivalence-final
g_check_floorplan = LEF_FILES="$(TECH_LEF) $(LEFS)" PLACED_DEF=$(G_RESULTS)/3_place.def \
  FLOW_CONFIG=$(1) OUTLINE=$(OUTLINE) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

grade-check-floorplan: $(G_RESULTS)/3_place.def
	$(call g_check_floorplan,grade/config.mk)

grade-check-floorplan-bad: $(G_RESULTS)/3_place.def
	! $(call g_check_floorplan,tests/cases/config_signal_m9.mk)

# Equivalence of the netlist after global placement, and of the routed
# netlist, with the grade's RTL
grade-equivalence grade-equivalence-final: private RTL_FILES = $(G_RTL_FILES)
grade-equivalence grade-equivalence-final: private SYNTH_DIR = $(G_SYNTH_DIR)
grade-equivalence grade-equivalence-final: private EQ_DIR = $(realpath $(G_DIR))/equivalence

grade-equivalence: $(G_RESULTS)/3_place.odb
	$(call equivalence_run,$(G_RESULTS)/3_3_place_gp.odb)

grade-equivalence-final: $(G_RESULTS)/6_final.odb
	$(call equivalence_run,$<)

# Threshold flavors of the final layout: SLVT at most 32% of the cells. The
# bad input renames 40% of the cells to SLVT.
.PHONY: grade-vt-share grade-vt-share-bad
grade-vt-share: $(G_RESULTS)/6_final.def grade/vt_share.py
	@python3 grade/vt_share.py $<

grade-vt-share-bad: $(G_RESULTS)/6_final.def grade/vt_share.py
	@mkdir -p $(G_DIR)/vt_bad
	@python3 tests/cases/swap_to_slvt.py $< $(G_DIR)/vt_bad/6_final.def 0.40
	@! python3 grade/vt_share.py $(G_DIR)/vt_bad/6_final.def > $(G_DIR)/vt_bad/vt_share.log
	@cat $(G_DIR)/vt_bad/vt_share.log
	@grep -q "^VT SHARE FAIL: SLVT 4[0-9.]*% of cells" $(G_DIR)/vt_bad/vt_share.log
	@echo "grade-vt-share-bad: the count fails on the renamed cells, as it must"

# Stall and broadcast slack, with LLRCFG and its lane copies among the
# sources. The bad input holds a multicycle path from LLRCFG.
G_STALL_SOURCES := llr_shift {*llrcfg_shift* *shift_copy*}
G_STALL_BAD := $(G_DIR)/stall_slack_bad

.PHONY: grade-stall-slack-placed grade-stall-slack grade-stall-slack-bad
grade-stall-slack-placed: $(G_RESULTS)/3_place.odb
	@mkdir -p $(G_REPORTS)
	@EXTRA_SOURCES='$(G_STALL_SOURCES)' \
	  $(call stall_slack_run,$<,$(G_RESULTS)/3_place.sdc,$(G_REPORTS)/stall_slack.txt) \
	  > $(G_REPORTS)/stall_slack.log 2>&1 || { tail -5 $(G_REPORTS)/stall_slack.log; exit 1; }
	@cat $(G_REPORTS)/stall_slack.txt

grade-stall-slack: $(G_RESULTS)/6_final.odb
	@mkdir -p $(G_REPORTS)
	@EXTRA_SOURCES='$(G_STALL_SOURCES)' SPEF_FILE=$(G_RESULTS)/6_final.spef \
	  $(call stall_slack_run,$<,$(G_RESULTS)/6_final.sdc,$(G_REPORTS)/stall_slack_final.txt) \
	  > $(G_REPORTS)/stall_slack_final.log 2>&1 || { tail -5 $(G_REPORTS)/stall_slack_final.log; exit 1; }
	@cat $(G_REPORTS)/stall_slack_final.txt

grade-stall-slack-bad: $(G_RESULTS)/3_place.odb
	@mkdir -p $(G_STALL_BAD)
	@cat $(G_RESULTS)/3_place.sdc tests/cases/stall_multicycle_llrcfg.sdc > $(G_STALL_BAD)/constraints.sdc
	@! EXTRA_SOURCES='$(G_STALL_SOURCES)' \
	  $(call stall_slack_run,$<,$(G_STALL_BAD)/constraints.sdc,$(G_STALL_BAD)/stall_slack.txt) \
	  > $(G_STALL_BAD)/stall_slack.log 2>&1
	@grep -q "the constraints hold multicycle paths" $(G_STALL_BAD)/stall_slack.log
	@grep "refused: set_multicycle_path.*llrcfg" $(G_STALL_BAD)/stall_slack.txt
	@echo "grade-stall-slack-bad: the script refuses the multicycle path from LLRCFG, as it must"

# Clock skew and timing of the final layout, each corner in a session of its own
.PHONY: grade-skew grade-timing
grade-skew: $(foreach corner,$(CORNER_NAMES),$(G_REPORTS)/skew_$(corner).txt)
	@cat $^

$(G_REPORTS)/skew_%.txt: $(G_RESULTS)/6_final.odb scripts/skew.tcl
	ODB_FILE=$< SDC_FILE=$(G_FUNC_SDC) SPEF_FILE=$(G_RESULTS)/6_final.spef CORNER=$* \
	  CORNER_LIBS="$(call corner_libs,$*)" REPORT=$@ \
	  $(call pnr_script,scripts/skew.tcl) > $(G_REPORTS)/skew_$*.log 2>&1 || { cat $@; exit 1; }

G_MODE_SDC = $(if $(filter func,$(1)),$(G_FUNC_SDC),$(G_SHIFT_SDC))
grade-timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),$(G_REPORTS)/timing_$(mode)_$(corner).txt))
	@head -qn 2 $^

$(G_REPORTS)/timing_%.txt: $(G_RESULTS)/6_final.odb scripts/timing.tcl $(G_SDC_FILES)
	ODB_FILE=$< SDC_FILE=$(call G_MODE_SDC,$(word 1,$(subst _, ,$*))) SPEF_FILE=$(G_RESULTS)/6_final.spef \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  CORNER_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*)))" REPORT=$@ \
	  $(call pnr_script,scripts/timing.tcl) > $(G_REPORTS)/timing_$*.log 2>&1

# Hold buffers of the final layout by the kind of path they serve
.PHONY: grade-hold-buffers
grade-hold-buffers: $(G_RESULTS)/6_final.odb
	ODB_FILE=$< $(call pnr_script,scripts/hold_buffers.tcl)

# Hand-off views of release 2.0
# Written from the grade's final database as release 1.0's are from its own,
# each Liberty model in a session with its corner alone.
G_VIEWS := $(G_DIR)/views
G_VIEW_FILES := $(addprefix $(G_VIEWS)/cancan_sde,.gds .v .spef .lef $(MODES:%=_%.sdc) $(CORNER_NAMES:%=_%.lib))
g_view_run = SCAN_FREE=0 ODB_FILE=$(G_RESULTS)/6_final.odb SPEF_FILE=$(G_RESULTS)/6_final.spef OUT=$@ \
  $(1) $(call pnr_script,scripts/views.tcl) > $(G_REPORTS)/views_$(@F).log 2>&1 || { tail -5 $(G_REPORTS)/views_$(@F).log; exit 1; }

.PHONY: grade-views grade-views-check grade-lef-check grade-lef-pins grade-lef-pins-bad
grade-views: $(G_VIEW_FILES)

ifndef LAYOUT_AS_BUILT
$(G_VIEWS)/cancan_sde.gds $(G_VIEWS)/cancan_sde.v $(G_VIEWS)/cancan_sde.spef: $(G_VIEWS)/cancan_sde.%: $(G_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(G_VIEWS)/cancan_sde.lef: $(G_RESULTS)/6_final.odb scripts/views.tcl
	mkdir -p $(@D) $(G_REPORTS)
	$(call g_view_run,VIEW=.lef CORNER_LIBS="$(SLOW_LIBS)")

$(G_VIEWS)/cancan_sde_%.sdc: $(G_RESULTS)/6_final.odb scripts/views.tcl $(G_SDC_FILES)
	mkdir -p $(@D) $(G_REPORTS)
	$(call g_view_run,VIEW=.sdc SDC_FILE=$(call G_MODE_SDC,$*) CORNER_LIBS="$(SLOW_LIBS)")

$(G_VIEWS)/cancan_sde_%.lib: $(G_RESULTS)/6_final.odb scripts/views.tcl $(G_SDC_FILES)
	mkdir -p $(@D) $(G_REPORTS)
	$(call g_view_run,VIEW=.lib SDC_FILE=$(G_FUNC_SDC) CORNER=$* CORNER_LIBS="$(call corner_libs,$*)")
endif

# Each Liberty model against flat timing of the grade's layout, the LEF
# against the pin sides, and the LEF's pins, signal and supply, against
# release 1.0's. The bad case moves in_tvalid by one M5 track.
g_liberty_check = MODEL=$(1) REPORT=$(2) SCAN_FREE=0 ODB_FILE=$(G_RESULTS)/6_final.odb SDC_FILE=$(G_FUNC_SDC) \
  SPEF_FILE=$(G_RESULTS)/6_final.spef CORNER=$(3) CORNER_LIBS="$(call corner_libs,$(3))" \
  $(call pnr_script,scripts/liberty_check.tcl) > $(basename $(2)).log 2>&1

grade-views-check: $(CORNER_NAMES:%=$(G_REPORTS)/liberty_check_%.txt)
	@grep -h "LIBERTY CHECK" $^

$(G_REPORTS)/liberty_check_%.txt: $(G_VIEWS)/cancan_sde_%.lib scripts/liberty_check.tcl $(G_SDC_FILES)
	@mkdir -p $(@D)
	@$(call g_liberty_check,$<,$@,$*) || { tail -20 $(basename $@).log; exit 1; }

grade-lef-check: $(G_VIEWS)/cancan_sde.lef scripts/lef_check.py
	@$(call lef_check,$<)

grade-lef-pins: $(G_VIEWS)/cancan_sde.lef $(VIEWS)/cancan_sde.lef eco/lef_pins_equal.py
	@python3 eco/lef_pins_equal.py $(VIEWS)/cancan_sde.lef $<

grade-lef-pins-bad: $(G_VIEWS)/cancan_sde.lef $(VIEWS)/cancan_sde.lef eco/lef_pins_equal.py
	@mkdir -p $(G_DIR)/views_bad
	@python3 tests/cases/shift_lef_pin_track.py $< $(G_DIR)/views_bad/cancan_sde.lef in_tvalid
	@! python3 eco/lef_pins_equal.py $(VIEWS)/cancan_sde.lef $(G_DIR)/views_bad/cancan_sde.lef > $(G_DIR)/views_bad/lef_pins.log
	@cat $(G_DIR)/views_bad/lef_pins.log
	@test "$$(grep -c "^FAIL" $(G_DIR)/views_bad/lef_pins.log)" -eq 1
	@grep -q "^FAIL in_tvalid:" $(G_DIR)/views_bad/lef_pins.log
	@echo "grade-lef-pins-bad: the comparison fails on the pin one track off, as it must"

# Own simulations on the grade's netlist and RTL: scan shift through every
# chain, the four-state reset check, and the sustained stall run on the
# release 1.1 testbench
.PHONY: grade-scan-shift grade-xcheck grade-xcheck-rtl grade-xcheck-netlist grade-fault-cut-scan-link grade-stall-run
G_SIM_ARGS = LAYOUT_AS_BUILT=1 FINAL_NETLIST=$(G_RESULTS)/6_final.v SIM_DIR=$(G_DIR)/sim

grade-scan-shift: $(G_RESULTS)/6_final.v
	@$(MAKE) --no-print-directory scan-shift $(G_SIM_ARGS)

grade-xcheck: grade-xcheck-rtl grade-xcheck-netlist

grade-xcheck-rtl: $(G_SRC)/applied
	@$(MAKE) --no-print-directory xcheck-rtl $(G_SIM_ARGS) RTL_FILES="$(G_RTL_FILES)"

grade-xcheck-netlist: $(G_RESULTS)/6_final.v
	@$(MAKE) --no-print-directory xcheck-netlist $(G_SIM_ARGS)

grade-fault-cut-scan-link:
	python3 tests/cases/cut_scan_link.py $(G_RESULTS)/6_final.v $(G_RESULTS)/6_final.v --lef $(LEFS)

grade-stall-run: $(G_SRC)/applied
	@$(MAKE) --no-print-directory stall-run $(G_SIM_ARGS) RTL_FILES="$(G_RTL_FILES)" \
	  BENCH_FILES="$(G_SRC)/tb/cancan_sde_model.sv $(G_SRC)/tb/cancan_sde_tb.sv"

# Picture of the grade's routed layout
runs/cancan_sde_1200_routed.png: $(G_RESULTS)/6_final.def scripts/picture.tcl
	DEF_FILE=$< LEF_FILES="$(KIT_LEF)/asap7_tech_1x_201209.lef $(LEFS)" IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

ifndef LAYOUT_AS_BUILT
$(G_RESULTS)/6_final.def: $(G_RESULTS)/6_final.odb
endif
