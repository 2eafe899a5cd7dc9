# ==============================================================
# checks.mk   Netlist checks: clamps, reset, scan, power cycle
# ==============================================================

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

SIM_TOOL     ?= poppy
SIM_SEED     ?= 1
CHECKS_DIR    = $(CHECKS_PROJECT)/build/checks
CHECKS_PYTHON ?= python3
KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# --------------------------------------------------------------
# Netlist and layout under check
# --------------------------------------------------------------
# The newest result of the flow is taken: the final netlist and DEF,
# else the placed DEF (its netlist written by OpenROAD), else the
# synthesized netlist without a DEF. CHECK_NETLIST and CHECK_DEF
# override the choice.
CHECKS_FLOW_RESULTS = $(CHECKS_PROJECT)/build/flow/results/ihp-sg13g2/medano_xcd/base
CHECKS_PLACED_DEF   = $(CHECKS_PROJECT)/build/flow/placed.def
CHECKS_SYNTH        = $(CHECKS_PROJECT)/build/flow/synth/medano_xcd.v
CHECKS_PLACED_V     = $(CHECKS_DIR)/placed/medano_xcd.v

CHECK_DEF ?= $(firstword $(wildcard $(CHECKS_FLOW_RESULTS)/6_final.def) $(wildcard $(CHECKS_PLACED_DEF)))
CHECK_NETLIST ?= $(firstword $(wildcard $(CHECKS_FLOW_RESULTS)/6_final.v) \
                   $(if $(wildcard $(CHECKS_PLACED_DEF)),$(CHECKS_PLACED_V)) \
                   $(wildcard $(CHECKS_SYNTH)))

# Netlist with stitched chains: final, else placed
SCAN_NETLIST ?= $(firstword $(wildcard $(CHECKS_FLOW_RESULTS)/6_final.v) \
                  $(if $(wildcard $(CHECKS_PLACED_DEF)),$(CHECKS_PLACED_V)))

# Power cycle on the final netlist only, with the DEF beside it
FINAL_NETLIST ?= $(wildcard $(CHECKS_FLOW_RESULTS)/6_final.v)
FINAL_DEF     ?= $(wildcard $(FINAL_NETLIST:.v=.def))

CHECK_CASE ?= i_picture

# The layout's technology LEF, which holds the via rules the DEF names
CHECKS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
              $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_*P_256x*_c2_bm_bist.lef)

$(CHECKS_PLACED_V): $(CHECKS_PLACED_DEF) $(CHECKS_PROJECT)/tests/gate/def_netlist.tcl
	mkdir -p $(dir $@)
	CHECK_LEFS="$(CHECKS_LEFS)" CHECK_DEF=$< CHECK_VERILOG=$@.tmp \
	  openroad -exit -no_init $(CHECKS_PROJECT)/tests/gate/def_netlist.tcl > $(dir $@)/def_netlist.log 2>&1 \
	  || (tail -20 $(dir $@)/def_netlist.log; exit 1)
	mv $@.tmp $@

