# ==============================================================
# place_global.tcl   Hook after the first global placement
# ==============================================================

set flow_dir [file dirname [info script]]

source [file join $flow_dir domains.tcl]
source [file join $flow_dir channels.tcl]
source [file join $flow_dir scan_stitch.tcl]

# Port buffers and stitched nets moved cells between domains
join_driver_domains
global_placement -incremental -density $::env(PLACE_DENSITY)

channel_guards remove
