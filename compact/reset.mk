# Reset tests of releases 3.1 and 3.2. The probe bench runs the tests that
# watch or force nets inside the engine, at three lanes and at two. The same
# bench on release 3.0's RTL must fail every test that release 3.1 added, and
# each mutant of the mend must be killed.

C_RESET_PASS := cancan_sde_tb:corereset cancan_sde_tb:fabricreset \
  cancan_sde_probe_tb:resetedges cancan_sde_probe_tb:resetwindow \
  cancan_sde_probe_tb:resetedges:PROBE_LANES=2 cancan_sde_probe_tb:resetwindow:PROBE_LANES=2 \
  cancan_sde_probe_tb:corereset:PROBE_LANES=2 cancan_sde_probe_tb:fabricreset:PROBE_LANES=2
C_RESET_FAIL := cancan_sde_tb:corereset cancan_sde_tb:fabricreset \
  cancan_sde_probe_tb:fabricedge cancan_sde_probe_tb:coreedge cancan_sde_probe_tb:coregates \
  cancan_sde_probe_tb:coresplit cancan_sde_probe_tb:resetwindow \
  cancan_sde_probe_tb:resetedges:PROBE_LANES=2 cancan_sde_probe_tb:resetwindow:PROBE_LANES=2
C_SRC_3_0 := $(C_DIR)/src_3_0

include tools/compact_reset.mk

.PHONY: compact-reset-tests compact-reset-before compact-reset-mutants compact-reset-checks

compact-reset-checks: compact-reset-tests compact-reset-before compact-reset-mutants \
  compact-unlock-before compact-unlock-mutants

compact-reset-tests: $(C_SRC)/applied
	@$(MAKE) --no-print-directory $(CURDIR)/build/sim/cells/asap7_R.v
	rm -rf $(C_RESET_DIR)/tests $(C_RESET_DIR)/tests_833
	@$(call c_reset_tests,$(C_SRC),$(C_RESET_DIR)/tests,passed,$(C_RESET_PASS)) \
	  && PERIOD_NS=0.833 $(call c_reset_tests,$(C_SRC),$(C_RESET_DIR)/tests_833,passed,$(C_UNLOCK_FAIL) $(C_UNLOCK_PASS)) \
	  && echo "compact-reset-tests: every reset test passes on the derivative's sources, the unlock sweeps also at 833 ps"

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
	@$(call c_reset_mutants,$(C_RESET_DIR)/mutants,$(C_RESET_MUTANTS),compact-reset-mutants); \
	  test $$status -eq 0

# Release 3.2's test of the held unlock request. On release 3.1's RTL with
# release 3.2's bench, the fabric reset run must fail on it at both lane
# counts, while the core reset run, which sweeps rst_n over the same points,
# passes, at the bench's own period and at the level's 833 ps. Each mutant
# of the held request must be killed.
C_UNLOCK_FAIL := cancan_sde_tb:fabricreset cancan_sde_probe_tb:fabricreset:PROBE_LANES=2
C_UNLOCK_PASS := cancan_sde_tb:corereset cancan_sde_probe_tb:corereset:PROBE_LANES=2
C_SRC_3_1 := $(C_DIR)/src_3_1
C_UNLOCK_MUTANTS ?= $(sort $(wildcard eco/mutants_unlock/*.patch))

.PHONY: compact-unlock-before compact-unlock-mutants

compact-unlock-before: $(C_SRC)/applied
	@$(MAKE) --no-print-directory $(CURDIR)/build/sim/cells/asap7_R.v
	rm -rf $(C_SRC_3_1) $(C_RESET_DIR)/before_3_1 $(C_RESET_DIR)/before_3_1_833
	mkdir -p $(C_SRC_3_1)
	cp -r rtl tb $(C_SRC_3_1)/
	for patch in $(C_PATCHES_3_1); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C_SRC_3_1) < $$patch > /dev/null || exit 1; done
	cp $(C_SRC)/tb/cancan_sde_tb.sv $(C_SRC)/tb/cancan_sde_probe_tb.sv $(C_SRC_3_1)/tb/
	@$(call c_reset_tests,$(C_SRC_3_1),$(C_RESET_DIR)/before_3_1,failed,$(C_UNLOCK_FAIL)) \
	  && $(call c_reset_tests,$(C_SRC_3_1),$(C_RESET_DIR)/before_3_1,passed,$(C_UNLOCK_PASS)) \
	  && PERIOD_NS=0.833 $(call c_reset_tests,$(C_SRC_3_1),$(C_RESET_DIR)/before_3_1_833,failed,$(C_UNLOCK_FAIL)) \
	  && PERIOD_NS=0.833 $(call c_reset_tests,$(C_SRC_3_1),$(C_RESET_DIR)/before_3_1_833,passed,$(C_UNLOCK_PASS)) \
	  && echo "compact-unlock-before: the fabric reset run fails on release 3.1's RTL at both periods, as it must, and the core reset run passes"

compact-unlock-mutants: $(C_SRC)/applied
	@test -n "$(C_UNLOCK_MUTANTS)" || { echo "no mutant patches in eco/mutants_unlock"; exit 1; }
	@$(MAKE) --no-print-directory $(CURDIR)/build/sim/cells/asap7_R.v
	rm -rf $(C_RESET_DIR)/mutants_unlock
	mkdir -p $(C_RESET_DIR)/mutants_unlock
	@$(call c_reset_mutants,$(C_RESET_DIR)/mutants_unlock,$(C_UNLOCK_MUTANTS),compact-unlock-mutants); \
	  test $$status -eq 0

# The two equivalent changes of the held request survive the sweeps, as
# they must, since no access at the ports differs (the reason heads each
# patch). Not part of compact-reset-checks.
C_UNLOCK_EQUIVALENT := $(sort $(wildcard eco/mutants_unlock_equivalent/*.patch))
.PHONY: compact-unlock-equivalent
compact-unlock-equivalent: $(C_SRC)/applied
	@$(MAKE) --no-print-directory $(CURDIR)/build/sim/cells/asap7_R.v
	rm -rf $(C_RESET_DIR)/mutants_equivalent
	mkdir -p $(C_RESET_DIR)/mutants_equivalent
	@$(call c_reset_mutants,$(C_RESET_DIR)/mutants_equivalent,$(C_UNLOCK_EQUIVALENT),compact-unlock-equivalent); \
	  test $$(grep -c " survived$$" $(C_RESET_DIR)/mutants_equivalent/table.txt) -eq $(words $(C_UNLOCK_EQUIVALENT))
