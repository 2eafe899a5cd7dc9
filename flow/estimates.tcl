# ==============================================================
# estimates.tcl   Wire estimates that foretell the kit's extraction
# ==============================================================
# Sign-off extracts with the kit's rules. The platform's wire values put
# a long table read path 0.5 ns better on the global route than that
# extraction does, so the repairs of placement, the tree and the global
# route did not see it (run R12). Where the place-and-route tool can
# make its estimates foretell an extraction from rules, the flow include
# names its step (ESTIMATE_RULES_TCL), sourced at the start of each stage
# that estimates wires.
if {[info exists ::env(ESTIMATE_RULES_TCL)] && $::env(ESTIMATE_RULES_TCL) ne ""} {
  source $::env(ESTIMATE_RULES_TCL)
}
