# ==============================================================
# mutants.mk   Equivalence proofs of surviving mutants
# ==============================================================

# --------------------------------------------------------------
# Survivors proved equal at their unit
# --------------------------------------------------------------
# The mutated copy is synthesized alone, and its netlist is proved equal
# from reset to the mutated RTL and to the original. MUTANT picks the
# survivor, and mutate.py --list names the unit.
MUTANT         ?= 29
PROVED_MUTANTS  = 29
MUTANT_DIR      = $(shell mkdir -p $(BUILD_DIR)/mutants && realpath $(BUILD_DIR)/mutants)/m$(MUTANT)
MUTANT_UNIT     = $(shell $(PYTHON_EXE) $(FLOW_PROJECT)/tools/mutants/mutate.py --list | awk '$$1 == "$(MUTANT)" {print $$2}')
MUTANT_RTL      = $(patsubst $(FLOW_PROJECT)/%,%,$(RTL_FILES))
MUTANT_THREADS  = 3
MUTANT_LEF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: mutant-proof mutant-proofs

# $(call mutant_run,JOB). eqcheck refuses a path through a link and
# inputs in its own folder, so it runs in the real folder.
define mutant_run
	cd $(MUTANT_DIR) && eqcheck --config $(1).yaml > out/$(1).log 2>&1; status=$$?; \
	  grep -h "Verdict:" out/$(1).log | sed 's/^.*Verdict:/Verdict:/' | tee out/$(1).verdict; \
	  if [ $$status -ne 0 ]; then echo "mutant $(MUTANT): FAIL, eqcheck exit $$status on $(1).yaml"; exit 1; fi
endef

mutant-proofs:
	@for number in $(PROVED_MUTANTS); do $(MAKE) --no-print-directory mutant-proof MUTANT=$$number || exit 1; done

mutant-proof:
	@test -n "$(MUTANT_UNIT)" || { echo "mutant $(MUTANT): not in tools/mutants/mutate.py"; exit 1; }
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/rtl $(MUTANT_DIR)/ref $(MUTANT_DIR)/net $(MUTANT_DIR)/out
	$(PYTHON_EXE) $(FLOW_PROJECT)/tools/mutants/mutate.py $(MUTANT) $(FLOW_PROJECT)/rtl $(MUTANT_DIR)/rtl
	cd $(MUTANT_DIR) && $(SYNTH_TOOL) ref --top $(MUTANT_UNIT) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o ref/original.ref.v --findings ref/original.findings $(RTL_FILES) > ref/original.log 2>&1 \
	  || (tail -20 ref/original.log; exit 1)
	cd $(MUTANT_DIR) && $(SYNTH_TOOL) ref --top $(MUTANT_UNIT) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o ref/mutant.ref.v --findings ref/mutant.findings $(MUTANT_RTL) \
	  > ref/mutant.log 2>&1 || (tail -20 ref/mutant.log; exit 1)
	cd $(MUTANT_DIR) && $(SYNTH_TOOL) --top $(MUTANT_UNIT) $(addprefix --lib ,$(EQUIV_LIBS)) --lef $(MUTANT_LEF) \
	  --threads $(MUTANT_THREADS) --same-polarity -o net/mutant.v $(MUTANT_RTL) \
	  > net/synth.log 2>&1 || (tail -20 net/synth.log; exit 1)
	for side in original mutant; do \
	  sed -e 's|@UNIT@|$(MUTANT_UNIT)|' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
	    $(FLOW_PROJECT)/tools/mutants/$$side.yaml > $(MUTANT_DIR)/$$side.yaml; done
	$(call mutant_run,mutant)
	$(call mutant_run,original)
	@echo "mutant $(MUTANT): equal to the original $(MUTANT_UNIT)"
