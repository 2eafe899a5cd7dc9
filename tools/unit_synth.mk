# ==============================================================
# unit_synth.mk   Requantizer synthesized alone, 1.0 and ECO 1
# ==============================================================

UNIT_SYNTH_DIR   = $(BUILD_DIR)/eco/synth
UNIT_SYNTH_FILES = xcd_pkg.sv xcd_sram_1p.sv xcd_requant.sv xcd_requant_lane.sv xcd_intra_pred.sv xcd_intra_idct8.sv

.PHONY: eco-unit-synth

# Three runs of tools/unit_synth.tcl: the 1.0 and the patched RTL at the
# core clock, and the patched RTL with its new paths held 0.5 ns early
# (eco/requant_margin.sdc). Each prints its FLOW-040 line (cells,
# registers, the layout estimate against the clock) and the latest
# estimated path. The margin run meets its clock only if every new path
# keeps 0.5 ns.
eco-unit-synth: eco-rtl
	@mkdir -p $(UNIT_SYNTH_DIR)
	@for run in release:rtl:requant_unit eco:$(ECO_RTL):requant_unit margin:$(ECO_RTL):requant_margin; do \
	  side=$${run%%:*}; rest=$${run#*:}; dir=$$(cd $${rest%%:*} && pwd); sdc=$${rest#*:}; \
	  log=$(UNIT_SYNTH_DIR)/requant_$$side.log; \
	  $(SYNTH_TOOL) $(FLOW_PROJECT)/tools/unit_synth.tcl $(UNIT_SYNTH_DIR)/requant_$$side.v xcd_requant \
	    $(FLOW_PROJECT)/eco/$$sdc.sdc $(addprefix $$dir/,$(UNIT_SYNTH_FILES)) > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  echo "$$side: $$(grep -h '\[FLOW-040\]' $$log | sed 's/^.*FLOW-040\] //')"; \
	  grep -h -m 4 '^Path from' $$log | sed 's/^/  /'; \
	done
