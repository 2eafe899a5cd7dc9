# ==============================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ==============================================================
# PLACED_DEF=file openroad -exit -no_init scripts/check_floorplan.tcl

set def_file build/flow/placed.def
if {[info exists ::env(PLACED_DEF)]} {
  set def_file $::env(PLACED_DEF)
}
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# --------------------------------------------------------------
# Targets
# --------------------------------------------------------------
set util_target     62.0
set util_limit_l    63.0
set util_limit_dom  70.0
set band            10.0
set macro_halo      10.0
set column_channel  60.0
set other_channel   40.0
set pin_clearance   0.5
set chain_targets   {{SW core_clk 16} {AON core_clk 2} {AON fabric_clk 2}}

# Flow settings, read from the flow's configuration
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# Notch and always-on region follow from the box's settings, as in the flow
foreach name {DIE_WIDTH DIE_HEIGHT AON_WIDTH AON_HEIGHT AON_REACH} {
  set ::env($name) [dict get $settings $name]
}
source flow/outline.tcl
set notch   $outline::notch
set aon_box $outline::aon_box

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------
# The layout's technology LEF is the flow platform's, whose via rules
# its grid uses
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "ok    $message"
}

# A miss whose key signoff/pending lists is reported and not counted;
# a listed key whose item passes is counted, so that its row goes
set pending_keys {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $handle
}

proc judge {ok key message} {
  global pending_keys
  set listed [expr {$key in $pending_keys}]
  if {$ok && $listed} {
    fail "$message, but $key is still listed in signoff/pending"
  } elseif {$ok} {
    pass $message
  } elseif {$listed} {
    puts "listed $message ($key in signoff/pending)"
  } else {
    fail $message
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc overlaps {box x_low y_low x_high y_high} {
  global dbu
  expr {[$box xMax] > $x_low * $dbu && [$box xMin] < $x_high * $dbu
        && [$box yMax] > $y_low * $dbu && [$box yMin] < $y_high * $dbu}
}

proc layer_index {name} {
  global tech
  [$tech findLayer $name] getRoutingLevel
}

# --------------------------------------------------------------
# Settings
# --------------------------------------------------------------
if {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} {
  pass "flow routes signals up to Metal5"
} else {
  fail "flow's top signal layer is [dict get $settings MAX_ROUTING_LAYER], not Metal5"
}

# The DEF's outline against the L of the settings, corner by corner
proc corner_set {points} {
  lsort -unique [lmap {x y} $points {format "%.3f %.3f" $x $y}]
}
set def_channel [open $def_file]
set die_points {}
while {[gets $def_channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[string match "DIEAREA *" $line]} {
    set die_points [lmap value [regexp -all -inline {\-?\d+} $line] {expr {$value / double($def_units)}}]
    break
  }
}
close $def_channel
if {abs($outline::width - 1.5 * $outline::height) > 0.01} {
  fail [format "box of %g x %g um is not 3:2" $outline::width $outline::height]
}
if {[corner_set $die_points] eq [corner_set $outline::die_points]} {
  pass [format "outline is the L of the %g x %g um box, notch from x %g, y %g" \
    $outline::width $outline::height $outline::notch_x $outline::notch_y]
} else {
  fail "outline $die_points is not the L $outline::die_points"
}

# --------------------------------------------------------------
# Notch
# --------------------------------------------------------------
lassign $notch notch_x notch_y notch_x_high notch_y_high
set in_notch 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    incr in_notch
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$notch]} {
    incr in_notch
  }
}
set shapes_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$notch]} {
        incr shapes_in_notch
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[overlaps $shape {*}$notch]} {
        incr shapes_in_notch
      }
    }
  }
}
if {$in_notch == 0 && $shapes_in_notch == 0} {
  pass "notch holds no row, cell, wire or grid shape"
} else {
  fail "notch holds $in_notch rows or cells and $shapes_in_notch wire or grid shapes"
}

