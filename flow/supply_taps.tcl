# ==============================================================
# supply_taps.tcl   Block supply pins on TopMetal2 straps
# ==============================================================

# The flow sources hooks inside a procedure
global block dbu tap_layer tap_length

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tap_layer  [[$block getTech] findLayer TopMetal2]
set tap_length 20.0

# TopMetal2 strap of the net nearest to the point, as its box
proc strap_near {net x y} {
  global tap_layer dbu
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set best ""
  set best_distance 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tap_layer} continue
      if {$x_dbu < [$box xMin] || $x_dbu > [$box xMax]} continue
      set distance [expr {abs([$box yCenter] - $y_dbu)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "supply_taps: no TopMetal2 strap of [$net getName] at $x $y"
  }
  return $best
}

proc add_tap {net_name x y} {
  global block tap_layer tap_length dbu
  set net   [$block findNet $net_name]
  set strap [strap_near $net $x $y]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set half [expr {round($tap_length * $dbu / 2)}]
  set x_dbu [expr {round($x * $dbu)}]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $tap_layer [expr {$x_dbu - $half}] [$strap yMin] [expr {$x_dbu + $half}] [$strap yMax]
  $pin setPlacementStatus FIRM
  return [expr {[$strap yCenter] / double($dbu)}]
}

# --------------------------------------------------------------
# VSS across the band
# --------------------------------------------------------------
# The grids of the two domains are built apart, so their VSS rails are
# joined here on Metal1 across the 10 um band, row by row, where a
# PD_SW row lies beside a PD_AON row. VDD and VDD_SW stay apart.
set rail_layer [[$block getTech] findLayer Metal1]
set rail_half  [expr {round(0.22 * $dbu)}]
set aon_box    [lindex [[$block findRegion PD_AON] getBoundaries] 0]
set reach      [expr {round(25 * $dbu)}]

set row_spans [dict create]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set side [expr {[$box xMin] >= [$aon_box xMin] && [$box xMax] <= [$aon_box xMax]
                  && [$box yMin] >= [$aon_box yMin] && [$box yMax] <= [$aon_box yMax] ? "aon" : "sw"}]
  set rail_y [expr {[$row getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  dict lappend row_spans "$rail_y $side" [list [$box xMin] [$box xMax]]
}

set vss_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set bridges 0
dict for {key spans} $row_spans {
  lassign $key rail_y side
  if {$side ne "aon" || ![dict exists $row_spans "$rail_y sw"]} continue
  set aon_low  [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
  set aon_high [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
  foreach span [dict get $row_spans "$rail_y sw"] {
    lassign $span sw_low sw_high
    set gap_low ""
    if {$sw_high <= $aon_low && $aon_low - $sw_high < $reach} {
      lassign [list $sw_high $aon_low] gap_low gap_high
    } elseif {$sw_low >= $aon_high && $sw_low - $aon_high < $reach} {
      lassign [list $aon_high $sw_low] gap_low gap_high
    }
    if {$gap_low eq ""} continue
    odb::dbSBox_create $vss_wire $rail_layer $gap_low [expr {$rail_y - $rail_half}] \
      $gap_high [expr {$rail_y + $rail_half}] STRIPE
    incr bridges
  }
}
puts "supply_taps: $bridges VSS rail bridges across the band"

# --------------------------------------------------------------
# Taps
# --------------------------------------------------------------
# VDD enters at four taps over the always-on region and VDD_SW at three
# on each arm. A VSS tap sits on the next VSS strap beside each. Each
# tap takes the strap of its net nearest the point given here.
source [file join [file dirname [info script]] outline.tcl]
lassign $outline::aon_box aon_x aon_y aon_x_high aon_y_high
set aon_dx [expr {$aon_x_high - $aon_x}]
set aon_dy [expr {$aon_y_high - $aon_y}]
set upper_y [expr {($outline::notch_y + $outline::height) / 2}]
set lower_y [expr {$outline::notch_y / 2}]

set taps [list \
  VDD    [expr {$aon_x + 0.2 * $aon_dx}]     [expr {$aon_y + 0.27 * $aon_dy}] \
  VDD    [expr {$aon_x + 0.2 * $aon_dx}]     [expr {$aon_y + 0.8 * $aon_dy}] \
  VDD    [expr {$aon_x + 0.8 * $aon_dx}]     [expr {$aon_y + 0.27 * $aon_dy}] \
  VDD    [expr {$aon_x + 0.8 * $aon_dx}]     [expr {$aon_y + 0.8 * $aon_dy}] \
  VDD_SW [expr {$outline::notch_x / 6}]      $upper_y \
  VDD_SW [expr {$outline::notch_x / 2}]      $upper_y \
  VDD_SW [expr {$outline::notch_x * 5 / 6}]  $upper_y \
  VDD_SW [expr {$outline::width / 6}]        $lower_y \
  VDD_SW [expr {($aon_x + $aon_x_high) / 2}] [expr {$aon_y / 2}] \
  VDD_SW [expr {$outline::width * 5 / 6}]    $lower_y \
]

foreach {net_name x y} $taps {
  set strap_y [add_tap $net_name $x $y]
  add_tap VSS $x $strap_y
}

foreach net_name {VDD VDD_SW VSS} {
  puts "supply_taps: $net_name has [llength [[$block findBTerm $net_name] getBPins]] taps"
  check_power_grid -net $net_name
}
