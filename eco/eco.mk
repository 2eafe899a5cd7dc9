# ==============================================================
# eco.mk   ECO 1 RTL, its lint and unit tests
# ==============================================================

ECO_DIR   := $(BUILD)/eco
ECO_RTL   := $(ECO_DIR)/rtl
ECO_PATCH := eco/eco1.patch
ECO_SV     = $(ECO_RTL)/xcd_pkg.sv $(filter-out $(ECO_RTL)/xcd_pkg.sv,$(sort $(wildcard $(ECO_RTL)/*.sv)))

.PHONY: eco-rtl eco-inputs eco-lint eco-units

# Synthesis of the requantizer alone, both sides (eco-synth)
include tools/unit_synth.mk

# --------------------------------------------------------------
# Patched copy of rtl/
# --------------------------------------------------------------
# The copy is redone when the patch or the released RTL changes in
# content. The stamp holds their hash and is rewritten only when it
# differs, because a checkout touches dates.
eco-inputs:

$(ECO_DIR)/rtl.hash: eco-inputs
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_PATCH) rtl/*.sv | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_RTL)/.patched: $(ECO_DIR)/rtl.hash
	rm -rf $(ECO_DIR)/apply $(ECO_RTL)
	mkdir -p $(ECO_DIR)/apply
	cp -r rtl $(ECO_DIR)/apply/rtl
	patch -d $(ECO_DIR)/apply -p1 -F0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/patch.log
	mv $(ECO_DIR)/apply/rtl $(ECO_RTL)
	rmdir $(ECO_DIR)/apply
	touch $@

eco-rtl: $(ECO_RTL)/.patched

# --------------------------------------------------------------
# Lint of the patched tree, as make lint does for rtl/
# --------------------------------------------------------------
eco-lint: eco-rtl
	verilator --lint-only -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME -DFUNCTIONAL \
	  --top-module $(TOP) $(ECO_SV) $(LINT_CELL_MODELS)/sg13g2_stdcell.v $(LINT_CELL_MODELS)/sg13g2_udp.v \
	  $(addprefix $(LINT_SRAM_MODELS)/RM_IHPSG13_, 1P_256x16_c2_bm_bist.v 1P_256x32_c2_bm_bist.v \
	  1P_256x48_c2_bm_bist.v 1P_256x64_c2_bm_bist.v 2P_256x32_c2_bm_bist.v \
	  1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v) > $(ECO_DIR)/lint.log 2>&1 || true
	! grep -E '^%Error' $(ECO_DIR)/lint.log
	@echo "eco-lint: $$(grep -c '^%Warning' $(ECO_DIR)/lint.log) warnings, no errors ($(ECO_DIR)/lint.log)"

# --------------------------------------------------------------
# Unit tests of the patched RTL against the model with the rule on
# --------------------------------------------------------------
eco-units: eco-rtl
	@ECO_RTL=$(abspath $(ECO_RTL)) eco/units/residual/run > $(ECO_DIR)/unit_residual.log 2>&1; code=$$?; \
	  tail -1 $(ECO_DIR)/unit_residual.log; exit $$code