# --------------------------------------------------------------
# Always-on region and its band
# --------------------------------------------------------------
lassign $aon_box aon_x aon_y aon_x_high aon_y_high
set ring_low  [list [expr {$aon_x - $band}] [expr {$aon_y - $band}]]
set ring_high [list [expr {$aon_x_high + $band}] [expr {$aon_y_high + $band}]]
set in_band 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside [expr {[$box xMin] >= $aon_x * $dbu && [$box xMax] <= $aon_x_high * $dbu
                    && [$box yMin] >= $aon_y * $dbu && [$box yMax] <= $aon_y_high * $dbu}]
  if {!$inside && [overlaps $box {*}$ring_low {*}$ring_high]
      && ![overlaps $box $aon_x $aon_y $aon_x_high $aon_y_high]} {
    incr in_band
  } elseif {!$inside && [overlaps $box $aon_x $aon_y $aon_x_high $aon_y_high]} {
    incr in_band
  }
}
if {$in_band == 0} {
  pass "no row in the always-on region's ${band} um band or across its edge"
} else {
  fail "$in_band rows lie in the always-on band or across the region's edge"
}

set region [$block findRegion PD_AON]
set misplaced 0
if {$region eq "NULL"} {
  fail "no region PD_AON"
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set name    [$inst getName]
    set box     [$inst getBBox]
    set in_box  [expr {![overlaps $box $aon_x $aon_y $aon_x_high $aon_y_high] ? 0 :
                       [$box xMin] >= $aon_x * $dbu && [$box xMax] <= $aon_x_high * $dbu
                       && [$box yMin] >= $aon_y * $dbu && [$box yMax] <= $aon_y_high * $dbu}]
    if {[string match u_core.* $name] && $in_box} {
      incr misplaced
    } elseif {[string match u_aon.* $name] && !$in_box} {
      incr misplaced
    }
  }
  if {$misplaced == 0} {
    pass "every u_aon cell lies in PD_AON and no u_core cell does"
  } else {
    fail "$misplaced cells lie outside their domain's area"
  }
}

# --------------------------------------------------------------
# Macros: orientation, halo and pin channel
# --------------------------------------------------------------
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

set bad_orient {}
set bad_channel {}
set bad_halo 0
foreach macro $macros {
  set name   [$macro getName]
  set orient [$macro getOrient]
  set box    [$macro getBBox]
  if {$orient ni {R0 MX}} {
    lappend bad_orient "$name $orient"
    continue
  }

  # Pin edge: bottom at R0, top at MX
  set depth [expr {[string match *u_coef_* $name] || [string match *u_level* $name]
                   ? $column_channel : $other_channel}]
  set found 0
  foreach channel $soft_blockages {
    if {[$channel xMin] > [$box xMin] || [$channel xMax] < [$box xMax]} continue
    if {$orient eq "R0" && [$channel yMax] == [$box yMin]} {
      set found [expr {[um [$channel getDY]] >= $depth}]
    } elseif {$orient eq "MX" && [$channel yMin] == [$box yMax]} {
      set found [expr {[um [$channel getDY]] >= $depth}]
    }
    if {$found} break
  }
  if {!$found} {
    lappend bad_channel $name
  }

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlaps $row_box [expr {[um [$box xMin]] - $macro_halo + 0.01}] [expr {[um [$box yMin]] - $macro_halo + 0.01}] \
                           [expr {[um [$box xMax]] + $macro_halo - 0.01}] [expr {[um [$box yMax]] + $macro_halo - 0.01}]]} {
      incr bad_halo
    }
  }
}
if {![llength $bad_orient]} {
  pass "[llength $macros] macros, all R0 or MX"
} else {
  fail "macros in other orientations: $bad_orient"
}
if {![llength $bad_channel]} {
  pass "every macro has its soft pin channel on its pin edge"
} else {
  fail "macros without a pin channel of full depth: $bad_channel"
}
if {$bad_halo == 0} {
  pass "no row within ${macro_halo} um of a macro"
} else {
  fail "$bad_halo rows within a macro's ${macro_halo} um halo"
}

