# ECO 1, LLR scaling (release 1.1), on the release 1.0 final database

ECO1_DIR := $(CURDIR)/build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/llr_scaling_rtl.patch $(wildcard eco/llr_scaling_tb.patch)

.PHONY: eco1-sources

# Patched sources
# The release 1.0 RTL and testbench are copied and patched here. A patch
# that no longer applies exactly stops the build.
eco1-sources: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	sha256sum $(ECO1_PATCHES) > $@

# Synthesis of the patched RTL
# The same script and settings as release 1.0's, on the patched copy.
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/cancan_sde.v
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_NETLIST): private RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH_NETLIST): $(ECO1_SRC)/applied $(SDC_FILES) $(SYNTH_INPUTS)
	rm -rf $(ECO1_SYNTH_DIR).new
	mkdir -p $(ECO1_SYNTH_DIR).new
	@$(call synth_run,$(ECO1_SYNTH_DIR).new)
	rm -rf $(ECO1_SYNTH_DIR)
	mv $(ECO1_SYNTH_DIR).new $(ECO1_SYNTH_DIR)

include tools/eco1.mk

# Cones of the changed registers
ECO1_CONES := $(ECO1_DIR)/cones.tcl

$(ECO1_CONES): $(ECO1_SYNTH_NETLIST) $(SYNTH_NETLIST) eco/llr_scaling_registers.txt eco/cone_patch.py
	python3 eco/cone_patch.py $(ECO1_SYNTH_NETLIST) $(SYNTH_NETLIST) eco/llr_scaling_registers.txt $@ --lef $(LEFS)

# The ECO on the routed database
# Its result enters the flow as the fill stage of a variant of its own, from
# which the final report, netlist, parasitics and GDS are written as for
# release 1.0.
ECO1_RESULTS := $(FLOW_DIR)/results/asap7/cancan_sde/eco1
ECO1_REPORTS := $(FLOW_DIR)/reports/asap7/cancan_sde/eco1

.PHONY: eco1 eco1-final
eco1: $(ECO1_RESULTS)/6_1_fill.odb
eco1-final: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO1_CONES) eco/eco1.tcl flow/route.tcl $(SDC_FILES)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(call eco1_run,$(RESULTS)/6_final.odb,$(ECO1_RESULTS)/6_1_fill.new.odb,$(ECO1_CONES),$(ECO1_REPORTS)) \
	  > $(ECO1_REPORTS)/eco1.log 2>&1 || { grep "^ECO1" $(ECO1_REPORTS)/eco1.log; tail -20 $(ECO1_REPORTS)/eco1.log; exit 1; }
	@grep "^ECO1" $(ECO1_REPORTS)/eco1.log
	cp $(RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	mv $(ECO1_RESULTS)/6_1_fill.new.odb $@

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 do-6_report
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco1 do-gds

# Stall and broadcast slack on the ECO layout
# LLRCFG and its lane copies join the script's source groups. The bad input
# holds a multicycle path from them, which the script must refuse.
ECO1_SOURCES := llr_shift {*llrcfg_shift* *shift_copy*}
ECO1_STALL_BAD := $(ECO1_DIR)/stall_slack_bad

.PHONY: eco1-stall-slack eco1-stall-slack-bad
eco1-stall-slack: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_REPORTS)
	@EXTRA_SOURCES='$(ECO1_SOURCES)' SPEF_FILE=$(ECO1_RESULTS)/6_final.spef \
	  $(call stall_slack_run,$<,$(ECO1_RESULTS)/6_final.sdc,$(ECO1_REPORTS)/stall_slack_final.txt) \
	  > $(ECO1_REPORTS)/stall_slack_final.log 2>&1 || { tail -5 $(ECO1_REPORTS)/stall_slack_final.log; exit 1; }
	@cat $(ECO1_REPORTS)/stall_slack_final.txt

eco1-stall-slack-bad: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_STALL_BAD)
	@cat $(ECO1_RESULTS)/6_final.sdc tests/cases/stall_multicycle_llrcfg.sdc > $(ECO1_STALL_BAD)/constraints.sdc
	@! EXTRA_SOURCES='$(ECO1_SOURCES)' SPEF_FILE=$(ECO1_RESULTS)/6_final.spef \
	  $(call stall_slack_run,$<,$(ECO1_STALL_BAD)/constraints.sdc,$(ECO1_STALL_BAD)/stall_slack.txt) \
	  > $(ECO1_STALL_BAD)/stall_slack.log 2>&1
	@grep -q "the constraints hold multicycle paths" $(ECO1_STALL_BAD)/stall_slack.log
	@grep "refused: set_multicycle_path.*llrcfg" $(ECO1_STALL_BAD)/stall_slack.txt
	@echo "eco1-stall-slack-bad: the script refuses the multicycle path from LLRCFG, as it must"

# The shift broadcast on the ECO layout, net by net, at each corner
.PHONY: eco1-shift-nets
eco1-shift-nets: $(CORNER_NAMES:%=$(ECO1_REPORTS)/shift_nets_%.txt)
	@cat $^

$(ECO1_REPORTS)/shift_nets_%.txt: $(ECO1_RESULTS)/6_final.odb eco/shift_nets.tcl
	SCAN_FREE=0 ODB_FILE=$< SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(ECO1_RESULTS)/6_final.spef CORNER=$* \
	  CORNER_LIBS="$(call corner_libs,$*)" REPORT=$@ \
	  $(call pnr_script,eco/shift_nets.tcl) > $(ECO1_REPORTS)/shift_nets_$*.log 2>&1 || { tail -5 $(ECO1_REPORTS)/shift_nets_$*.log; exit 1; }
