# The production base of the 1.2 GHz grade (release 2.1): release 2.0's
# netlist, outline, pins, straps and constraints, with clusters of spare
# cells placed after global placement. Release 2.0's files and stages stay
# as they are; the base reads the grade's patched sources and synthesized
# netlist, and has its own settings, stages and build folder.

S_VARIANT := g1200s
S_DIR ?= $(CURDIR)/build/g1200s
S_FLOW_DIR := $(S_DIR)/flow
S_RESULTS := $(S_FLOW_DIR)/results/asap7/cancan_sde/$(S_VARIANT)
S_REPORTS := $(S_FLOW_DIR)/reports/asap7/cancan_sde/$(S_VARIANT)
S_STAMPS := $(S_DIR)/stamps

S_FUNC_SDC := $(G_FUNC_SDC)
S_SHIFT_SDC := $(G_SHIFT_SDC)
S_SDC_FILES := $(G_SDC_FILES)
S_SRC := $(G_SRC)
S_RTL_FILES = $(G_RTL_FILES)
S_SYNTH_DIR := $(G_SYNTH_DIR)
S_SYNTH_NETLIST := $(G_SYNTH_NETLIST)
S_SPARE_FILES := spares/plan.tcl spares/insert.tcl spares/sites.py

include tools/spares.mk
include tools/rehearsal.mk

.PHONY: spares-floorplan spares-place spares-cts spares-grt spares-route spares-eco spares-final

# Content stamps, as for release 1.0's stages: a stamp is rewritten only when
# the content of one of its stage's inputs changes.
$(S_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(S_STAGE_INPUTS))" || { echo "no inputs for stage $*"; exit 1; }
	@sha256sum $(S_STAGE_INPUTS) | sed 's| $(CURDIR)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

S_FLOW_SHARED := spares/config.mk grade/config.mk flow/outline.mk
$(S_STAMPS)/floorplan.sha: S_STAGE_INPUTS = $(S_SYNTH_NETLIST) $(S_FLOW_SHARED) $(S_SDC_FILES) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
$(S_STAMPS)/floorplan.sha: $(S_SYNTH_NETLIST)
$(S_STAMPS)/place.sha: S_STAGE_INPUTS = $(S_FLOW_SHARED) grade/pins.tcl grade/pins_release_1_0.tcl flow/scan_stitch.tcl $(S_SPARE_FILES)
$(S_STAMPS)/cts.sha: S_STAGE_INPUTS = $(S_FLOW_SHARED) flow/cts.tcl grade/cts_finish.tcl flow/scan_restitch.tcl
$(S_STAMPS)/grt.sha: S_STAGE_INPUTS = $(S_FLOW_SHARED) flow/route.tcl
$(S_STAMPS)/eco.sha: S_STAGE_INPUTS = spares/eco.tcl flow/route.tcl spares/config.mk $(S_SDC_FILES) tools/spares.mk

ifndef LAYOUT_AS_BUILT

spares-floorplan: $(S_RESULTS)/2_floorplan.odb

