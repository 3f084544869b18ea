# Tool commands of the metal-only rehearsal on the grade's production base:
# laypnr runs the rehearsal script on a copy of the routed base, and the stock
# flow's report and GDS steps on it in a scratch folder of its own.

R_THREADS ?= 4
s_rehearsal_run = BASE_ODB=$(S_RESULTS)/6_final.odb BASE_SPEF=$(S_RESULTS)/6_final.spef ECO_ODB=$(1) \
  SDC_FILE=$(S_FUNC_SDC) SCAN_FREE=0 SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ROUTE_TCL=flow/route.tcl REPORTS_DIR=$(R_REPORTS) \
  $(LAYPNR) -no_init -threads $(R_THREADS) -exit spares/rehearsal.tcl
R_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/spares/config.mk \
  WORK_HOME=$(R_DIR) FLOW_VARIANT=$(R_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(R_THREADS) \
  RTL_FILES="$(S_RTL_FILES)" SYNTH_NETLIST_FILES=$(S_SYNTH_NETLIST)
