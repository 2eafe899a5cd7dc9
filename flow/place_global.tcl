# ==============================================================
# place_global.tcl   Hook after the first global placement
# ==============================================================

set flow_dir [file dirname [info script]]

source [file join $flow_dir domains.tcl]
source [file join $flow_dir channels.tcl]

# Stitching reconnects the data pins of the scan-out clamps
unset_dont_touch [get_cells u_aon.u_iso_scan_out.*]
source [file join $flow_dir scan_stitch.tcl]
keep_rtl_kit_cells

source [file join $flow_dir fanout_trees.tcl]
source [file join $flow_dir pin_registers.tcl]

# Port buffers, tree buffers and stitched nets moved cells between domains
join_driver_domains
global_placement -incremental -density $::env(PLACE_DENSITY)

# The pin registers are legalized with the rest
foreach register $::pin_registers {
  $register setPlacementStatus PLACED
}

channel_guards remove
