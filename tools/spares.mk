# Tool commands of the production base of the 1.2 GHz grade: laypnr runs the
# stock flow on the base's own settings, in the base's build folder, from the
# grade's synthesized netlist.

S_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/spares/config.mk WORK_HOME=$(S_FLOW_DIR) FLOW_VARIANT=$(S_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(G_THREADS) RTL_FILES="$(S_RTL_FILES)" \
  SYNTH_NETLIST_FILES=$(S_SYNTH_NETLIST)

# Routed ECO of the base: its own script on the grade's constraints
s_eco_run = ROUTED_ODB=$(1) ECO_ODB=$(2) SDC_FILE=$(S_FUNC_SDC) SCAN_FREE=1 HOLD_MARGIN=$(S_HOLD_MARGIN) \
  SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" \
  RC_FILE=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ROUTE_TCL=flow/route.tcl REPORTS_DIR=$(S_REPORTS) \
  $(LAYPNR) -no_init -threads $(G_THREADS) -exit spares/eco.tcl
