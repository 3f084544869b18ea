# Own checks of ECO 2 (release 2.2)
# The ECO has no placed stage of its own, so every check reads its final
# files; scratch files go under the ECO's build folder.

E_USED := $(E_REPORTS)/eco2_spares.txt

include tools/eco2_checks.mk

# Stall and broadcast slack
# LLRCFG and its lane copies are among the sources. The bad input holds a
# multicycle path from LLRCFG, on the final layout.
E_STALL_SOURCES := llr_shift {*llrcfg_shift* *shift_copy*}
E_STALL_BAD := $(E_DIR)/stall_slack_bad

.PHONY: eco2-stall-slack eco2-stall-slack-bad
eco2-stall-slack: $(E_RESULTS)/6_final.odb
	@mkdir -p $(E_REPORTS)
	@EXTRA_SOURCES='$(E_STALL_SOURCES)' SPEF_FILE=$(E_RESULTS)/6_final.spef \
	  $(call stall_slack_run,$<,$(E_RESULTS)/6_final.sdc,$(E_REPORTS)/stall_slack_final.txt) \
	  > $(E_REPORTS)/stall_slack_final.log 2>&1 || { tail -5 $(E_REPORTS)/stall_slack_final.log; exit 1; }
	@cat $(E_REPORTS)/stall_slack_final.txt

eco2-stall-slack-bad: $(E_RESULTS)/6_final.odb
	@mkdir -p $(E_STALL_BAD)
	@cat $(E_RESULTS)/6_final.sdc tests/cases/stall_multicycle_llrcfg.sdc > $(E_STALL_BAD)/constraints.sdc
	@! EXTRA_SOURCES='$(E_STALL_SOURCES)' SPEF_FILE=$(E_RESULTS)/6_final.spef \
	  $(call stall_slack_run,$<,$(E_STALL_BAD)/constraints.sdc,$(E_STALL_BAD)/stall_slack.txt) \
	  > $(E_STALL_BAD)/stall_slack.log 2>&1
	@grep -q "the constraints hold multicycle paths" $(E_STALL_BAD)/stall_slack.log
	@grep "refused: set_multicycle_path.*llrcfg" $(E_STALL_BAD)/stall_slack.txt
	@echo "eco2-stall-slack-bad: the script refuses the multicycle path from LLRCFG, as it must"

# Skew and timing, each corner in a session of its own
# The timing reports carry no verdict of their own, so a negative WNS in
# either mode at either corner fails here.
.PHONY: eco2-skew eco2-timing
eco2-skew: $(foreach corner,$(CORNER_NAMES),$(E_REPORTS)/skew_$(corner).txt)
	@cat $^

$(E_REPORTS)/skew_%.txt: $(E_RESULTS)/6_final.odb scripts/skew.tcl
	ODB_FILE=$< SDC_FILE=$(E_FUNC_SDC) SPEF_FILE=$(E_RESULTS)/6_final.spef CORNER=$* \
	  CORNER_LIBS="$(call corner_libs,$*)" REPORT=$@ \
	  $(call pnr_script,scripts/skew.tcl) > $(E_REPORTS)/skew_$*.log 2>&1 || { cat $@; exit 1; }

E_MODE_SDC = $(if $(filter func,$(1)),$(E_FUNC_SDC),$(E_SHIFT_SDC))
eco2-timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),$(E_REPORTS)/timing_$(mode)_$(corner).txt))
	@head -qn 2 $^
	@! grep -h "WNS -" $^

$(E_REPORTS)/timing_%.txt: $(E_RESULTS)/6_final.odb scripts/timing.tcl $(E_SDC_FILES)
	ODB_FILE=$< SDC_FILE=$(call E_MODE_SDC,$(word 1,$(subst _, ,$*))) SPEF_FILE=$(E_RESULTS)/6_final.spef \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  CORNER_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*)))" REPORT=$@ \
	  $(call pnr_script,scripts/timing.tcl) > $(E_REPORTS)/timing_$*.log 2>&1

