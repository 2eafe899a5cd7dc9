# ==============================================================
# place_repair.tcl   Setup repair after detailed placement
# ==============================================================

source [file join [file dirname [info script]] domains.tcl]

join_driver_domains

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Repair buffers join their domain before they are legalized
join_driver_domains
detailed_placement
check_placement -verbose
connect_domain_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
