# ==============================================================
# route_finish.tcl   Repair on extracted wires after detailed routing
# ==============================================================
# Placement and global-route estimates put a long table read path
# 0.5 ns better than the extraction that sign-off makes, so the routed
# design missed setup there by 0.39 ns while the flow's own reports
# passed (first routing on the per-SRAM taps). Timing and limits are
# therefore repaired on extracted wires, with the kit's extraction rules
# as sign-off uses them. The place-and-route tool's own routed repair is
# named by the flow include (ROUTED_REPAIR_TCL).
#
# The repair times the func, powerdown and shift modes at both corners.
# Cells that the repair adds join their driver's domain, and ports that
# it left without a buffer get one again. Those cells are legalized and
# their nets routed again.

source [file join [file dirname [info script]] domains.tcl]

keep_rtl_kit_cells
source [file join [file dirname [info script]] via_rc.tcl]
source [file join [file dirname [info script]] modes.tcl]
time_every_mode $::env(FLOW_SDC_FILE) {estimate_parasitics -placement}
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
  source $::env(ROUTED_REPAIR_TCL)
}

source [file join [file dirname [info script]] port_buffers.tcl]
global_route -start_incremental
set changed [buffer_bare_ports]
foreach inst [join_driver_domains] {
  if {$inst ni $changed} {
    lappend changed $inst
  }
}
if {[llength $changed]} {
  puts "route_finish: [llength $changed] cells are new port buffers or change domain; legalized and routed again"
  detailed_placement
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
} else {
  global_route -end_incremental
}
connect_domain_supplies
check_placement -verbose
