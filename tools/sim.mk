# Own simulations in Poppy: the four-state reset check and the scan shift test

SIM_DIR := $(CURDIR)/build/sim
SIM_THREADS ?= 4
FINAL_NETLIST := $(RESULTS)/6_final.v
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
CELL_MODELS := $(foreach vt,$(VT_FLAVORS),$(SIM_DIR)/cells/asap7_$(vt).v)
KIT_CELL_VIEWS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

poppy_sim = $(POPPY) sim --top $(1) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --timescale 1ns/1ps $(2)

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad scan-shift scan-shift-bad

# Cell models
# The kit has Verilog views of its RVT cells only. The LVT and SLVT cells
# share their functions, so copies under their names are made here. The
# primitives behind the flops sit in ifdef guards and are defined once.
$(SIM_DIR)/cells/asap7_%.v: $(KIT_CELL_VIEWS)
	@test -n "$(KIT_CELL_VIEWS)" || { echo "no cell views in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Four-state reset check
# A pass needs exit 0 and the bench's own PASS line. The bad case must end
# in the bench's FAIL on the output the patch leaves unknown, so a crash or
# a compile error never counts as the expected failure.
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CELL_MODELS)
	@$(call poppy_sim,xcheck_tb,tests/xcheck_tb.sv $(RTL_FILES) $(SRAM_MODELS) $(SIM_DIR)/cells/asap7_R.v) \
	  > $(SIM_DIR)/xcheck_rtl.log 2>&1; status=$$?; \
	  grep -E "^(FAILED|write|read|[0-9]+ |  |XCHECK|ERROR)" $(SIM_DIR)/xcheck_rtl.log | head -30; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(SIM_DIR)/xcheck_rtl.log

xcheck-netlist: $(CELL_MODELS) $(FINAL_NETLIST)
	@$(call poppy_sim,xcheck_tb,-nospecify tests/xcheck_tb.sv $(FINAL_NETLIST) $(SRAM_MODELS) $(CELL_MODELS)) \
	  > $(SIM_DIR)/xcheck_netlist.log 2>&1; status=$$?; \
	  grep -E "^(FAILED|write|read|[0-9]+ |  |XCHECK|ERROR)" $(SIM_DIR)/xcheck_netlist.log | head -30; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(SIM_DIR)/xcheck_netlist.log

XCHECK_BAD := $(SIM_DIR)/xcheck_bad

xcheck-bad: $(CELL_MODELS)
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	cp --parents $(RTL_FILES) $(XCHECK_BAD)
	patch -p1 -d $(XCHECK_BAD) < tests/cases/skid_fill_no_reset.patch
	@$(call poppy_sim,xcheck_tb,tests/xcheck_tb.sv $(addprefix $(XCHECK_BAD)/,$(RTL_FILES)) $(SRAM_MODELS) $(SIM_DIR)/cells/asap7_R.v) \
	  > $(XCHECK_BAD)/xcheck.log 2>&1; status=$$?; \
	  grep -E "^([0-9]+ |  |ERROR)" $(XCHECK_BAD)/xcheck.log; \
	  test $$status -eq 1 && grep -q "XCHECK FAIL" $(XCHECK_BAD)/xcheck.log \
	    && grep -q "^  out_tvalid unknown" $(XCHECK_BAD)/xcheck.log \
	    && echo "xcheck-bad: the check fails on the skid without its reset, as it must"

# Scan shift test
# The chain table comes from the final netlist itself.
$(SIM_DIR)/scan_chains.txt: $(FINAL_NETLIST) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py $< --lef $(LEFS) --out $@.new
	mv $@.new $@

scan-shift: $(SIM_DIR)/scan_chains.txt $(CELL_MODELS)
	@$(call poppy_sim,scan_shift_tb,-nospecify +chains=$< tests/scan_shift_tb.sv $(FINAL_NETLIST) $(SRAM_MODELS) $(CELL_MODELS)) \
	  > $(SIM_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -E "^(FAILED|chain|SCAN|ERROR)" $(SIM_DIR)/scan_shift.log | head -40; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SIM_DIR)/scan_shift.log

