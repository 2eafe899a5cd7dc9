# ==============================================================
# bench.mk   ECO 1 testbench: cases, bench copy and runs
# ==============================================================

.PHONY: eco-cases eco-tb eco-bench eco-bench-unpatched

ECO_BUILD      := $(BUILD)/eco
ECO_BENCH_JSON := eco/tb/bench.json
ECO_CASES      := $(ECO_BUILD)/cases
ECO_OVERLAY    ?= eco/cases

# --------------------------------------------------------------
# Cases: release 1.0 cases with the ECO's expected outputs
# --------------------------------------------------------------
# Redone on every call, so that a case dropped from the overlay cannot
# linger in the copy
eco-cases:
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)
	cp -r tests/cases/. $(ECO_CASES)/
	@for folder in $(wildcard $(ECO_OVERLAY)/*/); do \
	  name=$$(basename $$folder); \
	  [ -d tests/cases/$$name ] || { echo "eco-cases: $$name is not a case of tests/cases"; exit 1; }; \
	  cp $$folder/* $(ECO_CASES)/$$name/; echo "eco-cases: $$name from $(ECO_OVERLAY)"; done

# --------------------------------------------------------------
# Bench: the release 1.0 top with the ECO runs patched in
# --------------------------------------------------------------
$(ECO_BUILD)/tb/xcd_tb.sv: tb/xcd_tb.sv eco/tb/xcd_tb.patch
	rm -rf $(ECO_BUILD)/tb_patch
	mkdir -p $(ECO_BUILD)/tb_patch/tb $(ECO_BUILD)/tb
	cp tb/xcd_tb.sv $(ECO_BUILD)/tb_patch/tb/
	patch --no-backup-if-mismatch --fuzz=0 -s -p1 -d $(ECO_BUILD)/tb_patch < eco/tb/xcd_tb.patch
	mv $(ECO_BUILD)/tb_patch/tb/xcd_tb.sv $@

eco-tb: $(ECO_BUILD)/tb/xcd_tb.sv

# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
# Every entry of the ECO bench on the patched RTL, as sign-off runs them
eco-bench: eco-rtl eco-cases eco-tb
	python3 eco/bench.py --bench $(ECO_BENCH_JSON) --rtl $(ECO_BUILD)/rtl --out $(ECO_BUILD)/bench

# The same entries on the release 1.0 RTL. The runs whose cases carry
# changed blocks must fail there, which shows that they see the rule.
ECO_CHANGED_RUNS := test=mixed test=escapes test=range_edges

eco-bench-unpatched: eco-cases eco-tb
	python3 eco/bench.py --bench $(ECO_BENCH_JSON) --rtl rtl --out $(ECO_BUILD)/bench_unpatched \
	  --expect-fail $(ECO_CHANGED_RUNS)
