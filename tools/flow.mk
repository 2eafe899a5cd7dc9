# ==============================================================
# flow.mk   Synthesis, floorplan and placement of medano_xcd
# ==============================================================

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
comma := ,

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= /usr/local/bin/laypnr
STA_TOOL     ?= openroad
SIGNOFF      ?= signoff
PYTHON_EXE   ?= python3

# Every run takes 8 threads, the machine's share for one flow
FLOW_THREADS := 8

BUILD_DIR     = $(FLOW_PROJECT)/build
FLOW_WORK     = $(BUILD_DIR)/flow
SYNTH_DIR     = $(FLOW_WORK)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/medano_xcd.v
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/medano_xcd/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps
PLACED_DEF    = $(FLOW_WORK)/placed.def
FINAL_DIR     = $(FLOW_WORK)/final

RTL_FILES = $(FLOW_PROJECT)/rtl/xcd_pkg.sv \
            $(filter-out %/xcd_pkg.sv,$(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv)))
# Placement times the func mode: its SDC and the files it sources. The
# repairs on the tree and on the routed wires, and the routed report,
# time the powerdown and shift modes too (flow/modes.tcl).
SDC_FILES      = $(addprefix $(FLOW_PROJECT)/constraints/medano_xcd., func.sdc common.sdc ports.sdc)
MODE_SDC_FILES = $(SDC_FILES) $(addprefix $(FLOW_PROJECT)/constraints/medano_xcd., powerdown.sdc shift.sdc) \
                 $(FLOW_PROJECT)/flow/modes.tcl

# The place-and-route tool's step that has estimates foretell the kit's
# extraction, for the stages and for every timing session on estimates
ESTIMATE_RULES_TCL = $(FLOW_PROJECT)/tools/estimate_rules.tcl

# ORFS with the place-and-route tool as its OpenROAD. The netlist and
# its SDC are given old (-o), so ORFS never runs its own synthesis.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_PROJECT) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       OPENROAD_EXE=$(PNR_TOOL) \
       NUM_CORES=$(FLOW_THREADS) \
       SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
       TREE_BALANCE_TCL=$(FLOW_PROJECT)/tools/tree_balance.tcl \
       ROUTED_REPAIR_TCL=$(FLOW_PROJECT)/tools/routed_repair.tcl \
       ESTIMATE_RULES_TCL=$(ESTIMATE_RULES_TCL) \
       NET_LAYERS_TCL=$(FLOW_PROJECT)/tools/net_layers.tcl \
       -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route eco final equiv views check-floorplan early flow-clean flow-inputs

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------
# A stage reruns when the hash of its inputs changes, not their dates,
# since checkouts touch dates. Each stamp is checked on every call and
# rewritten only when its hash differs, so its date moves only then.
# $(call content_stamp,STAMP,FILES,SETTINGS COMMAND)
define content_stamp
	@mkdir -p $(FLOW_STAMPS)
	@cd $(FLOW_PROJECT) && { $(3); sha256sum $(patsubst $(FLOW_PROJECT)/%,%,$(2)); } \
	  | sha256sum | cut -d' ' -f1 > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; \
	  else mv -f $(1).new $(1); echo "$(notdir $(1)): inputs changed, stage reruns"; fi
endef

flow-inputs:

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
# Synthesis reads the func constraints; another file, which sources them
# and adds its own, can be given as SYNTH_SDC (the ECO's synthesis does)
SYNTH_SDC     ?= $(FLOW_PROJECT)/constraints/medano_xcd.func.sdc
SYNTH_INPUTS   = $(RTL_FILES) $(SDC_FILES) $(filter-out $(SDC_FILES),$(SYNTH_SDC)) \
                 $(FLOW_PROJECT)/tools/synth.tcl $(FLOW_PROJECT)/tools/unit_cells.py
SYNTH_SETTINGS = $(SYNTH_TOOL) --version; echo $(PDK_ROOT) $(FLOW_THREADS)

synth: $(SYNTH_NETLIST)

