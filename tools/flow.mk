# ==============================================================
# flow.mk   Synthesis, floorplan and placement of medano_xcd
# ==============================================================

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= /usr/local/bin/laypnr
STA_TOOL     ?= openroad
SIGNOFF      ?= signoff
FLOW_THREADS ?= 8
PYTHON_EXE   ?= python3

BUILD_DIR     = $(FLOW_PROJECT)/build
SYNTH_DIR     = $(BUILD_DIR)/flow/synth
SYNTH_NETLIST = $(SYNTH_DIR)/medano_xcd.v
FLOW_WORK     = $(BUILD_DIR)/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/medano_xcd/base
PLACED_DEF    = $(FLOW_WORK)/placed.def

RTL_FILES = $(FLOW_PROJECT)/rtl/xcd_pkg.sv \
            $(filter-out %/xcd_pkg.sv,$(wildcard $(FLOW_PROJECT)/rtl/*.sv))
SDC_FILES = $(wildcard $(FLOW_PROJECT)/constraints/*.sdc)

# ORFS with the place-and-route tool as its OpenROAD. The netlist and
# its SDC are given old (-o), so ORFS never runs its own synthesis.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_PROJECT) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       OPENROAD_EXE=$(PNR_TOOL) \
       NUM_CORES=$(FLOW_THREADS) \
       SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
       -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place check-floorplan early flow-clean

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(FLOW_PROJECT)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	cd $(FLOW_PROJECT) && $(SYNTH_TOOL) tools/synth.tcl $@.tmp constraints/medano_xcd.func.sdc \
	  $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON_EXE) $(FLOW_PROJECT)/tools/unit_cells.py $@.tmp > $(SYNTH_DIR)/unit_cells.txt
	mv $@.tmp $@
	cat $(SYNTH_DIR)/unit_cells.txt

# --------------------------------------------------------------
# Floorplan: macros, pins, grid and scan flops
# --------------------------------------------------------------
FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_PROJECT)/flow/, config.mk tracks.tcl fastroute.tcl \
                    floorplan_stage.tcl floorplan.tcl domains.tcl scan_swap.tcl pins.tcl \
                    rows.tcl pdn.tcl supply_taps.tcl)

floorplan: $(FLOW_WORK)/floorplan.done

$(FLOW_WORK)/floorplan.done: $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_WORK)/place.done
	cp -p $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_PROJECT)/constraints/medano_xcd.func.sdc" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	touch $@

# --------------------------------------------------------------
# Placement, scan stitching and the placed DEF
# --------------------------------------------------------------
PLACE_SCRIPTS = $(addprefix $(FLOW_PROJECT)/flow/, place_prepare.tcl channels.tcl place_global.tcl scan_stitch.tcl \
                domains_place.tcl place_repair.tcl domains.tcl report_timing.tcl)

place: $(PLACED_DEF)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/floorplan.done $(PLACE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) place

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb $(FLOW_PROJECT)/tools/write_def.tcl
	cd $(FLOW_WORK) && LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_DEF=$@.tmp \
	  $(PNR_TOOL) -exit -threads $(FLOW_THREADS) $(FLOW_PROJECT)/tools/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1
	mv $@.tmp $@
	cd $(FLOW_PROJECT) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_WORK) \
	  $(PNR_TOOL) -exit -threads $(FLOW_THREADS) flow/report_timing.tcl \
	  > $(FLOW_WORK)/place_timing.log 2>&1 || (tail -20 $(FLOW_WORK)/place_timing.log; exit 1)
	grep -A3 "^slow corner" $(FLOW_WORK)/place_timing.rpt

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
check-floorplan: $(PLACED_DEF)
	cd $(FLOW_PROJECT) && PLACED_DEF=$(PLACED_DEF) $(STA_TOOL) -exit -no_init -threads $(FLOW_THREADS) \
	  scripts/check_floorplan.tcl

EARLY_CONFIG = $(if $(wildcard $(FLOW_PROJECT)/signoff/medano_xcd.toml),signoff/medano_xcd.toml,build/draft_medano_xcd.toml)

early: $(PLACED_DEF)
	cd $(FLOW_PROJECT) && $(SIGNOFF) run $(EARLY_CONFIG) --early build/flow/placed.def

flow-clean:
	rm -rf $(FLOW_WORK)