# Threshold flavors of the final layout
# SLVT at most 32% of the cells. The bad input renames 40% of them to SLVT.
.PHONY: eco2-vt-share eco2-vt-share-bad
eco2-vt-share: $(E_RESULTS)/6_final.def grade/vt_share.py
	@python3 grade/vt_share.py $<

eco2-vt-share-bad: $(E_RESULTS)/6_final.def grade/vt_share.py
	@mkdir -p $(E_DIR)/vt_bad
	@python3 tests/cases/swap_to_slvt.py $< $(E_DIR)/vt_bad/6_final.def 0.40
	@! python3 grade/vt_share.py $(E_DIR)/vt_bad/6_final.def > $(E_DIR)/vt_bad/vt_share.log
	@cat $(E_DIR)/vt_bad/vt_share.log
	@grep -q "^VT SHARE FAIL: SLVT 4[0-9.]*% of cells" $(E_DIR)/vt_bad/vt_share.log
	@echo "eco2-vt-share-bad: the count fails on the renamed cells, as it must"

# Simulations on the ECO netlist and the patched sources
# The flag's flop is read back from the ECO's list of spares. The chain
# trace names its place in its chain, and the four-state check reads the
# flag in STATUS over the bus.
.PHONY: eco2-scan-shift eco2-xcheck eco2-xcheck-rtl eco2-xcheck-netlist eco2-xcheck-bad eco2-stall-run
.PHONY: eco2-fault-cut-scan-link eco2-fault-flag-without-reset
E_SIM_ARGS = LAYOUT_AS_BUILT=1 FINAL_NETLIST=$(E_RESULTS)/6_final.v SIM_DIR=$(E_DIR)/sim
E_XCHECK_BAD := $(E_DIR)/xcheck_bad
E_FLAG_NET := eco2_flag
e_flag_flop = $$(awk '!/^\#/ && $$3 ~ /^SDFH/ { print $$2 }' $(E_USED))

eco2-scan-shift: $(E_RESULTS)/6_final.v $(E_USED)
	@$(MAKE) --no-print-directory scan-shift $(E_SIM_ARGS)
	@flop=$(e_flag_flop); test -n "$$flop" || { echo "no spare flop in $(E_USED)"; exit 1; }; \
	  python3 scripts/scan_chains.py $(E_RESULTS)/6_final.v --lef $(LEFS) --member $$flop > $(E_DIR)/sim/flag_chain.log; \
	  status=$$?; grep -E "^($$flop|SCAN)" $(E_DIR)/sim/flag_chain.log; test $$status -eq 0

eco2-xcheck: eco2-xcheck-rtl eco2-xcheck-netlist

eco2-xcheck-rtl: $(E_SRC)/applied
	@$(MAKE) --no-print-directory xcheck-rtl $(E_SIM_ARGS) RTL_FILES="$(E_RTL_FILES)"

eco2-xcheck-netlist: $(E_RESULTS)/6_final.v
	@$(MAKE) --no-print-directory xcheck-netlist $(E_SIM_ARGS)

# The flag's flop with its D on the flag itself, off the reset term, in a
# copy of the netlist: it holds its unknown start state, which the STATUS
# reads must show.
eco2-xcheck-bad: $(E_RESULTS)/6_final.v $(E_USED) tests/cases/rewire_pin.py
	@rm -rf $(E_XCHECK_BAD)
	@mkdir -p $(E_XCHECK_BAD)
	@python3 tests/cases/rewire_pin.py $< $(E_XCHECK_BAD)/6_final.v $(e_flag_flop) D $(E_FLAG_NET)
	@! $(MAKE) --no-print-directory xcheck-netlist LAYOUT_AS_BUILT=1 FINAL_NETLIST=$(E_XCHECK_BAD)/6_final.v \
	  SIM_DIR=$(E_XCHECK_BAD) > $(E_XCHECK_BAD)/make.log 2>&1
	@grep -E "^([0-9]+ |  |ERROR)" $(E_XCHECK_BAD)/xcheck_netlist.log
	@grep -q "XCHECK FAIL" $(E_XCHECK_BAD)/xcheck_netlist.log
	@grep -q "^  STATUS unknown in [1-9]" $(E_XCHECK_BAD)/xcheck_netlist.log
	@! grep -E "^  (CTRL|LLRCFG|in_|out_|h|scan)" $(E_XCHECK_BAD)/xcheck_netlist.log
	@echo "eco2-xcheck-bad: the check fails on STATUS with the flag's flop off its reset, as it must"