$(FLOW_STAMPS)/synth: flow-inputs
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth
	mkdir -p $(SYNTH_DIR)
	cd $(FLOW_PROJECT) && $(SYNTH_TOOL) tools/synth.tcl $@.tmp $(patsubst $(FLOW_PROJECT)/%,%,$(SYNTH_SDC)) \
	  $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON_EXE) $(FLOW_PROJECT)/tools/unit_cells.py $@.tmp > $(SYNTH_DIR)/unit_cells.txt
	mv $@.tmp $@
	cat $(SYNTH_DIR)/unit_cells.txt

# --------------------------------------------------------------
# Floorplan: macros, pins, grid and scan flops
# --------------------------------------------------------------
# Each stage counts the settings of config.mk up to the title of the
# stage after it, so that a later stage's setting reruns no earlier one.
# $(call settings_until,TITLE)
settings_until = sed '/^\# $(1)$$/,$$d' flow/config.mk
FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_PROJECT)/flow/, tracks.tcl fastroute.tcl floorplan_stage.tcl outline.tcl \
                    floorplan.tcl domains.tcl scan_swap.tcl pins.tcl rows.tcl pdn.tcl supply_taps.tcl)
FLOORPLAN_INPUTS   = $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS)
FLOORPLAN_SETTINGS = $(PNR_TOOL) -version; echo $(FLOW_HOME) $(PDK_ROOT) $(FLOW_THREADS); \
                     $(call settings_until,Placement)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_STAMPS)/floorplan: $(SYNTH_NETLIST) flow-inputs
	$(call content_stamp,$@,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp -p $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_PROJECT)/constraints/medano_xcd.func.sdc" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

# --------------------------------------------------------------
# Placement: global placement with scan stitching, the scan_en
# and reset trees, then repair, legalization and setup repair
# --------------------------------------------------------------
# Wire estimates from the kit's extraction rules, in every stage after the floorplan
ESTIMATE_FILES = $(FLOW_PROJECT)/flow/estimates.tcl $(FLOW_PROJECT)/flow/via_rc.tcl $(ESTIMATE_RULES_TCL)
PLACE_GLOBAL_SCRIPTS = $(SDC_FILES) $(ESTIMATE_FILES) $(addprefix $(FLOW_PROJECT)/flow/, place_prepare.tcl channels.tcl sram_clocks.tcl \
                       place_global.tcl scan_stitch.tcl fanout_trees.tcl pin_registers.tcl domains.tcl)
PLACE_DETAIL_SCRIPTS = $(SDC_FILES) $(ESTIMATE_FILES) $(addprefix $(FLOW_PROJECT)/flow/, domains_place.tcl place_repair.tcl domains.tcl pin_registers.tcl \
                       sram_clocks.tcl)
PLACE_SETTINGS       = $(PNR_TOOL) -version; echo $(FLOW_HOME) $(FLOW_THREADS); $(call settings_until,Clock tree)

place: $(PLACED_DEF)

$(FLOW_STAMPS)/place_global: $(FLOW_RESULTS)/2_floorplan.odb flow-inputs
	$(call content_stamp,$@,$(FLOW_STAMPS)/floorplan $(PLACE_GLOBAL_SCRIPTS),$(PLACE_SETTINGS))

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_STAMPS)/place_global
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) $@

$(FLOW_STAMPS)/place_detail: $(FLOW_RESULTS)/3_4_place_resized.odb flow-inputs
	$(call content_stamp,$@,$(FLOW_STAMPS)/place_global $(PLACE_DETAIL_SCRIPTS),$(PLACE_SETTINGS))

# A change to the repair scripts restarts from the resized database
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place_detail
	rm -f $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.*
	$(ORFS) place

REPORT_INPUTS = $(ESTIMATE_FILES) $(FLOW_PROJECT)/tools/write_def.tcl $(FLOW_PROJECT)/flow/report_timing.tcl \
                $(FLOW_PROJECT)/flow/sram_clocks.tcl $(SDC_FILES)

$(FLOW_STAMPS)/report: $(FLOW_RESULTS)/3_place.odb flow-inputs
	$(call content_stamp,$@,$(FLOW_STAMPS)/place_detail $(REPORT_INPUTS),$(PLACE_SETTINGS))

