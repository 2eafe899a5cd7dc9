# ==============================================================
# floorplan_stage.tcl   Hook after the floorplan is initialized
# ==============================================================

set flow_dir [file dirname [info script]]

source [file join $flow_dir floorplan.tcl]
source [file join $flow_dir domains.tcl]
join_driver_domains
source [file join $flow_dir scan_swap.tcl]
