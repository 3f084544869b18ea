# ECO 2, the discard flag (release 2.2): a metal-only ECO on the routed
# database of the production base (release 2.1). Release 2.1's files and
# stages stay as they are; the ECO has its own sources, synthesis, stages and
# build folder.

E_VARIANT := g1200e
E_DIR ?= $(CURDIR)/build/g1200e
E_SRC := $(E_DIR)/src
E_FLOW_DIR := $(E_DIR)/flow
E_RESULTS := $(E_FLOW_DIR)/results/asap7/cancan_sde/$(E_VARIANT)
E_REPORTS := $(E_FLOW_DIR)/reports/asap7/cancan_sde/$(E_VARIANT)

E_FUNC_SDC := $(G_FUNC_SDC)
E_SHIFT_SDC := $(G_SHIFT_SDC)
E_SDC_FILES := $(G_SDC_FILES)

# Release 1.1's RTL and bench (the grade's patches), then the discard flag's
# patches on them, in this order
E_RTL_PATCH := eco/discard_flag_rtl.patch
E_TB_PATCH := eco/discard_flag_tb.patch
E_PATCHES := $(G_PATCHES) $(G_TB_PATCHES) $(E_RTL_PATCH) $(wildcard $(E_TB_PATCH))
E_RTL_FILES = $(addprefix $(E_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

E_SYNTH_DIR := $(E_DIR)/synth
E_SYNTH_NETLIST := $(E_SYNTH_DIR)/cancan_sde.v

include tools/eco2.mk

.PHONY: eco2-sources eco2-synth

# Patched sources
# Release 1.0's RTL and bench are copied and patched here. A patch that no
# longer applies exactly stops the build.
eco2-sources: $(E_SRC)/applied

$(E_SRC)/applied: $(E_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*)
	rm -rf $(E_SRC)
	mkdir -p $(E_SRC)
	cp -r rtl tb $(E_SRC)/
	for patch in $(E_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(E_SRC) < $$patch || exit 1; done
	sha256sum $(E_PATCHES) > $@

ifndef LAYOUT_AS_BUILT

# Synthesis of the patched RTL, with the grade's script and settings. It
# gives the reference for equivalence and the logic of the flag, from which
# the ECO's list of connections is derived.
eco2-synth: $(E_SYNTH_NETLIST)

$(E_SYNTH_NETLIST): $(E_SRC)/applied $(E_SDC_FILES) $(G_SYNTH_SCRIPT) tools/tools.mk tools/grade.mk tools/eco2.mk
	rm -rf $(E_SYNTH_DIR).new
	mkdir -p $(E_SYNTH_DIR).new
	@echo "synthesis of the patched RTL, log in $(E_SYNTH_DIR)/synth.log"
	@$(call e_synth_run,$(E_SYNTH_DIR).new)
	rm -rf $(E_SYNTH_DIR)
	mv $(E_SYNTH_DIR).new $(E_SYNTH_DIR)

endif

# Clock arrivals of the base's spare flops on clk at SS, TT and FF, each
# corner in a session of its own, from which the flag's flop is chosen
E_CORNERS := SS TT FF
.PHONY: eco2-flop-arrivals
eco2-flop-arrivals: $(E_CORNERS:%=$(E_REPORTS)/spare_flops_%.txt)
	@head -2 $^

$(E_REPORTS)/spare_flops_%.txt: $(S_RESULTS)/6_final.odb $(S_RESULTS)/6_final.spef eco/spare_flop_arrivals.tcl $(E_SDC_FILES)
	@mkdir -p $(@D)
	SCAN_FREE=0 ODB_FILE=$< SDC_FILE=$(E_FUNC_SDC) SPEF_FILE=$(S_RESULTS)/6_final.spef CORNER=$* \
	  CORNER_LIBS="$(call corner_libs,$*)" REPORT=$@ \
	  $(call pnr_script,eco/spare_flop_arrivals.tcl) > $(E_REPORTS)/spare_flops_$*.log 2>&1 || { tail -5 $(E_REPORTS)/spare_flops_$*.log; exit 1; }

# The ECO on the routed base
# The list of connections names the spare kinds and the base's pins; the
# script takes the clusters and the flop by query. Its result enters the
# flow as the fill stage of a variant of its own, from which the final
# report, netlist, parasitics and GDS are written as for the base.
E_CONNECTIONS := eco/discard_flag.list
E_ARRIVALS := $(E_CORNERS:%=$(E_REPORTS)/spare_flops_%.txt)
E_REACH_UM := 30.0
E_WINDOW_PS := 30.0

.PHONY: eco2 eco2-final
ifndef LAYOUT_AS_BUILT
eco2: $(E_RESULTS)/6_1_fill.odb
eco2-final: $(E_RESULTS)/6_final.gds

$(E_RESULTS)/6_1_fill.odb: $(S_RESULTS)/6_final.odb $(S_RESULTS)/6_final.spef $(E_ARRIVALS) $(E_CONNECTIONS) eco/eco2.tcl flow/route.tcl $(E_SDC_FILES)
	mkdir -p $(E_RESULTS) $(E_REPORTS)
	$(call e_eco_run,$(E_RESULTS)/6_1_fill.new.odb) > $(E_REPORTS)/eco2.log 2>&1 \
	  || { grep "^ECO2" $(E_REPORTS)/eco2.log; tail -20 $(E_REPORTS)/eco2.log; exit 1; }
	@grep "^ECO2" $(E_REPORTS)/eco2.log
	cp $(S_RESULTS)/6_final.sdc $(E_RESULTS)/6_1_fill.sdc
	mv $(E_RESULTS)/6_1_fill.new.odb $@

$(E_RESULTS)/6_final.odb: $(E_RESULTS)/6_1_fill.odb
	$(E_ORFS) do-6_report
	cp $(E_RESULTS)/6_1_fill.sdc $(E_RESULTS)/6_final.sdc

$(E_RESULTS)/6_final.gds: $(E_RESULTS)/6_final.odb
	$(E_ORFS) do-gds

$(E_RESULTS)/6_final.def $(E_RESULTS)/6_final.v $(E_RESULTS)/6_final.spef: $(E_RESULTS)/6_final.odb
endif

include eco/eco2_checks.mk

# Picture of the ECO: the spares it uses and every net they join, over the
# macros
runs/cancan_sde_1200_eco2.png: $(E_RESULTS)/6_final.def $(E_REPORTS)/eco2_spares.txt scripts/picture.tcl
	DEF_FILE=$< LEF_FILES="$(KIT_LEF)/asap7_tech_1x_201209.lef $(LEFS)" IMAGE_FILE=$@ \
	  HIGHLIGHT="$$(awk '!/^#/ {print $$2}' $(E_REPORTS)/eco2_spares.txt | tr '\n' ' ')" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

include tools/eco2_sim.mk
