# Tool commands of ECO 2 on the production base: gatesyn synthesizes the
# patched RTL with the grade's script, and laypnr runs the metal-only ECO
# script on a copy of the routed base and the stock flow's report and GDS
# steps on its result.

E_THREADS ?= 7

e_synth_run = SCAN_FREE=1 RTL_FILES="$(E_RTL_FILES)" SDC_FILE=$(E_FUNC_SDC) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(E_THREADS) \
  $(GATESYN) $(G_SYNTH_SCRIPT) $(1) > $(1)/synth.log 2>&1

e_eco_run = BASE_ODB=$(S_RESULTS)/6_final.odb BASE_SPEF=$(S_RESULTS)/6_final.spef ECO_ODB=$(1) \
  CONNECTIONS=$(E_CONNECTIONS) ARRIVAL_REPORTS="$(E_ARRIVALS)" REACH_UM=$(E_REACH_UM) WINDOW_PS=$(E_WINDOW_PS) \
  SDC_FILE=$(E_FUNC_SDC) SCAN_FREE=0 SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ROUTE_TCL=flow/route.tcl REPORTS_DIR=$(E_REPORTS) \
  $(LAYPNR) -no_init -threads $(E_THREADS) -exit eco/eco2.tcl
E_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/spares/config.mk \
  WORK_HOME=$(E_FLOW_DIR) FLOW_VARIANT=$(E_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(E_THREADS) \
  RTL_FILES="$(E_RTL_FILES)" SYNTH_NETLIST_FILES=$(E_SYNTH_NETLIST)