# --------------------------------------------------------------
# Simulation sources
# --------------------------------------------------------------
KIT_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS = $(addprefix $(KIT_REF)/sg13g2_sram/verilog/, \
                    RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                    RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CHECKS_RTL = $(CHECKS_PROJECT)/rtl/xcd_pkg.sv \
             $(filter-out %/xcd_pkg.sv,$(sort $(wildcard $(CHECKS_PROJECT)/rtl/*.sv)))

SIM_OPTIONS = -nospecify -DFUNCTIONAL --timescale 1ns/10ps --seed $(SIM_SEED) --build-threads 2 --threads 2

# $(call gate_sim,RUN_DIR,TOP,DESIGN_FILES,TESTBENCH,PLUSARGS)
define gate_sim
	mkdir -p $(1)
	printf '%s\n' -I$(1) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(abspath $(3)) $(4) > $(1)/files.f
	cd $(1) && $(SIM_TOOL) sim -f files.f --top $(2) $(SIM_OPTIONS) $(5) > sim.log 2>&1; \
	  status=$$?; tail -15 sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q ': PASS' sim.log; then echo "$(2): FAIL (see $(1)/sim.log)"; exit 1; fi
endef

.PHONY: check-clamps check-xreset check-xreset-rtl check-scan check-power-cycle power-cycle-run \
        check-selftests checks-netlist

checks-netlist:
	@echo "netlist: $(or $(CHECK_NETLIST),none)"
	@echo "DEF:     $(or $(CHECK_DEF),none)"

# --------------------------------------------------------------
# Clamps
# --------------------------------------------------------------
check-clamps: $(filter $(CHECKS_PLACED_V),$(CHECK_NETLIST))
	@test -n "$(CHECK_NETLIST)" || (echo "check-clamps: FAIL, no netlist"; exit 1)
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/scripts/check_clamps.py $(CHECK_NETLIST) \
	  $(if $(CHECK_DEF),--def $(CHECK_DEF))

# --------------------------------------------------------------
# Four-state reset
# --------------------------------------------------------------
XRESET_DIR = $(CHECKS_DIR)/xreset

check-xreset: $(filter $(CHECKS_PLACED_V),$(CHECK_NETLIST))
	@test -n "$(CHECK_NETLIST)" || (echo "check-xreset: FAIL, no netlist"; exit 1)
	mkdir -p $(XRESET_DIR)
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/tests/gate/gate_probes.py boundary \
	  $(XRESET_DIR)/boundary_probes.svh --netlist $(CHECK_NETLIST)
	$(call gate_sim,$(XRESET_DIR),xreset_tb,$(CHECK_NETLIST),$(CHECKS_PROJECT)/tests/gate/xreset/xreset_tb.sv)

# On the RTL, for use before a netlist exists
check-xreset-rtl:
	mkdir -p $(XRESET_DIR)_rtl
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/tests/gate/gate_probes.py boundary \
	  $(XRESET_DIR)_rtl/boundary_probes.svh --rtl $(CHECKS_PROJECT)/rtl/xcd_aon.sv
	$(call gate_sim,$(XRESET_DIR)_rtl,xreset_tb,$(CHECKS_RTL),$(CHECKS_PROJECT)/tests/gate/xreset/xreset_tb.sv)

# --------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------
SCAN_DIR = $(CHECKS_DIR)/scan_shift

check-scan: $(filter $(CHECKS_PLACED_V),$(SCAN_NETLIST))
	@test -n "$(SCAN_NETLIST)" || (echo "check-scan: FAIL, no placed or final netlist, so no scan chains"; exit 1)
	mkdir -p $(SCAN_DIR)
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/tests/gate/gate_probes.py chains \
	  $(SCAN_DIR)/scan_chains.svh --netlist $(SCAN_NETLIST)
	$(call gate_sim,$(SCAN_DIR),scan_shift_tb,$(SCAN_NETLIST),$(CHECKS_PROJECT)/tests/gate/scan_shift/scan_shift_tb.sv)

# --------------------------------------------------------------
# Power cycle
# --------------------------------------------------------------
POWER_DIR = $(CHECKS_DIR)/power_cycle

check-power-cycle:
	@test -n "$(FINAL_NETLIST)" || (echo "check-power-cycle: FAIL, no final netlist"; exit 1)
	$(MAKE) --no-print-directory -f $(CHECKS_PROJECT)/tools/checks.mk power-cycle-run \
	  POWER_NETLIST=$(FINAL_NETLIST) POWER_DEF=$(FINAL_DEF) POWER_RUN=$(POWER_DIR)

# Any netlist, for development and the self-test
POWER_CASE_DIR   ?= $(CHECKS_PROJECT)/tests/cases/$(CHECK_CASE)
POWER_TABLES_DIR ?= $(CHECKS_PROJECT)/tests/cases/tables

power-cycle-run:
	@test -f $(POWER_CASE_DIR)/expected.hex || \
	  (echo "power-cycle: FAIL, $(POWER_CASE_DIR)/expected.hex is missing"; exit 1)
	@test -d $(POWER_TABLES_DIR) || (echo "power-cycle: FAIL, $(POWER_TABLES_DIR) is missing"; exit 1)
	mkdir -p $(POWER_RUN)
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/tests/gate/gate_probes.py boundary \
	  $(POWER_RUN)/boundary_probes.svh --tables --netlist $(POWER_NETLIST)
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/tests/gate/gate_probes.py forces \
	  $(POWER_RUN)/sw_forces.svh --netlist $(POWER_NETLIST) $(if $(POWER_DEF),--def $(POWER_DEF))
	$(call gate_sim,$(POWER_RUN),power_cycle_tb,$(POWER_NETLIST),$(CHECKS_PROJECT)/tests/gate/power_cycle/power_cycle_tb.sv,\
	  +case_dir=$(POWER_CASE_DIR) +tables_dir=$(POWER_TABLES_DIR))

# --------------------------------------------------------------
# Self-tests on bad inputs, each expected to fail
# --------------------------------------------------------------
SELFTESTS = $(sort $(wildcard $(CHECKS_PROJECT)/tests/checks/*/run))

check-selftests: $(filter $(CHECKS_PLACED_V),$(CHECK_NETLIST) $(SCAN_NETLIST))
	@status=0; for test in $(SELFTESTS); do echo "== $$test"; \
	  CHECK_NETLIST="$(CHECK_NETLIST)" CHECK_DEF="$(CHECK_DEF)" SCAN_NETLIST="$(SCAN_NETLIST)" \
	  CHECKS_MAKE="$(MAKE) --no-print-directory -f $(CHECKS_PROJECT)/tools/checks.mk" \
	  $$test || status=1; done; exit $$status
