# ==============================================================
# signoff.mk   Sign-off of release 1.1 (ECO 1)
# ==============================================================

ECO_CONFIG = signoff/medano_xcd_eco1.toml

.PHONY: signoff-eco1 eco-own-checks eco-check-route

# --------------------------------------------------------------
# Own checks on the ECO's final netlist and layout
# --------------------------------------------------------------
ECO_CHECK_VARS = CHECK_NETLIST=$(ECO_FINAL_DIR)/medano_xcd.v CHECK_DEF=$(ECO_FINAL_DIR)/medano_xcd.def \
                 SCAN_NETLIST=$(ECO_FINAL_DIR)/medano_xcd.v FINAL_NETLIST=$(ECO_FINAL_DIR)/medano_xcd.v \
                 FINAL_DEF=$(ECO_FINAL_DIR)/medano_xcd.def CHECKS_DIR=$(abspath $(BUILD))/eco/checks
ECO_OWN_CHECKS = check-clamps check-xreset check-scan check-power-cycle

eco-check-route: eco-final
	cat $(ECO_LAYOUT_LOG) > $(ECO_FINAL_DIR)/route_logs.txt
	python3 scripts/check_route.py $(ECO_FINAL_DIR)/route_logs.txt $(ECO_FINAL_DIR)/final_timing.rpt signoff/pending medano_xcd-eco1

eco-own-checks: eco-final
	@mkdir -p $(BUILD)/eco/checks
	@status=0; for check in $(ECO_OWN_CHECKS); do \
	  scripts/run_listed.sh eco1_$$check -- $(MAKE) --no-print-directory -f tools/checks.mk $$check $(ECO_CHECK_VARS) \
	    > $(BUILD)/eco/checks/$$check.log 2>&1 || status=1; \
	  echo "eco1 $$check: $$(tail -1 $(BUILD)/eco/checks/$$check.log)"; done; \
	scripts/run_listed.sh eco1_check-route -- $(MAKE) --no-print-directory eco-check-route \
	  > $(BUILD)/eco/checks/check-route.log 2>&1 || status=1; \
	echo "eco1 check-route: $$(tail -1 $(BUILD)/eco/checks/check-route.log)"; exit $$status

# --------------------------------------------------------------
# The whole sign-off of release 1.1
# --------------------------------------------------------------
# The release layout is built first, since the ECO starts from its
# final database; then the patched bench and cases, the ECO layout, its
# views read back, the own checks and the command.
signoff-eco1: eco-tb eco-cases eco-final eco-check-views eco-own-checks
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

# --------------------------------------------------------------
# Picture of the ECO layout, the patch's cells in a colour of their own
# --------------------------------------------------------------
# make eco-picture ECO_LAYOUT_NAME="ECO 1, run E4"
ECO_LAYOUT_NAME ?= ECO 1 layout

.PHONY: eco-picture
eco-picture: eco-final $(PLOT_PYTHON)
	$(PLOT_PYTHON) scripts/layout_picture.py --new eco1_ $(ECO_FINAL_DIR)/medano_xcd.def doc/images/layout_eco1.png \
	  "$(ECO_LAYOUT_NAME)" $(PICTURE_LEFS)
