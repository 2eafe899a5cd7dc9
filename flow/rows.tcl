# ==============================================================
# rows.tcl   Rows cut around macros and the always-on band
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Macro halos
# --------------------------------------------------------------
set macro_halo 10
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------
# Band around the always-on region
# --------------------------------------------------------------
# No row may lie within 10 um of the region's edge, so that no N-well or
# Metal1 rail joins VDD and VDD_SW. Rows that cross the band are cut;
# rows that reach into it from above or below are removed over its width.
set band 10
set aon_region [$block findRegion PD_AON]
set aon_box    [lindex [$aon_region getBoundaries] 0]
set aon_x_low  [$aon_box xMin]
set aon_y_low  [$aon_box yMin]
set aon_x_high [$aon_box xMax]
set aon_y_high [$aon_box yMax]
set band_dbu   [expr {round($band * $dbu)}]

proc cut_row {row cut_low cut_high} {
  set box   [$row getBBox]
  set site  [$row getSite]
  set step  [$site getWidth]
  set name  [$row getName]
  set block [$row getBlock]
  set orient [$row getOrient]
  set pieces {}
  if {$cut_low > [$box xMin]} {
    lappend pieces [list [$box xMin] [expr {min($cut_low, [$box xMax])}]]
  }
  if {$cut_high < [$box xMax]} {
    lappend pieces [list [expr {max($cut_high, [$box xMin])}] [$box xMax]]
  }
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x_low x_high
    set first [expr {int(ceil(double($x_low) / $step)) * $step}]
    set count [expr {($x_high - $first) / $step}]
    if {$count < 1} continue
    odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $count $step
    incr index
  }
}

set cut_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low  [$box yMin]
  set row_high [$box yMax]
  if {$row_high <= $aon_y_low - $band_dbu || $row_low >= $aon_y_high + $band_dbu} continue
  if {[$box xMax] <= $aon_x_low - $band_dbu || [$box xMin] >= $aon_x_high + $band_dbu} continue

  if {$row_low >= $aon_y_low && $row_high <= $aon_y_high} {
    # Inside the region's height: cut both side bands
    if {[$box xMin] < $aon_x_low && [$box xMax] > $aon_x_low - $band_dbu} {
      cut_row $row [expr {$aon_x_low - $band_dbu}] $aon_x_low
      incr cut_count
      continue
    }
  } else {
    cut_row $row [expr {$aon_x_low - $band_dbu}] [expr {$aon_x_high + $band_dbu}]
    incr cut_count
  }
}

# Second pass for the right-hand side band, whose rows were renamed
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $aon_y_low || [$box yMax] > $aon_y_high} continue
  if {[$box xMin] < $aon_x_high + $band_dbu && [$box xMax] > $aon_x_high} {
    cut_row $row $aon_x_high [expr {$aon_x_high + $band_dbu}]
    incr cut_count
  }
}
puts "rows: $cut_count rows cut for the always-on band"
