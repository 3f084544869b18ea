# cancan_sde: synthesis and the physical flow

include tools/tools.mk

FLOW_DIR := $(CURDIR)/build/flow
RESULTS := $(FLOW_DIR)/results/asap7/cancan_sde/base
REPORTS := $(FLOW_DIR)/reports/asap7/cancan_sde/base
STAMPS := $(FLOW_DIR)/stamps

FUNC_SDC := constraints/cancan_sde_func.sdc
SDC_FILES := constraints/cancan_sde_common.sdc $(FUNC_SDC) constraints/cancan_sde_shift.sdc

DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
export RTL_FILES

SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/cancan_sde.v
OUTLINE := flow/outline.mk
LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_64x256.lef

FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := flow/config.mk flow/pins.tcl flow/scan_stitch.tcl
CTS_INPUTS := flow/config.mk flow/cts.tcl flow/cts_finish.tcl flow/scan_restitch.tcl
GRT_INPUTS := flow/config.mk flow/route.tcl
ECO_INPUTS := flow/eco.tcl flow/route.tcl $(SDC_FILES)

.PHONY: synth floorplan place cts grt route eco eco-bad final skew timing views equivalence equivalence-final outline stall-slack stall-slack-final stall-slack-bad check-floorplan check-floorplan-bad hold-buffers hold-buffers-bad picture FORCE
.DELETE_ON_ERROR:

# Content stamps
# A stamp lists the hashes of a stage's inputs and is rewritten only when
# one of them changes, so a rerun skips every stage whose inputs kept their
# content, whatever their dates. Paths are kept relative to the checkout, so
# that a copy of the checkout and its build folder counts as up to date.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(STAGE_INPUTS))" || { echo "no inputs for stage $*"; exit 1; }
	@sha256sum $(STAGE_INPUTS) | sed 's| $(CURDIR)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sha: STAGE_INPUTS = $(RTL_FILES) $(SDC_FILES) $(SYNTH_INPUTS)
$(STAMPS)/floorplan.sha: STAGE_INPUTS = $(SYNTH_NETLIST) $(OUTLINE) $(SDC_FILES) $(FLOORPLAN_INPUTS)
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST)
$(STAMPS)/place.sha: STAGE_INPUTS = $(PLACE_INPUTS)
$(STAMPS)/cts.sha: STAGE_INPUTS = $(CTS_INPUTS)
$(STAMPS)/grt.sha: STAGE_INPUTS = $(GRT_INPUTS)
$(STAMPS)/eco.sha: STAGE_INPUTS = $(ECO_INPUTS)

# Stages
# With LAYOUT_AS_BUILT set, no stage has a rule: the checks below then take
# the layout as it stands and fail on a missing file rather than rebuild it.
# Sign-off plants its faults in a copy that holds only the files a check
# reads, so their commands run this way.
ifndef LAYOUT_AS_BUILT

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files: $(DESIGN_JSON) is missing"; exit 1; }
	rm -rf $(SYNTH_DIR).new
	mkdir -p $(SYNTH_DIR).new
	@echo "synthesis of $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	@$(call synth_run,$(SYNTH_DIR).new)
	rm -rf $(SYNTH_DIR)
	mv $(SYNTH_DIR).new $(SYNTH_DIR)

# The committed outline came from the first synthesis. This shows what the
# current netlist would give, for comparison.
outline: $(SYNTH_NETLIST) scripts/outline.py
	python3 scripts/outline.py $(SYNTH_NETLIST) $(LEFS)

# Floorplan
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FUNC_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement
# Global and detailed placement, then setup and hold repair at both corners.
place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

# Clock tree
# The trunk and the hooks around the tree builder are in flow/cts.tcl and
# flow/cts_finish.tcl. Repair after the tree runs in the second one.
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

# Routing
# Global routing with repair, then detailed routing and fill. Changes are
# judged at global routing; the detailed router takes most of the time.
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# ECO
# The last setup and hold misses are repaired on the routed database, on
# extracted wires, in one round, and only the nets that the repair changed
# are routed again. A clean design passes through unchanged, and one that
# still misses after the round stops the flow.
eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	$(call eco_run,$<,$@) > $(REPORTS)/eco.log 2>&1 || { tail -20 $(REPORTS)/eco.log; exit 1; }
	@grep "^ECO" $(REPORTS)/eco.log
	@touch $@
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

