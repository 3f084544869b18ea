# ECO 1 simulations in Poppy: the mutants of the LLR scaling logic

ECO1_MUTANT_DIR := $(ECO1_DIR)/mutants
ECO1_MUTANTS ?= $(sort $(wildcard eco/mutants/*.patch))
ECO1_MUTANT_RTL = $(patsubst $(ECO1_SRC)/%,%,$(ECO1_RTL_FILES))

eco1_mutants = POPPY=$(POPPY) SIM_THREADS=$(SIM_THREADS) ECO1_RTL_FILES="$(ECO1_MUTANT_RTL)" \
  BENCH_MODELS="$(addprefix $(CURDIR)/,$(SRAM_MODELS)) $(SIM_DIR)/cells/asap7_R.v" \
  tools/eco1_mutants.sh $(ECO1_SRC) $(1) $(2)

.PHONY: eco1-mutants eco1-mutants-bad

# Each mutant is applied to a copy of build/eco1/src and must end in the
# bench's own FAIL line in one of the tests its patch names.
eco1-mutants: $(ECO1_SRC)/applied $(SIM_DIR)/cells/asap7_R.v
	@test -n "$(ECO1_MUTANTS)" || { echo "no mutant patches in eco/mutants"; exit 1; }
	@test -n "$(ECO1_MUTANT_RTL)" || { echo "no RTL files for the patched sources"; exit 1; }
	rm -rf $(ECO1_MUTANT_DIR)
	mkdir -p $(ECO1_MUTANT_DIR)
	@$(call eco1_mutants,$(ECO1_MUTANT_DIR),$(ECO1_MUTANTS)) > $(ECO1_MUTANT_DIR)/table.txt; status=$$?; \
	  cat $(ECO1_MUTANT_DIR)/table.txt; \
	  test $$status -eq 0

# An equivalent change. The check must call it a survivor and fail.
ECO1_MUTANTS_BAD := $(ECO1_DIR)/mutants_bad

eco1-mutants-bad: $(ECO1_SRC)/applied $(SIM_DIR)/cells/asap7_R.v
	rm -rf $(ECO1_MUTANTS_BAD)
	mkdir -p $(ECO1_MUTANTS_BAD)
	@$(call eco1_mutants,$(ECO1_MUTANTS_BAD),tests/cases/eco1_equivalent_decode.patch) \
	  > $(ECO1_MUTANTS_BAD)/table.txt; status=$$?; \
	  cat $(ECO1_MUTANTS_BAD)/table.txt; \
	  test $$status -eq 1 && grep -q "^eco1_equivalent_decode  *llraccess  *survived" $(ECO1_MUTANTS_BAD)/table.txt \
	    && grep -q "^eco1-mutants: 0 of 1 killed" $(ECO1_MUTANTS_BAD)/table.txt \
	    && echo "eco1-mutants-bad: the equivalent change survives and the check fails, as it must"
