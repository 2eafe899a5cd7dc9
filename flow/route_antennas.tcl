# ==============================================================
# route_antennas.tcl   Antenna diodes after global route
# ==============================================================

source [file join [file dirname [info script]] domains.tcl]

# --------------------------------------------------------------
# Repair on the global route
# --------------------------------------------------------------
# Placement estimates put the register tree 0.6 to 0.9 ns later than
# the routed extraction, so routed hold into the SRAMs missed by up to
# 0.74 ns, and slew and capacitance limits broke on long routed nets
# (first routing record, first whole sign-off run). Limits, hold and
# setup are repaired here on the global route's parasitics. Cells do not
# move and the clock tree stays, so the SRAM taps keep their lead; new
# cells join their driver's domain before they are legalized.
keep_rtl_kit_cells
source [file join [file dirname [info script]] via_rc.tcl]
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
repair_timing -setup -skip_cell_moves
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_ports
join_driver_domains
detailed_placement
global_route -end_incremental
connect_domain_supplies
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------
# Diodes
# --------------------------------------------------------------
# A margin of 30% below the ratios leaves room for the detailed routes,
# which run longer than the global ones.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30

# --------------------------------------------------------------
# Domains and supplies of the diodes
# --------------------------------------------------------------
# A diode takes the domain of the net's driver, so that none of a
# PD_AON net sits on a PD_SW well.
keep_rtl_kit_cells
join_driver_domains
global_route -start_incremental
detailed_placement
global_route -end_incremental
connect_domain_supplies
check_placement -verbose
check_antennas
