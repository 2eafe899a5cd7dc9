# ==============================================================
# final_supplies.tcl   Fill cells in their domain, supplies by domain
# ==============================================================

source [file join [file dirname [info script]] domains.tcl]

# The stored global connections join every cell outside u_core to VDD,
# fill cells and added cells alike, so they are cleared and each supply
# pin is connected by the region that holds its cell.
clear_global_connect

set block      [ord::get_db_block]
set aon_region [$block findRegion PD_AON]
set aon_box    [lindex [$aon_region getBoundaries] 0]
set joined 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$aon_box xMin] && [$box xMax] <= [$aon_box xMax]
      && [$box yMin] >= [$aon_box yMin] && [$box yMax] <= [$aon_box yMax]} {
    $aon_region addInst $inst
    incr joined
  }
}
puts "final_supplies: $joined fill cells joined PD_AON"

connect_domain_supplies
