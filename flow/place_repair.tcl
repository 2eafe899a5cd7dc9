# ==============================================================
# place_repair.tcl   Setup repair after detailed placement
# ==============================================================

set flow_dir [file dirname [info script]]

source [file join $flow_dir domains.tcl]
source [file join $flow_dir sram_clocks.tcl]

keep_rtl_kit_cells
join_driver_domains

# The legalization before this hook can move the pin registers far
# from their pins, so they are held there again before repair and
# legalized with its buffers.
source [file join $flow_dir pin_registers.tcl]
foreach register $::pin_registers {
  $register setPlacementStatus PLACED
}

# --------------------------------------------------------------
# Repair on the legal placement
# --------------------------------------------------------------
# Legalization moves cells and stretches the wires that repair sized
# for, so slew and setup are repaired twice, each round legalized
# again after its buffers have joined their domain.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -repair_tns 100 -verbose

  join_driver_domains
  detailed_placement
}

check_placement -verbose
connect_domain_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format full -digits 3
