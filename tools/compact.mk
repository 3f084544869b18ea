# Tool commands of the compact derivative: gatesyn synthesizes release 2.2's
# RTL with the grade's script, and laypnr runs the stock flow on the
# derivative's own settings, in its own build folder.

C_THREADS ?= 7

c_synth_run = SCAN_FREE=1 RTL_FILES="$(C_RTL_FILES)" SDC_FILE=$(C_FUNC_SDC) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(C_THREADS) \
  $(GATESYN) $(G_SYNTH_SCRIPT) $(1) > $(1)/synth.log 2>&1

C_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/compact/config.mk WORK_HOME=$(C_FLOW_DIR) FLOW_VARIANT=$(C_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(C_THREADS) RTL_FILES="$(C_RTL_FILES)" \
  SYNTH_NETLIST_FILES=$(C_SYNTH_NETLIST)

# Routed ECO of the derivative: the base's script on the grade's constraints
c_eco_run = ROUTED_ODB=$(1) ECO_ODB=$(2) SDC_FILE=$(C_FUNC_SDC) SCAN_FREE=1 HOLD_MARGIN=$(C_HOLD_MARGIN) \
  SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" \
  RC_FILE=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ROUTE_TCL=compact/route.tcl REPORTS_DIR=$(C_REPORTS) \
  $(LAYPNR) -no_init -threads $(C_THREADS) -exit spares/eco.tcl
