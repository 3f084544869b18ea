# Reset tests of release 3.1. The probe bench runs the tests that watch or
# force nets inside the engine, at three lanes and at two. The same bench on
# release 3.0's RTL must fail every new test, and each mutant of the mend
# must be killed.

C_RESET_PASS := cancan_sde_tb:corereset cancan_sde_tb:fabricreset \
  cancan_sde_probe_tb:resetedges cancan_sde_probe_tb:resetwindow \
  cancan_sde_probe_tb:resetedges:PROBE_LANES=2 cancan_sde_probe_tb:resetwindow:PROBE_LANES=2
C_RESET_FAIL := cancan_sde_tb:corereset cancan_sde_tb:fabricreset \
  cancan_sde_probe_tb:fabricedge cancan_sde_probe_tb:coreedge cancan_sde_probe_tb:coregates \
  cancan_sde_probe_tb:coresplit cancan_sde_probe_tb:resetwindow \
  cancan_sde_probe_tb:resetedges:PROBE_LANES=2 cancan_sde_probe_tb:resetwindow:PROBE_LANES=2
C_SRC_3_0 := $(C_DIR)/src_3_0

include tools/compact_reset.mk

.PHONY: compact-reset-tests compact-reset-before compact-reset-mutants compact-reset-checks

compact-reset-checks: compact-reset-tests compact-reset-before compact-reset-mutants

compact-reset-tests: $(C_SRC)/applied
	@$(MAKE) --no-print-directory $(CURDIR)/build/sim/cells/asap7_R.v
	rm -rf $(C_RESET_DIR)/tests
	@$(call c_reset_tests,$(C_SRC),$(C_RESET_DIR)/tests,passed,$(C_RESET_PASS)) \
	  && echo "compact-reset-tests: every reset test passes on release 3.1's sources"

# Release 3.0's RTL with release 3.1's bench
compact-reset-before: $(C_SRC)/applied
	@$(MAKE) --no-print-directory $(CURDIR)/build/sim/cells/asap7_R.v
	rm -rf $(C_SRC_3_0) $(C_RESET_DIR)/before
	mkdir -p $(C_SRC_3_0)
	cp -r rtl tb $(C_SRC_3_0)/
	for patch in $(C_PATCHES_3_0); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C_SRC_3_0) < $$patch > /dev/null || exit 1; done
	cp $(C_SRC)/tb/cancan_sde_tb.sv $(C_SRC)/tb/cancan_sde_probe_tb.sv $(C_SRC_3_0)/tb/
	@$(call c_reset_tests,$(C_SRC_3_0),$(C_RESET_DIR)/before,failed,$(C_RESET_FAIL)) \
	  && echo "compact-reset-before: every new test fails on release 3.0's RTL, as it must"

compact-reset-mutants: $(C_SRC)/applied
	@test -n "$(C_RESET_MUTANTS)" || { echo "no mutant patches in eco/mutants_reset"; exit 1; }
	@$(MAKE) --no-print-directory $(CURDIR)/build/sim/cells/asap7_R.v
	rm -rf $(C_RESET_DIR)/mutants
	mkdir -p $(C_RESET_DIR)/mutants
	@$(call c_reset_mutants,$(C_RESET_DIR)/mutants,$(C_RESET_MUTANTS)); \
	  test $$status -eq 0
