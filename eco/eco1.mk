# ECO 1, LLR scaling (release 1.1), on the release 1.0 final database

ECO1_DIR := $(CURDIR)/build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/llr_scaling_rtl.patch $(wildcard eco/llr_scaling_tb.patch)

.PHONY: eco1-sources

# Patched sources
# The release 1.0 RTL and testbench are copied and patched here. A patch
# that no longer applies exactly stops the build.
eco1-sources: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	sha256sum $(ECO1_PATCHES) > $@
