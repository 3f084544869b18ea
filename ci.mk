# Checks that every landing must pass: the README's test command runs them

SIGNOFF_CONFIG := signoff/cancan_sde.toml
SIGNOFF_ECO1_CONFIG := signoff/cancan_sde_eco1.toml
SIGNOFF_CORES ?= 7
CI_CORES ?= 7

.PHONY: test test-bench test-bench-eco1 test-flow test-early

# The release bench, the ECO's patched bench and the flow run side by side,
# each a make of its own with its log in build/. A parallel make would run
# the flow's stages side by side too.
TEST_PARTS := test-bench test-bench-eco1 test-flow

test:
	@mkdir -p build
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

# Sign-off: every stage from a clean checkout to GDS and views, release
# 1.0's and then ECO 1's on its database, the own checks of what the sign-off
# command does not measure with their bad inputs, and the command on both
# configurations. SIGNOFF_ARGS passes --record or --release to release 1.0's
# run, SIGNOFF_ECO1_ARGS to the ECO's.
.PHONY: signoff signoff-checks signoff-checks-eco1
SIGNOFF_ARGS ?=
SIGNOFF_ECO1_ARGS ?=

signoff-checks: final views
	$(MAKE) --no-print-directory check-floorplan stall-slack-final skew views-check lef-check xcheck scan-shift \
	  equivalence-final eco-bad hold-buffers-bad stall-run-bad
	$(MAKE) --no-print-directory hold-buffers ODB_FILE=$(RESULTS)/6_final.odb

signoff-checks-eco1: eco1-final eco1-views
	$(MAKE) --no-print-directory eco1-stall-slack eco1-stall-slack-bad eco1-shift-nets eco1-views-check \
	  eco1-lef-check eco1-lef-pins eco1-lef-pins-bad eco1-scan-shift eco1-xcheck eco1-equivalence \
	  eco1-mutants eco1-mutants-bad eco1-skew
	$(MAKE) --no-print-directory hold-buffers ODB_FILE=$(ECO1_RESULTS)/6_final.odb

# The two runs go side by side, in about 10 GB each.
.PHONY: signoff-run signoff-run-eco1
signoff: signoff-checks signoff-checks-eco1
	$(MAKE) --no-print-directory -j 2 signoff-run signoff-run-eco1

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff $(SIGNOFF_ARGS) > build/signoff.log 2>&1; \
	  status=$$?; tail -40 build/signoff.log; exit $$status

signoff-run-eco1:
	signoff run $(SIGNOFF_ECO1_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff_eco1 $(SIGNOFF_ECO1_ARGS) > build/signoff_eco1.log 2>&1; \
	  status=$$?; tail -40 build/signoff_eco1.log; exit $$status
