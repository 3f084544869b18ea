# Own checks of the compact derivative (release 3.0)

# Floorplan
# The slot's outline sets CANCAN_SLOT_ROWS, which puts the check in its slot
# mode: die, rows and core are held to the outline in place of the 5:1
# strip. The bad inputs are the outline with the die one row taller, first
# against the placed DEF and then against a copy of it with the same taller
# die, and the settings with signals on M9.
C_FLOORPLAN_BAD := $(C_DIR)/floorplan_bad
C_TALLER_OUTLINE := tests/cases/compact_outline_one_row_taller.mk
c_check_floorplan = LEF_FILES="$(TECH_LEF) $(LEFS)" PLACED_DEF=$(1) FLOW_CONFIG=$(2) OUTLINE=$(3) \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: compact-check-floorplan compact-check-floorplan-bad
compact-check-floorplan: $(C_RESULTS)/3_place.def scripts/check_floorplan.tcl
	$(call c_check_floorplan,$<,compact/config.mk,$(C_OUTLINE))

compact-check-floorplan-bad: $(C_RESULTS)/3_place.def scripts/check_floorplan.tcl $(C_TALLER_OUTLINE)
	@rm -rf $(C_FLOORPLAN_BAD)
	@mkdir -p $(C_FLOORPLAN_BAD)
	@! $(call c_check_floorplan,$<,compact/config.mk,$(C_TALLER_OUTLINE)) > $(C_FLOORPLAN_BAD)/outline_taller.log 2>&1
	@grep -E "^(FAIL|FLOORPLAN)" $(C_FLOORPLAN_BAD)/outline_taller.log
	@test "$$(grep -c "^FAIL" $(C_FLOORPLAN_BAD)/outline_taller.log)" -eq 1
	@grep -q "^FAIL  die height 70.200 um (DIE_AREA 0 0 400.410 70.470)" $(C_FLOORPLAN_BAD)/outline_taller.log
	@echo "compact-check-floorplan-bad: the check fails on the die height against the taller outline, as it must"
	@python3 tests/cases/die_one_row_taller.py $< $(C_FLOORPLAN_BAD)/3_place.def
	@! $(call c_check_floorplan,$(C_FLOORPLAN_BAD)/3_place.def,compact/config.mk,$(C_TALLER_OUTLINE)) \
	  > $(C_FLOORPLAN_BAD)/both_taller.log 2>&1
	@grep -E "^(FAIL|FLOORPLAN)" $(C_FLOORPLAN_BAD)/both_taller.log
	@test "$$(grep -c "^FAIL" $(C_FLOORPLAN_BAD)/both_taller.log)" -eq 1
	@grep -q "^FAIL  die height 261.00 rows of 0.270 um (CANCAN_SLOT_ROWS 260)" $(C_FLOORPLAN_BAD)/both_taller.log
	@echo "compact-check-floorplan-bad: the check fails on a die one row taller than the slot, as it must"
	@! $(call c_check_floorplan,$<,tests/cases/config_signal_m9.mk,$(C_OUTLINE)) > $(C_FLOORPLAN_BAD)/signal_m9.log 2>&1
	@grep -E "^(FAIL|FLOORPLAN)" $(C_FLOORPLAN_BAD)/signal_m9.log
	@grep -q "^FAIL  signal routing up to M9 (M7)" $(C_FLOORPLAN_BAD)/signal_m9.log
	@echo "compact-check-floorplan-bad: the check fails on signals up to M9, as it must"

# Stall and broadcast slack
# LLRCFG and its lane copies are among the sources. The bad input holds a
# multicycle path from LLRCFG.
C_STALL_SOURCES := llr_shift {*llrcfg_shift* *shift_copy*}
C_STALL_BAD := $(C_DIR)/stall_slack_bad

