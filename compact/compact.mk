# The compact derivative (release 3.0): release 2.2's function, implemented
# anew at 833 ps in a slot of 400.41 x 70.20 um, as a production base with
# spare cells. Releases 1.0 to 2.2 keep their files and stages; the
# derivative has its own sources, synthesis, settings, stages and build
# folder.

C_VARIANT := g1200c
C_DIR ?= $(CURDIR)/build/g1200c
C_SRC := $(C_DIR)/src
C_FLOW_DIR := $(C_DIR)/flow
C_RESULTS := $(C_FLOW_DIR)/results/asap7/cancan_sde/$(C_VARIANT)
C_REPORTS := $(C_FLOW_DIR)/reports/asap7/cancan_sde/$(C_VARIANT)
C_STAMPS := $(C_DIR)/stamps

C_FUNC_SDC := $(G_FUNC_SDC)
C_SHIFT_SDC := $(G_SHIFT_SDC)
C_SDC_FILES := $(G_SDC_FILES)
C_OUTLINE := compact/outline.mk

# Release 1.0's RTL and bench with the LLR scaling patches and then the
# discard flag patches, in this order, are the sources that release 2.2 and
# release 3.0 built. Release 3.1 adds the reset mend and its tests, and
# release 3.2 the held unlock request and its tests.
C_PATCHES_3_0 := eco/llr_scaling_rtl.patch eco/llr_scaling_tb.patch eco/discard_flag_rtl.patch eco/discard_flag_tb.patch
C_PATCHES_RESET := eco/reset_mend_rtl.patch eco/reset_mend_tb.patch
C_PATCHES_3_1 := $(C_PATCHES_3_0) $(C_PATCHES_RESET)
C_PATCHES_UNLOCK := eco/unlock_hold_rtl.patch eco/unlock_hold_tb.patch
C_PATCHES := $(C_PATCHES_3_1) $(C_PATCHES_UNLOCK)
C_RTL_FILES = $(addprefix $(C_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))

C_SYNTH_DIR := $(C_DIR)/synth
C_SYNTH_NETLIST := $(C_SYNTH_DIR)/cancan_sde.v

include tools/compact.mk

.PHONY: compact-sources compact-sources-equal compact-sources-equal-bad compact-synth
.PHONY: compact-floorplan compact-place compact-cts compact-grt compact-route compact-eco compact-final

# Patched sources
# A patch that no longer applies exactly stops the build.
compact-sources: $(C_SRC)/applied

$(C_SRC)/applied: $(C_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*)
	rm -rf $(C_SRC)
	mkdir -p $(C_SRC)
	cp -r rtl tb $(C_SRC)/
	for patch in $(C_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C_SRC) < $$patch || exit 1; done
	sha256sum $(C_PATCHES) > $@

# The derivative's sources equal release 2.2's with the reset mend, the held
# unlock request and their tests applied, file by file. The bad input applies
# the LLR scaling patch a second time, which must stop.
C_EXPECTED := $(C_DIR)/src_expected
compact-sources-equal: $(C_SRC)/applied $(E_SRC)/applied
	rm -rf $(C_EXPECTED)
	cp -r $(E_SRC) $(C_EXPECTED)
	for patch in $(C_PATCHES_RESET) $(C_PATCHES_UNLOCK); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C_EXPECTED) < $$patch > /dev/null || exit 1; done
	diff -r -x applied $(C_EXPECTED) $(C_SRC)
	@echo "compact-sources-equal: the derivative's RTL and bench equal release 2.2's with the reset mend and the held unlock request"

compact-sources-equal-bad: $(C_SRC)/applied
	@rm -rf $(C_DIR)/src_bad
	@cp -r $(C_SRC) $(C_DIR)/src_bad
	@! patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(C_DIR)/src_bad < eco/llr_scaling_rtl.patch > $(C_DIR)/src_bad.log 2>&1
	@grep -q "previously applied" $(C_DIR)/src_bad.log
	@echo "compact-sources-equal-bad: the LLR scaling patch does not apply twice, as it must not"

