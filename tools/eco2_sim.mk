# ECO 2 simulations in Poppy: the mutants of the discard flag

E_MUTANT_DIR := $(E_DIR)/mutants
E_MUTANTS ?= $(sort $(wildcard eco/mutants_eco2/*.patch))
E_MUTANT_RTL = $(patsubst $(E_SRC)/%,%,$(E_RTL_FILES))
E_MUTANTS_BAD := $(E_DIR)/mutants_bad

# ECO 1's script runs them. Its closing line is renamed for this check.
e_mutants = POPPY=$(POPPY) SIM_THREADS=$(SIM_THREADS) ECO1_RTL_FILES="$(E_MUTANT_RTL)" \
  BENCH_MODELS="$(addprefix $(CURDIR)/,$(SRAM_MODELS)) $(SIM_DIR)/cells/asap7_R.v" \
  tools/eco1_mutants.sh $(E_SRC) $(1) $(2) > $(1)/table.raw; status=$$?; \
  sed 's/^eco1-mutants:/eco2-mutants:/' $(1)/table.raw > $(1)/table.txt; \
  cat $(1)/table.txt

# sim.mk, which makes the cell models, is read after this file, so its
# folder is known only in the recipes.
e_cell_models = $(MAKE) --no-print-directory $(SIM_DIR)/cells/asap7_R.v

.PHONY: eco2-mutants eco2-mutants-bad

# Each mutant is applied to a copy of build/g1200e/src and must end in the
# bench's own FAIL line in one of the tests its patch names.
eco2-mutants: $(E_SRC)/applied
	@test -n "$(E_MUTANTS)" || { echo "no mutant patches in eco/mutants_eco2"; exit 1; }
	@test -n "$(E_MUTANT_RTL)" || { echo "no RTL files for the patched sources"; exit 1; }
	@$(e_cell_models)
	rm -rf $(E_MUTANT_DIR)
	mkdir -p $(E_MUTANT_DIR)
	@$(call e_mutants,$(E_MUTANT_DIR),$(E_MUTANTS)); \
	  test $$status -eq 0

# An equivalent change. The check must call it a survivor and fail.
eco2-mutants-bad: $(E_SRC)/applied
	@$(e_cell_models)
	rm -rf $(E_MUTANTS_BAD)
	mkdir -p $(E_MUTANTS_BAD)
	@$(call e_mutants,$(E_MUTANTS_BAD),tests/cases/eco2_equivalent_drop_set.patch); \
	  test $$status -eq 1 && grep -q "^eco2_equivalent_drop_set  *dropflag,dropcross  *survived" $(E_MUTANTS_BAD)/table.txt \
	    && grep -q "^eco2-mutants: 0 of 1 killed" $(E_MUTANTS_BAD)/table.txt \
	    && echo "eco2-mutants-bad: the equivalent change survives and the check fails, as it must"