# Ties that hold macro pins, repeaters and delay cells may sit in a
# channel. Other logic may spill in only where legalization pushed it.
set channel_limit 2.0
set channel_area 0.0
set channel_rects {}
foreach channel $soft_blockages {
  set rect [list [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]]
  lappend channel_rects $rect
  set channel_area [expr {$channel_area + double([$channel getDX]) * [$channel getDY]}]
}
set logic_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} continue
  if {[regexp {^sg13g2_(buf|inv|tie|dlygate|fill|decap)} [$master getName]]} continue
  set box [$inst getBBox]
  set x_low [$box xMin]
  set y_low [$box yMin]
  set x_high [$box xMax]
  set y_high [$box yMax]
  foreach rect $channel_rects {
    lassign $rect channel_x_low channel_y_low channel_x_high channel_y_high
    if {$x_low < $channel_x_high && $x_high > $channel_x_low && $y_low < $channel_y_high && $y_high > $channel_y_low} {
      set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
      incr logic_cells
      break
    }
  }
}
set logic_share [expr {$channel_area > 0 ? 100.0 * $logic_area / $channel_area : 0.0}]
if {$logic_share <= $channel_limit} {
  pass [format "pin channels hold %d logic cells, %.2f %% of their area" $logic_cells $logic_share]
} else {
  fail [format "pin channels hold %d logic cells, %.2f %% of their area, over %.0f %%" $logic_cells $logic_share $channel_limit]
}

# --------------------------------------------------------------
# Pins and supply taps
# --------------------------------------------------------------
set wrong_side {}
set signal_pins 0
set taps [dict create VDD 0 VDD_SW 0 VSS 0]
set tap_arms [dict create aon 0 upper 0 lower 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict incr taps $name
        if {$layer ne "TopMetal2"} {
          lappend wrong_side "$name on $layer"
        }
        if {$name eq "VDD" && !($x > $aon_x && $x < $aon_x_high && $y > $aon_y && $y < $aon_y_high)} {
          lappend wrong_side "VDD tap at $x $y outside the always-on region"
        }
        if {$name eq "VDD_SW"} {
          dict incr tap_arms [expr {$y > $notch_y ? "upper" : "lower"}]
        }
        continue
      }
      incr signal_pins
      if {[layer_index $layer] > [layer_index Metal5]} {
        lappend wrong_side "$name on $layer"
      }
      if {[string match si_* $name]} {
        set on_edge [expr {$notch_x - [um [$box xMax]] >= 0.0 && $notch_x - [um [$box xMax]] <= $pin_clearance
                           && $y >= $notch_y && $y <= $notch_y_high}]
      } else {
        set on_edge [expr {$notch_y - [um [$box yMax]] >= 0.0 && $notch_y - [um [$box yMax]] <= $pin_clearance
                           && $x >= $notch_x && $x <= $notch_x_high}]
      }
      if {!$on_edge} {
        lappend wrong_side "$name at $x $y"
      }
    }
  }
}
if {![llength $wrong_side]} {
  pass "$signal_pins signal pins on the notch's inner edges, stream input on the vertical one"
} else {
  fail "pins off their edge or layer: [lrange $wrong_side 0 9]"
}
if {[dict get $taps VDD] == 4 && [dict get $taps VDD_SW] == 6 && [dict get $taps VSS] == 10
    && [dict get $tap_arms upper] == 3 && [dict get $tap_arms lower] == 3} {
  pass "supply taps: 4 VDD, 6 VDD_SW (3 on each arm), 10 VSS"
} else {
  fail "supply taps: $taps, VDD_SW by arm $tap_arms"
}

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_index Metal5]} {
      incr high_signal
    }
  }
}
if {$high_signal == 0} {
  pass "no signal wire above Metal5"
} else {
  fail "$high_signal signal shapes above Metal5"
}