# Content stamps, as for release 1.0's stages: a stamp is rewritten only when
# the content of one of its stage's inputs changes.
$(C_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(C_STAGE_INPUTS))" || { echo "no inputs for stage $*"; exit 1; }
	@sha256sum $(C_STAGE_INPUTS) | sed 's| $(CURDIR)/| |' > $@.new
	@$(if $(C_STAGE_VALUES),echo "$(C_STAGE_VALUES)" >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

C_FLOW_SHARED := compact/config.mk $(C_OUTLINE)

# The tree stage moved tight registers of the hub's band up to 7.6 um from
# where the spares were sited (release 3.2's first layout), against the
# cover's 3.5 um. From release 3.2 their cover takes 3 um more; releases 3.0
# and 3.1 rebuild with none.
C_SPARE_TIGHT_MARGIN ?= 3.0
C_SPARE_FILES := compact/detail_place.tcl spares/plan.tcl spares/insert.tcl spares/sites.py
$(C_STAMPS)/synth.sha: C_STAGE_INPUTS = $(C_SRC)/applied $(C_SDC_FILES) $(G_SYNTH_SCRIPT) tools/tools.mk tools/grade.mk tools/compact.mk
$(C_STAMPS)/synth.sha: $(C_SRC)/applied
$(C_STAMPS)/floorplan.sha: C_STAGE_INPUTS = $(C_SYNTH_NETLIST) $(C_FLOW_SHARED) $(C_SDC_FILES) compact/floorplan.tcl compact/slave_region.tcl flow/scan_swap.tcl compact/pdn.tcl
$(C_STAMPS)/floorplan.sha: $(C_SYNTH_NETLIST)
$(C_STAMPS)/place.sha: C_STAGE_INPUTS = $(C_FLOW_SHARED) compact/pins.tcl grade/pins_release_1_0.tcl flow/scan_stitch.tcl $(C_SPARE_FILES)
$(C_STAMPS)/place.sha: C_STAGE_VALUES = SPARE_TIGHT_MARGIN=$(C_SPARE_TIGHT_MARGIN)
$(C_STAMPS)/cts.sha: C_STAGE_INPUTS = $(C_FLOW_SHARED) flow/cts.tcl grade/cts_finish.tcl flow/scan_restitch.tcl
$(C_STAMPS)/grt.sha: C_STAGE_INPUTS = $(C_FLOW_SHARED) compact/route.tcl
$(C_STAMPS)/eco.sha: C_STAGE_INPUTS = spares/eco.tcl compact/route.tcl compact/config.mk $(C_SDC_FILES) tools/compact.mk

ifndef LAYOUT_AS_BUILT

# Synthesis at 833 ps with the grade's script. err_drop is an ordinary
# register here.
compact-synth: $(C_SYNTH_NETLIST)

$(C_SYNTH_NETLIST): $(C_STAMPS)/synth.sha
	rm -rf $(C_SYNTH_DIR).new
	mkdir -p $(C_SYNTH_DIR).new
	@echo "synthesis of the derivative, log in $(C_SYNTH_DIR)/synth.log"
	@$(call c_synth_run,$(C_SYNTH_DIR).new)
	rm -rf $(C_SYNTH_DIR)
	mv $(C_SYNTH_DIR).new $(C_SYNTH_DIR)

compact-floorplan: $(C_RESULTS)/2_floorplan.odb

$(C_RESULTS)/2_floorplan.odb: $(C_STAMPS)/floorplan.sha
	mkdir -p $(C_RESULTS)
	cp $(C_SYNTH_NETLIST) $(C_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(C_FUNC_SDC)" > $(C_RESULTS)/1_2_yosys.sdc
	$(C_ORFS) do-1_synth do-floorplan

compact-place: $(C_RESULTS)/3_place.odb

$(C_RESULTS)/3_place.odb: export SPARE_TIGHT_MARGIN = $(C_SPARE_TIGHT_MARGIN)
$(C_RESULTS)/3_place.odb: $(C_RESULTS)/2_floorplan.odb $(C_STAMPS)/place.sha
	$(C_ORFS) do-place do-3_6_place_repair_timing
	cp $(C_RESULTS)/3_6_place_repair_timing.odb $@

compact-cts: $(C_RESULTS)/4_cts.odb

$(C_RESULTS)/4_cts.odb: $(C_RESULTS)/3_place.odb $(C_STAMPS)/cts.sha
	$(C_ORFS) do-cts

compact-grt: $(C_RESULTS)/5_1_grt.odb
compact-route: $(C_RESULTS)/5_3_fillcell.odb

$(C_RESULTS)/5_1_grt.odb: $(C_RESULTS)/4_cts.odb $(C_STAMPS)/grt.sha
	$(C_ORFS) do-5_1_grt

$(C_RESULTS)/5_3_fillcell.odb: $(C_RESULTS)/5_1_grt.odb
	$(C_ORFS) do-5_2_route do-5_3_fillcell

# The last setup and hold misses, repaired on the routed database under the
# grade's constraints, with hold to the flow's margin
C_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' compact/config.mk)
compact-eco: $(C_RESULTS)/5_route.odb

$(C_RESULTS)/5_route.odb: $(C_RESULTS)/5_3_fillcell.odb $(C_STAMPS)/eco.sha
	mkdir -p $(C_REPORTS)
	$(call c_eco_run,$<,$@) > $(C_REPORTS)/eco.log 2>&1 || { tail -20 $(C_REPORTS)/eco.log; exit 1; }
	@grep "^ECO" $(C_REPORTS)/eco.log
	@touch $@
	cp $(C_RESULTS)/5_1_grt.sdc $(C_RESULTS)/5_route.sdc

compact-final: $(C_RESULTS)/6_final.gds

$(C_RESULTS)/6_final.odb: $(C_RESULTS)/5_route.odb
	$(C_ORFS) do-finish

$(C_RESULTS)/6_final.gds: $(C_RESULTS)/6_final.odb
	$(C_ORFS) do-gds

$(C_RESULTS)/6_final.v $(C_RESULTS)/6_final.spef: $(C_RESULTS)/6_final.odb

endif

include compact/checks.mk

# Release 3.0, rebuilt from its own sources in a folder of its own: its final
# DEF and netlist equal the rebuild of run 044, whose hashes are kept in
# compact/. The flow repeats exactly at the pinned thread count.
C30_DIR := $(CURDIR)/build/g1200c30
C30_RESULTS := $(C30_DIR)/flow/results/asap7/cancan_sde/$(C_VARIANT)
.PHONY: release-3.0-build release-3.0-unchanged release-3.0-unchanged-bad
release-3.0-build:
	$(MAKE) --no-print-directory compact-final C_DIR=$(C30_DIR) C_PATCHES="$(C_PATCHES_3_0)" C_SPARE_TIGHT_MARGIN=0

release-3.0-unchanged: release-3.0-build
	sha256sum -c compact/release_3_0_final.sha256

release-3.0-unchanged-bad: release-3.0-build
	@rm -rf $(C30_DIR)/release_bad
	@mkdir -p $(C30_DIR)/release_bad/build/g1200c30/flow/results/asap7/cancan_sde/g1200c
	@sed '0,/^DESIGN cancan_sde ;/s//DESIGN cancan_sdf ;/' $(C30_RESULTS)/6_final.def > $(C30_DIR)/release_bad/build/g1200c30/flow/results/asap7/cancan_sde/g1200c/6_final.def
	@cp $(C30_RESULTS)/6_final.v $(C30_DIR)/release_bad/build/g1200c30/flow/results/asap7/cancan_sde/g1200c/6_final.v
	@! (cd $(C30_DIR)/release_bad && sha256sum -c $(CURDIR)/compact/release_3_0_final.sha256) > $(C30_DIR)/release_bad/check.log 2>&1
	@cat $(C30_DIR)/release_bad/check.log
	@grep -q "6_final.def: FAILED" $(C30_DIR)/release_bad/check.log && grep -q "6_final.v: OK" $(C30_DIR)/release_bad/check.log
	@echo "release-3.0-unchanged-bad: the check fails on the changed DEF alone, as it must"

# Release 3.1, rebuilt from its own sources in a folder of its own: its final
# DEF and netlist equal those of run 045's build, which run 046 released.
C31_DIR := $(CURDIR)/build/g1200c31
C31_RESULTS := $(C31_DIR)/flow/results/asap7/cancan_sde/$(C_VARIANT)
.PHONY: release-3.1-build release-3.1-unchanged release-3.1-unchanged-bad
release-3.1-build:
	$(MAKE) --no-print-directory compact-final C_DIR=$(C31_DIR) C_PATCHES="$(C_PATCHES_3_1)" C_SPARE_TIGHT_MARGIN=0

release-3.1-unchanged: release-3.1-build
	sha256sum -c compact/release_3_1_final.sha256

release-3.1-unchanged-bad: release-3.1-build
	@rm -rf $(C31_DIR)/release_bad
	@mkdir -p $(C31_DIR)/release_bad/build/g1200c31/flow/results/asap7/cancan_sde/g1200c
	@sed '0,/^DESIGN cancan_sde ;/s//DESIGN cancan_sdf ;/' $(C31_RESULTS)/6_final.def > $(C31_DIR)/release_bad/build/g1200c31/flow/results/asap7/cancan_sde/g1200c/6_final.def
	@cp $(C31_RESULTS)/6_final.v $(C31_DIR)/release_bad/build/g1200c31/flow/results/asap7/cancan_sde/g1200c/6_final.v
	@! (cd $(C31_DIR)/release_bad && sha256sum -c $(CURDIR)/compact/release_3_1_final.sha256) > $(C31_DIR)/release_bad/check.log 2>&1
	@cat $(C31_DIR)/release_bad/check.log
	@grep -q "6_final.def: FAILED" $(C31_DIR)/release_bad/check.log && grep -q "6_final.v: OK" $(C31_DIR)/release_bad/check.log
	@echo "release-3.1-unchanged-bad: the check fails on the changed DEF alone, as it must"
