# ==============================================================
# floorplan.tcl   Always-on region, macros, channels and halos
# ==============================================================

# The flow sources hooks inside a procedure
global block dbu placed_macros

source [file join [file dirname [info script]] outline.tcl]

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
set aon_box $outline::aon_box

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
  set x [expr {round($x)}]
  set y [expr {round($y)}]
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

# Width of the macros that match the pattern, in microns
proc macro_width {pattern} {
  global dbu
  set macro [lindex [macros_matching $pattern] 0]
  expr {[[$macro getMaster] getWidth] / double($dbu)}
}

# Every position below is taken from the box's edges, the notch's inner
# corner or the always-on region. A macro keeps 20 um from the die's
# edge, its 10 um halo inside the core's 10 um margin.
set margin  20
set width   $outline::width
set height  $outline::height
set notch_x $outline::notch_x
set notch_y $outline::notch_y
lassign $aon_box aon_x aon_y aon_x_high aon_y_high

# Wide-bus column on the far-left edge: coefficient banks down from the
# top of the upper arm, level banks up from the bottom of the lower arm,
# both with their pins toward the conversion array between them.
place_stack *u_coef_*   $margin [expr {$height - $margin}] down R0 60
place_stack *u_level*   $margin $margin                    up   MX 60

# Stream FIFOs beside the link pins at the notch. The input FIFO keeps
# 60 um of rows between itself and its pins, where the link registers
# must lie within 50 um of the pins. The output FIFO keeps 190 um below
# the horizontal edge, because every pin right of the always-on region
# is routed through the rows above it, and a strip of 60 um overflowed
# in global routing.
set fifo_in_x [expr {$notch_x - 80 - [macro_width *u_fifo_in*]}]
place_stack *u_fifo_in*  $fifo_in_x                 [expr {$notch_y + $margin}] up   MX 60
place_stack *u_fifo_out* [expr {$aon_x_high + 22}] [expr {$notch_y - 200}]    down R0 60

# Above-row stores along the outer edges of their arms
set above_mv_x  [expr {$notch_x - $margin - 1 - [macro_width *u_above_mv*]}]
set above_syn_x [expr {$width - $margin - 1 - [macro_width *u_above_syn*]}]
place_stack *u_above_mv*  $above_mv_x  [expr {$height - $margin}] down R0 60
place_stack *u_above_syn* $above_syn_x $margin                    up   MX 60

# Context states stacked below the always-on region
place_stack *u_ctx_state* [expr {$aon_x + 98}] $margin up MX 60

# Table SRAMs inside the always-on region: VLC tables toward the parser
# on top, quantizer tables in the middle, context-init tables toward the
# coder at the bottom. The top row keeps 50 um of rows below the notch's
# edge, because wires from the pins and across the corner need tracks
# there that the SRAMs' obstructions take from Metal1 to Metal4.
set table_x [expr {$aon_x + 10}]
place_stack *u_tbl_vlc*      $table_x [expr {$aon_y + 391}] right R0 40 10
place_stack *u_tbl_qmat*     $table_x [expr {$aon_y + 232}] right R0 40 10
place_stack *u_tbl_ctx_init* $table_x [expr {$aon_y + 10}]  right MX 40 10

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
