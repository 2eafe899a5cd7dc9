# ==============================================================
# unit_synth.mk   Requantizer synthesized alone, 1.0 and ECO 1
# ==============================================================

UNIT_SYNTH_DIR   = $(BUILD_DIR)/eco/synth
UNIT_SYNTH_FILES = xcd_pkg.sv xcd_sram_1p.sv xcd_requant.sv xcd_requant_lane.sv xcd_intra_pred.sv xcd_intra_idct8.sv

.PHONY: eco-unit-synth

# Both sides with the same script, options and clock; the summary lines
# give cells, registers and the estimate against the clock.
eco-unit-synth: eco-rtl
	mkdir -p $(UNIT_SYNTH_DIR)
	for side in release eco; do \
	  dir=$(FLOW_PROJECT)/rtl; [ $$side = eco ] && dir=$(abspath $(ECO_RTL)); \
	  $(SYNTH_TOOL) $(FLOW_PROJECT)/tools/unit_synth.tcl $(UNIT_SYNTH_DIR)/requant_$$side.v xcd_requant \
	    $(FLOW_PROJECT)/eco/requant_unit.sdc $(addprefix $$dir/,$(UNIT_SYNTH_FILES)) \
	    > $(UNIT_SYNTH_DIR)/requant_$$side.log 2>&1 || { tail -20 $(UNIT_SYNTH_DIR)/requant_$$side.log; exit 1; }; \
	  echo "$$side: $$(grep -h 'FLOW-040' $(UNIT_SYNTH_DIR)/requant_$$side.log | sed 's/^.*FLOW-040\] //')"; \
	  grep -h '^wns' $(UNIT_SYNTH_DIR)/requant_$$side.log; done
