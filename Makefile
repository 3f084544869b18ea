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

.PHONY: synth floorplan place cts grt route eco final skew timing views equivalence equivalence-final outline stall-slack stall-slack-final stall-slack-bad check-floorplan check-floorplan-bad hold-buffers hold-buffers-bad picture FORCE
.DELETE_ON_ERROR:

# Content stamps
# A stamp lists the hashes of a stage's inputs and is rewritten only when
# one of them changes, so a rerun skips every stage whose inputs kept their
# content, whatever their dates.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(STAGE_INPUTS))" || { echo "no inputs for stage $*"; exit 1; }
	@sha256sum $(STAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sha: STAGE_INPUTS = $(RTL_FILES) $(SDC_FILES) $(SYNTH_INPUTS)
$(STAMPS)/floorplan.sha: STAGE_INPUTS = $(SYNTH_NETLIST) $(OUTLINE) $(SDC_FILES) $(FLOORPLAN_INPUTS)
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST)
$(STAMPS)/place.sha: STAGE_INPUTS = $(PLACE_INPUTS)
$(STAMPS)/cts.sha: STAGE_INPUTS = $(CTS_INPUTS)
$(STAMPS)/grt.sha: STAGE_INPUTS = $(GRT_INPUTS)
$(STAMPS)/eco.sha: STAGE_INPUTS = $(ECO_INPUTS)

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
# extracted wires, and the design is routed again. A clean design passes
# through unchanged.
eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	$(call eco_run,$<,$@) > $(REPORTS)/eco.log 2>&1 || { tail -20 $(REPORTS)/eco.log; exit 1; }
	@grep "^ECO" $(REPORTS)/eco.log
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

# Final database, parasitics, netlist and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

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
# GDS, netlist, SPEF and SDC of the final layout, its LEF abstract, and one
# Liberty model for each corner, each written in a session with that corner
# alone.
VIEWS := $(FLOW_DIR)/views
VIEW_FILES := $(addprefix $(VIEWS)/cancan_sde,.gds .v .spef .sdc .lef _SS.lib _FF.lib)

views: $(VIEW_FILES)

$(VIEWS)/cancan_sde.gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/cancan_sde.v $(VIEWS)/cancan_sde.spef: $(VIEWS)/cancan_sde.%: $(RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.$* $@

$(VIEWS)/cancan_sde.sdc $(VIEWS)/cancan_sde.lef: $(RESULTS)/6_final.odb scripts/views.tcl $(SDC_FILES)
	mkdir -p $(@D)
	VIEW=$(suffix $@) ODB_FILE=$< SDC_FILE=$(FUNC_SDC) OUT=$@ CORNER_LIBS="$(SLOW_LIBS)" \
	  $(call pnr_script,scripts/views.tcl) > $@.log 2>&1

$(VIEWS)/cancan_sde_%.lib: $(RESULTS)/6_final.odb scripts/views.tcl $(SDC_FILES)
	mkdir -p $(@D)
	VIEW=.lib ODB_FILE=$< SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(RESULTS)/6_final.spef OUT=$@ \
	  CORNER=$* CORNER_LIBS="$(call corner_libs,$*)" \
	  $(call pnr_script,scripts/views.tcl) > $@.log 2>&1

# DEF copies for the open tools and sign-off's early check
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(call pnr_script,$(FLOW_HOME)/scripts/write_def.tcl) > $@.log 2>&1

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
	@$(call stall_slack_run,$(RESULTS)/3_place.odb) > $(REPORTS)/stall_slack.log 2>&1 || { tail -5 $(REPORTS)/stall_slack.log; exit 1; }
	@cat $(REPORTS)/stall_slack.txt

# On the routed layout, with the final report's extraction
stall-slack-final: $(RESULTS)/6_final.odb
	@SPEF_FILE=$(RESULTS)/6_final.spef $(call stall_slack_run,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.sdc,$(REPORTS)/stall_slack_final.txt) \
	  > $(REPORTS)/stall_slack_final.log 2>&1 || { tail -5 $(REPORTS)/stall_slack_final.log; exit 1; }
	@cat $(REPORTS)/stall_slack_final.txt

# The same script on constraints with a multicycle path on run_q must fail.
STALL_BAD := $(FLOW_DIR)/stall_slack_bad
stall-slack-bad: $(RESULTS)/3_place.odb
	@mkdir -p $(STALL_BAD)
	@cat $(RESULTS)/3_place.sdc tests/cases/stall_multicycle.sdc > $(STALL_BAD)/constraints.sdc
	@! $(call stall_slack_run,$(RESULTS)/3_place.odb,$(STALL_BAD)/constraints.sdc,$(STALL_BAD)/stall_slack.txt) > $(STALL_BAD)/stall_slack.log 2>&1
	@grep -q "the constraints hold multicycle paths" $(STALL_BAD)/stall_slack.log
	@grep "set_multicycle_path" $(STALL_BAD)/stall_slack.txt
	@echo "stall-slack-bad: the script refuses the multicycle path, as it must"

# Equivalence of the netlist after global placement with the RTL
equivalence: $(RESULTS)/3_place.odb
	$(call equivalence_run,$(RESULTS)/3_3_place_gp.odb)

# and of the final routed netlist
equivalence-final: $(RESULTS)/6_final.odb
	$(call equivalence_run,$<)

include ci.mk
include tools/sim.mk