eco2-stall-run: $(E_SRC)/applied
	@$(MAKE) --no-print-directory stall-run $(E_SIM_ARGS) RTL_FILES="$(E_RTL_FILES)" \
	  BENCH_FILES="$(E_SRC)/tb/cancan_sde_model.sv $(E_SRC)/tb/cancan_sde_tb.sv"

# Faults for sign-off, planted in the ECO netlist itself
eco2-fault-cut-scan-link:
	python3 tests/cases/cut_scan_link.py $(E_RESULTS)/6_final.v $(E_RESULTS)/6_final.v --lef $(LEFS)

eco2-fault-flag-without-reset: $(E_USED)
	python3 tests/cases/rewire_pin.py $(E_RESULTS)/6_final.v $(E_RESULTS)/6_final.v $(e_flag_flop) D $(E_FLAG_NET)

# Equivalence of the routed netlist with the patched RTL
# The synthesis stages guide the search, and they know the flag's register
# under its own name only. The copy of them in the hints folder names the
# spare flop that holds it, without which the check ends with no answer.
E_EQ_HINTS := $(E_DIR)/equivalence_hints
E_FLAG_REGISTER := u_host.u_regs.err_drop

$(E_EQ_HINTS)/stages/ladder.txt: $(E_SYNTH_NETLIST) $(E_USED)
	$(call e_equivalence_hints,$(E_EQ_HINTS),$(E_FLAG_REGISTER),$(e_flag_flop))

.PHONY: eco2-equivalence-final
eco2-equivalence-final: private RTL_FILES = $(E_RTL_FILES)
eco2-equivalence-final: private SYNTH_DIR = $(E_EQ_HINTS)
eco2-equivalence-final: private EQ_DIR = $(realpath $(E_DIR))/equivalence
eco2-equivalence-final: $(E_RESULTS)/6_final.odb $(E_EQ_HINTS)/stages/ladder.txt
	$(call equivalence_run,$<)

# Hand-off views of release 2.2
# Written from the ECO's final database as the base's are, each Liberty
# model in a session with its corner alone.
E_VIEWS := $(E_DIR)/views
E_VIEW_FILES := $(addprefix $(E_VIEWS)/cancan_sde,.gds .v .spef .lef $(MODES:%=_%.sdc) $(CORNER_NAMES:%=_%.lib))
e_view_run = SCAN_FREE=0 WIRES_FIRST=1 ODB_FILE=$(E_RESULTS)/6_final.odb SPEF_FILE=$(E_RESULTS)/6_final.spef OUT=$@ \
  $(1) $(call pnr_script,scripts/views.tcl) > $(E_REPORTS)/views_$(@F).log 2>&1 || { tail -5 $(E_REPORTS)/views_$(@F).log; exit 1; }

.PHONY: eco2-views eco2-views-check eco2-lef-check eco2-lef-pins eco2-lef-pins-bad
eco2-views: $(E_VIEW_FILES)

