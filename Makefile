# ==============================================================
# Makefile   Build, test and sign-off targets of medano_xcd
# ==============================================================

SHELL  := /bin/bash
TOP    := medano_xcd
CONFIG := signoff/$(TOP).toml
BUILD  := build
PYTHON_VENV ?= $(BUILD)/venv/bin/python
# Defined before the includes, whose rules name it as a prerequisite
PLOT_PYTHON = $(BUILD)/venv_plot/bin/python

.PHONY: all ci lint units cases bench-cases bench model-check model-check-rule check-lock bench-signoff signoff own-checks check-route picture \
        clock-report port-slack block-tables ir-pictures ir-rows correlation correlation-net clean \
        check-views check-view-lef check-view-liberty check-view-timing check-view-netlist check-view-sdc \
        check-view-upf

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
# Bench cases and runs
# --------------------------------------------------------------
# The bench reads tests/cases with the outputs that the block budget
# changes taken from tests/cases_rule. The copy is redone on every call,
# so that a case dropped from tests/cases_rule cannot linger in it.
BENCH_CASES := $(BUILD)/cases

bench-cases:
	rm -rf $(BENCH_CASES)
	mkdir -p $(BENCH_CASES)
	cp -r tests/cases/. $(BENCH_CASES)/
	@for folder in $(wildcard tests/cases_rule/*/); do \
	  name=$$(basename $$folder); \
	  [ -d tests/cases/$$name ] || { echo "bench-cases: $$name is not a case of tests/cases"; exit 1; }; \
	  cp $$folder/* $(BENCH_CASES)/$$name/; done

# Every entry of the bench, as sign-off runs them
bench: bench-cases
	python3 scripts/bench.py --bench design.json --rtl rtl --out $(BUILD)/bench

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------
check-lock:
	signoff lock

bench-signoff: bench-cases
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# The whole sign-off: the flow from a clean checkout to GDS, the views,
# the equivalence check, the project's own checks and the command
# A recorded run writes its figures to runs/signoff.csv (SIGNOFF_FLAGS=--record)
SIGNOFF_FLAGS ?=

signoff: bench-cases views equiv own-checks
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

# --------------------------------------------------------------
# Clock report: insertion delay and skew of the routed layout
# --------------------------------------------------------------
# The layout is extracted once here at the three corners, and each mode
# and corner is then timed in a session of its own, as sign-off does.
CLOCK_MODES   := func powerdown
CLOCK_CORNERS := slow typ fast
CLOCK_THREADS := 2
CLOCK_DIR      = $(BUILD)/clock
CLOCK_REPORT   = $(FLOW_WORK)/clock_report.txt

$(CLOCK_DIR)/spef.stamp: $(FINAL_DIR)/medano_xcd.def scripts/extract_corners.tcl
	mkdir -p $(CLOCK_DIR)
	rm -f $@ $(CLOCK_DIR)/*.spef
	LAYOUT_DEF=$(FINAL_DIR)/medano_xcd.def SPEF_DIR=$(CLOCK_DIR) \
	  openroad -exit -no_init -threads $(CLOCK_THREADS) scripts/extract_corners.tcl > $(CLOCK_DIR)/extract.log 2>&1 \
	  || (tail -20 $(CLOCK_DIR)/extract.log; exit 1)
	touch $@

clock-report: final $(CLOCK_DIR)/spef.stamp
	rm -f $(CLOCK_DIR)/*.rows
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  LAYOUT_DEF=$(FINAL_DIR)/medano_xcd.def SPEF=$(CLOCK_DIR)/final_$$corner.spef \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_ROWS=$(CLOCK_DIR)/$${mode}_$$corner.rows \
	    openroad -exit -no_init -threads $(CLOCK_THREADS) scripts/clock_report.tcl > $(CLOCK_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/clock_table.py $(FINAL_DIR)/medano_xcd.def $(FLOW_WORK)/final_timing.rpt $(CLOCK_REPORT) \
	  $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(mode)_$(corner).rows))

# --------------------------------------------------------------
# Port slack: worst setup and hold of each port group
# --------------------------------------------------------------
# One session a mode and corner on the routed report's SPEF, as the
# routed report times the layout. The SPEFs of a saved run can be
# given as SLACK_SPEF_DIR.
SLACK_MODES    := func powerdown
SLACK_CORNERS  := slow fast
SLACK_THREADS  := 2
SLACK_DIR       = $(BUILD)/port_slack
SLACK_SPEF_DIR ?= $(FLOW_WORK)
SLACK_TABLE     = $(FLOW_WORK)/port_slack.txt

port-slack: final
	mkdir -p $(SLACK_DIR)
	rm -f $(SLACK_DIR)/*.rows
	for mode in $(SLACK_MODES); do for corner in $(SLACK_CORNERS); do \
	  LAYOUT_DEF=$(FINAL_DIR)/medano_xcd.def SLACK_SPEF=$(SLACK_SPEF_DIR)/final_$$corner.spef \
	    SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_ROWS=$(SLACK_DIR)/$${mode}_$$corner.rows \
	    openroad -exit -no_init -threads $(SLACK_THREADS) scripts/port_slack.tcl > $(SLACK_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(SLACK_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/port_slack_table.py $(FINAL_DIR)/medano_xcd.def $(SLACK_TABLE) \
	  $(foreach mode,$(SLACK_MODES),$(foreach corner,$(SLACK_CORNERS),$(SLACK_DIR)/$(mode)_$(corner).rows))

# --------------------------------------------------------------
# Tables of the integration notes: scan chains and supply taps
# --------------------------------------------------------------
CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

block-tables: final
	python3 scripts/scan_chains.py $(FLOW_RESULTS)/6_final.v $(CELL_LEF) constraints/medano_xcd.shift.sdc \
	  $(FLOW_WORK)/scan_chains.txt
	python3 scripts/supply_taps.py $(FINAL_DIR)/medano_xcd.def $(FLOW_WORK)/supply_taps.txt

# --------------------------------------------------------------
# Pictures: the README's layout, static IR drop of each rail
# --------------------------------------------------------------

# Plotting only, from PyPI
$(PLOT_PYTHON):
	python3 -m venv $(BUILD)/venv_plot
	$(BUILD)/venv_plot/bin/pip install -q matplotlib==3.11.2 numpy==2.4.6

# make picture LAYOUT_NAME="layout R17"
LAYOUT_NAME  ?= routed layout
SRAM_LEF_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS  = $(CELL_LEF) $(foreach macro,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
                  $(SRAM_LEF_DIR)/RM_IHPSG13_$(macro)_c2_bm_bist.lef)

picture: final $(PLOT_PYTHON)
	$(PLOT_PYTHON) scripts/layout_picture.py $(FINAL_DIR)/medano_xcd.def doc/images/layout.png "$(LAYOUT_NAME)" \
	  $(PICTURE_LEFS)

# make ir-pictures SIGNOFF_OUT=FOLDER IR_RUN="whole run S5"
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
IR_RUN      ?=

ir-pictures: $(PLOT_PYTHON)
	@if [ -z "$(IR_RUN)" ]; then echo "ir-pictures: name the sign-off run, IR_RUN=..."; exit 1; fi
	$(PLOT_PYTHON) scripts/ir_map.py $(SIGNOFF_OUT) constraints/medano_xcd.upf "$(IR_RUN)" doc/images

# Rows of the static drop table from the same results
# make ir-rows SIGNOFF_OUT=FOLDER IR_RUN="whole run S5"
ir-rows:
	@if [ -z "$(IR_RUN)" ]; then echo "ir-rows: name the sign-off run, IR_RUN=..."; exit 1; fi
	python3 scripts/ir_rows.py $(SIGNOFF_OUT) constraints/medano_xcd.upf "$(IR_RUN)"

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
	$(PYTHON_EXE) scripts/correlation_parts.py $(CORRELATION_DIR) > $(CORRELATION_DIR)/parts.rst
	cat $(CORRELATION_DIR)/correlation.rst $(CORRELATION_DIR)/parts.rst

# One net of the correlation run, routed against its global-route
# estimate: layers, cuts, capacitance and resistance to its loads
CORRELATION_NET ?= sram_tap_1_root_0_net

correlation-net:
	$(PYTHON_EXE) scripts/net_trace.py $(CORRELATION_NET) $(FINAL_DIR)/medano_xcd.def \
	  $(FLOW_WORK)/final_slow.spef $(CORRELATION_DIR)/grt.spef

# --------------------------------------------------------------
# Own checks of the layout and the final netlist
# --------------------------------------------------------------
# Each runs through run_listed.sh: a failing check passes only while
# signoff/pending lists it.
# The router's last count of violations is the ECO's, where it routed
ROUTE_LOGS = $(addprefix $(FLOW_WORK)/logs/ihp-sg13g2/medano_xcd/base/, 5_2_route.log 5_5_eco.log)

check-route: final
	cat $(ROUTE_LOGS) > $(FLOW_WORK)/route_logs.txt
	python3 scripts/check_route.py $(FLOW_WORK)/route_logs.txt $(FLOW_WORK)/final_timing.rpt signoff/pending

OWN_CHECKS = check-floorplan check-route check-clamps check-xreset check-scan check-power-cycle check-selftests \
             check-view-lef check-view-liberty check-view-timing check-view-netlist check-view-sdc check-view-upf

own-checks: final
	@status=0; for check in $(OWN_CHECKS); do \
	  scripts/run_listed.sh $$check -- $(MAKE) --no-print-directory $$check > $(BUILD)/$$check.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/$$check.log; done; exit $$status

# --------------------------------------------------------------
# Read-back of the hand-off views
# --------------------------------------------------------------
# Each view is read back against the layout it was written from: the
# final DEF and GDS, the flow's final netlist and its routed SPEF.
VIEW_CHECKS  = $(BUILD)/view_checks
VIEW_MODES   = func shift powerdown
VIEW_CORNERS = slow typ fast
LAYER_MAP    = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
VIEW_TIMING_TABLE ?= $(VIEW_CHECKS)/port_timing.rst
VIEW_TIMING_RUN   ?= the flow's final layout

# The layout of a saved run can be given as VIEW_LAYOUT (a folder with
# final/medano_xcd.def, 6_final.v and the routed report's SPEF), with
# its views already written into VIEWS_DIR; the flow is then not run.
ifdef VIEW_LAYOUT
VIEW_DEF          = $(VIEW_LAYOUT)/final/medano_xcd.def
VIEW_FLOW_NETLIST = $(VIEW_LAYOUT)/6_final.v
VIEW_SPEF_DIR     = $(VIEW_LAYOUT)
VIEW_BUILT        =
else
VIEW_DEF          = $(FINAL_DIR)/medano_xcd.def
VIEW_FLOW_NETLIST = $(FLOW_RESULTS)/6_final.v
VIEW_SPEF_DIR     = $(FLOW_WORK)
VIEW_BUILT        = views
endif

# Views written elsewhere (a saved release, the ECO's) are read from
# CHECK_VIEWS_DIR, and are then not written here.
ifdef CHECK_VIEWS_DIR
VIEW_BUILT        =
else
CHECK_VIEWS_DIR   = $(VIEWS_DIR)
endif

check-views: check-view-lef check-view-liberty check-view-timing check-view-netlist check-view-sdc check-view-upf

check-view-lef: $(VIEW_BUILT)
	$(PYTHON_EXE) scripts/check_view_lef.py $(CHECK_VIEWS_DIR)/medano_xcd.lef $(VIEW_DEF) \
	  --gds $(CHECK_VIEWS_DIR)/medano_xcd.gds --map $(LAYER_MAP)

check-view-liberty: $(VIEW_BUILT)
	$(PYTHON_EXE) scripts/check_view_liberty.py --netlist $(CHECK_VIEWS_DIR)/medano_xcd.v --def $(VIEW_DEF) \
	  --sdc $(CHECK_VIEWS_DIR)/medano_xcd.sdc $(foreach corner,$(VIEW_CORNERS),$(CHECK_VIEWS_DIR)/medano_xcd.$(corner).lib)

# One timing session a corner, as the views are written. The slow and
# fast corners read the routed report's SPEF, the typical corner is
# extracted by the script itself.
check-view-timing: $(VIEW_BUILT)
	mkdir -p $(VIEW_CHECKS)
	$(PYTHON_EXE) scripts/compare_port_timing.py clocks $(CHECK_VIEWS_DIR)/medano_xcd.sdc > $(VIEW_CHECKS)/port_clocks.txt
	@status=0; for corner in $(VIEW_CORNERS); do \
	  spef=$(VIEW_SPEF_DIR)/final_$$corner.spef; [ $$corner = typ ] && spef=""; \
	  LAYOUT_DEF=$(VIEW_DEF) PORT_CORNER=$$corner PORT_SPEF=$$spef \
	    PORT_TABLE=$(abspath $(VIEW_CHECKS))/routed_$$corner.txt PORT_CLOCKS=$(abspath $(VIEW_CHECKS))/port_clocks.txt \
	    openroad -exit -no_init -threads 1 scripts/port_timing.tcl > $(VIEW_CHECKS)/routed_$$corner.log 2>&1 & \
	done; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  [ $$status -eq 0 ] || { echo "check-view-timing: FAIL, a routed timing session failed (see $(VIEW_CHECKS)/routed_*.log)"; exit 1; }
	$(PYTHON_EXE) scripts/compare_port_timing.py compare --sdc $(CHECK_VIEWS_DIR)/medano_xcd.sdc --run "$(VIEW_TIMING_RUN)" \
	  --out $(VIEW_TIMING_TABLE) \
	  $(foreach corner,$(VIEW_CORNERS),$(corner)=$(CHECK_VIEWS_DIR)/medano_xcd.$(corner).lib,$(VIEW_CHECKS)/routed_$(corner).txt)

check-view-netlist: $(VIEW_BUILT)
	$(PYTHON_EXE) scripts/check_view_netlist.py $(CHECK_VIEWS_DIR)/medano_xcd.v $(VIEW_FLOW_NETLIST) $(VIEW_DEF)

# The views' own SDC of each mode, then the project's constraints of
# each mode, all on the netlist view; the func mode's SDC view is
# written as medano_xcd.sdc
check-view-sdc: $(VIEW_BUILT)
	$(PYTHON_EXE) scripts/check_view_sdc.py --netlist $(CHECK_VIEWS_DIR)/medano_xcd.v --spef $(CHECK_VIEWS_DIR)/medano_xcd.slow.spef \
	  --log-dir $(VIEW_CHECKS) func=$(CHECK_VIEWS_DIR)/medano_xcd.sdc \
	  $(foreach mode,$(filter-out func,$(VIEW_MODES)),$(mode)=$(CHECK_VIEWS_DIR)/medano_xcd.$(mode).sdc) \
	  $(foreach mode,$(VIEW_MODES),$(mode)-constraints=constraints/medano_xcd.$(mode).sdc)

# The UPF's domains, supplies, states and isolation against the netlist
# view's clamps and the DEF's supply of each cell
check-view-upf: $(VIEW_BUILT)
	$(PYTHON_EXE) scripts/check_view_upf.py $(CHECK_VIEWS_DIR)/medano_xcd.upf $(CHECK_VIEWS_DIR)/medano_xcd.v \
	  --def $(VIEW_DEF)

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------
# The escapes case and the range cases run under keys of their own, so
# that their listed misses hide no failure of another case. The beyond_
# cases, large_levels and right_block_charge leave the decoder's range
# under release 1.0 by design.
RANGE_CASES = large_levels $(foreach kind,luma_intra luma_inter chroma_intra chroma_inter,edge_$(kind) beyond_$(kind)) \
              right_block_charge

model-check: $(PYTHON_VENV)
	scripts/run_listed.sh model_cases_current -- python3 tests/model/cases_check.py
	scripts/run_listed.sh model_decode -- $(PYTHON_VENV) tests/model/decode_check.py tests/cases \
	  $(addprefix --exclude ,escapes $(RANGE_CASES))
	scripts/run_listed.sh model_decode_escapes -- $(PYTHON_VENV) tests/model/decode_check.py tests/cases --case escapes
	scripts/run_listed.sh model_range -- python3 tests/model/range_check.py tests/cases \
	  $(addprefix --exclude ,escapes $(RANGE_CASES))
	scripts/run_listed.sh model_range_escapes -- python3 tests/model/range_check.py tests/cases --case escapes
	@status=0; for case in $(RANGE_CASES); do \
	  scripts/run_listed.sh model_decode_$$case -- $(PYTHON_VENV) tests/model/decode_check.py tests/cases --case $$case \
	    || status=1; \
	  scripts/run_listed.sh model_range_$$case -- python3 tests/model/range_check.py tests/cases --case $$case \
	    || status=1; \
	done; exit $$status

# Model with the block budget: its outputs in tests/cases_rule must be the
# model's, and every case, escapes included, must stay inside the decoder's range
model-check-rule: $(PYTHON_VENV)
	scripts/run_listed.sh model_rule_outputs -- python3 tests/model/rule_cases.py --check
	scripts/run_listed.sh model_range_rule -- python3 tests/model/range_check.py tests/cases --rule 1
	scripts/run_listed.sh model_rule_random -- python3 tests/model/rule_random.py
	scripts/run_listed.sh model_decode_rule -- $(PYTHON_VENV) tests/model/decode_check.py tests/cases --rule 1 \
	  $(addprefix --exclude ,escapes $(RANGE_CASES))
	@status=0; for case in escapes $(RANGE_CASES); do \
	  scripts/run_listed.sh model_decode_rule_$$case -- $(PYTHON_VENV) tests/model/decode_check.py tests/cases \
	    --rule 1 --case $$case || status=1; \
	done; exit $$status

# CI runs the model checks, the unit tests, the bench with its coverage
# and mutants, the flow at full size through detailed routing and GDS,
# then the equivalence check of the final netlist and the routed-layout gate.
ci: lint units model-check model-check-rule bench-signoff mutant-proofs final check-floorplan early equiv check-route

clean:
	rm -rf $(BUILD)/*
