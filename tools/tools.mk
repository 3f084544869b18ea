# Tool commands of the flow: gatesyn synthesizes, laypnr places and routes
# through OpenROAD-flow-scripts, eqcheck proves the netlists and Poppy simulates.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow

# The machine is shared with the test runs.
THREADS ?= 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_64x256.lib
VT_FLAVORS := R L SL

# Liberty of one corner (SS or FF) in every flavor, RVT first since the first
# library sets the units, and the macros' typical views last
corner_libs = $(strip $(foreach vt,$(VT_FLAVORS), \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS))

# Synthesis at the slow corner
SYNTH_LIBS := $(call corner_libs,SS)
SYNTH_INPUTS = tools/synth.tcl tools/tools.mk
synth_run = SCAN_FREE=1 RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(THREADS) \
  $(GATESYN) tools/synth.tcl $(1) > $(1)/synth.log 2>&1

# Placement and routing
# The stock flow runs on laypnr with the synthesized netlist in place of its
# own synthesis step.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

# laypnr reads its own databases, and writes DEF for the open tools.
pnr_script = $(LAYPNR) -no_init -exit $(1)

# Own timing scripts in the router
stall_slack_run = ODB_FILE=$(1) SDC_FILE=$(or $(2),$(RESULTS)/3_place.sdc) \
  SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" \
  RC_FILE=$(PLATFORM_DIR)/setRC.tcl REPORT=$(or $(3),$(REPORTS)/stall_slack.txt) \
  $(LAYPNR) -no_init -exit scripts/stall_slack.tcl

# Routed ECO in a session of the router
eco_run = ROUTED_ODB=$(1) ECO_ODB=$(2) SDC_FILE=$(FUNC_SDC) SCAN_FREE=1 \
  SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" \
  RC_FILE=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ROUTE_TCL=flow/route.tcl REPORTS_DIR=$(REPORTS) \
  $(LAYPNR) -no_init -threads $(THREADS) -exit flow/eco.tcl

# Equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below. The netlist
# after global placement carries the stitched scan chains, so scan_en and
# scan_mode are held at 0, which also leaves the scan outputs low as in the
# RTL.
EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
define equivalence_run
rm -rf $(EQ_DIR)
mkdir -p $(EQ_DIR)/in
ODB_FILE=$(1) VERILOG_FILE=$(EQ_DIR)/in/placed.v \
  $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(EQ_DIR)/write_verilog.log 2>&1
$(GATESYN) ref --top cancan_sde $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/placed.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'cancan_sde'" \
  "verilog_design2_top: 'cancan_sde'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(SYNTH_LIBS))]" \
  "mode: replace" \
  "coarse_cells: true" \
  "clock: ['clk', 'hclk']" \
  "control_rule: off" \
  "constants: {scan_en: 0, scan_mode: 0}" \
  "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']" \
  "hints: ['$(realpath $(SYNTH_DIR))/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 3600" \
  "report_json: 'eqcheck.json'" \
  "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
cd $(EQ_DIR) && $(EQCHECK) --config job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)
