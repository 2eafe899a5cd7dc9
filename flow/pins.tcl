# ==============================================================
# pins.tcl   Ports on the notch's inner edges
# ==============================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# First track at or beyond a coordinate
proc track_after {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# Ports whose names match the patterns, in pattern order, bus bits rising
proc ports_matching {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set found {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $names $pattern]
    set matched [lsort -dictionary $matched]
    foreach name $matched {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# The router takes the notch as an obstruction, so a pin that touches
# its edge is a short. Every pin keeps 0.3 um, more than the spacing of
# Metal2 and Metal3, from the notch.
set edge_clearance 0.3

# --------------------------------------------------------------
# Vertical edge: stream input
# --------------------------------------------------------------
# The die lies left of the notch's vertical edge. Metal3 runs across
# the edge; pins sit on every sixth track from the corner upward.
set edge_x   $outline::notch_x
set y        [track_after [expr {$outline::notch_y + 10}] 0.42]
set y_pitch  2.52
set in_pins  [ports_matching {si_valid si_ready si_last si_chan* si_keep* si_data*}]

foreach port $in_pins {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$edge_x - 0.5 - $edge_clearance}] $y] -pin_size {1.0 0.26}
  set y [expr {$y + $y_pitch}]
}
puts "pins: [llength $in_pins] on the vertical edge, up to y = $y"

# --------------------------------------------------------------
# Horizontal edge: control, AHB-Lite, stream output, scan
# --------------------------------------------------------------
# The die lies below the notch's horizontal edge. Metal2 runs across
# the edge; pins sit on every sixth track from the corner rightward.
# The clocks, resets and handshake come first, above the always-on
# region; the stream output follows where that region meets the output
# logic.
set edge_y   $outline::notch_y
set x_start  [expr {$outline::notch_x + 6}]

# The pins start past any macro that lies right under the edge, since
# its obstructions leave their wires only the gap above it; the corner
# overflowed in global routing where they did not.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box yMax] >= ($edge_y - 30) * $dbu && [$box xMax] > $outline::notch_x * $dbu} {
    set x_start [expr {max($x_start, [$box xMax] / double($dbu) + 20)}]
  }
}
set x        [track_after $x_start 0.48]
set x_pitch  2.88
set groups {
  {core_clk core_rst_n fabric_clk fabric_rst_n pwr_req pwr_ack}
  {ahb_sel ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_ready ahb_addr* ahb_wdata*
   ahb_readyout ahb_resp ahb_irq ahb_rdata*}
  {so_valid so_ready so_last so_chan* so_keep* so_data*}
  {scan_en scan_mode scan_in* scan_out*}
}

# The stream output starts past the always-on region and its band, so
# that its link registers, which are PD_SW, can lie under their pins.
set aon_box [lindex [[$block findRegion PD_AON] getBoundaries] 0]
set output_start [expr {[$aon_box xMax] / double($dbu) + 25}]

set placed 0
foreach group $groups {
  if {[lindex $group 0] eq "so_valid"} {
    set x [track_after [expr {max($x, $output_start)}] 0.48]
  }
  foreach port [ports_matching $group] {
    place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$edge_y - 0.5 - $edge_clearance}]] -pin_size {0.26 1.0}
    set x [expr {$x + $x_pitch}]
    incr placed
  }
  set x [expr {$x + 3 * $x_pitch}]
}
puts "pins: $placed on the horizontal edge, up to x = $x"

# --------------------------------------------------------------
# Every port placed
# --------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: not placed: $unplaced"
}
