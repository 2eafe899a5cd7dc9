# ==============================================================
# domains_place.tcl   Added cells join domains around legalization
# ==============================================================

source [file join [file dirname [info script]] estimates.tcl]
source [file join [file dirname [info script]] domains.tcl]

join_driver_domains
connect_domain_supplies