ifndef LAYOUT_AS_BUILT
$(E_VIEWS)/cancan_sde.gds $(E_VIEWS)/cancan_sde.v $(E_VIEWS)/cancan_sde.spef: $(E_VIEWS)/cancan_sde.%: $(E_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(E_VIEWS)/cancan_sde.lef: $(E_RESULTS)/6_final.odb scripts/views.tcl
	mkdir -p $(@D) $(E_REPORTS)
	$(call e_view_run,VIEW=.lef CORNER_LIBS="$(SLOW_LIBS)")

$(E_VIEWS)/cancan_sde_%.sdc: $(E_RESULTS)/6_final.odb scripts/views.tcl $(E_SDC_FILES)
	mkdir -p $(@D) $(E_REPORTS)
	$(call e_view_run,VIEW=.sdc SDC_FILE=$(call E_MODE_SDC,$*) CORNER_LIBS="$(SLOW_LIBS)")

$(E_VIEWS)/cancan_sde_%.lib: $(E_RESULTS)/6_final.odb scripts/views.tcl $(E_SDC_FILES)
	mkdir -p $(@D) $(E_REPORTS)
	$(call e_view_run,VIEW=.lib SDC_FILE=$(E_FUNC_SDC) CORNER=$* CORNER_LIBS="$(call corner_libs,$*)")
endif

# Checks of the views
# Each Liberty model against flat timing of the ECO layout, the LEF against
# the pin sides, and the LEF's signal and supply pins against release 2.1's.
# The bad case moves in_tvalid by one M5 track.
E_VIEWS_BAD := $(E_DIR)/views_bad
e_liberty_check = MODEL=$(1) REPORT=$(2) SCAN_FREE=0 ODB_FILE=$(E_RESULTS)/6_final.odb SDC_FILE=$(E_FUNC_SDC) \
  SPEF_FILE=$(E_RESULTS)/6_final.spef CORNER=$(3) CORNER_LIBS="$(call corner_libs,$(3))" \
  $(call pnr_script,scripts/liberty_check.tcl) > $(basename $(2)).log 2>&1

eco2-views-check: $(CORNER_NAMES:%=$(E_REPORTS)/liberty_check_%.txt)
	@grep -h "LIBERTY CHECK" $^

$(E_REPORTS)/liberty_check_%.txt: $(E_VIEWS)/cancan_sde_%.lib scripts/liberty_check.tcl $(E_SDC_FILES)
	@mkdir -p $(@D)
	@$(call e_liberty_check,$<,$@,$*) || { tail -20 $(basename $@).log; exit 1; }

eco2-lef-check: $(E_VIEWS)/cancan_sde.lef scripts/lef_check.py
	@$(call lef_check,$<)

eco2-lef-pins: $(E_VIEWS)/cancan_sde.lef $(S_VIEWS)/cancan_sde.lef eco/lef_pins_equal.py
	@python3 eco/lef_pins_equal.py $(S_VIEWS)/cancan_sde.lef $<

eco2-lef-pins-bad: $(E_VIEWS)/cancan_sde.lef $(S_VIEWS)/cancan_sde.lef eco/lef_pins_equal.py
	@mkdir -p $(E_VIEWS_BAD)
	@python3 tests/cases/shift_lef_pin_track.py $< $(E_VIEWS_BAD)/cancan_sde.lef in_tvalid
	@! python3 eco/lef_pins_equal.py $(S_VIEWS)/cancan_sde.lef $(E_VIEWS_BAD)/cancan_sde.lef > $(E_VIEWS_BAD)/lef_pins.log
	@cat $(E_VIEWS_BAD)/lef_pins.log
	@test "$$(grep -c "^FAIL" $(E_VIEWS_BAD)/lef_pins.log)" -eq 1
	@grep -q "^FAIL in_tvalid:" $(E_VIEWS_BAD)/lef_pins.log
	@echo "eco2-lef-pins-bad: the comparison fails on the pin one track off, as it must"

# Spare clusters after the ECO
# The spares that the ECO used are listed to the check, which then takes
# them as connected and measures the reach to the spares still free. The
# bad inputs leave the first used gate off the list, and tie the output of
# the free spare_c00_inv0 into the logic.
E_SPARE_DIR := $(E_DIR)/spare_check
E_SPARE_BAD := $(E_DIR)/spare_bad
E_USED_SPARES := $(E_SPARE_DIR)/used_spares.txt
e_spare_check = USED_SPARES=$(3) ODB_FILE=$(1) REPORT=$(2) $(call pnr_script,scripts/spare_check.tcl) > $(basename $(2)).log 2>&1
e_spare_bad = BAD=$(1) ODB_FILE=$(E_RESULTS)/6_final.odb OUT_ODB=$(2) \
  $(call pnr_script,tests/cases/spare_bad.tcl) > $(E_SPARE_BAD)/$(1)_plant.log 2>&1 \
  || { tail -5 $(E_SPARE_BAD)/$(1)_plant.log; exit 1; }

$(E_USED_SPARES): $(E_USED)
	@mkdir -p $(@D)
	awk '!/^#/ && NF { print $$2 }' $< > $@.new
	mv $@.new $@

.PHONY: eco2-spare-check eco2-spare-check-bad eco2-fault-output-connected
eco2-spare-check: $(E_RESULTS)/6_final.odb $(E_USED_SPARES) scripts/spare_check.tcl spares/plan.tcl
	@mkdir -p $(E_REPORTS)
	@rm -f $(E_REPORTS)/spare_check.txt
	@$(call e_spare_check,$<,$(E_REPORTS)/spare_check.txt,$(E_USED_SPARES)) || \
	  { cat $(E_REPORTS)/spare_check.txt 2>/dev/null || tail -20 $(E_REPORTS)/spare_check.log; exit 1; }
	@cat $(E_REPORTS)/spare_check.txt
	@tail -1 $(E_REPORTS)/spare_check.txt | grep -qx "SPARE CHECK PASS"

eco2-spare-check-bad: $(E_RESULTS)/6_final.odb $(E_USED_SPARES) scripts/spare_check.tcl tests/cases/spare_bad.tcl
	@rm -rf $(E_SPARE_BAD)
	@mkdir -p $(E_SPARE_BAD)
	@left=$$(awk '!/^#/ && NF && $$3 !~ /^SDFH/ { print $$2; exit }' $(E_USED)); \
	  test -n "$$left" || { echo "no spare gate in $(E_USED)"; exit 1; }; \
	  grep -vx "$$left" $(E_USED_SPARES) > $(E_SPARE_BAD)/used_unlisted.txt; \
	  ! $(call e_spare_check,$<,$(E_SPARE_BAD)/unlisted.txt,$(E_SPARE_BAD)/used_unlisted.txt) || exit 1; \
	  awk 'NF == 0 { block = ""; next } { block = block $$0 "\n" } END { printf "%s", block }' \
	    $(E_SPARE_BAD)/unlisted.txt > $(E_SPARE_BAD)/unlisted_misses.txt; \
	  cat $(E_SPARE_BAD)/unlisted_misses.txt; \
	  grep -q "^open outputs: $$left/Y is on " $(E_SPARE_BAD)/unlisted_misses.txt || exit 1; \
	  ! grep -v -e "^SPARE CHECK FAIL" -e "$${left%_*}_" $(E_SPARE_BAD)/unlisted_misses.txt || exit 1; \
	  echo "eco2-spare-check-bad: the check fails on $$left left off the list, and on its cluster alone, as it must"
	@$(call e_spare_bad,output_connected,$(E_SPARE_BAD)/output_connected.odb)
	@! $(call e_spare_check,$(E_SPARE_BAD)/output_connected.odb,$(E_SPARE_BAD)/output_connected.txt,$(E_USED_SPARES))
	@grep "^open outputs: spare_c00_inv0/Y is on " $(E_SPARE_BAD)/output_connected.txt
	@echo "eco2-spare-check-bad: the check fails on the free spare output tied into the logic, as it must"

# Fault for sign-off: the second bad input planted in the ECO layout itself
eco2-fault-output-connected: $(E_RESULTS)/6_final.odb
	@mkdir -p $(E_SPARE_BAD)
	@$(call e_spare_bad,output_connected,$(E_SPARE_BAD)/fault.odb)
	mv $(E_SPARE_BAD)/fault.odb $(E_RESULTS)/6_final.odb

# Every own check of the ECO with its bad inputs
.PHONY: eco2-own-checks
eco2-own-checks: eco2-final eco2-views
	$(MAKE) --no-print-directory eco2-spare-check eco2-spare-check-bad eco2-stall-slack eco2-stall-slack-bad \
	  eco2-skew eco2-timing eco2-vt-share eco2-vt-share-bad eco2-views-check eco2-lef-check eco2-lef-pins \
	  eco2-lef-pins-bad eco2-scan-shift eco2-xcheck eco2-xcheck-bad eco2-stall-run eco2-equivalence-final