.PHONY: compact-stall-slack-placed compact-stall-slack compact-stall-slack-bad
compact-stall-slack-placed: $(C_RESULTS)/3_place.odb
	@mkdir -p $(C_REPORTS)
	@EXTRA_SOURCES='$(C_STALL_SOURCES)' \
	  $(call stall_slack_run,$<,$(C_RESULTS)/3_place.sdc,$(C_REPORTS)/stall_slack.txt) \
	  > $(C_REPORTS)/stall_slack.log 2>&1 || { tail -5 $(C_REPORTS)/stall_slack.log; exit 1; }
	@cat $(C_REPORTS)/stall_slack.txt

compact-stall-slack: $(C_RESULTS)/6_final.odb
	@mkdir -p $(C_REPORTS)
	@EXTRA_SOURCES='$(C_STALL_SOURCES)' SPEF_FILE=$(C_RESULTS)/6_final.spef \
	  $(call stall_slack_run,$<,$(C_RESULTS)/6_final.sdc,$(C_REPORTS)/stall_slack_final.txt) \
	  > $(C_REPORTS)/stall_slack_final.log 2>&1 || { tail -5 $(C_REPORTS)/stall_slack_final.log; exit 1; }
	@cat $(C_REPORTS)/stall_slack_final.txt

compact-stall-slack-bad: $(C_RESULTS)/3_place.odb
	@mkdir -p $(C_STALL_BAD)
	@cat $(C_RESULTS)/3_place.sdc tests/cases/stall_multicycle_llrcfg.sdc > $(C_STALL_BAD)/constraints.sdc
	@! EXTRA_SOURCES='$(C_STALL_SOURCES)' \
	  $(call stall_slack_run,$<,$(C_STALL_BAD)/constraints.sdc,$(C_STALL_BAD)/stall_slack.txt) \
	  > $(C_STALL_BAD)/stall_slack.log 2>&1
	@grep -q "the constraints hold multicycle paths" $(C_STALL_BAD)/stall_slack.log
	@grep "refused: set_multicycle_path.*llrcfg" $(C_STALL_BAD)/stall_slack.txt
	@echo "compact-stall-slack-bad: the script refuses the multicycle path from LLRCFG, as it must"

# Skew and timing, each corner in a session of its own
# The skew script fails a corner above 80 ps. The timing reports carry no
# verdict of their own, so a negative WNS in either mode at either corner
# fails here.
.PHONY: compact-skew compact-timing
compact-skew: $(foreach corner,$(CORNER_NAMES),$(C_REPORTS)/skew_$(corner).txt)
	@cat $^

$(C_REPORTS)/skew_%.txt: $(C_RESULTS)/6_final.odb scripts/skew.tcl
	ODB_FILE=$< SDC_FILE=$(C_FUNC_SDC) SPEF_FILE=$(C_RESULTS)/6_final.spef CORNER=$* \
	  CORNER_LIBS="$(call corner_libs,$*)" REPORT=$@ \
	  $(call pnr_script,scripts/skew.tcl) > $(C_REPORTS)/skew_$*.log 2>&1 || { cat $@; exit 1; }

C_MODE_SDC = $(if $(filter func,$(1)),$(C_FUNC_SDC),$(C_SHIFT_SDC))
compact-timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),$(C_REPORTS)/timing_$(mode)_$(corner).txt))
	@head -qn 2 $^
	@! grep -h "WNS -" $^

$(C_REPORTS)/timing_%.txt: $(C_RESULTS)/6_final.odb scripts/timing.tcl $(C_SDC_FILES)
	ODB_FILE=$< SDC_FILE=$(call C_MODE_SDC,$(word 1,$(subst _, ,$*))) SPEF_FILE=$(C_RESULTS)/6_final.spef \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  CORNER_LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*)))" REPORT=$@ \
	  $(call pnr_script,scripts/timing.tcl) > $(C_REPORTS)/timing_$*.log 2>&1

# Threshold flavors of the final layout
# SLVT at most 32% of the cells. The bad input renames 40% of them to SLVT.
.PHONY: compact-vt-share compact-vt-share-bad
compact-vt-share: $(C_RESULTS)/6_final.def grade/vt_share.py
	@python3 grade/vt_share.py $<