# The same stage under an output budget that no repair can meet must fail.
ECO_BAD := $(FLOW_DIR)/eco_bad
eco-bad: private FUNC_SDC = $(ECO_BAD)/constraints.sdc
eco-bad: private REPORTS = $(ECO_BAD)
eco-bad: $(RESULTS)/5_3_fillcell.odb
	@rm -rf $(ECO_BAD)
	@mkdir -p $(ECO_BAD)
	@printf '%s\n' "source $(CURDIR)/constraints/cancan_sde_func.sdc" \
	  "set_output_delay -clock clk -max 900 [get_ports out_tvalid]" > $(ECO_BAD)/constraints.sdc
	@! $(call eco_run,$<,$(ECO_BAD)/5_route.odb) > $(ECO_BAD)/eco.log 2>&1
	@grep "^ECO" $(ECO_BAD)/eco.log
	@grep -q "^ECO failed" $(ECO_BAD)/eco.log
	@test ! -f $(ECO_BAD)/5_route.odb
	@echo "eco-bad: the stage stops on the missed budget, as it must"

# Final database, parasitics, netlist and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

endif

# Clock skew and slack of the final layout, each corner in a session of its
# own, on the final report's extraction
SLOW_LIBS := $(call corner_libs,SS)
MODES := func shift
CORNER_NAMES := SS FF

skew: $(foreach corner,$(CORNER_NAMES),$(REPORTS)/skew_$(corner).txt)
	@cat $^

$(REPORTS)/skew_%.txt: $(RESULTS)/6_final.odb scripts/skew.tcl
	ODB_FILE=$< SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(RESULTS)/6_final.spef CORNER=$* \
	  CORNER_LIBS="$(call corner_libs,$*)" REPORT=$@ \
	  $(call pnr_script,scripts/skew.tcl) > $(REPORTS)/skew_$*.log 2>&1 || { cat $@; exit 1; }

timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),$(REPORTS)/timing_$(mode)_$(corner).txt))
	@head -qn 2 $^

$(REPORTS)/timing_%.txt: $(RESULTS)/6_final.odb scripts/timing.tcl $(SDC_FILES)
	ODB_FILE=$< SDC_FILE=constraints/cancan_sde_$(word 1,$(subst _, ,$*)).sdc SPEF_FILE=$(RESULTS)/6_final.spef \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  CORNER_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*)))" REPORT=$@ \
	  $(call pnr_script,scripts/timing.tcl) > $(REPORTS)/timing_$*.log 2>&1

# Hand-off views
# GDS, netlist and SPEF of the final layout, its LEF abstract, an SDC for each
# mode, and one Liberty model for each corner, each written in a session with
# that corner alone. SCAN_FREE=0 gives the sign-off form of the func SDC.
VIEWS := $(FLOW_DIR)/views
VIEW_FILES := $(addprefix $(VIEWS)/cancan_sde,.gds .v .spef .lef $(MODES:%=_%.sdc) $(CORNER_NAMES:%=_%.lib))
view_run = SCAN_FREE=0 ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef OUT=$@ \
  $(1) $(call pnr_script,scripts/views.tcl) > $(REPORTS)/views_$(@F).log 2>&1 || { tail -5 $(REPORTS)/views_$(@F).log; exit 1; }

ifndef LAYOUT_AS_BUILT
views: $(VIEW_FILES)

