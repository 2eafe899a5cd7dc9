# ==============================================================
# Makefile   Build, test and sign-off targets of medano_xcd
# ==============================================================

SHELL  := /bin/bash
TOP    := medano_xcd
CONFIG := signoff/$(TOP).toml
BUILD  := build

.PHONY: all ci lint units cases check-lock bench-signoff signoff clean

all: handoff

# --------------------------------------------------------------
# Tool-specific steps (synthesis, layout, simulation, equivalence)
# --------------------------------------------------------------
include tools/flow.mk

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------
RTL := rtl/xcd_pkg.sv $(filter-out rtl/xcd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

lint:
	verilator --lint-only -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME \
	  --top-module $(TOP) $(RTL) $(KIT_SIM_MODELS) 2>&1 | tee $(BUILD)/lint.log | grep -E '^%Error' && exit 1 || true

# --------------------------------------------------------------
# Reference model, test cases and unit tests
# --------------------------------------------------------------
cases:
	cd model && python3 -m xcd_model.cases ../tests/cases

UNIT_TESTS := $(sort $(wildcard tests/units/*/run))

units:
	@status=0; for test in $(UNIT_TESTS); do echo "== $$test"; $$test || status=1; done; exit $$status

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------
check-lock:
	signoff lock

bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench

signoff: handoff
	signoff run $(CONFIG)

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------
ci: bench-signoff flow-ci

clean:
	rm -rf $(BUILD)/*
