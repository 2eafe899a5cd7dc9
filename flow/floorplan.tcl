# ==============================================================
# floorplan.tcl   Always-on region, macros, channels and halos
# ==============================================================

# The flow sources hooks inside a procedure
global block dbu placed_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  expr {round($microns * $dbu)}
}

# Macros whose instance name matches the pattern, in name order
proc macros_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# --------------------------------------------------------------
# Always-on region
# --------------------------------------------------------------
# PD_AON holds u_aon and the top level's own cells. The region is a
# fence, so PD_SW cells stay out and PD_AON cells stay in.
set aon_box {1118 450 2018 1010}

set aon_region [odb::dbRegion_create $block PD_AON]
odb::dbBox_create $aon_region {*}[lmap value $aon_box {dbu $value}]
$aon_region setRegionType EXCLUSIVE

set aon_cells 0
foreach inst [$block getInsts] {
  if {[string match u_core.* [$inst getName]]} continue
  $aon_region addInst $inst
  incr aon_cells
}
puts "floorplan: $aon_cells instances in PD_AON"

# --------------------------------------------------------------
# Macro placement
# --------------------------------------------------------------
# Every IHP macro has its signal pins on the lower long edge at R0 and
# takes only R0 and MX. A stack starts at its first position (the top
# edge of a stack that goes down, else the bottom edge) and steps by
# the macro's height and channel; the channel lies on the pin edge,
# open toward the logic that the macro serves.
set placed_macros {}

proc place_stack {pattern x y direction orient channel {gap 0}} {
  global placed_macros dbu
  set macros [macros_matching $pattern]
  if {![llength $macros]} {
    puts "floorplan: no macro matches $pattern"
    return
  }
  foreach macro $macros {
    set master [$macro getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y_place [expr {$direction eq "down" ? $y - $height : $y}]
    place_macro -macro_name [$macro getName] -location [list $x $y_place] -orientation $orient
    $macro setPlacementStatus FIRM
    lappend placed_macros [list $macro $orient $channel]
    switch $direction {
      down  { set y [expr {$y - $height - $channel - $gap}] }
      up    { set y [expr {$y + $height + $channel + $gap}] }
      right { set x [expr {$x + $width + $gap}] }
    }
  }
}

# Wide-bus column on the far-left edge: coefficient banks down from the
# top of the upper arm, level banks up from the bottom of the lower arm,
# both with their pins toward the conversion array between them.
place_stack *u_coef_*   20 2000 down R0 60
place_stack *u_level*   20   20 up   MX 60

# Stream FIFOs beside the link pins at the notch. Each keeps 60 um of
# rows between itself and its pins, where the link registers must lie
# within 50 um of the pins.
place_stack *u_fifo_in*  1035 1030 up   MX 60
place_stack *u_fifo_out* 2040  940 down R0 60

# Above-row stores along the outer edges of their arms
place_stack *u_above_mv*  1013 2000 down R0 60
place_stack *u_above_syn* 2225   20 up   MX 60

# Context states stacked below the always-on region
place_stack *u_ctx_state* 1216 20 up MX 60

# Table SRAMs inside the always-on region: VLC tables toward the parser
# on top, quantizer tables in the middle, context-init tables toward the
# coder at the bottom.
place_stack *u_tbl_vlc*      1128 881 right R0 40 10
place_stack *u_tbl_qmat*     1128 722 right R0 40 10
place_stack *u_tbl_ctx_init* 1128 460 right MX 40 10

# --------------------------------------------------------------
# Pin channels
# --------------------------------------------------------------
# Each channel is a soft blockage, so that repair buffers may use it;
# placement holds logic out of it (channels.tcl), and the macro's pins
# stay reachable on Metal2 to Metal4.
foreach entry $placed_macros {
  lassign $entry macro orient channel
  set box [$macro getBBox]
  set x_low  [$box xMin]
  set x_high [$box xMax]
  if {$orient eq "R0"} {
    set y_low  [expr {[$box yMin] - [dbu $channel]}]
    set y_high [$box yMin]
  } else {
    set y_low  [$box yMax]
    set y_high [expr {[$box yMax] + [dbu $channel]}]
  }
  set channel_blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  $channel_blockage setSoft
}
puts "floorplan: [llength $placed_macros] macros placed with channels"