$(PLACED_DEF): $(FLOW_STAMPS)/report
	cd $(FLOW_WORK) && LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_DEF=$@.tmp \
	  $(PNR_TOOL) -exit -threads $(FLOW_THREADS) $(FLOW_PROJECT)/tools/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1
	mv $@.tmp $@
	cd $(FLOW_PROJECT) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_WORK) ESTIMATE_RULES_TCL=$(ESTIMATE_RULES_TCL) \
	  $(PNR_TOOL) -exit -threads $(FLOW_THREADS) flow/report_timing.tcl \
	  > $(FLOW_WORK)/place_timing.log 2>&1 || (tail -20 $(FLOW_WORK)/place_timing.log; exit 1)
	sed -n '1,/^$$/p' $(FLOW_WORK)/place_timing.rpt

# --------------------------------------------------------------
# Clock tree: register trees, SRAM taps, repair on the tree
# --------------------------------------------------------------
# From here on ORFS takes the last stage's database as old (-o), so
# that it never reruns a stage that its stamp has passed.
CTS_INPUTS   = $(MODE_SDC_FILES) $(ESTIMATE_FILES) $(addprefix $(FLOW_PROJECT)/flow/, cts_prepare.tcl cts_finish.tcl domains.tcl) \
               $(FLOW_PROJECT)/tools/tree_balance.tcl $(FLOW_PROJECT)/tools/net_layers.tcl
CTS_SETTINGS = $(PNR_TOOL) -version; echo $(FLOW_HOME) $(FLOW_THREADS); $(call settings_until,Routing)

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_STAMPS)/cts: $(FLOW_RESULTS)/3_place.odb flow-inputs
	$(call content_stamp,$@,$(FLOW_STAMPS)/place_detail $(CTS_INPUTS),$(CTS_SETTINGS))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) -o $(FLOW_RESULTS)/3_place.odb -o $(FLOW_RESULTS)/3_place.sdc cts

# --------------------------------------------------------------
# Routing: global route, antenna diodes, detailed route, fill
# --------------------------------------------------------------
ROUTE_INPUTS   = $(MODE_SDC_FILES) $(ESTIMATE_FILES) $(addprefix $(FLOW_PROJECT)/flow/, route_layers.tcl route_antennas.tcl route_finish.tcl via_rc.tcl port_buffers.tcl domains.tcl) \
                 $(FLOW_PROJECT)/tools/routed_repair.tcl
ROUTE_SETTINGS = $(PNR_TOOL) -version; echo $(FLOW_HOME) $(FLOW_THREADS); $(call settings_until,Finishing)

route: $(FLOW_RESULTS)/5_4_routed.odb

$(FLOW_STAMPS)/route: $(FLOW_RESULTS)/4_cts.odb flow-inputs
	$(call content_stamp,$@,$(FLOW_STAMPS)/cts $(ROUTE_INPUTS),$(ROUTE_SETTINGS))

# Detailed routing starts only from a global route without overflow,
# read from the last line of the router's congestion table.
GRT_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/medano_xcd/base/5_1_grt.log

$(FLOW_RESULTS)/5_4_routed.odb: $(FLOW_STAMPS)/route
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) -o $(FLOW_RESULTS)/4_cts.odb -o $(FLOW_RESULTS)/4_cts.sdc grt
	@overflow=$$(sed -n '/GRT-0096/,/GRT-0018/p' $(GRT_LOG) | awk '$$1 == "Total" {print $$NF}'); \
	  echo "global route overflow: $$overflow"; \
	  if [ "$$overflow" != "0" ]; then echo "route: global route overflows, detailed routing not started"; exit 1; fi
	$(ORFS) -o $(FLOW_RESULTS)/4_cts.odb -o $(FLOW_RESULTS)/4_cts.sdc route
	mv $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_routed.odb
	mv $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_routed.sdc