$(S_RESULTS)/2_floorplan.odb: $(S_STAMPS)/floorplan.sha
	mkdir -p $(S_RESULTS)
	cp $(S_SYNTH_NETLIST) $(S_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(S_FUNC_SDC)" > $(S_RESULTS)/1_2_yosys.sdc
	$(S_ORFS) do-1_synth do-floorplan

spares-place: $(S_RESULTS)/3_place.odb

$(S_RESULTS)/3_place.odb: $(S_RESULTS)/2_floorplan.odb $(S_STAMPS)/place.sha
	$(S_ORFS) do-place do-3_6_place_repair_timing
	cp $(S_RESULTS)/3_6_place_repair_timing.odb $@

spares-cts: $(S_RESULTS)/4_cts.odb

$(S_RESULTS)/4_cts.odb: $(S_RESULTS)/3_place.odb $(S_STAMPS)/cts.sha
	$(S_ORFS) do-cts

spares-grt: $(S_RESULTS)/5_1_grt.odb
spares-route: $(S_RESULTS)/5_3_fillcell.odb

$(S_RESULTS)/5_1_grt.odb: $(S_RESULTS)/4_cts.odb $(S_STAMPS)/grt.sha
	$(S_ORFS) do-5_1_grt

$(S_RESULTS)/5_3_fillcell.odb: $(S_RESULTS)/5_1_grt.odb
	$(S_ORFS) do-5_2_route do-5_3_fillcell

# The last setup and hold misses, repaired on the routed database under the
# grade's constraints, with hold to the flow's margin
S_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' spares/config.mk)
spares-eco: $(S_RESULTS)/5_route.odb

$(S_RESULTS)/5_route.odb: $(S_RESULTS)/5_3_fillcell.odb $(S_STAMPS)/eco.sha
	mkdir -p $(S_REPORTS)
	$(call s_eco_run,$<,$@) > $(S_REPORTS)/eco.log 2>&1 || { tail -20 $(S_REPORTS)/eco.log; exit 1; }
	@grep "^ECO" $(S_REPORTS)/eco.log
	@touch $@
	cp $(S_RESULTS)/5_1_grt.sdc $(S_RESULTS)/5_route.sdc

spares-final: $(S_RESULTS)/6_final.gds

$(S_RESULTS)/6_final.odb: $(S_RESULTS)/5_route.odb
	$(S_ORFS) do-finish

$(S_RESULTS)/6_final.gds: $(S_RESULTS)/6_final.odb
	$(S_ORFS) do-gds

$(S_RESULTS)/6_final.v $(S_RESULTS)/6_final.spef: $(S_RESULTS)/6_final.odb

endif

# Checks of the placed grade
# The floorplan check holds the placed design and the grade's settings to
# the floorplan and scan plan; its bad input puts signals on M9.
.PHONY: spares-check-floorplan spares-check-floorplan-bad spares-equivalence spares-equivalence-final
s_check_floorplan = LEF_FILES="$(TECH_LEF) $(LEFS)" PLACED_DEF=$(S_RESULTS)/3_place.def \
  FLOW_CONFIG=$(1) OUTLINE=$(OUTLINE) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

spares-check-floorplan: $(S_RESULTS)/3_place.def
	$(call s_check_floorplan,spares/config.mk)

spares-check-floorplan-bad: $(S_RESULTS)/3_place.def
	! $(call s_check_floorplan,tests/cases/config_signal_m9.mk)

# Equivalence of the netlist after global placement, and of the routed
# netlist, with the grade's RTL
spares-equivalence spares-equivalence-final: private RTL_FILES = $(S_RTL_FILES)
spares-equivalence spares-equivalence-final: private SYNTH_DIR = $(S_SYNTH_DIR)
spares-equivalence spares-equivalence-final: private EQ_DIR = $(realpath $(S_DIR))/equivalence

spares-equivalence: $(S_RESULTS)/3_place.odb
	$(call equivalence_run,$(S_RESULTS)/3_5_place_dp.odb)

spares-equivalence-final: $(S_RESULTS)/6_final.odb
	$(call equivalence_run,$<)

# Spare clusters against the plan, on the placed and on the routed base. The
# bad inputs take out the first cluster of the hub's first pin channel, and
# tie the output of spare_c00_inv0 into the logic.
S_SPARE_BAD := $(S_DIR)/spare_bad
S_SPARE_REPORT = $(S_REPORTS)/spare_check_$(subst spares-check-,,$@)
s_spare_check = ODB_FILE=$(1) REPORT=$(2) $(call pnr_script,scripts/spare_check.tcl) > $(basename $(2)).log 2>&1
s_spare_bad = BAD=$(1) ODB_FILE=$(S_RESULTS)/3_place.odb OUT_ODB=$(2) \
  $(call pnr_script,tests/cases/spare_bad.tcl) > $(S_SPARE_BAD)/$(1)_plant.log 2>&1 \
  || { tail -5 $(S_SPARE_BAD)/$(1)_plant.log; exit 1; }

.PHONY: spares-check-placed spares-check-routed spares-check-bad spares-fault-cluster-removed spares-fault-output-connected
spares-check-placed: $(S_RESULTS)/3_place.odb
spares-check-routed: $(S_RESULTS)/6_final.odb
spares-check-placed spares-check-routed: scripts/spare_check.tcl spares/plan.tcl
	@mkdir -p $(S_REPORTS)
	@rm -f $(S_SPARE_REPORT).txt
	@$(call s_spare_check,$(filter %.odb,$^),$(S_SPARE_REPORT).txt) || \
	  { cat $(S_SPARE_REPORT).txt 2>/dev/null || tail -20 $(S_SPARE_REPORT).log; exit 1; }
	@cat $(S_SPARE_REPORT).txt
	@tail -1 $(S_SPARE_REPORT).txt | grep -qx "SPARE CHECK PASS"

spares-check-bad: $(S_RESULTS)/3_place.odb scripts/spare_check.tcl tests/cases/spare_bad.tcl
	@mkdir -p $(S_SPARE_BAD)
	@rm -f $(S_SPARE_BAD)/cluster_removed.txt $(S_SPARE_BAD)/output_connected.txt
	@$(call s_spare_bad,cluster_removed,$(S_SPARE_BAD)/cluster_removed.odb)
	@! $(call s_spare_check,$(S_SPARE_BAD)/cluster_removed.odb,$(S_SPARE_BAD)/cluster_removed.txt)
	@grep "^clusters: [0-9]* clusters, fewer than the plan's" $(S_SPARE_BAD)/cluster_removed.txt
	@echo "spares-check-bad: the check fails on the removed cluster, as it must"
	@$(call s_spare_bad,output_connected,$(S_SPARE_BAD)/output_connected.odb)
	@! $(call s_spare_check,$(S_SPARE_BAD)/output_connected.odb,$(S_SPARE_BAD)/output_connected.txt)
	@grep "^open outputs: spare_c00_inv0/Y is on " $(S_SPARE_BAD)/output_connected.txt
	@echo "spares-check-bad: the check fails on the spare output tied into the logic, as it must"

# Faults for sign-off: the same bad inputs planted in the placed base itself
spares-fault-cluster-removed spares-fault-output-connected: $(S_RESULTS)/3_place.odb
	@mkdir -p $(S_SPARE_BAD)
	@$(call s_spare_bad,$(subst -,_,$(subst spares-fault-,,$@)),$(S_SPARE_BAD)/fault.odb)
	mv $(S_SPARE_BAD)/fault.odb $(S_RESULTS)/3_place.odb

# Endpoints of the routed base by setup slack class at SS, over the design and
# by cluster area
.PHONY: spares-slack-classes
spares-slack-classes: $(S_RESULTS)/6_final.odb scripts/slack_classes.tcl spares/plan.tcl $(S_SDC_FILES)
	@mkdir -p $(S_REPORTS)
	@SCAN_FREE=0 ODB_FILE=$< SDC_FILE=$(S_FUNC_SDC) SPEF_FILE=$(S_RESULTS)/6_final.spef CORNER=SS \
	  CORNER_LIBS="$(call corner_libs,SS)" REPORT=$(S_REPORTS)/slack_classes.txt \
	  $(call pnr_script,scripts/slack_classes.tcl) > $(S_REPORTS)/slack_classes.log 2>&1 \
	  || { tail -20 $(S_REPORTS)/slack_classes.log; exit 1; }
	@cat $(S_REPORTS)/slack_classes.txt

# Metal-only rehearsal on a scratch copy of the routed base, not released:
# two spare inverters of one cluster wired as a pair into a net with setup
# slack, the changed nets routed alone, and sign-off's frozen, equiv and rtl
# checks on the copy
R_VARIANT := rehearsal
R_DIR := $(S_DIR)/rehearsal
R_RESULTS := $(R_DIR)/results/asap7/cancan_sde/$(R_VARIANT)
R_REPORTS := $(R_DIR)/reports/asap7/cancan_sde/$(R_VARIANT)

.PHONY: spares-rehearsal spares-rehearsal-signoff
ifndef LAYOUT_AS_BUILT
spares-rehearsal: $(R_RESULTS)/6_final.gds

$(R_RESULTS)/6_1_fill.odb: $(S_RESULTS)/6_final.odb $(S_RESULTS)/6_final.spef spares/rehearsal.tcl flow/route.tcl $(S_FUNC_SDC)
	mkdir -p $(R_RESULTS) $(R_REPORTS)
	$(call s_rehearsal_run,$(R_RESULTS)/6_1_fill.new.odb) > $(R_REPORTS)/rehearsal.log 2>&1 \
	  || { grep "^REHEARSAL" $(R_REPORTS)/rehearsal.log; tail -20 $(R_REPORTS)/rehearsal.log; exit 1; }
	@grep "^REHEARSAL" $(R_REPORTS)/rehearsal.log
	cp $(S_RESULTS)/6_final.sdc $(R_RESULTS)/6_1_fill.sdc
	mv $(R_RESULTS)/6_1_fill.new.odb $@

$(R_RESULTS)/6_final.odb: $(R_RESULTS)/6_1_fill.odb
	$(R_ORFS) do-6_report
	cp $(R_RESULTS)/6_1_fill.sdc $(R_RESULTS)/6_final.sdc

$(R_RESULTS)/6_final.gds: $(R_RESULTS)/6_final.odb
	$(R_ORFS) do-gds

$(R_RESULTS)/6_final.def $(R_RESULTS)/6_final.spef: $(R_RESULTS)/6_final.odb
endif

spares-rehearsal-signoff: $(R_RESULTS)/6_final.def $(R_RESULTS)/6_final.gds
	signoff run signoff/cancan_sde_1200_spares_rehearsal.toml --only frozen,equiv,rtl -j 4 --out build/signoff_rehearsal

# Threshold flavors of the final layout: SLVT at most 32% of the cells. The
# bad input renames 40% of the cells to SLVT.
.PHONY: spares-vt-share spares-vt-share-bad
spares-vt-share: $(S_RESULTS)/6_final.def grade/vt_share.py
	@python3 grade/vt_share.py $<

spares-vt-share-bad: $(S_RESULTS)/6_final.def grade/vt_share.py
	@mkdir -p $(S_DIR)/vt_bad
	@python3 tests/cases/swap_to_slvt.py $< $(S_DIR)/vt_bad/6_final.def 0.40
	@! python3 grade/vt_share.py $(S_DIR)/vt_bad/6_final.def > $(S_DIR)/vt_bad/vt_share.log
	@cat $(S_DIR)/vt_bad/vt_share.log
	@grep -q "^VT SHARE FAIL: SLVT 4[0-9.]*% of cells" $(S_DIR)/vt_bad/vt_share.log
	@echo "spares-vt-share-bad: the count fails on the renamed cells, as it must"

# Stall and broadcast slack, with LLRCFG and its lane copies among the
# sources. The bad input holds a multicycle path from LLRCFG.
S_STALL_SOURCES := llr_shift {*llrcfg_shift* *shift_copy*}
S_STALL_BAD := $(S_DIR)/stall_slack_bad

.PHONY: spares-stall-slack-placed spares-stall-slack spares-stall-slack-bad
spares-stall-slack-placed: $(S_RESULTS)/3_place.odb
	@mkdir -p $(S_REPORTS)
	@EXTRA_SOURCES='$(S_STALL_SOURCES)' \
	  $(call stall_slack_run,$<,$(S_RESULTS)/3_place.sdc,$(S_REPORTS)/stall_slack.txt) \
	  > $(S_REPORTS)/stall_slack.log 2>&1 || { tail -5 $(S_REPORTS)/stall_slack.log; exit 1; }
	@cat $(S_REPORTS)/stall_slack.txt

spares-stall-slack: $(S_RESULTS)/6_final.odb
	@mkdir -p $(S_REPORTS)
	@EXTRA_SOURCES='$(S_STALL_SOURCES)' SPEF_FILE=$(S_RESULTS)/6_final.spef \
	  $(call stall_slack_run,$<,$(S_RESULTS)/6_final.sdc,$(S_REPORTS)/stall_slack_final.txt) \
	  > $(S_REPORTS)/stall_slack_final.log 2>&1 || { tail -5 $(S_REPORTS)/stall_slack_final.log; exit 1; }
	@cat $(S_REPORTS)/stall_slack_final.txt

spares-stall-slack-bad: $(S_RESULTS)/3_place.odb
	@mkdir -p $(S_STALL_BAD)
	@cat $(S_RESULTS)/3_place.sdc tests/cases/stall_multicycle_llrcfg.sdc > $(S_STALL_BAD)/constraints.sdc
	@! EXTRA_SOURCES='$(S_STALL_SOURCES)' \
	  $(call stall_slack_run,$<,$(S_STALL_BAD)/constraints.sdc,$(S_STALL_BAD)/stall_slack.txt) \
	  > $(S_STALL_BAD)/stall_slack.log 2>&1
	@grep -q "the constraints hold multicycle paths" $(S_STALL_BAD)/stall_slack.log
	@grep "refused: set_multicycle_path.*llrcfg" $(S_STALL_BAD)/stall_slack.txt
	@echo "spares-stall-slack-bad: the script refuses the multicycle path from LLRCFG, as it must"

# Clock skew and timing of the final layout, each corner in a session of its own
.PHONY: spares-skew spares-timing
spares-skew: $(foreach corner,$(CORNER_NAMES),$(S_REPORTS)/skew_$(corner).txt)
	@cat $^

$(S_REPORTS)/skew_%.txt: $(S_RESULTS)/6_final.odb scripts/skew.tcl
	ODB_FILE=$< SDC_FILE=$(S_FUNC_SDC) SPEF_FILE=$(S_RESULTS)/6_final.spef CORNER=$* \
	  CORNER_LIBS="$(call corner_libs,$*)" REPORT=$@ \
	  $(call pnr_script,scripts/skew.tcl) > $(S_REPORTS)/skew_$*.log 2>&1 || { cat $@; exit 1; }

S_MODE_SDC = $(if $(filter func,$(1)),$(S_FUNC_SDC),$(S_SHIFT_SDC))
spares-timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),$(S_REPORTS)/timing_$(mode)_$(corner).txt))
	@head -qn 2 $^

