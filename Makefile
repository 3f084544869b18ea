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
PLACE_INPUTS := flow/config.mk flow/pins.tcl

.PHONY: synth floorplan place equivalence outline stall-slack check-floorplan check-floorplan-bad picture FORCE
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

# DEF copies for the open tools and sign-off's early check
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(call pnr_script,$(FLOW_HOME)/scripts/write_def.tcl) > $@.log 2>&1

# Layout picture of the placed design
picture: runs/cancan_sde_placed.png

runs/cancan_sde_placed.png: $(RESULTS)/3_place.def scripts/picture.tcl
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

stall-slack: $(RESULTS)/3_place.odb
	@$(call stall_slack_run,$(RESULTS)/3_place.odb) > $(REPORTS)/stall_slack.log 2>&1 || { tail -5 $(REPORTS)/stall_slack.log; exit 1; }
	@cat $(REPORTS)/stall_slack.txt

# Equivalence of the netlist after global placement with the RTL
equivalence: $(RESULTS)/3_place.odb
	$(call equivalence_run,$(RESULTS)/3_3_place_gp.odb)