# --------------------------------------------------------------
# ECO: the last repairs on the routed database (flow/eco.tcl)
# --------------------------------------------------------------
ECO_INPUTS   = $(MODE_SDC_FILES) $(ESTIMATE_FILES) $(FLOW_PROJECT)/tools/routed_repair.tcl \
               $(addprefix $(FLOW_PROJECT)/flow/, eco.tcl domains.tcl via_rc.tcl port_buffers.tcl)
ECO_LOG      = $(FLOW_WORK)/logs/ihp-sg13g2/medano_xcd/base/5_5_eco.log

eco: $(FLOW_RESULTS)/5_route.odb

$(FLOW_STAMPS)/eco: $(FLOW_RESULTS)/5_4_routed.odb flow-inputs
	$(call content_stamp,$@,$(FLOW_STAMPS)/route $(ECO_INPUTS),$(ROUTE_SETTINGS))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/eco
	rm -f $(FLOW_RESULTS)/5_5_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	grep -q '^eco: written 5_5_eco.odb' $(ECO_LOG)
	grep '^eco: ' $(ECO_LOG)
	cp -p $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp -p $(FLOW_RESULTS)/5_5_eco.sdc $(FLOW_RESULTS)/5_route.sdc

# --------------------------------------------------------------
# Final: supplies by domain, reports, GDS merge
# --------------------------------------------------------------
FINAL_INPUTS   = $(MODE_SDC_FILES) $(addprefix $(FLOW_PROJECT)/flow/, config.mk final_supplies.tcl domains.tcl report_final.tcl)
FINAL_SETTINGS = $(PNR_TOOL) -version; echo $(FLOW_HOME) $(FLOW_THREADS) $(PDK_ROOT)

final: $(FINAL_DIR)/medano_xcd.gds

$(FLOW_STAMPS)/final: $(FLOW_RESULTS)/5_route.odb flow-inputs
	$(call content_stamp,$@,$(FLOW_STAMPS)/eco $(FINAL_INPUTS),$(FINAL_SETTINGS))

