# ==============================================================
# tree_balance.tcl   Place-and-route tool hook: even out the tree
# ==============================================================
# Sourced by flow/cts_finish.tcl through TREE_BALANCE_TCL, after the
# register tree is built and before the SRAM taps are added. laypnr's
# repair_clock_tree evens out the standing trees by skew alone here,
# since the SRAM clock pins, which are clocked early on purpose, are
# off the tree at this point.
repair_clock_tree -max_skew 0.25 -no_timing -rounds 2