# A copy of the netlist with one SI tied to 0 in the middle of chain 3. The
# trace must call that chain broken, and the shift test, run with the
# lengths of the whole netlist, must fail on that chain alone.
SCAN_BAD := $(SIM_DIR)/scan_bad
CUT_NETLIST := $(SCAN_BAD)/6_final_cut.v

scan-shift-bad: $(SIM_DIR)/scan_chains.txt $(CELL_MODELS)
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	python3 tests/cases/cut_scan_link.py $(FINAL_NETLIST) $(CUT_NETLIST) --lef $(LEFS) --chain 3
	@python3 scripts/scan_chains.py $(CUT_NETLIST) --lef $(LEFS) > $(SCAN_BAD)/trace.log 2>&1; status=$$?; \
	  grep "FAULT" $(SCAN_BAD)/trace.log; \
	  test $$status -eq 1 && grep -q "^SCAN CHAIN FAULT: chain 3 broken" $(SCAN_BAD)/trace.log \
	    && test $$(grep -c "FAULT" $(SCAN_BAD)/trace.log) -eq 1
	@$(call poppy_sim,scan_shift_tb,-nospecify +chains=$< tests/scan_shift_tb.sv $(CUT_NETLIST) $(SRAM_MODELS) $(CELL_MODELS)) \
	  > $(SCAN_BAD)/scan_shift.log 2>&1; status=$$?; \
	  grep -E "^(chain|SCAN|ERROR)" $(SCAN_BAD)/scan_shift.log; \
	  test $$status -eq 1 && grep -q "SCAN SHIFT FAIL: 1 of 8 chains" $(SCAN_BAD)/scan_shift.log \
	    && grep -q "^chain 3 .*, [1-9][0-9]* mismatches" $(SCAN_BAD)/scan_shift.log \
	    && echo "scan-shift-bad: the trace and the shift test fail on the cut chain, as they must"

# Stall run of the bench on the RTL
# STALL_SEED replaces the bench's own seed, which it derives from the run's
# name.
BENCH_FILES := tb/cancan_sde_model.sv tb/cancan_sde_tb.sv
STALL_SEED ?=
stall_run = $(call poppy_sim,cancan_sde_tb,+test=stall30 $(if $(STALL_SEED),+seed=$(STALL_SEED)) \
  $(BENCH_FILES) $(1) $(SRAM_MODELS) $(SIM_DIR)/cells/asap7_R.v)

.PHONY: stall-run stall-run-bad

stall-run: $(SIM_DIR)/cells/asap7_R.v
	@$(call stall_run,$(RTL_FILES)) > $(SIM_DIR)/stall_run.log 2>&1; status=$$?; \
	  grep -E "^(FAILED|random|stall|out_tready|FIGURE|  |cells|BENCH)" $(SIM_DIR)/stall_run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(SIM_DIR)/stall_run.log \
	    && ! grep -q "BENCH FAIL" $(SIM_DIR)/stall_run.log

# The skid drops the transfer in its second entry. The bench must end in its
# own FAIL with cells lost, so a compile error or a crash never counts.
STALL_RUN_BAD := $(SIM_DIR)/stall_run_bad

stall-run-bad: $(SIM_DIR)/cells/asap7_R.v
	rm -rf $(STALL_RUN_BAD)
	mkdir -p $(STALL_RUN_BAD)
	cp --parents $(RTL_FILES) $(STALL_RUN_BAD)
	patch -p1 -d $(STALL_RUN_BAD) < tests/cases/skid_drop_on_drain.patch
	@$(call stall_run,$(addprefix $(STALL_RUN_BAD)/,$(RTL_FILES))) > $(STALL_RUN_BAD)/stall_run.log 2>&1; \
	  grep -E "^(FAILED|stall|cells|BENCH)" $(STALL_RUN_BAD)/stall_run.log | tail -6; \
	  grep -q "^BENCH FAIL" $(STALL_RUN_BAD)/stall_run.log \
	    && ! grep -q "^BENCH PASS" $(STALL_RUN_BAD)/stall_run.log \
	    && grep -q "^cells lost [1-9][0-9]*, unexpected 0" $(STALL_RUN_BAD)/stall_run.log \
	    && echo "stall-run-bad: the stall run fails on the lost cells, as it must"

include tools/eco1_sim.mk
