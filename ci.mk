# Checks that every landing must pass: the README's test command runs them

SIGNOFF_CONFIG := signoff/cancan_sde.toml
SIGNOFF_ECO1_CONFIG := signoff/cancan_sde_eco1.toml
SIGNOFF_1200_CONFIG := signoff/cancan_sde_1200.toml
SIGNOFF_SPARES_CONFIG := signoff/cancan_sde_1200_spares.toml
SIGNOFF_ECO2_CONFIG := signoff/cancan_sde_1200_eco2.toml
SIGNOFF_COMPACT_CONFIG := signoff/cancan_sde_1200_compact.toml
SIGNOFF_CORES ?= 5
SIGNOFF_SIDE_BY_SIDE ?= 3
CI_CORES ?= 7

.PHONY: test test-bench test-bench-eco1 test-flow test-early test-bench-grade test-flow-grade test-early-grade
.PHONY: test-bench-spares test-flow-spares test-early-spares test-bench-eco2
.PHONY: test-bench-compact test-flow-compact test-early-compact

# The design in development is the compact derivative (release 3.1), on
# release 2.2's sources with the reset mend. Its bench with the mutants and coverage, and its
# flow through placement, run side by side, each a make of its own with its
# log in build/. A parallel make would run the flow's stages side by side
# too. Releases 1.0 to 2.2 are guarded by their record checks in make
# signoff; their parts below can still be run alone.
TEST_PARTS := test-bench-compact test-flow-compact

# Both parts read the patched sources, so they are made first, once.
test:
	@mkdir -p build
	@$(MAKE) --no-print-directory grade-sources eco1-sources eco2-sources compact-sources > build/test-sources.log 2>&1 || { cat build/test-sources.log; exit 1; }
	@for part in $(TEST_PARTS); do \
	  ( $(MAKE) --no-print-directory $$part > build/$$part.log 2>&1; echo $$? > build/$$part.status ) & \
	done; wait
	@for part in $(TEST_PARTS); do echo "== $$part"; tail -15 build/$$part.log; done
	@failed=0; for part in $(TEST_PARTS); do \
	  status=$$(cat build/$$part.status); echo "$$part: exit $$status"; test "$$status" = 0 || failed=1; \
	done; test $$failed = 0

# Bench, coverage and mutants on the RTL, and on the patched RTL of ECO 1
test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff_ci

