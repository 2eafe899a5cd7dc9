# ==============================================================
# Makefile   Build, test and sign-off targets of medano_xcd
# ==============================================================

SHELL  := /bin/bash
TOP    := medano_xcd
CONFIG := signoff/$(TOP).toml
BUILD  := build
PYTHON_VENV ?= $(BUILD)/venv/bin/python

.PHONY: all ci lint units cases model-check check-lock bench-signoff signoff own-checks check-route picture correlation clean

# The hand-off views need every stage of the flow, GDS included
all: views

# --------------------------------------------------------------
# Tool-specific steps (synthesis, layout, simulation, equivalence)
# --------------------------------------------------------------
include tools/flow.mk
include tools/checks.mk

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------
RTL := rtl/xcd_pkg.sv $(filter-out rtl/xcd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

LINT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LINT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME -DFUNCTIONAL \
	  --top-module $(TOP) $(RTL) $(LINT_CELL_MODELS)/sg13g2_stdcell.v $(LINT_CELL_MODELS)/sg13g2_udp.v \
	  $(addprefix $(LINT_SRAM_MODELS)/RM_IHPSG13_, 1P_256x16_c2_bm_bist.v 1P_256x32_c2_bm_bist.v \
	  1P_256x48_c2_bm_bist.v 1P_256x64_c2_bm_bist.v 2P_256x32_c2_bm_bist.v \
	  1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v) > $(BUILD)/lint.log 2>&1 || true
	! grep -E '^%Error' $(BUILD)/lint.log
	python3 -c 'import json,sys; listed=set(json.load(open("design.json"))["files"]); missing=set(sys.argv[1:])-listed; print("design.json lacks", *sorted(missing)) if missing else None; sys.exit(1 if missing else 0)' $(RTL)

# --------------------------------------------------------------
# Reference model, test cases and unit tests
# --------------------------------------------------------------
cases:
	cd model && python3 -m xcd_model.cases ../tests/cases

UNIT_TESTS := $(sort $(wildcard tests/units/*/run))

units:
	mkdir -p $(BUILD)
	@status=0; for test in $(UNIT_TESTS); do \
	  unit=$$(basename $$(dirname $$test)); \
	  scripts/run_listed.sh unit_$$unit -- $$test > $(BUILD)/unit_$$unit.log 2>&1; code=$$?; \
	  tail -1 $(BUILD)/unit_$$unit.log; [ $$code -eq 0 ] || status=1; done; exit $$status

# Decoder used only by the model check, from PyPI
$(PYTHON_VENV):
	python3 -m venv $(BUILD)/venv
	$(BUILD)/venv/bin/pip install -q av==18.1.1 numpy==2.4.6

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------
check-lock:
	signoff lock

bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# The whole sign-off: the flow from a clean checkout to GDS, the views,
# the equivalence check, the project's own checks and the command
signoff: views equiv own-checks
	signoff run $(CONFIG)

# --------------------------------------------------------------
# Layout picture of the README, made from the final DEF
# --------------------------------------------------------------
picture: final
	LAYOUT_DEF=$(FINAL_DIR)/medano_xcd.def IMAGE=$(abspath doc/images/layout.png) IMAGE_RESOLUTION=6 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/picture.log; exit 1)

# --------------------------------------------------------------
# Estimates of each stage against the routed result
# --------------------------------------------------------------
# The 20 worst routed endpoints, timed on the saved databases of the
# last build: placed, after the tree, global route and routed (the slow
# SPEF of the routed report). The routed stage runs first, since it
# picks the endpoints.
CORRELATION_DIR    = $(FLOW_WORK)/correlation
CORRELATION_STAGES = routed placed cts grt

correlation:
	mkdir -p $(CORRELATION_DIR)
	@for stage in $(CORRELATION_STAGES); do \
	  CORRELATION_STAGE=$$stage CORRELATION_DIR=$(CORRELATION_DIR) FLOW_RESULTS=$(FLOW_RESULTS) \
	    FLOW_REPORTS=$(FLOW_WORK) ESTIMATE_RULES_TCL=$(ESTIMATE_RULES_TCL) \
	    $(PNR_TOOL) -exit -threads $(FLOW_THREADS) scripts/correlation.tcl > $(CORRELATION_DIR)/$$stage.log 2>&1 \
	    || { tail -20 $(CORRELATION_DIR)/$$stage.log; exit 1; }; \
	  grep '^correlation:' $(CORRELATION_DIR)/$$stage.log; done
	$(PYTHON_EXE) scripts/correlation_table.py $(CORRELATION_DIR) > $(CORRELATION_DIR)/correlation.rst
	cat $(CORRELATION_DIR)/correlation.rst

# --------------------------------------------------------------
# Own checks of the layout and the final netlist
# --------------------------------------------------------------
# Each runs through run_listed.sh: a failing check passes only while
# signoff/pending lists it.
ROUTE_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/medano_xcd/base/5_2_route.log

check-route: final
	python3 scripts/check_route.py $(ROUTE_LOG) $(FLOW_WORK)/final_timing.rpt signoff/pending

OWN_CHECKS = check-floorplan check-route check-clamps check-xreset check-scan check-power-cycle check-selftests

own-checks: final
	@status=0; for check in $(OWN_CHECKS); do \
	  scripts/run_listed.sh $$check -- $(MAKE) --no-print-directory $$check > $(BUILD)/$$check.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/$$check.log; done; exit $$status

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------
model-check: $(PYTHON_VENV)
	scripts/run_listed.sh model_decode -- $(PYTHON_VENV) tests/model/decode_check.py tests/cases

# CI runs the flow at full size through detailed routing and GDS, then
# the equivalence check of the final netlist and the routed-layout gate
ci: lint units model-check bench-signoff final check-floorplan early equiv check-route

clean:
	rm -rf $(BUILD)/*
