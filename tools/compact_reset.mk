# Poppy runs of the reset tests: on the derivative's sources, on earlier releases'
# RTL with the same bench, and the mutants of the mends

C_RESET_DIR := $(C_DIR)/reset_tests
C_RESET_RTL = $(patsubst $(C_SRC)/%,%,$(C_RTL_FILES))
C_RESET_MODELS = $(addprefix $(CURDIR)/,$(SRAM_MODELS)) $(CURDIR)/build/sim/cells/asap7_R.v
C_RESET_MUTANTS ?= $(sort $(wildcard eco/mutants_reset/*.patch))

c_reset_tests = POPPY=$(POPPY) SIM_THREADS=$(SIM_THREADS) RTL_FILES="$(C_RESET_RTL)" \
  BENCH_MODELS="$(C_RESET_MODELS)" tools/reset_tests.sh $(1) $(2) $(3) $(4)

c_reset_mutants = POPPY=$(POPPY) SIM_THREADS=$(SIM_THREADS) ECO1_RTL_FILES="$(C_RESET_RTL)" \
  BENCH_MODELS="$(C_RESET_MODELS)" BENCH_TOP=cancan_sde_probe_tb BENCH_EXTRA=tb/cancan_sde_probe_tb.sv \
  tools/eco1_mutants.sh $(C_SRC) $(1) $(2) > $(1)/table.raw; status=$$?; \
  sed 's/^eco1-mutants:/$(3):/' $(1)/table.raw > $(1)/table.txt; \
  cat $(1)/table.txt