$(VIEWS)/cancan_sde.gds $(VIEWS)/cancan_sde.v $(VIEWS)/cancan_sde.spef: $(VIEWS)/cancan_sde.%: $(RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

$(VIEWS)/cancan_sde.lef: $(RESULTS)/6_final.odb scripts/views.tcl
	mkdir -p $(@D) $(REPORTS)
	$(call view_run,VIEW=.lef CORNER_LIBS="$(SLOW_LIBS)")

$(VIEWS)/cancan_sde_%.sdc: $(RESULTS)/6_final.odb scripts/views.tcl $(SDC_FILES)
	mkdir -p $(@D) $(REPORTS)
	$(call view_run,VIEW=.sdc SDC_FILE=constraints/cancan_sde_$*.sdc CORNER_LIBS="$(SLOW_LIBS)")

$(VIEWS)/cancan_sde_%.lib: $(RESULTS)/6_final.odb scripts/views.tcl $(SDC_FILES)
	mkdir -p $(@D) $(REPORTS)
	$(call view_run,VIEW=.lib SDC_FILE=$(FUNC_SDC) CORNER=$* CORNER_LIBS="$(call corner_libs,$*)")

endif

# Checks of the views
# Each Liberty model against flat timing of the final layout at its corner,
# and the LEF abstract against the pin sides of the floorplan. The bad cases
# shift one arc of the SS model by 20 ps and move in_tvalid to the west edge,
# and each must fail on exactly that.
.PHONY: views-check views-check-bad lef-check lef-check-bad
VIEWS_BAD := $(FLOW_DIR)/views_bad
liberty_check = MODEL=$(1) REPORT=$(2) SCAN_FREE=0 ODB_FILE=$(RESULTS)/6_final.odb SDC_FILE=$(FUNC_SDC) \
  SPEF_FILE=$(RESULTS)/6_final.spef CORNER=$(3) CORNER_LIBS="$(call corner_libs,$(3))" \
  $(call pnr_script,scripts/liberty_check.tcl) > $(basename $(2)).log 2>&1
lef_check = python3 scripts/lef_check.py $(1) flow/pins.tcl flow/config.mk

views-check: $(CORNER_NAMES:%=$(REPORTS)/liberty_check_%.txt)
	@grep -h "LIBERTY CHECK" $^

$(REPORTS)/liberty_check_%.txt: $(VIEWS)/cancan_sde_%.lib scripts/liberty_check.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@$(call liberty_check,$<,$@,$*) || { tail -20 $(basename $@).log; exit 1; }

views-check-bad: $(VIEWS)/cancan_sde_SS.lib
	@mkdir -p $(VIEWS_BAD)
	@python3 tests/cases/shift_liberty_arc.py $< $(VIEWS_BAD)/cancan_sde_SS.lib hready setup_rising
	@! $(call liberty_check,$(VIEWS_BAD)/cancan_sde_SS.lib,$(VIEWS_BAD)/liberty_check.txt,SS)
	@grep -E "  FAIL" $(VIEWS_BAD)/liberty_check.txt
	@test $$(grep -cE "^setup_rising +hclk +hready +(rise|fall) .*  FAIL" $(VIEWS_BAD)/liberty_check.txt) -eq 2
	@test $$(grep -cE "  FAIL" $(VIEWS_BAD)/liberty_check.txt) -eq 2
	@echo "views-check-bad: the check fails on the shifted hready setup arc alone, as it must"

lef-check: $(VIEWS)/cancan_sde.lef scripts/lef_check.py
	@$(call lef_check,$<)

lef-check-bad: $(VIEWS)/cancan_sde.lef scripts/lef_check.py
	@mkdir -p $(VIEWS_BAD)
	@python3 tests/cases/move_lef_pin.py $< $(VIEWS_BAD)/cancan_sde.lef in_tvalid
	@! $(call lef_check,$(VIEWS_BAD)/cancan_sde.lef) > $(VIEWS_BAD)/lef_check.log
	@cat $(VIEWS_BAD)/lef_check.log
	@test "$$(grep "^FAIL" $(VIEWS_BAD)/lef_check.log)" = "FAIL in_tvalid: M4 on the left edge, wanted M5 on the top"
	@echo "lef-check-bad: the check fails on the moved pin alone, as it must"

# Planted faults
# Sign-off plants each fault in a copy of the checkout and its build, and
# these damage a built file in place there.
.PHONY: fault-cut-scan-link
fault-cut-scan-link:
	python3 tests/cases/cut_scan_link.py $(RESULTS)/6_final.v $(RESULTS)/6_final.v --lef $(LEFS)

# DEF copies for the open tools and sign-off's early check
ifndef LAYOUT_AS_BUILT
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(call pnr_script,$(FLOW_HOME)/scripts/write_def.tcl) > $@.log 2>&1
endif

# Layout pictures of the placed and the routed design
picture: runs/cancan_sde_placed.png runs/cancan_sde_routed.png

runs/cancan_sde_placed.png: $(RESULTS)/3_place.def scripts/picture.tcl
	DEF_FILE=$< LEF_FILES="$(KIT_LEF)/asap7_tech_1x_201209.lef $(LEFS)" IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

runs/cancan_sde_routed.png: $(RESULTS)/6_final.def scripts/picture.tcl
	DEF_FILE=$< LEF_FILES="$(KIT_LEF)/asap7_tech_1x_201209.lef $(LEFS)" IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

# Checks of the placed design
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
check_floorplan = LEF_FILES="$(TECH_LEF) $(LEFS)" PLACED_DEF=$(RESULTS)/3_place.def \
  FLOW_CONFIG=$(1) OUTLINE=$(OUTLINE) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(RESULTS)/3_place.def
	$(call check_floorplan,flow/config.mk)

# The same check on settings that put signals on M9 must fail.
check-floorplan-bad: $(RESULTS)/3_place.def
	! $(call check_floorplan,tests/cases/config_signal_m9.mk)

# Hold buffers by the kind of path they serve, on any layout given as
# ODB_FILE, the clock tree stage's by default
ODB_FILE ?= $(RESULTS)/4_cts.odb

hold-buffers:
	ODB_FILE=$(ODB_FILE) $(call pnr_script,scripts/hold_buffers.tcl)

# The floorplan holds no hold buffers, so the count must fail there.
hold-buffers-bad:
	! ODB_FILE=$(RESULTS)/2_floorplan.odb $(call pnr_script,scripts/hold_buffers.tcl)

stall-slack: $(RESULTS)/3_place.odb
	@mkdir -p $(REPORTS)
	@$(call stall_slack_run,$(RESULTS)/3_place.odb) > $(REPORTS)/stall_slack.log 2>&1 || { tail -5 $(REPORTS)/stall_slack.log; exit 1; }
	@cat $(REPORTS)/stall_slack.txt

# On the routed layout, with the final report's extraction
stall-slack-final: $(RESULTS)/6_final.odb
	@mkdir -p $(REPORTS)
	@SPEF_FILE=$(RESULTS)/6_final.spef $(call stall_slack_run,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.sdc,$(REPORTS)/stall_slack_final.txt) \
	  > $(REPORTS)/stall_slack_final.log 2>&1 || { tail -5 $(REPORTS)/stall_slack_final.log; exit 1; }
	@cat $(REPORTS)/stall_slack_final.txt

# The same script must refuse constraints with a multicycle path or a false
# path from run_q.
STALL_BAD := $(FLOW_DIR)/stall_slack_bad
stall-slack-bad: $(RESULTS)/3_place.odb
	@mkdir -p $(STALL_BAD)/multicycle $(STALL_BAD)/false_path
	@cat $(RESULTS)/3_place.sdc tests/cases/stall_multicycle.sdc > $(STALL_BAD)/multicycle/constraints.sdc
	@! $(call stall_slack_run,$(RESULTS)/3_place.odb,$(STALL_BAD)/multicycle/constraints.sdc,$(STALL_BAD)/multicycle/stall_slack.txt) \
	  > $(STALL_BAD)/multicycle/stall_slack.log 2>&1
	@grep -q "the constraints hold multicycle paths" $(STALL_BAD)/multicycle/stall_slack.log
	@grep "refused: set_multicycle_path" $(STALL_BAD)/multicycle/stall_slack.txt
	@echo "stall-slack-bad: the script refuses the multicycle path, as it must"
	@cat $(RESULTS)/3_place.sdc tests/cases/stall_false_path.sdc > $(STALL_BAD)/false_path/constraints.sdc
	@! $(call stall_slack_run,$(RESULTS)/3_place.odb,$(STALL_BAD)/false_path/constraints.sdc,$(STALL_BAD)/false_path/stall_slack.txt) \
	  > $(STALL_BAD)/false_path/stall_slack.log 2>&1
	@grep -q "the constraints hold exceptions that cover the sources" $(STALL_BAD)/false_path/stall_slack.log
	@grep "covers 1 source registers.*run_q" $(STALL_BAD)/false_path/stall_slack.txt
	@grep -E "cone endpoints without a setup or hold check: [1-9]" $(STALL_BAD)/false_path/stall_slack.txt
	@echo "stall-slack-bad: the script refuses the false path, as it must"

# Equivalence of the netlist after global placement with the RTL
equivalence: $(RESULTS)/3_place.odb
	$(call equivalence_run,$(RESULTS)/3_3_place_gp.odb)

# and of the final routed netlist
equivalence-final: $(RESULTS)/6_final.odb
	$(call equivalence_run,$<)

include eco/eco1.mk
include grade/grade.mk
include spares/spares.mk
include eco/eco2.mk
include compact/compact.mk
include compact/regions.mk
include compact/reset.mk
include ci.mk
include tools/sim.mk
