# Checks that every landing must pass: the README's test command runs them

SIGNOFF_CONFIG := signoff/cancan_sde.toml
SIGNOFF_CORES ?= 8

.PHONY: test test-bench test-early test-layout

test: test-bench place equivalence check-floorplan check-floorplan-bad stall-slack stall-slack-bad stall-run-bad test-early test-layout

# Bench, coverage and mutants on the RTL
test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_ci

# Constraints and taps on the placed layout
test-early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def -j $(SIGNOFF_CORES) --out build/signoff_early

# The routed layout, its views and the own checks on them, each with its bad
# input; the sign-off command itself is left to make signoff
test-layout: final views
	$(MAKE) --no-print-directory skew views-check views-check-bad lef-check lef-check-bad \
	  hold-buffers-bad eco-bad scan-shift scan-shift-bad xcheck xcheck-bad
	$(MAKE) --no-print-directory hold-buffers ODB_FILE=$(RESULTS)/6_final.odb

# Sign-off: every stage from a clean checkout to GDS and views, the ECO stage
# included, then the own checks of what the sign-off command does not
# measure, and the command itself. SIGNOFF_ARGS passes --record or
# --release on.
.PHONY: signoff
SIGNOFF_ARGS ?=

signoff: final views
	$(MAKE) --no-print-directory check-floorplan stall-slack-final skew views-check lef-check xcheck scan-shift equivalence-final
	$(MAKE) --no-print-directory hold-buffers ODB_FILE=$(RESULTS)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff $(SIGNOFF_ARGS)