# --------------------------------------------------------------
# Utilization
# --------------------------------------------------------------
# Free area is the rows' area, which already leaves out the macros,
# their halos, the band and the notch, less the rows under the soft
# pin channels.
proc free_area {row_box} {
  global soft_blockages
  set area [expr {double([$row_box dx]) * [$row_box dy]}]
  foreach channel $soft_blockages {
    set x_low  [expr {max([$row_box xMin], [$channel xMin])}]
    set x_high [expr {min([$row_box xMax], [$channel xMax])}]
    set y_low  [expr {max([$row_box yMin], [$channel yMin])}]
    set y_high [expr {min([$row_box yMax], [$channel yMax])}]
    if {$x_high > $x_low && $y_high > $y_low} {
      set area [expr {$area - double($x_high - $x_low) * ($y_high - $y_low)}]
    }
  }
  return $area
}

set free [dict create AON 0.0 SW 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set domain [expr {[overlaps $box $aon_x $aon_y $aon_x_high $aon_y_high] ? "AON" : "SW"}]
  dict set free $domain [expr {[dict get $free $domain] + [free_area $box]}]
}

set used [dict create AON 0.0 SW 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set box [$inst getBBox]
  set domain [expr {[overlaps $box $aon_x $aon_y $aon_x_high $aon_y_high] ? "AON" : "SW"}]
  dict set used $domain [expr {[dict get $used $domain] + double([$master getWidth]) * [$master getHeight]}]
}

set total_used [expr {[dict get $used AON] + [dict get $used SW]}]
set total_free [expr {[dict get $free AON] + [dict get $free SW]}]
set util_l [expr {100.0 * $total_used / $total_free}]
puts [format "      utilization: L %.1f %%, PD_AON %.1f %%, PD_SW %.1f %% (target %.0f %% at RTL freeze)" \
  $util_l [expr {100.0 * [dict get $used AON] / [dict get $free AON]}] \
  [expr {100.0 * [dict get $used SW] / [dict get $free SW]}] $util_target]
puts [format "      cell area %.0f um2 over free area %.0f um2" [expr {$total_used / $dbu / $dbu}] [expr {$total_free / $dbu / $dbu}]]
puts [format "      PD_AON %.0f um2 over %.0f um2, PD_SW %.0f um2 over %.0f um2" \
  [expr {[dict get $used AON] / $dbu / $dbu}] [expr {[dict get $free AON] / $dbu / $dbu}] \
  [expr {[dict get $used SW] / $dbu / $dbu}] [expr {[dict get $free SW] / $dbu / $dbu}]]
judge [expr {$util_l <= $util_limit_l}] floorplan_utilization_l \
  [format "L utilization %.1f %% against %.0f %%" $util_l $util_limit_l]
foreach domain {AON SW} {
  set share [expr {100.0 * [dict get $used $domain] / [dict get $free $domain]}]
  if {$share <= $util_limit_dom} {
    pass [format "PD_%s utilization %.1f %% within %.0f %%" $domain $share $util_limit_dom]
  } else {
    fail [format "PD_%s utilization %.1f %% over %.0f %%" $domain $share $util_limit_dom]
  }
}

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------
proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Repair puts buffers and inverter pairs on scan nets
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf* $master]} {
    return X
  }
  if {[string match sg13g2_inv* $master]} {
    return Y
  }
  return ""
}

# Loads of a net through repeaters, each with the number of inverters
# passed on the way
proc loads_through_buffers {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {$output ne ""} {
      set next [[$inst findITerm $output] getNet]
      set flip [expr {$output eq "Y"}]
      if {$next ne "NULL"} {
        lappend found {*}[loads_through_buffers $next [expr {$inversions + $flip}]]
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $inversions]
  }
  return $found
}

proc clock_source {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {![info exists clock_of_net($name)]} {
    set clock_of_net($name) [trace_clock $net]
  }
  return $clock_of_net($name)
}

proc trace_clock {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  foreach pin {CLK A} {
    set input [[$driver getInst] findITerm $pin]
    if {$input ne "NULL"} {
      return [clock_source $input]
    }
  }
  return ""
}

