# ==============================================================
# outline.tcl   Notch and always-on region from the box
# ==============================================================

# Every script that needs a coordinate of the outline takes it from
# here, so that only the box's width and height are set by hand.
namespace eval outline {
  variable width      [expr {double($::env(DIE_WIDTH))}]
  variable height     [expr {double($::env(DIE_HEIGHT))}]
  variable notch_x    [expr {$width * 0.6}]
  variable notch_y    [expr {$height * 0.5}]

  variable aon_x_high [expr {$notch_x + $::env(AON_REACH)}]
  variable aon_x      [expr {$aon_x_high - $::env(AON_WIDTH)}]
  variable aon_y_high $notch_y
  variable aon_y      [expr {$aon_y_high - $::env(AON_HEIGHT)}]

  # Corners of the L, counterclockwise from the origin
  variable die_points [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
  variable notch      [list $notch_x $notch_y $width $height]
  variable aon_box    [list $aon_x $aon_y $aon_x_high $aon_y_high]
}
