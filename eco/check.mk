# ==============================================================
# check.mk   The ECO's netlist against the patched synthesis
# ==============================================================

# Every register, output port and macro or kit cell input of the ECO's
# final netlist takes the function that it has in the patched netlist,
# on random words with scan_en low; the scan outputs, which carry the
# chains only in the layout, are left out. Registers that the layout
# lacks (the release's router removed two unread ones) are listed.
ECO_CHECK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32, \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: eco-check
eco-check: eco-final
	$(PYTHON_EXE) $(FLOW_PROJECT)/eco/cones.py $(ECO_NETLIST) $(ECO_FINAL_DIR)/medano_xcd.v --same \
	  $(addprefix --lib ,$(ECO_CHECK_LIBS)) --hold scan_en=0 --skip 'scan_out*' --skip 'u_aon.u_iso_scan_out*' \
	  --list $(ECO_FINAL_DIR)/eco_check.txt --patch $(ECO_FINAL_DIR)/eco_check.tcl