$(FINAL_DIR)/medano_xcd.gds: $(FLOW_STAMPS)/final
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) -o $(FLOW_RESULTS)/5_route.odb -o $(FLOW_RESULTS)/5_route.sdc finish
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/medano_xcd.def
	cp $(FLOW_RESULTS)/6_final.gds $@
	rm -f $(FLOW_WORK)/final_timing*.rpt
	cd $(FLOW_PROJECT) && LAYOUT_DEF=$(FINAL_DIR)/medano_xcd.def FLOW_REPORTS=$(FLOW_WORK) REPORT_MODE=func \
	  $(STA_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/report_final.tcl \
	  > $(FLOW_WORK)/final_timing_func.log 2>&1 || (tail -20 $(FLOW_WORK)/final_timing_func.log; exit 1)
	cd $(FLOW_PROJECT) && for mode in powerdown shift; do \
	  LAYOUT_DEF=$(FINAL_DIR)/medano_xcd.def FLOW_REPORTS=$(FLOW_WORK) REPORT_MODE=$$mode \
	    $(STA_TOOL) -exit -no_init -threads 4 flow/report_final.tcl > $(FLOW_WORK)/final_timing_$$mode.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  [ $$status -eq 0 ] || { tail -n 20 $(FLOW_WORK)/final_timing_powerdown.log $(FLOW_WORK)/final_timing_shift.log; exit 1; }
	cat $(addprefix $(FLOW_WORK)/final_timing_, func.rpt powerdown.rpt shift.rpt) > $(FLOW_WORK)/final_timing.rpt
	cat $(FLOW_WORK)/final_timing.rpt

# --------------------------------------------------------------
# Hand-off views: GDS, abstract LEF of the L, Liberty for each corner,
# netlist, SPEF, SDC and UPF of the routed block
# --------------------------------------------------------------
VIEWS_DIR     = $(BUILD_DIR)/views
VIEWS_CORNERS = slow typ fast
VIEWS_MODES   = shift powerdown

views: $(VIEWS_DIR)/stamp

$(FLOW_STAMPS)/views: $(FINAL_DIR)/medano_xcd.gds flow-inputs
	$(call content_stamp,$@,$(FLOW_STAMPS)/final $(SDC_FILES) $(FLOW_PROJECT)/flow/write_views.tcl $(FLOW_PROJECT)/scripts/lef_clip_notch.py $(FLOW_PROJECT)/scripts/liberty_supplies.py $(FLOW_PROJECT)/constraints/medano_xcd.upf $(FLOW_PROJECT)/scripts/view_upf.py,$(STA_TOOL) -version)

$(VIEWS_DIR)/stamp: $(FLOW_STAMPS)/views
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  cd $(FLOW_PROJECT) && LAYOUT_DEF=$(FINAL_DIR)/medano_xcd.def VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner \
	    $(STA_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/write_views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	for mode in $(VIEWS_MODES); do \
	  cd $(FLOW_PROJECT) && LAYOUT_DEF=$(FINAL_DIR)/medano_xcd.def VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=slow VIEW_MODE=$$mode \
	    $(STA_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/write_views.tcl > $(VIEWS_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$$mode.log; exit 1; }; \
	done
	for corner in $(VIEWS_CORNERS); do \
	  $(PYTHON_EXE) $(FLOW_PROJECT)/scripts/liberty_supplies.py $(VIEWS_DIR)/medano_xcd.$$corner.lib \
	    $(VIEWS_DIR)/medano_xcd.$$corner.ports $(VIEWS_DIR)/medano_xcd.$$corner.lib.tmp || exit 1; \
	  mv $(VIEWS_DIR)/medano_xcd.$$corner.lib.tmp $(VIEWS_DIR)/medano_xcd.$$corner.lib; \
	  rm $(VIEWS_DIR)/medano_xcd.$$corner.ports; \
	done
	$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/lef_clip_notch.py $(VIEWS_DIR)/medano_xcd.lef $(FINAL_DIR)/medano_xcd.def \
	  $(VIEWS_DIR)/medano_xcd.lef.tmp --tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  && mv $(VIEWS_DIR)/medano_xcd.lef.tmp $(VIEWS_DIR)/medano_xcd.lef
	cp $(FINAL_DIR)/medano_xcd.gds $(VIEWS_DIR)/
	$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/view_upf.py $(FLOW_PROJECT)/constraints/medano_xcd.upf \
	  $(FINAL_DIR)/medano_xcd.def $(VIEWS_DIR)/medano_xcd.v $(VIEWS_DIR)/medano_xcd.upf
	ls -l $(VIEWS_DIR)
	touch $@

# --------------------------------------------------------------
# Equivalence: the flow's last netlist against the RTL
# --------------------------------------------------------------
# Two proofs with eqcheck, which together give the final netlist equal to
# the RTL. First the synthesized netlist against the RTL, guided by the
# stages that synthesis wrote: registers free (not paired), both resets
# held for four ticks, the golden's x values (default branches) free to
# take any value. Then the final netlist against the synthesized one,
# register by register, since the layout keeps every register's name.
# Both take the SRAMs at their pins and hold scan_en at 0, and the scan
# outputs, which carry the chains' last flops only in the final netlist,
# are taken off every side. Glitches on clocks and resets are not looked
# for. One proof from the RTL to the final netlist directly found no
# relation between the registers without a reset (exit 2), and had not
# ended after 16 minutes with one, where these take about three.
# eqcheck refuses inputs in its own folder and paths through a link, so
# it runs in the real flow folder with its inputs in folders below.
# EQUIV_WORK resolves the link, and make expands it only inside recipes,
# once the build folder exists; the verdict's target is named through the
# build folder itself, so that a fresh clone (no build folder when make
# reads this file) still gets the right path.
EQUIV_WORK    = $(realpath $(BUILD_DIR))/flow
EQUIV_DIR     = $(EQUIV_WORK)/equiv
EQUIV_VERDICT = $(BUILD_DIR)/flow/equiv/verdict.txt
EQUIV_NETLIST = $(FLOW_RESULTS)/6_final.v
EQUIV_LIBS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach m,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)
EQUIV_LIB_LIST = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
EQUIV_WALL_S  = 1800

# $(call equiv_run,JOB,VERDICT)
define equiv_run
	cd $(EQUIV_WORK) && eqcheck --config $(1) > $(2).log 2>&1; status=$$?; \
	  grep -h "Verdict:" $(2).log | sed 's/^.*Verdict:/Verdict:/' > $(2).tmp; cat $(2).tmp; \
	  if [ $$status -ne 0 ]; then echo "equiv: FAIL, eqcheck exit $$status (see $(2).log)"; rm -f $(2).tmp; exit 1; fi
	mv $(2).tmp $(2)
endef

equiv: $(EQUIV_VERDICT)

$(FLOW_STAMPS)/equiv: $(FINAL_DIR)/medano_xcd.gds flow-inputs
	$(call content_stamp,$@,$(FLOW_STAMPS)/final $(FLOW_STAMPS)/synth $(FLOW_PROJECT)/scripts/drop_output_port.py,eqcheck --version; gatesyn --version; echo $(EQUIV_WALL_S) 2)

$(EQUIV_VERDICT): $(FLOW_STAMPS)/equiv
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/out
	cd $(FLOW_PROJECT) && $(SYNTH_TOOL) ref --top medano_xcd $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/ref/medano_xcd.ref.v --findings $(EQUIV_DIR)/ref/findings.txt $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref/ref.log; exit 1)
	$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/drop_output_port.py $(SYNTH_NETLIST) medano_xcd scan_out $(EQUIV_DIR)/net/synth.v
	$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/drop_output_port.py $(EQUIV_NETLIST) medano_xcd scan_out $(EQUIV_DIR)/net/final.v
	{ echo "input_paths:"; \
	  echo "  - ['equiv/ref/medano_xcd.ref.v', 'equiv/ref/medano_xcd.ref.v.boxes']"; \
	  echo "  - ['equiv/net/synth.v', 'equiv/ref/medano_xcd.ref.v.boxes']"; \
	  echo "verilog_design1_top: medano_xcd"; \
	  echo "verilog_design2_top: medano_xcd"; \
	  echo "liberty_files: $(EQUIV_LIB_LIST)"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, fabric_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, fabric_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['synth/equiv/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: equiv/out/rtl_synth.json"; \
	  echo "log_file: equiv/out/rtl_synth_eqcheck.log"; } > $(EQUIV_DIR)/rtl_synth.yaml
	{ echo "input_paths: [equiv/net/synth.v, equiv/net/final.v]"; \
	  echo "verilog_design1_top: medano_xcd"; \
	  echo "verilog_design2_top: medano_xcd"; \
	  echo "liberty_files: $(EQUIV_LIB_LIST)"; \
	  echo "registers: paired"; \
	  echo "clock: [core_clk, fabric_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: equiv/out/synth_final.json"; \
	  echo "log_file: equiv/out/synth_final_eqcheck.log"; } > $(EQUIV_DIR)/synth_final.yaml
	$(call equiv_run,equiv/rtl_synth.yaml,$(EQUIV_DIR)/out/rtl_synth.verdict)
	$(call equiv_run,equiv/synth_final.yaml,$(EQUIV_DIR)/out/synth_final.verdict)
	cat $(EQUIV_DIR)/out/rtl_synth.verdict $(EQUIV_DIR)/out/synth_final.verdict > $@

# Proofs of surviving mutants, unit by unit
include $(FLOW_PROJECT)/tools/mutants.mk

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
check-floorplan: $(PLACED_DEF)
	cd $(FLOW_PROJECT) && PLACED_DEF=$(PLACED_DEF) $(STA_TOOL) -exit -no_init -threads $(FLOW_THREADS) \
	  scripts/check_floorplan.tcl

EARLY_CONFIG = $(if $(wildcard $(FLOW_PROJECT)/signoff/medano_xcd.toml),signoff/medano_xcd.toml,build/draft_medano_xcd.toml)

early: $(PLACED_DEF)
	cd $(FLOW_PROJECT) && $(SIGNOFF) run $(EARLY_CONFIG) --early $(PLACED_DEF)

flow-clean:
	rm -rf $(FLOW_WORK)