compact-vt-share-bad: $(C_RESULTS)/6_final.def grade/vt_share.py
	@mkdir -p $(C_DIR)/vt_bad
	@python3 tests/cases/swap_to_slvt.py $< $(C_DIR)/vt_bad/6_final.def 0.40
	@! python3 grade/vt_share.py $(C_DIR)/vt_bad/6_final.def > $(C_DIR)/vt_bad/vt_share.log
	@cat $(C_DIR)/vt_bad/vt_share.log
	@grep -q "^VT SHARE FAIL: SLVT 4[0-9.]*% of cells" $(C_DIR)/vt_bad/vt_share.log
	@echo "compact-vt-share-bad: the count fails on the renamed cells, as it must"

# Simulations on the derivative's netlist and sources
# The sources are release 2.2's, so the four-state check reads CTRL, STATUS
# and LLRCFG over the bus. Here err_drop is an ordinary register of the
# synthesis. Its bad input feeds that flop's D from its own QN in a copy of
# the netlist, so that it keeps its unknown start state, which the STATUS
# reads must show.
.PHONY: compact-scan-shift compact-xcheck compact-xcheck-rtl compact-xcheck-netlist compact-xcheck-bad compact-stall-run
.PHONY: compact-fault-cut-scan-link compact-fault-flag-without-reset
C_SIM_ARGS = LAYOUT_AS_BUILT=1 FINAL_NETLIST=$(C_RESULTS)/6_final.v SIM_DIR=$(C_DIR)/sim
C_XCHECK_BAD := $(C_DIR)/xcheck_bad
C_FLAG_FLOP := \u_host.u_regs.err_drop$$_DFF_P_
c_flag_qn = $$(flop='$(C_FLAG_FLOP)' awk '$$2 == ENVIRON["flop"] { found = 1 } \
  found && /\.QN\(/ { sub(/.*\.QN\(/, ""); sub(/\).*/, ""); print; exit }' $(1))
c_flag_rewire = qn=$(call c_flag_qn,$(1)); test -n "$$qn" || { echo "no QN net of $(C_FLAG_FLOP) in $(1)"; exit 1; }; \
  python3 tests/cases/rewire_pin.py $(1) $(2) '$(C_FLAG_FLOP)' D "$$qn"

compact-scan-shift: $(C_RESULTS)/6_final.v
	@$(MAKE) --no-print-directory scan-shift $(C_SIM_ARGS)

compact-xcheck: compact-xcheck-rtl compact-xcheck-netlist

compact-xcheck-rtl: $(C_SRC)/applied
	@$(MAKE) --no-print-directory xcheck-rtl $(C_SIM_ARGS) RTL_FILES="$(C_RTL_FILES)"

compact-xcheck-netlist: $(C_RESULTS)/6_final.v
	@$(MAKE) --no-print-directory xcheck-netlist $(C_SIM_ARGS)

compact-xcheck-bad: $(C_RESULTS)/6_final.v tests/cases/rewire_pin.py
	@rm -rf $(C_XCHECK_BAD)
	@mkdir -p $(C_XCHECK_BAD)
	@$(call c_flag_rewire,$<,$(C_XCHECK_BAD)/6_final.v)
	@! $(MAKE) --no-print-directory xcheck-netlist LAYOUT_AS_BUILT=1 FINAL_NETLIST=$(C_XCHECK_BAD)/6_final.v \
	  SIM_DIR=$(C_XCHECK_BAD) > $(C_XCHECK_BAD)/make.log 2>&1
	@grep -E "^([0-9]+ |  |ERROR)" $(C_XCHECK_BAD)/xcheck_netlist.log
	@grep -q "XCHECK FAIL" $(C_XCHECK_BAD)/xcheck_netlist.log
	@grep -q "^  STATUS unknown in [1-9]" $(C_XCHECK_BAD)/xcheck_netlist.log
	@! grep -E "^  (CTRL|LLRCFG|in_|out_|h|scan)" $(C_XCHECK_BAD)/xcheck_netlist.log
	@echo "compact-xcheck-bad: the check fails on STATUS with err_drop's flop off its reset, as it must"