# The own mutants of the new logic must all be killed, and an equivalent
# change must survive them.
test-bench-eco1: eco1-sources
	signoff run $(SIGNOFF_ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff_ci_eco1
	$(MAKE) --no-print-directory eco1-mutants eco1-mutants-bad

# The flow through placement, equivalence of its netlist, the floorplan and
# stall checks with their bad inputs, and the early check of constraints and
# taps. Routed-layout checks run in make signoff, where sign-off plants their
# faults.
test-flow: place
	$(MAKE) --no-print-directory equivalence check-floorplan check-floorplan-bad stall-slack stall-slack-bad test-early

test-early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def -j $(CI_CORES) --out build/signoff_early

# Bench, coverage and mutants of the grade, on release 1.1's RTL and
# testbench at 833 ps, and the own mutants of the LLR scaling logic, which
# the grade carries unchanged
test-bench-grade: grade-sources eco1-sources
	signoff run $(SIGNOFF_1200_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff_ci_1200
	$(MAKE) --no-print-directory eco1-mutants eco1-mutants-bad

# The grade's flow through placement, equivalence of its netlist after
# global placement, the floorplan and stall checks with their bad inputs,
# and the early check
test-flow-grade: grade-place
	$(MAKE) --no-print-directory grade-equivalence grade-check-floorplan grade-check-floorplan-bad \
	  grade-stall-slack-placed grade-stall-slack-bad test-early-grade

test-early-grade: $(G_RESULTS)/3_place.def
	signoff run $(SIGNOFF_1200_CONFIG) --early $(G_RESULTS)/3_place.def -j $(CI_CORES) --out build/signoff_early_1200

# Bench, coverage and mutants of the base, which builds the grade's RTL and
# testbench, and the own mutants of the LLR scaling logic
test-bench-spares: grade-sources eco1-sources
	signoff run $(SIGNOFF_SPARES_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff_ci_spares
	$(MAKE) --no-print-directory eco1-mutants eco1-mutants-bad

# Bench, coverage and mutants of ECO 2 on its patched sources, and the own
# mutants of the discard flag, which must all be killed while an equivalent
# change survives
test-bench-eco2: eco2-sources
	signoff run $(SIGNOFF_ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff_ci_eco2
	$(MAKE) --no-print-directory eco2-mutants eco2-mutants-bad

# The base's flow through placement with the spares in, the spare check
# with its bad inputs, equivalence of the netlist with the spares, the
# floorplan and stall checks with their bad inputs, and the early check
test-flow-spares: spares-place
	$(MAKE) --no-print-directory spares-check-placed spares-check-bad spares-equivalence \
	  spares-check-floorplan spares-check-floorplan-bad spares-stall-slack-placed spares-stall-slack-bad \
	  test-early-spares

test-early-spares: $(S_RESULTS)/3_place.def
	signoff run $(SIGNOFF_SPARES_CONFIG) --early $(S_RESULTS)/3_place.def -j $(CI_CORES) --out build/signoff_early_spares

# Bench, coverage and mutants of the derivative on release 2.2's patched
# sources, which it checks equal to its own, and the own mutants of the
# discard flag, which must all be killed while an equivalent change survives
test-bench-compact: compact-sources eco2-sources
	$(MAKE) --no-print-directory compact-sources-equal compact-sources-equal-bad
	signoff run $(SIGNOFF_COMPACT_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff_ci_compact
	$(MAKE) --no-print-directory eco2-mutants eco2-mutants-bad
	$(MAKE) --no-print-directory compact-reset-checks

# The derivative's flow through placement, the early check, the floorplan
# check in the slot's mode, equivalence of the netlist after global
# placement, the stall and spare checks, each with its bad inputs
test-flow-compact: compact-place
	$(MAKE) --no-print-directory $(C_RESULTS)/3_place.def
	$(MAKE) --no-print-directory test-early-compact compact-check-floorplan compact-check-floorplan-bad \
	  compact-equivalence compact-stall-slack-placed compact-stall-slack-bad \
	  compact-spare-check-placed compact-spare-check-bad

test-early-compact: $(C_RESULTS)/3_place.def
	signoff run $(SIGNOFF_COMPACT_CONFIG) --early $(C_RESULTS)/3_place.def -j $(CI_CORES) --out build/signoff_early_compact

# Sign-off: every stage from a clean checkout to GDS and views, release
# 1.0's, then ECO 1's on its database, the 1.2 GHz grade's and its
# production base's, ECO 2's on the base's database, the compact
# derivative's, the own checks of what the sign-off command does not measure
# with their bad inputs, and the command on all six configurations.
# SIGNOFF_ARGS passes --record or --release to release 1.0's run,
# SIGNOFF_ECO1_ARGS to ECO 1's, SIGNOFF_1200_ARGS to the grade's,
# SIGNOFF_SPARES_ARGS to the base's, SIGNOFF_ECO2_ARGS to ECO 2's and
# SIGNOFF_COMPACT_ARGS to the derivative's.
.PHONY: signoff signoff-checks signoff-checks-eco1 signoff-checks-grade signoff-checks-spares signoff-checks-eco2 signoff-checks-compact
.PHONY: release-1.0-unchanged release-1.0-unchanged-bad
.PHONY: release-2.0-unchanged release-2.0-unchanged-bad release-2.1-unchanged release-2.1-unchanged-bad
SIGNOFF_ARGS ?=
SIGNOFF_ECO1_ARGS ?=
SIGNOFF_1200_ARGS ?=
SIGNOFF_SPARES_ARGS ?=
SIGNOFF_ECO2_ARGS ?=
SIGNOFF_COMPACT_ARGS ?=

signoff-checks: final views
	$(MAKE) --no-print-directory check-floorplan stall-slack-final skew views-check lef-check xcheck scan-shift \
	  equivalence-final eco-bad hold-buffers-bad stall-run-bad release-1.0-unchanged release-1.0-unchanged-bad
	$(MAKE) --no-print-directory hold-buffers ODB_FILE=$(RESULTS)/6_final.odb

signoff-checks-eco1: eco1-final eco1-views
	$(MAKE) --no-print-directory eco1-stall-slack eco1-stall-slack-bad eco1-shift-nets eco1-views-check \
	  eco1-lef-check eco1-lef-pins eco1-lef-pins-bad eco1-scan-shift eco1-xcheck eco1-equivalence \
	  eco1-mutants eco1-mutants-bad eco1-skew
	$(MAKE) --no-print-directory hold-buffers ODB_FILE=$(ECO1_RESULTS)/6_final.odb

signoff-checks-grade: grade-final grade-views views
	$(MAKE) --no-print-directory release-2.0-unchanged release-2.0-unchanged-bad
	$(MAKE) --no-print-directory grade-check-floorplan grade-check-floorplan-bad grade-stall-slack \
	  grade-stall-slack-bad grade-skew grade-timing grade-vt-share grade-vt-share-bad grade-views-check \
	  grade-lef-check grade-lef-pins grade-lef-pins-bad grade-scan-shift grade-xcheck grade-stall-run \
	  grade-equivalence grade-equivalence-final
	$(MAKE) --no-print-directory grade-hold-buffers

# Release 1.0 rebuilt unchanged: its final DEF and netlist equal the
# release build's (run 023), whose hashes are kept in grade/. The bad input
# changes one character of a copy of the DEF.
RELEASE_BAD := $(FLOW_DIR)/release_bad
release-1.0-unchanged: $(RESULTS)/6_final.def $(RESULTS)/6_final.v
	sha256sum -c grade/release_1_0_final.sha256

release-1.0-unchanged-bad: $(RESULTS)/6_final.def $(RESULTS)/6_final.v
	@rm -rf $(RELEASE_BAD)
	@mkdir -p $(RELEASE_BAD)/build/flow/results/asap7/cancan_sde/base
	@sed '0,/^DESIGN cancan_sde ;/s//DESIGN cancan_sdf ;/' $(RESULTS)/6_final.def > $(RELEASE_BAD)/build/flow/results/asap7/cancan_sde/base/6_final.def
	@cp $(RESULTS)/6_final.v $(RELEASE_BAD)/build/flow/results/asap7/cancan_sde/base/6_final.v
	@! (cd $(RELEASE_BAD) && sha256sum -c $(CURDIR)/grade/release_1_0_final.sha256) > $(RELEASE_BAD)/check.log 2>&1
	@cat $(RELEASE_BAD)/check.log
	@grep -q "6_final.def: FAILED" $(RELEASE_BAD)/check.log && grep -q "6_final.v: OK" $(RELEASE_BAD)/check.log
	@echo "release-1.0-unchanged-bad: the check fails on the changed DEF alone, as it must"

# Release 2.0 rebuilt unchanged, in the same way: its final DEF and netlist
# equal the build of runs 029 and 030, whose hashes are kept in spares/.
RELEASE_2_0_BAD := $(G_DIR)/release_bad
release-2.0-unchanged: $(G_RESULTS)/6_final.def $(G_RESULTS)/6_final.v
	sha256sum -c spares/release_2_0_final.sha256

release-2.0-unchanged-bad: $(G_RESULTS)/6_final.def $(G_RESULTS)/6_final.v
	@rm -rf $(RELEASE_2_0_BAD)
	@mkdir -p $(RELEASE_2_0_BAD)/build/g1200/flow/results/asap7/cancan_sde/g1200
	@sed '0,/^DESIGN cancan_sde ;/s//DESIGN cancan_sdf ;/' $(G_RESULTS)/6_final.def > $(RELEASE_2_0_BAD)/build/g1200/flow/results/asap7/cancan_sde/g1200/6_final.def
	@cp $(G_RESULTS)/6_final.v $(RELEASE_2_0_BAD)/build/g1200/flow/results/asap7/cancan_sde/g1200/6_final.v
	@! (cd $(RELEASE_2_0_BAD) && sha256sum -c $(CURDIR)/spares/release_2_0_final.sha256) > $(RELEASE_2_0_BAD)/check.log 2>&1
	@cat $(RELEASE_2_0_BAD)/check.log
	@grep -q "6_final.def: FAILED" $(RELEASE_2_0_BAD)/check.log && grep -q "6_final.v: OK" $(RELEASE_2_0_BAD)/check.log
	@echo "release-2.0-unchanged-bad: the check fails on the changed DEF alone, as it must"

# Release 2.1 rebuilt unchanged, in the same way: its final DEF and netlist
# equal the build of runs 034 to 036, whose hashes are kept in eco/. ECO 2
# starts from this database.
RELEASE_2_1_BAD := $(S_DIR)/release_bad
release-2.1-unchanged: $(S_RESULTS)/6_final.def $(S_RESULTS)/6_final.v
	sha256sum -c eco/release_2_1_final.sha256

release-2.1-unchanged-bad: $(S_RESULTS)/6_final.def $(S_RESULTS)/6_final.v
	@rm -rf $(RELEASE_2_1_BAD)
	@mkdir -p $(RELEASE_2_1_BAD)/build/g1200s/flow/results/asap7/cancan_sde/g1200s
	@sed '0,/^DESIGN cancan_sde ;/s//DESIGN cancan_sdf ;/' $(S_RESULTS)/6_final.def > $(RELEASE_2_1_BAD)/build/g1200s/flow/results/asap7/cancan_sde/g1200s/6_final.def
	@cp $(S_RESULTS)/6_final.v $(RELEASE_2_1_BAD)/build/g1200s/flow/results/asap7/cancan_sde/g1200s/6_final.v
	@! (cd $(RELEASE_2_1_BAD) && sha256sum -c $(CURDIR)/eco/release_2_1_final.sha256) > $(RELEASE_2_1_BAD)/check.log 2>&1
	@cat $(RELEASE_2_1_BAD)/check.log
	@grep -q "6_final.def: FAILED" $(RELEASE_2_1_BAD)/check.log && grep -q "6_final.v: OK" $(RELEASE_2_1_BAD)/check.log
	@echo "release-2.1-unchanged-bad: the check fails on the changed DEF alone, as it must"

signoff-checks-spares: spares-final spares-views views
	$(MAKE) --no-print-directory spares-check-placed spares-check-routed spares-check-bad \
	  spares-check-floorplan spares-check-floorplan-bad spares-stall-slack spares-stall-slack-bad \
	  spares-skew spares-timing spares-vt-share spares-vt-share-bad spares-views-check spares-lef-check \
	  spares-lef-pins spares-lef-pins-bad spares-scan-shift spares-xcheck spares-stall-run \
	  spares-equivalence spares-equivalence-final
	$(MAKE) --no-print-directory spares-hold-buffers

# ECO 2 starts from release 2.1's final database, which must equal the
# release build before the ECO runs on it.
signoff-checks-eco2: spares-final spares-views
	$(MAKE) --no-print-directory release-2.1-unchanged release-2.1-unchanged-bad
	$(MAKE) --no-print-directory eco2-final eco2-views
	$(MAKE) --no-print-directory eco2-own-checks

# The compact derivative: its sources equal release 2.2's with the reset
# mend and the held unlock request, their own tests and mutants, releases
# 3.0 and 3.1 rebuilt equal to their hashes, its own checks, and its LEF
# against release 2.1's views.
signoff-checks-compact: compact-final compact-views spares-final spares-views
	$(MAKE) --no-print-directory compact-sources-equal compact-sources-equal-bad
	$(MAKE) --no-print-directory compact-reset-checks
	$(MAKE) --no-print-directory release-3.0-unchanged release-3.0-unchanged-bad
	$(MAKE) --no-print-directory release-3.1-unchanged release-3.1-unchanged-bad
	$(MAKE) --no-print-directory compact-own-checks

# The six groups of checks are recursive makes that share release 1.0's,
# the grade's and the base's stages, so two of them side by side would build
# the same files at once (make -j 2 signoff failed so, on a missing
# 1_synth.odb): they run one after the other, each with the job slots it is
# given.
.NOTPARALLEL: signoff

# The six runs take about 10 GB each, with peaks in their routing checks,
# and four side by side once lost a routing check to the machine's 47 GB.
# They go three at a time, each with five threads, a run starting when one
# ends; the memory in use is sampled throughout, and its peak reported.
.PHONY: signoff-run signoff-run-eco1 signoff-run-1200 signoff-run-spares signoff-run-eco2 signoff-run-compact signoff-runs
signoff: signoff-checks signoff-checks-eco1 signoff-checks-grade signoff-checks-spares signoff-checks-eco2 signoff-checks-compact
	@scripts/memory_peak.sh build/signoff_memory.log $(MAKE) --no-print-directory -j $(SIGNOFF_SIDE_BY_SIDE) signoff-runs

signoff-runs: signoff-run-compact signoff-run-eco2 signoff-run-spares signoff-run-1200 signoff-run-eco1 signoff-run

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff $(SIGNOFF_ARGS) > build/signoff.log 2>&1; \
	  status=$$?; tail -40 build/signoff.log; exit $$status

signoff-run-eco1:
	signoff run $(SIGNOFF_ECO1_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_eco1 $(SIGNOFF_ECO1_ARGS) > build/signoff_eco1.log 2>&1; \
	  status=$$?; tail -40 build/signoff_eco1.log; exit $$status

signoff-run-1200:
	signoff run $(SIGNOFF_1200_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_1200 $(SIGNOFF_1200_ARGS) > build/signoff_1200.log 2>&1; \
	  status=$$?; tail -40 build/signoff_1200.log; exit $$status

signoff-run-spares:
	signoff run $(SIGNOFF_SPARES_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_spares $(SIGNOFF_SPARES_ARGS) > build/signoff_spares.log 2>&1; \
	  status=$$?; tail -40 build/signoff_spares.log; exit $$status

signoff-run-eco2:
	signoff run $(SIGNOFF_ECO2_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_eco2 $(SIGNOFF_ECO2_ARGS) > build/signoff_eco2.log 2>&1; \
	  status=$$?; tail -40 build/signoff_eco2.log; exit $$status

signoff-run-compact:
	signoff run $(SIGNOFF_COMPACT_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_compact $(SIGNOFF_COMPACT_ARGS) > build/signoff_compact.log 2>&1; \
	  status=$$?; tail -40 build/signoff_compact.log; exit $$status
