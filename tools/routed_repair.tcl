# ==============================================================
# routed_repair.tcl   Place-and-route tool hook: routed repair
# ==============================================================
# Sourced by flow/route_finish.tcl through ROUTED_REPAIR_TCL after
# detailed routing. laypnr's repair_routed_timing extracts the routed
# wires with the kit's rules (those that sign-off reads), repairs setup,
# hold and the slew and capacitance limits, routes and extracts again,
# and undoes rounds that lose. Its extraction read a long table path
# 0.16 ns better than sign-off's, so setup is repaired with 0.1 ns in hand.
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
repair_routed_timing -rounds 4 -setup_margin 0.1 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $kit_rules]
