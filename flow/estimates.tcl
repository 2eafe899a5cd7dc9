# ==============================================================
# estimates.tcl   Wire estimates that foretell the kit's extraction
# ==============================================================
# Sign-off extracts with the kit's rules. The platform's wire values put
# a long table read path 0.5 ns better on the global route than that
# extraction does, so the repairs of placement, the tree and the global
# route did not see it (run R12). Where the place-and-route tool can
# make its estimates foretell an extraction from rules, the flow include
# names its step (ESTIMATE_RULES_TCL), sourced by each stage and report
# that estimates wires.
#
# The platform's values are read first and the rules after them. In the
# other order the platform's values replace the rules in a session
# outside the flow's stages, and the placed report of R16 timed them
# (-0.909 ns, against -0.18 ns on the rules). A session without the
# variable stops, because its estimates would not be the stages' own.
if {![info exists ::env(ESTIMATE_RULES_TCL)]} {
  error "estimates: ESTIMATE_RULES_TCL is not set; the flow include names the rules step"
}

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
source $platform_dir/setRC.tcl
if {$::env(ESTIMATE_RULES_TCL) ne ""} {
  source $::env(ESTIMATE_RULES_TCL)
}
source [file join [file dirname [info script]] via_rc.tcl]
