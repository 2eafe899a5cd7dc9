# ==============================================================
# route_antennas.tcl   Antenna diodes after global route
# ==============================================================

source [file join [file dirname [info script]] domains.tcl]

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
