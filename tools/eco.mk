# ==============================================================
# eco.mk   ECO 1 on the release layout
# ==============================================================

.PHONY: eco-synth eco-layout eco-final

ECO_WORK      = $(BUILD_DIR)/eco
ECO_FLOW      = $(ECO_WORK)/flow
ECO_STAMPS    = $(ECO_FLOW)/stamps
ECO_NETLIST   = $(ECO_FLOW)/synth/medano_xcd.v
ECO_RESULTS   = $(ECO_FLOW)/results/ihp-sg13g2/medano_xcd/eco1
ECO_LOGS      = $(ECO_FLOW)/logs/ihp-sg13g2/medano_xcd/eco1
ECO_FINAL_DIR = $(ECO_WORK)/final

# The patched RTL comes from eco-rtl (eco/eco.mk). Another copy can be
# given as ECO_RTL_DIR, with ECO_RTL_RULE empty.
ECO_RTL_DIR  ?= $(ECO_WORK)/rtl
ECO_RTL_RULE ?= eco-rtl
ECO_RTL_PATH  = $(abspath $(ECO_RTL_DIR))

# --------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------
# The release's own synthesis rule runs in a folder of its own on the
# patched files, in the release's order (package first, then by name),
# so that script, options and restart are exactly the release's.
#
# Its constraints are eco/synth.sdc, which sources the func constraints
# from its own folder, since gatesyn reads an SDC's sources only from the
# folder of the SDC that it is given (or one named to it). Make copies
# them into one folder under the build folder at every call.
ECO_SYNTH_SDC_DIR = $(abspath $(ECO_WORK))/synth_sdc

eco-synth: $(ECO_RTL_RULE)
	@test -f $(ECO_RTL_PATH)/xcd_pkg.sv || { echo "eco-synth: no patched RTL in $(ECO_RTL_PATH)"; exit 1; }
	@rm -rf $(ECO_SYNTH_SDC_DIR) && mkdir -p $(ECO_SYNTH_SDC_DIR)
	@cp $(SDC_FILES) $(FLOW_PROJECT)/eco/synth.sdc $(ECO_SYNTH_SDC_DIR)/
	$(MAKE) --no-print-directory -C $(FLOW_PROJECT) synth FLOW_WORK=$(ECO_FLOW) SYNTH_SDC=$(ECO_SYNTH_SDC_DIR)/synth.sdc \
	  RTL_FILES="$(ECO_RTL_PATH)/xcd_pkg.sv $$(ls $(ECO_RTL_PATH)/*.sv | grep -v '/xcd_pkg\.sv$$' | LC_ALL=C sort | tr '\n' ' ')"

# --------------------------------------------------------------
# Layout: the patch on the release's final database
# --------------------------------------------------------------
# eco/eco1.tcl starts from the database that the release's final stage
# writes, so the release layout is built first where it is missing.
ECO_LAYOUT_INPUTS = $(SYNTH_NETLIST) $(ECO_NETLIST) $(MODE_SDC_FILES) $(ESTIMATE_FILES) \
                    $(FLOW_PROJECT)/tools/routed_repair.tcl \
                    $(addprefix $(FLOW_PROJECT)/eco/, eco1.tcl patch.tcl cones.py) \
                    $(addprefix $(FLOW_PROJECT)/flow/, domains.tcl via_rc.tcl modes.tcl port_buffers.tcl)
ECO_LAYOUT_LOG    = $(ECO_LOGS)/5_eco1.log

eco-layout: $(ECO_RESULTS)/5_route.odb

$(ECO_STAMPS)/layout: eco-synth final flow-inputs
	$(call content_stamp,$@,$(FLOW_STAMPS)/final $(ECO_LAYOUT_INPUTS),$(ROUTE_SETTINGS))

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/layout
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	$(ORFS) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=eco1 ECO_START_DB=$(FLOW_RESULTS)/6_final.odb ECO_START_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  ECO_OLD_NETLIST=$(SYNTH_NETLIST) ECO_NEW_NETLIST=$(ECO_NETLIST) \
	  run RUN_SCRIPT=$(FLOW_PROJECT)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_eco1
	grep -q '^eco1: written 5_eco1.odb' $(ECO_LAYOUT_LOG)
	grep '^eco1: ' $(ECO_LAYOUT_LOG)
	cp -p $(ECO_RESULTS)/5_eco1.odb $(ECO_RESULTS)/5_route.odb
	cp -p $(ECO_RESULTS)/5_eco1.sdc $(ECO_RESULTS)/5_route.sdc

# --------------------------------------------------------------
# Final: supplies by domain, GDS merge, netlist, SPEF, reports
# --------------------------------------------------------------
# The release's finish stage runs on the ECO database, and the routed
# report times every mode on the ECO's DEF as it does for the release.
ECO_FINAL_INPUTS = $(MODE_SDC_FILES) $(addprefix $(FLOW_PROJECT)/flow/, config.mk final_supplies.tcl domains.tcl report_final.tcl)

eco-final: $(ECO_FINAL_DIR)/medano_xcd.gds

$(ECO_STAMPS)/final: $(ECO_RESULTS)/5_route.odb flow-inputs
	$(call content_stamp,$@,$(ECO_STAMPS)/layout $(ECO_FINAL_INPUTS),$(FINAL_SETTINGS))

$(ECO_FINAL_DIR)/medano_xcd.gds: $(ECO_STAMPS)/final
	rm -f $(ECO_RESULTS)/6_* $(ECO_FINAL_DIR)/*
	$(ORFS) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=eco1 -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc finish
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DIR)/medano_xcd.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/medano_xcd.v
	cd $(FLOW_PROJECT) && LAYOUT_DEF=$(ECO_FINAL_DIR)/medano_xcd.def FLOW_REPORTS=$(ECO_FINAL_DIR) REPORT_MODE=func \
	  $(STA_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/report_final.tcl \
	  > $(ECO_FINAL_DIR)/final_timing_func.log 2>&1 || (tail -20 $(ECO_FINAL_DIR)/final_timing_func.log; exit 1)
	cd $(FLOW_PROJECT) && for mode in powerdown shift; do \
	  LAYOUT_DEF=$(ECO_FINAL_DIR)/medano_xcd.def FLOW_REPORTS=$(ECO_FINAL_DIR) REPORT_MODE=$$mode \
	    $(STA_TOOL) -exit -no_init -threads 4 flow/report_final.tcl > $(ECO_FINAL_DIR)/final_timing_$$mode.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  [ $$status -eq 0 ] || { tail -n 20 $(ECO_FINAL_DIR)/final_timing_powerdown.log $(ECO_FINAL_DIR)/final_timing_shift.log; exit 1; }
	cat $(addprefix $(ECO_FINAL_DIR)/final_timing_, func.rpt powerdown.rpt shift.rpt) > $(ECO_FINAL_DIR)/final_timing.rpt
	cat $(ECO_FINAL_DIR)/final_timing.rpt
	cp $(ECO_RESULTS)/6_final.gds $@
