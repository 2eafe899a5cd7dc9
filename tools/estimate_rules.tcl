# ==============================================================
# estimate_rules.tcl   Place-and-route tool hook: estimate rules
# ==============================================================
# Sourced by flow/estimates.tcl through ESTIMATE_RULES_TCL. laypnr's
# set_extraction_rules_file makes its estimates foretell an extraction
# with the given rules; -flow keeps them when the platform's setRC.tcl
# sets wire values again later in a stage. The rules are the kit's,
# which sign-off extracts with.
set_extraction_rules_file -flow $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