set scan_flops 0
set group_flops [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    set domain [expr {[string match u_core.* [$inst getName]] ? "SW" : "AON"}]
    dict incr group_flops "$domain [clock_source [$inst findITerm CLK]]"
  }
}

set chains {}
set on_chains 0
set chain_faults {}
for {set index 0} {$index < 20} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
  set net [$port getNet]
  set length 0
  set domains {}
  set clocks {}
  set last ""
  set ended ""
  while {$length <= $scan_flops} {
    set next ""
    set loads [loads_through_buffers $net]
    foreach entry $loads {
      lassign $entry load inversions
      if {[$load getName] eq "SCD" || [string match */SCD [$load getName]]} {
        set next [$load getInst]
        if {$inversions % 2} {
          lappend chain_faults "chain $index is inverted before [$next getName]"
        }
        break
      }
    }
    if {$next eq ""} {
      foreach entry $loads {
        set load [lindex $entry 0]
        if {[string match "scan_out*" [$load getName]]} {
          set ended [$load getName]
        } elseif {![catch {$load getInst} inst] && [string match u_aon.u_iso_scan_out.* [$inst getName]]} {
          set clamp_net [[$inst findITerm X] getNet]
          foreach port_load [loads_through_buffers $clamp_net] {
            if {[string match "scan_out*" [[lindex $port_load 0] getName]]} {
              set ended [[lindex $port_load 0] getName]
            }
          }
        }
      }
      break
    }
    incr length
    set last $next
    dict set domains [expr {[string match u_core.* [$next getName]] ? "SW" : "AON"}] 1
    dict set clocks [clock_source [$next findITerm CLK]] 1
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$length == 0} continue
  incr on_chains $length
  if {$ended ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$ended'"
  }
  if {[dict size $domains] != 1 || [dict size $clocks] != 1} {
    lappend chain_faults "chain $index crosses domains [dict keys $domains] or clocks [dict keys $clocks]"
  }
  if {[string match *.stage1* [$last getName]]} {
    lappend chain_faults "chain $index ends on a synchronizer's first stage"
  }
  lappend chains [list $index [lindex [dict keys $domains] 0] [lindex [dict keys $clocks] 0] $length]
}

foreach chain $chains {
  lassign $chain index domain clock length
  puts [format "      chain %2d  PD_%-3s %-10s %6d flops" $index $domain $clock $length]
}

# A group with fewer flops than chains, as while its logic is a stub,
# has one chain a flop
foreach target $chain_targets {
  lassign $target domain clock count
  set flops [expr {[dict exists $group_flops "$domain $clock"] ? [dict get $group_flops "$domain $clock"] : 0}]
  set count [expr {min($count, $flops)}]
  set lengths {}
  foreach chain $chains {
    if {[lindex $chain 1] eq $domain && [lindex $chain 2] eq $clock} {
      lappend lengths [lindex $chain 3]
    }
  }
  if {[llength $lengths] != $count} {
    lappend chain_faults "PD_$domain on $clock has [llength $lengths] chains, not $count"
  } elseif {$count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend chain_faults "PD_$domain on $clock is unbalanced: $lengths"
  }
}
if {$on_chains != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
}
if {![llength $chain_faults]} {
  pass "[llength $chains] scan chains hold all $scan_flops scan flops, each in one domain and on one clock"
} else {
  foreach fault $chain_faults {
    fail $fault
  }
}

# scan_en reaches every scan flop through a buffer tree
proc tree_fanout {net} {
  set largest 0
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {$output ne ""} {
      set largest [expr {max($largest, [tree_fanout [[$inst findITerm $output] getNet]])}]
    }
  }
  expr {max($largest, $fanout)}
}

set scan_en_fanout [tree_fanout [[$block findBTerm scan_en] getNet]]
if {$scan_en_fanout <= 8} {
  pass "scan_en is buffered as a tree, no net of it with more than 8 loads"
} else {
  fail "scan_en tree has a net with $scan_en_fanout loads"
}

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