compact-stall-run: $(C_SRC)/applied
	@$(MAKE) --no-print-directory stall-run $(C_SIM_ARGS) RTL_FILES="$(C_RTL_FILES)" \
	  BENCH_FILES="$(C_SRC)/tb/cancan_sde_model.sv $(C_SRC)/tb/cancan_sde_tb.sv"

# Faults for sign-off, planted in the derivative's netlist itself
compact-fault-cut-scan-link:
	python3 tests/cases/cut_scan_link.py $(C_RESULTS)/6_final.v $(C_RESULTS)/6_final.v --lef $(LEFS)

compact-fault-flag-without-reset:
	@$(call c_flag_rewire,$(C_RESULTS)/6_final.v,$(C_RESULTS)/6_final.v)

# Equivalence with the patched RTL
# The netlist after placement, which holds the spares, and the routed one.
# err_drop is an ordinary register, so the synthesis' own stages guide the
# search.
.PHONY: compact-equivalence compact-equivalence-final
compact-equivalence compact-equivalence-final: private RTL_FILES = $(C_RTL_FILES)
compact-equivalence compact-equivalence-final: private SYNTH_DIR = $(C_SYNTH_DIR)
compact-equivalence compact-equivalence-final: private EQ_DIR = $(realpath $(C_DIR))/equivalence

compact-equivalence: $(C_RESULTS)/3_place.odb
	$(call equivalence_run,$(C_RESULTS)/3_5_place_dp.odb)

compact-equivalence-final: $(C_RESULTS)/6_final.odb
	$(call equivalence_run,$<)

# Hand-off views of release 3.0
# Written from the derivative's final database as the base's are, each
# Liberty model in a session with its corner alone.
C_VIEWS := $(C_DIR)/views
C_VIEW_FILES := $(addprefix $(C_VIEWS)/cancan_sde,.gds .v .spef .lef $(MODES:%=_%.sdc) $(CORNER_NAMES:%=_%.lib))
c_view_run = SCAN_FREE=0 WIRES_FIRST=1 ODB_FILE=$(C_RESULTS)/6_final.odb SPEF_FILE=$(C_RESULTS)/6_final.spef OUT=$@ \
  $(1) $(call pnr_script,scripts/views.tcl) > $(C_REPORTS)/views_$(@F).log 2>&1 || { tail -5 $(C_REPORTS)/views_$(@F).log; exit 1; }

.PHONY: compact-views compact-views-check compact-lef-check compact-lef-pins compact-lef-pins-bad
compact-views: $(C_VIEW_FILES)

