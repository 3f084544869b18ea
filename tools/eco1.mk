# Tool commands of ECO 1: laypnr runs the patch script on the release 1.0
# database.

eco1_run = START_ODB=$(1) ECO_ODB=$(2) CONES_TCL=$(3) REPORTS_DIR=$(4) \
  SDC_FILE=$(FUNC_SDC) SCAN_FREE=1 \
  SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" \
  RC_FILE=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ROUTE_TCL=flow/route.tcl \
  $(LAYPNR) -no_init -threads $(THREADS) -exit eco/eco1.tcl
