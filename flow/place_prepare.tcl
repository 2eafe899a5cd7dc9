# ==============================================================
# place_prepare.tcl   Hook before the first global placement
# ==============================================================

source [file join [file dirname [info script]] channels.tcl]

channel_guards add