ifndef LAYOUT_AS_BUILT
$(C_VIEWS)/cancan_sde.gds $(C_VIEWS)/cancan_sde.v $(C_VIEWS)/cancan_sde.spef: $(C_VIEWS)/cancan_sde.%: $(C_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(C_VIEWS)/cancan_sde.lef: $(C_RESULTS)/6_final.odb scripts/views.tcl
	mkdir -p $(@D) $(C_REPORTS)
	$(call c_view_run,VIEW=.lef CORNER_LIBS="$(SLOW_LIBS)")

$(C_VIEWS)/cancan_sde_%.sdc: $(C_RESULTS)/6_final.odb scripts/views.tcl $(C_SDC_FILES)
	mkdir -p $(@D) $(C_REPORTS)
	$(call c_view_run,VIEW=.sdc SDC_FILE=$(call C_MODE_SDC,$*) CORNER_LIBS="$(SLOW_LIBS)")

$(C_VIEWS)/cancan_sde_%.lib: $(C_RESULTS)/6_final.odb scripts/views.tcl $(C_SDC_FILES)
	mkdir -p $(@D) $(C_REPORTS)
	$(call c_view_run,VIEW=.lib SDC_FILE=$(C_FUNC_SDC) CORNER=$* CORNER_LIBS="$(call corner_libs,$*)")
endif

# Checks of the views
# Each Liberty model against flat timing of the layout, the LEF against the
# pin sides, and the LEF's pins against release 2.1's at the slot's edges.
# The bad cases move in_tvalid by one M5 track and swap two neighbours on
# the west edge.
C_VIEWS_BAD := $(C_DIR)/views_bad
c_liberty_check = MODEL=$(1) REPORT=$(2) SCAN_FREE=0 ODB_FILE=$(C_RESULTS)/6_final.odb SDC_FILE=$(C_FUNC_SDC) \
  SPEF_FILE=$(C_RESULTS)/6_final.spef CORNER=$(3) CORNER_LIBS="$(call corner_libs,$(3))" \
  $(call pnr_script,scripts/liberty_check.tcl) > $(basename $(2)).log 2>&1

compact-views-check: $(CORNER_NAMES:%=$(C_REPORTS)/liberty_check_%.txt)
	@grep -h "LIBERTY CHECK" $^

$(C_REPORTS)/liberty_check_%.txt: $(C_VIEWS)/cancan_sde_%.lib scripts/liberty_check.tcl $(C_SDC_FILES)
	@mkdir -p $(@D)
	@$(call c_liberty_check,$<,$@,$*) || { tail -20 $(basename $@).log; exit 1; }

compact-lef-check: $(C_VIEWS)/cancan_sde.lef scripts/lef_check.py
	@$(call lef_check,$<)

compact-lef-pins: $(C_VIEWS)/cancan_sde.lef $(S_VIEWS)/cancan_sde.lef compact/lef_pins_slot.py
	@python3 compact/lef_pins_slot.py $(S_VIEWS)/cancan_sde.lef $<

compact-lef-pins-bad: $(C_VIEWS)/cancan_sde.lef $(S_VIEWS)/cancan_sde.lef compact/lef_pins_slot.py
	@rm -rf $(C_VIEWS_BAD)
	@mkdir -p $(C_VIEWS_BAD)
	@python3 tests/cases/shift_lef_pin_track.py $< $(C_VIEWS_BAD)/pin_track.lef in_tvalid
	@! python3 compact/lef_pins_slot.py $(S_VIEWS)/cancan_sde.lef $(C_VIEWS_BAD)/pin_track.lef > $(C_VIEWS_BAD)/pin_track.log
	@cat $(C_VIEWS_BAD)/pin_track.log
	@test "$$(grep -c "^FAIL" $(C_VIEWS_BAD)/pin_track.log)" -eq 1
	@grep -q "^FAIL in_tvalid: M5 at " $(C_VIEWS_BAD)/pin_track.log
	@echo "compact-lef-pins-bad: the comparison fails on the north pin one track off, as it must"
	@python3 tests/cases/swap_lef_pins.py $< $(C_VIEWS_BAD)/west_swap.lef hready hsel
	@! python3 compact/lef_pins_slot.py $(S_VIEWS)/cancan_sde.lef $(C_VIEWS_BAD)/west_swap.lef > $(C_VIEWS_BAD)/west_swap.log
	@cat $(C_VIEWS_BAD)/west_swap.log
	@test "$$(grep -c "^FAIL" $(C_VIEWS_BAD)/west_swap.log)" -eq 1
	@grep -q "^FAIL west order: pin [0-9]* from the south is hsel, release 2.1 has hready there" $(C_VIEWS_BAD)/west_swap.log
	@echo "compact-lef-pins-bad: the comparison fails on two west pins out of order, as it must"

# Spare clusters against the plan, which spares/insert.tcl recomputes for
# the slot's lower bands, on the placed and on the routed derivative. The
# bad inputs take out the first cluster of the hub's first pin channel, and
# tie the output of spare_c00_inv0 into the logic.
C_SPARE_BAD := $(C_DIR)/spare_bad
C_SPARE_REPORT = $(C_REPORTS)/spare_check_$(subst compact-spare-check-,,$@)
c_spare_check = ODB_FILE=$(1) REPORT=$(2) $(call pnr_script,scripts/spare_check.tcl) > $(basename $(2)).log 2>&1
c_spare_bad = BAD=$(1) ODB_FILE=$(C_RESULTS)/3_place.odb OUT_ODB=$(2) \
  $(call pnr_script,tests/cases/spare_bad.tcl) > $(C_SPARE_BAD)/$(1)_plant.log 2>&1 \
  || { tail -5 $(C_SPARE_BAD)/$(1)_plant.log; exit 1; }

.PHONY: compact-spare-check-placed compact-spare-check-routed compact-spare-check-bad
.PHONY: compact-fault-cluster-removed compact-fault-output-connected
compact-spare-check-placed: $(C_RESULTS)/3_place.odb
compact-spare-check-routed: $(C_RESULTS)/6_final.odb
compact-spare-check-placed compact-spare-check-routed: scripts/spare_check.tcl spares/plan.tcl
	@mkdir -p $(C_REPORTS)
	@rm -f $(C_SPARE_REPORT).txt
	@$(call c_spare_check,$(filter %.odb,$^),$(C_SPARE_REPORT).txt) || \
	  { cat $(C_SPARE_REPORT).txt 2>/dev/null || tail -20 $(C_SPARE_REPORT).log; exit 1; }
	@cat $(C_SPARE_REPORT).txt
	@tail -1 $(C_SPARE_REPORT).txt | grep -qx "SPARE CHECK PASS"

compact-spare-check-bad: $(C_RESULTS)/3_place.odb scripts/spare_check.tcl tests/cases/spare_bad.tcl
	@mkdir -p $(C_SPARE_BAD)
	@rm -f $(C_SPARE_BAD)/cluster_removed.txt $(C_SPARE_BAD)/output_connected.txt
	@$(call c_spare_bad,cluster_removed,$(C_SPARE_BAD)/cluster_removed.odb)
	@! $(call c_spare_check,$(C_SPARE_BAD)/cluster_removed.odb,$(C_SPARE_BAD)/cluster_removed.txt)
	@grep "^clusters: [0-9]* clusters, fewer than the plan's" $(C_SPARE_BAD)/cluster_removed.txt
	@echo "compact-spare-check-bad: the check fails on the removed cluster, as it must"
	@$(call c_spare_bad,output_connected,$(C_SPARE_BAD)/output_connected.odb)
	@! $(call c_spare_check,$(C_SPARE_BAD)/output_connected.odb,$(C_SPARE_BAD)/output_connected.txt)
	@grep "^open outputs: spare_c00_inv0/Y is on " $(C_SPARE_BAD)/output_connected.txt
	@echo "compact-spare-check-bad: the check fails on the spare output tied into the logic, as it must"

# Faults for sign-off: the same bad inputs planted in the placed derivative
compact-fault-cluster-removed compact-fault-output-connected: $(C_RESULTS)/3_place.odb
	@mkdir -p $(C_SPARE_BAD)
	@$(call c_spare_bad,$(subst -,_,$(subst compact-fault-,,$@)),$(C_SPARE_BAD)/fault.odb)
	mv $(C_SPARE_BAD)/fault.odb $(C_RESULTS)/3_place.odb

# Hold buffers of the final layout by the kind of path they serve
.PHONY: compact-hold-buffers
compact-hold-buffers: $(C_RESULTS)/6_final.odb
	ODB_FILE=$< $(call pnr_script,scripts/hold_buffers.tcl)

# Picture of the routed derivative
runs/cancan_sde_1200_compact.png: $(C_RESULTS)/6_final.def scripts/picture.tcl
	DEF_FILE=$< LEF_FILES="$(TECH_LEF) $(LEFS)" IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

# Every own check of the derivative with its bad inputs
.PHONY: compact-own-checks
compact-own-checks: compact-final compact-views
	$(MAKE) --no-print-directory compact-check-floorplan compact-check-floorplan-bad compact-region-check \
	  compact-region-check-bad compact-spare-check-placed compact-spare-check-routed compact-spare-check-bad \
	  compact-stall-slack-placed compact-stall-slack compact-stall-slack-bad compact-skew compact-timing \
	  compact-vt-share compact-vt-share-bad compact-views-check compact-lef-check compact-lef-pins \
	  compact-lef-pins-bad compact-scan-shift compact-xcheck compact-xcheck-bad compact-stall-run \
	  compact-equivalence compact-equivalence-final
	$(MAKE) --no-print-directory compact-hold-buffers