$(S_REPORTS)/timing_%.txt: $(S_RESULTS)/6_final.odb scripts/timing.tcl $(S_SDC_FILES)
	ODB_FILE=$< SDC_FILE=$(call S_MODE_SDC,$(word 1,$(subst _, ,$*))) SPEF_FILE=$(S_RESULTS)/6_final.spef \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  CORNER_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*)))" REPORT=$@ \
	  $(call pnr_script,scripts/timing.tcl) > $(S_REPORTS)/timing_$*.log 2>&1

# Hold buffers of the final layout by the kind of path they serve
.PHONY: spares-hold-buffers
spares-hold-buffers: $(S_RESULTS)/6_final.odb
	ODB_FILE=$< $(call pnr_script,scripts/hold_buffers.tcl)

# Hand-off views of release 2.0
# Written from the grade's final database as release 1.0's are from its own,
# each Liberty model in a session with its corner alone.
S_VIEWS := $(S_DIR)/views
S_VIEW_FILES := $(addprefix $(S_VIEWS)/cancan_sde,.gds .v .spef .lef $(MODES:%=_%.sdc) $(CORNER_NAMES:%=_%.lib))
s_view_run = SCAN_FREE=0 WIRES_FIRST=1 ODB_FILE=$(S_RESULTS)/6_final.odb SPEF_FILE=$(S_RESULTS)/6_final.spef OUT=$@ \
  $(1) $(call pnr_script,scripts/views.tcl) > $(S_REPORTS)/views_$(@F).log 2>&1 || { tail -5 $(S_REPORTS)/views_$(@F).log; exit 1; }

