# Tool commands of the 1.2 GHz grade: gatesyn synthesizes release 1.1's RTL
# at 833 ps with its own script (release 1.0's at high effort), and laypnr runs the stock
# flow on the grade's own settings, in the grade's build folder.

# The grade's layout of record was built at seven threads; runs repeat exactly
# only at a fixed count.
G_THREADS ?= 7
G_SYNTH_SCRIPT ?= tools/synth_1200.tcl

g_synth_run = SCAN_FREE=1 RTL_FILES="$(G_RTL_FILES)" SDC_FILE=$(G_FUNC_SDC) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(G_THREADS) \
  $(GATESYN) $(G_SYNTH_SCRIPT) $(1) > $(1)/synth.log 2>&1

G_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/grade/config.mk WORK_HOME=$(G_FLOW_DIR) FLOW_VARIANT=$(G_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(G_THREADS) RTL_FILES="$(G_RTL_FILES)" \
  SYNTH_NETLIST_FILES=$(G_SYNTH_NETLIST)

# Routed ECO of the grade: release 1.0's script on the grade's constraints
g_eco_run = ROUTED_ODB=$(1) ECO_ODB=$(2) SDC_FILE=$(G_FUNC_SDC) SCAN_FREE=1 \
  SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" \
  RC_FILE=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ROUTE_TCL=flow/route.tcl REPORTS_DIR=$(G_REPORTS) \
  $(LAYPNR) -no_init -threads $(G_THREADS) -exit flow/eco.tcl
