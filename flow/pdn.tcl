# ==============================================================
# pdn.tcl   Power grids of PD_AON and PD_SW, and supply taps
# ==============================================================

source [file join [file dirname [info script]] domains.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Supply connections
# --------------------------------------------------------------
add_domain_connections
global_connect
connect_domain_supplies

# --------------------------------------------------------------
# Domains
# --------------------------------------------------------------
set_voltage_domain -name CORE   -power VDD_SW -ground VSS
set_voltage_domain -name PD_AON -region PD_AON -power VDD -ground VSS

# --------------------------------------------------------------
# Cell grids
# --------------------------------------------------------------
# Both domains take the same pattern. Metal1 rails reach TopMetal1
# through stacked vias. Metal5 straps lie only over the SRAMs (below):
# over cells they would sit on rails of the other net and cut their
# via stacks, and they would take Metal5 tracks from signals.
foreach {grid domain} {sw_grid CORE aon_grid PD_AON} {
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe  -grid $grid -layer Metal1    -width 0.44 -followpins
  add_pdn_stripe  -grid $grid -layer TopMetal1 -width 4.0  -pitch 50.0  -offset 25.0
  add_pdn_stripe  -grid $grid -layer TopMetal2 -width 6.0  -pitch 50.0  -offset 25.0
  add_pdn_connect -grid $grid -layers {Metal1 TopMetal1}
  add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
}

# --------------------------------------------------------------
# SRAM grids
# --------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so
# Metal5 straps across each macro pick them up and carry them to the
# TopMetal1 straps of the domain's grid.
proc sram_grid {grid domain pattern} {
  define_pdn_grid -name $grid -macro -instances $pattern -voltage_domains $domain \
    -orient {R0 MX} -halo 2.0
  add_pdn_stripe  -grid $grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

sram_grid sw_sram CORE {^u_core\..*\.u_macro$}

# pdngen lays no macro grid inside a region's domain, so the table SRAMs
# of PD_AON get theirs in a second pass, in which VDD is the core
# domain and the first pass's wires stay as they are. The flow's own
# pdngen call builds this second pass.
pdngen
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name first_pass -existing
sram_grid aon_sram CORE {^u_aon\..*\.u_macro$}