.PHONY: spares-views spares-views-check spares-lef-check spares-lef-pins spares-lef-pins-bad
spares-views: $(S_VIEW_FILES)

ifndef LAYOUT_AS_BUILT
$(S_VIEWS)/cancan_sde.gds $(S_VIEWS)/cancan_sde.v $(S_VIEWS)/cancan_sde.spef: $(S_VIEWS)/cancan_sde.%: $(S_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(S_VIEWS)/cancan_sde.lef: $(S_RESULTS)/6_final.odb scripts/views.tcl
	mkdir -p $(@D) $(S_REPORTS)
	$(call s_view_run,VIEW=.lef CORNER_LIBS="$(SLOW_LIBS)")

$(S_VIEWS)/cancan_sde_%.sdc: $(S_RESULTS)/6_final.odb scripts/views.tcl $(S_SDC_FILES)
	mkdir -p $(@D) $(S_REPORTS)
	$(call s_view_run,VIEW=.sdc SDC_FILE=$(call S_MODE_SDC,$*) CORNER_LIBS="$(SLOW_LIBS)")

$(S_VIEWS)/cancan_sde_%.lib: $(S_RESULTS)/6_final.odb scripts/views.tcl $(S_SDC_FILES)
	mkdir -p $(@D) $(S_REPORTS)
	$(call s_view_run,VIEW=.lib SDC_FILE=$(S_FUNC_SDC) CORNER=$* CORNER_LIBS="$(call corner_libs,$*)")
endif

# Each Liberty model against flat timing of the grade's layout, the LEF
# against the pin sides, and the LEF's pins, signal and supply, against
# release 1.0's. The bad case moves in_tvalid by one M5 track.
s_liberty_check = MODEL=$(1) REPORT=$(2) SCAN_FREE=0 ODB_FILE=$(S_RESULTS)/6_final.odb SDC_FILE=$(S_FUNC_SDC) \
  SPEF_FILE=$(S_RESULTS)/6_final.spef CORNER=$(3) CORNER_LIBS="$(call corner_libs,$(3))" \
  $(call pnr_script,scripts/liberty_check.tcl) > $(basename $(2)).log 2>&1

spares-views-check: $(CORNER_NAMES:%=$(S_REPORTS)/liberty_check_%.txt)
	@grep -h "LIBERTY CHECK" $^

$(S_REPORTS)/liberty_check_%.txt: $(S_VIEWS)/cancan_sde_%.lib scripts/liberty_check.tcl $(S_SDC_FILES)
	@mkdir -p $(@D)
	@$(call s_liberty_check,$<,$@,$*) || { tail -20 $(basename $@).log; exit 1; }

spares-lef-check: $(S_VIEWS)/cancan_sde.lef scripts/lef_check.py
	@$(call lef_check,$<)

spares-lef-pins: $(S_VIEWS)/cancan_sde.lef $(VIEWS)/cancan_sde.lef eco/lef_pins_equal.py
	@python3 eco/lef_pins_equal.py $(VIEWS)/cancan_sde.lef $<

spares-lef-pins-bad: $(S_VIEWS)/cancan_sde.lef $(VIEWS)/cancan_sde.lef eco/lef_pins_equal.py
	@mkdir -p $(S_DIR)/views_bad
	@python3 tests/cases/shift_lef_pin_track.py $< $(S_DIR)/views_bad/cancan_sde.lef in_tvalid
	@! python3 eco/lef_pins_equal.py $(VIEWS)/cancan_sde.lef $(S_DIR)/views_bad/cancan_sde.lef > $(S_DIR)/views_bad/lef_pins.log
	@cat $(S_DIR)/views_bad/lef_pins.log
	@test "$$(grep -c "^FAIL" $(S_DIR)/views_bad/lef_pins.log)" -eq 1
	@grep -q "^FAIL in_tvalid:" $(S_DIR)/views_bad/lef_pins.log
	@echo "spares-lef-pins-bad: the comparison fails on the pin one track off, as it must"

# Own simulations on the grade's netlist and RTL: scan shift through every
# chain, the four-state reset check, and the sustained stall run on the
# release 1.1 testbench
.PHONY: spares-scan-shift spares-xcheck spares-xcheck-rtl spares-xcheck-netlist spares-fault-cut-scan-link spares-stall-run
S_SIM_ARGS = LAYOUT_AS_BUILT=1 FINAL_NETLIST=$(S_RESULTS)/6_final.v SIM_DIR=$(S_DIR)/sim

spares-scan-shift: $(S_RESULTS)/6_final.v
	@$(MAKE) --no-print-directory scan-shift $(S_SIM_ARGS)

spares-xcheck: spares-xcheck-rtl spares-xcheck-netlist

spares-xcheck-rtl: $(S_SRC)/applied
	@$(MAKE) --no-print-directory xcheck-rtl $(S_SIM_ARGS) RTL_FILES="$(S_RTL_FILES)"

spares-xcheck-netlist: $(S_RESULTS)/6_final.v
	@$(MAKE) --no-print-directory xcheck-netlist $(S_SIM_ARGS)

spares-fault-cut-scan-link:
	python3 tests/cases/cut_scan_link.py $(S_RESULTS)/6_final.v $(S_RESULTS)/6_final.v --lef $(LEFS)

spares-stall-run: $(S_SRC)/applied
	@$(MAKE) --no-print-directory stall-run $(S_SIM_ARGS) RTL_FILES="$(S_RTL_FILES)" \
	  BENCH_FILES="$(S_SRC)/tb/cancan_sde_model.sv $(S_SRC)/tb/cancan_sde_tb.sv"

# Pictures of the base: the routed layout, and the macros with the spare
# clusters alone, without wires
s_picture = DEF_FILE=$< LEF_FILES="$(KIT_LEF)/asap7_tech_1x_201209.lef $(LEFS)" IMAGE_FILE=$@ $(1) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

runs/cancan_sde_1200_spares_routed.png: $(S_RESULTS)/6_final.def scripts/picture.tcl
	$(call s_picture)

runs/cancan_sde_1200_spares_clusters.png: $(S_RESULTS)/6_final.def scripts/picture.tcl
	$(call s_picture,HIGHLIGHT="spare_*" HIGHLIGHT_WIRES=0)

ifndef LAYOUT_AS_BUILT
$(S_RESULTS)/6_final.def: $(S_RESULTS)/6_final.odb
endif
