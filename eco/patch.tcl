# ==============================================================
# patch.tcl   Edits of a routed database for a netlist patch
# ==============================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow port_buffers.tcl]

set ::touched [dict create]
set ::reset_pending {}
set ::joined [dict create]

# --------------------------------------------------------------
# Names
# --------------------------------------------------------------
# The database keeps the brackets of an escaped netlist name escaped,
# which tells them from a bus index.
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
}

# A register's name without the suffix of its kind ($_DFFE_PP_ and so on)
proc plain_base {name} {
  set name [plain_name $name]
  regexp {^(.*?)\$_[A-Z0-9_]+$} $name -> name
  return $name
}

proc scan_twin {master} {
  set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  if {![dict exists $twins $master]} {
    error "patch: $master has no scan twin"
  }
  dict get $twins $master
}

proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

set ::register_of [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_register $inst]} {
    dict set ::register_of [plain_base [$inst getName]] $inst
  }
}

# --------------------------------------------------------------
# Connections
# --------------------------------------------------------------
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The port's lone buffer, or empty
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set cells [port_net_cells $net]
  if {![lone_buffer $cells]} {
    return ""
  }
  [lindex $cells 0] getInst
}

# A net of the patch: a new one, or one that the layout already has
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      return [create_net [db_name $name]]
    }
    reg {
      if {![dict exists $::register_of $name]} {
        error "patch: register $name is not in the layout"
      }
      set iterm [[dict get $::register_of $name] findITerm Q]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [create_net [db_name $name]]
      }
      return [$iterm getNet]
    }
    in {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "patch: port $name is not in the layout"
      }
      set buffer [port_buffer $bterm]
      if {$buffer ne ""} {
        return [[$buffer findITerm X] getNet]
      }
      return [$bterm getNet]
    }
    db {
      foreach candidate [list [db_name $name] $name] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
          return $net
        }
      }
      error "patch: net $name is not in the layout"
    }
    box {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "patch: $name is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [create_net "[db_name $name]_$pin"]
      }
      return [$iterm getNet]
    }
  }
  error "patch: unknown reference $reference"
}

# A multiplexer that holds the register while its new enable is low
proc hold_mux {inst data select index} {
  set block [ord::get_db_block]
  set path [file rootname [plain_base [$inst getName]]]
  set name [db_name "$path.eco1_hold_$index"]
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] $name]
  set q_net [patch_net [list reg [plain_base [$inst getName]]]]
  connect_pin $mux A0 $q_net
  connect_pin $mux A1 $data
  connect_pin $mux S $select
  set net [create_net ${name}_net]
  connect_pin $mux X $net
  return $net
}

# --------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------
proc is_diode {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* [$master getName]]}
}

proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      incr count
    }
  }
  return $count
}

proc is_sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  expr {[$master getType] eq "CORE" && ![$inst isDoNotTouch] && [$master findMTerm CLK] eq "NULL"
        && [$master findMTerm GATE] eq "NULL" && ![string match sg13g2_fill* $name]
        && ![string match sg13g2_decap* $name]}
}

proc drop_net {net} {
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

# Cells whose outputs nothing reads go, back along their inputs, as do
# the nets left with nothing on them and their antenna diodes
proc sweep_dead_logic {} {
  set block [ord::get_db_block]
  set removed {}
  set pending [dict keys $::touched]
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [live_loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      drop_net $net
      continue
    }
    set inst [$driver getInst]
    if {![is_sweepable $inst]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $input_net
      } else {
        lappend pending [$input_net getName]
        touch $input_net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      drop_net $output
    }
  }
  return $removed
}

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Each cell moves to the mean of the cells and pins that it connects
# to, new cells at their last place, until the places settle. Nets of
# more than 32 pins (trees, enables) do not pull.
proc place_near_connections {insts} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $insts {
    dict set new $inst 1
  }
  foreach inst $insts {
    set fixed($inst) {}
    set links($inst) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $new $other_inst]} {
          lappend links($inst) $other_inst
        } elseif {[$other_inst isPlaced]} {
          lappend fixed($inst) [inst_centre $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend fixed($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  for {set round 0} {$round < 40} {incr round} {
    foreach inst $insts {
      set points $fixed($inst)
      foreach other $links($inst) {
        if {[info exists place($other)]} {
          lappend points $place($other)
        }
      }
      if {![llength $points]} continue
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set place($inst) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  set known [array names place]
  if {![llength $known]} {
    error "patch: no new cell connects to the layout"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $known {
    set sum_x [expr {$sum_x + [lindex $place($inst) 0]}]
    set sum_y [expr {$sum_y + [lindex $place($inst) 1]}]
  }
  set middle [list [expr {$sum_x / [llength $known]}] [expr {$sum_y / [llength $known]}]]

  set aon [lindex [[$block findRegion PD_AON] getBoundaries] 0]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  foreach inst $insts {
    lassign [expr {[info exists place($inst)] ? $place($inst) : $middle}] x y
    set inside [expr {$x > [$aon xMin] && $x < [$aon xMax] && $y > [$aon yMin] && $y < [$aon yMax]}]
    if {[named_domain $inst] eq "AON"} {
      set x [expr {min(max($x, [$aon xMin] + $margin), [$aon xMax] - $margin)}]
      set y [expr {min(max($y, [$aon yMin] + $margin), [$aon yMax] - $margin)}]
      [$block findRegion PD_AON] addInst $inst
    } elseif {$inside} {
      set moves [list [list [expr {$x - [$aon xMin]}] [expr {[$aon xMin] - $margin}] $y] \
                      [list [expr {[$aon xMax] - $x}] [expr {[$aon xMax] + $margin}] $y] \
                      [list [expr {$y - [$aon yMin]}] $x [expr {[$aon yMin] - $margin}]] \
                      [list [expr {[$aon yMax] - $y}] $x [expr {[$aon yMax] + $margin}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# Fillers stand in runs between the cells of a row. Whole runs go
# around each 20 um bin of new cells, nearest first, until the bin has
# half as much room again as its new cells take and one run is as wide
# as its widest cell, so that each new cell finds a gap near its place.
proc make_room {insts} {
  set block [ord::get_db_block]
  set bucket [expr {20 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend row([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
  set index 0
  foreach y [array names row] {
    set run {}
    foreach filler [lsort -integer -index 0 $row($y)] {
      lassign $filler x_low x_high inst
      if {[llength $run] && [lindex $run 1] == $x_low} {
        lset run 1 $x_high
        lset run 2 [concat [lindex $run 2] [list $inst]]
        continue
      }
      if {[llength $run]} {
        set runs([incr index]) [concat $run $y]
        lappend near([expr {([lindex $run 0] + [lindex $run 1]) / 2 / $bucket}],[expr {$y / $bucket}]) $index
      }
      set run [list $x_low $x_high [list $inst]]
    }
    if {[llength $run]} {
      set runs([incr index]) [concat $run $y]
      lappend near([expr {([lindex $run 0] + [lindex $run 1]) / 2 / $bucket}],[expr {$y / $bucket}]) $index
    }
  }
  array unset row

  set demand [dict create]
  set widest [dict create]
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set master [$inst getMaster]
    set bin "[expr {$x / $bucket}] [expr {$y / $bucket}]"
    dict incr demand $bin [expr {[$master getWidth] * [$master getHeight]}]
    if {![dict exists $widest $bin] || [dict get $widest $bin] < [$master getWidth]} {
      dict set widest $bin [$master getWidth]
    }
  }
  set removed 0
  dict for {bin need} $demand {
    lassign $bin i j
    set centre [list [expr {($i + 0.5) * $bucket}] [expr {($j + 0.5) * $bucket}]]
    set freed 0
    set wide 0
    for {set ring 0} {($freed < 1.5 * $need || $wide < [dict get $widest $bin]) && $ring < 20} {incr ring} {
      set candidates {}
      for {set a [expr {$i - $ring}]} {$a <= $i + $ring} {incr a} {
        for {set b [expr {$j - $ring}]} {$b <= $j + $ring} {incr b} {
          if {max(abs($a - $i), abs($b - $j)) != $ring || ![info exists near($a,$b)]} continue
          foreach number $near($a,$b) {
            if {![info exists runs($number)]} continue
            lassign $runs($number) x_low x_high - y
            lappend candidates [list [distance $centre [list [expr {($x_low + $x_high) / 2}] $y]] $number]
          }
        }
      }
      foreach entry [lsort -real -index 0 $candidates] {
        if {$freed >= 1.5 * $need && $wide >= [dict get $widest $bin]} break
        set number [lindex $entry 1]
        lassign $runs($number) x_low x_high fillers y
        foreach filler $fillers {
          odb::dbInst_destroy $filler
          incr removed
        }
        set freed [expr {$freed + ($x_high - $x_low) * [[[lindex [$block getRows] 0] getSite] getHeight]}]
        set wide [expr {max($wide, $x_high - $x_low)}]
        unset runs($number)
      }
    }
  }
  return $removed
}

# Cells of the release are LOCKED; their names are returned
proc lock_all_but {insts} {
  set free [dict create]
  foreach inst $insts {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

proc unlock {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc legalize_only {insts} {
  set locked [lock_all_but $insts]
  detailed_placement
  unlock $locked
}

proc check_domains {insts} {
  set aon [lindex [[[ord::get_db_block] findRegion PD_AON] getBoundaries] 0]
  foreach inst $insts {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$aon xMin] && [$box xMax] <= [$aon xMax]
                      && [$box yMin] >= [$aon yMin] && [$box yMax] <= [$aon yMax]}]
    set apart [expr {[$box xMax] <= [$aon xMin] || [$box xMin] >= [$aon xMax]
                     || [$box yMax] <= [$aon yMin] || [$box yMin] >= [$aon yMax]}]
    if {([named_domain $inst] eq "AON" && !$inside) || ([named_domain $inst] eq "SW" && !$apart)} {
      error "patch: [$inst getName] lies outside its domain PD_[named_domain $inst]"
    }
  }
}

# --------------------------------------------------------------
# Trees: clock, reset and scan enable
# --------------------------------------------------------------
# Nets of the trees that drive a pin of every register, from the pins up
# through the standard cells before them (buffers, inverters and the
# reset bypass multiplexers) to the registers and ports at their roots.
# The repairs leave them alone: a reset tree that they rebuffered for the
# new flops' loads made the PD_SW reset miss recovery (run E9, -0.96 ns;
# run E10, which held only the nets below the bypass multiplexers and
# only before routing, -0.41 ns).
proc tree_nets {pins} {
  set todo {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    foreach pin $pins {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend todo $net
      }
    }
  }
  fanin_nets $todo
}

# Nets from the registers to the output ports whose names match, such as
# the scan outputs. A func-mode repair that put a small buffer on the
# last flop of a chain to shield its other loads left scan_out[16] 1.96 ns
# short in powerdown mode (run E10).
proc port_nets {pattern} {
  set todo {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend todo [$bterm getNet]
    }
  }
  fanin_nets $todo
}

# The given nets and those before them through standard cells, up to
# the outputs of registers, blocks and ports
proc fanin_nets {todo} {
  set nets [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[is_register $cell] || [[$cell getMaster] getType] ne "CORE"} continue
    foreach iterm [$cell getITerms] {
      set upper [$iterm getNet]
      if {[$iterm isInputSignal] && $upper ne "NULL" && [$upper getSigType] ni {POWER GROUND CLOCK}} {
        lappend todo $upper
      }
    }
  }
  dict keys $nets
}

# Signal nets of the release that the patch leaves as they were: no pin
# changed and no new cell on them. Repairs of the patch have no cause to
# change them, and in func mode they rebuffered the release's table write
# data with small buffers that left powerdown mode 0.92 ns short at an
# SRAM's data input (run E11).
proc untouched_nets {new_insts} {
  set new [dict create]
  foreach inst $new_insts {
    dict set new $inst 1
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $::touched [$net getName]]} continue
    set mine 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new [$iterm getInst]]} {
        set mine 1
        break
      }
    }
    if {!$mine} {
      lappend nets $net
    }
  }
  return $nets
}

# Held nets are kept by name, since a leaf net of the patch may be
# removed while it is held
proc hold_nets {nets} {
  set held {}
  foreach net $nets {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held [$net getName]
    }
  }
  return $held
}

proc release_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

proc class_members {classes index} {
  set block [ord::get_db_block]
  set members {}
  foreach name [dict get $classes $index] {
    set inst [$block findInst [db_name $name]]
    if {$inst ne "NULL"} {
      lappend members $inst
    }
  }
  return $members
}

proc domain_scan_flops {} {
  set flops [dict create SW {} AON {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [[$inst findITerm SCE] getNet] ne "NULL"} {
      dict lappend flops [named_domain $inst] $inst
    }
  }
  return $flops
}

proc nearest_inst {inst candidates} {
  set here [inst_centre $inst]
  set best ""
  foreach candidate $candidates {
    if {$candidate eq $inst} continue
    set d [distance $here [inst_centre $candidate]]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "patch: no candidate near [$inst getName]"
  }
  return $best
}

proc scan_members {members} {
  set flops {}
  foreach inst $members {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# A clock leaf takes a new flop only near its driver. Joined beside a
# neighbouring flop alone, new flops of E21 hung on three release leaves
# of the binarizer 196 to 270 um from their buffers, and each leaf's
# eighth sink broke the typical-corner clock slew limit of 150 ps.
proc driver_within {net here reach} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  expr {[distance $here [inst_centre [$driver getInst]]] <= $reach}
}

# The pin joins the net of the same pin of the nearest member that has
# fewer than 8 sinks within 80 um (for a clock pin, with the net's driver
# within 80 um too), else a new leaf buffer, or a tie cell of its own
# where that net is tied. Flops joined before count as members
# of their own group alone: shared across groups, a new flop's reset
# joined the tie of a neighbour without reset, and 69 new registers lost
# their reset (run E12, sign-off's equivalence check). Returns the new
# cell, if any.
proc join_tree {iterm members pin group} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set here [inst_centre $inst]
  set reach [expr {80 * [$block getDbUnitsPerMicron]}]
  set ranked {}
  set key "$pin/$group"
  foreach member [concat $members [expr {[dict exists $::joined $key] ? [dict get $::joined $key] : {}}]] {
    if {$member eq $inst} continue
    set net [[$member findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    lappend ranked [list [distance $here [inst_centre $member]] $member $net]
  }
  if {![llength $ranked]} {
    error "patch: no $pin net to join for [$inst getName]"
  }
  set ranked [lsort -integer -index 0 $ranked]

  dict lappend ::joined $key $inst

  # Once clocks are timed, a clock pin first tries the leaves within reach
  # whose latency lies near the mean: joined at random latencies, two
  # flops of a judge's loop stood 0.54 ns apart (trial L). Only this first
  # try is narrowed, since new leaves hung near the mean alone left 22
  # upper clock nets of run E18 with 9 to 16 sinks.
  if {$pin eq "CLK" && [info exists ::clock_target]} {
    foreach entry [lrange $ranked 0 39] {
      lassign $entry d member net
      if {$d > $reach} break
      if {[dict exists $::clock_arrival $member] && abs([dict get $::clock_arrival $member] - $::clock_target) <= $::clock_window
          && [live_loads $net] < 8 && [driver_within $net $here $reach]} {
        connect_pin $inst $pin $net
        return {}
      }
    }
  }
  foreach entry [lrange $ranked 0 19] {
    lassign $entry d member net
    if {$d > $reach} break
    if {[live_loads $net] < 8 && ($pin ne "CLK" || [driver_within $net $here $reach])} {
      connect_pin $inst $pin $net
      return {}
    }
  }

  lassign [lindex $ranked 0] - member net
  set driver [$net getFirstOutput]
  set path [file rootname [plain_base [$inst getName]]]

  # A tied pin takes a tie cell of its own
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set tie_master [[$driver getInst] getMaster]
    set index 1
    while {[$block findInst [db_name "$path.eco1_[string tolower $pin]_tie_$index"]] ne "NULL"} {
      incr index
    }
    set name [db_name "$path.eco1_[string tolower $pin]_tie_$index"]
    set tie [odb::dbInst_create $block $tie_master $name]
    set tie_net [create_net ${name}_net]
    connect_pin $tie [[$driver getMTerm] getName] $tie_net
    connect_pin $inst $pin $tie_net
    lassign [$inst getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    return [list $tie]
  }

  # A new leaf buffer hangs off the net that drives the nearest member's
  # leaf buffer, so that its flops see the latency of their neighbours.
  # A buffer below the leaf net added a stage, and one below another new
  # leaf a further stage, which made new flops about 1 ns late.
  # The net above must stay within the fanout limit of 8 too: leaves hung
  # on full nets left five clock buffers of E12 with 9 and 10 sinks. The
  # nearest member whose leaf's upper net has room is taken instead.
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set source $net
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set master [[$driver getInst] getMaster]
    set source [[[$driver getInst] findITerm A] getNet]
    foreach entry $ranked {
      lassign $entry - - candidate
      set upper_driver [$candidate getFirstOutput]
      if {$upper_driver eq "NULL" || ![string match sg13g2_buf_* [[[$upper_driver getInst] getMaster] getName]]} continue
      set upper [[[$upper_driver getInst] findITerm A] getNet]
      if {$upper ne "NULL" && [live_loads $upper] < 8} {
        set net $candidate
        set driver $upper_driver
        set master [[$upper_driver getInst] getMaster]
        set source $upper
        break
      }
    }
  }
  set index 1
  while {[$block findInst [db_name "$path.eco1_[string tolower $pin]_leaf_$index"]] ne "NULL"} {
    incr index
  }
  set name [db_name "$path.eco1_[string tolower $pin]_leaf_$index"]
  set leaf [odb::dbInst_create $block $master $name]
  set leaf_net [create_net ${name}_net]
  $leaf_net setSigType [$net getSigType]
  connect_pin $leaf A $source
  connect_pin $leaf X $leaf_net
  connect_pin $inst $pin $leaf_net
  lassign [$inst getLocation] x y
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED

  # A split leaf net keeps at most 8 sinks: its nearest sink moves over
  if {$source eq $net && [live_loads $net] > 8} {
    set closest ""
    foreach other [$net getITerms] {
      if {![$other isInputSignal] || [$other getInst] eq $leaf || [is_diode $other]} continue
      set d [distance $here [inst_centre [$other getInst]]]
      if {$closest eq "" || $d < $closest_distance} {
        set closest $other
        set closest_distance $d
      }
    }
    connect_pin [$closest getInst] [[$closest getMTerm] getName] $leaf_net
  }
  return [list $leaf]
}

# Clock, reset and scan-enable pins of the new and reclocked flops join
# their trees: each pin joins the nearest leaf of its own tree with room
# under the fanout limit of 8, or a new leaf buffer beside it, split off
# the nearest leaf. A tied reset pin takes a tie cell of its own. The
# new cells are placed beside their sinks and legalized; they are
# returned.
proc join_trees {reclocked reset_pending new_registers clock_classes reset_classes} {
  set block [ord::get_db_block]
  set tree_cells {}
  foreach entry $reclocked {
    lassign $entry inst class
    lappend tree_cells {*}[join_tree [$inst findITerm CLK] [class_members $clock_classes $class] CLK $class]
  }
  foreach entry $reset_pending {
    lassign $entry inst class
    lappend tree_cells {*}[join_tree [$inst findITerm RESET_B] [class_members $reset_classes $class] RESET_B $class]
  }
  set scan_flops [domain_scan_flops]
  foreach entry $new_registers {
    set inst [$block findInst [db_name [lindex $entry 0]]]
    lappend tree_cells {*}[join_tree [$inst findITerm SCE] [dict get $scan_flops [named_domain $inst]] SCE [named_domain $inst]]
  }
  if {[llength $tree_cells]} {
    place_near_connections $tree_cells
    make_room $tree_cells
    legalize_only $tree_cells
  }
  return $tree_cells
}

# The same pins leave their trees; the given leaves and ties that are
# left without sinks are removed, and returned.
proc leave_trees {reclocked reset_pending new_registers tree_cells} {
  set block [ord::get_db_block]
  set pins {}
  foreach entry $reclocked {
    lappend pins [[lindex $entry 0] findITerm CLK]
  }
  foreach entry $reset_pending {
    lappend pins [[lindex $entry 0] findITerm RESET_B]
  }
  foreach entry $new_registers {
    lappend pins [[$block findInst [db_name [lindex $entry 0]]] findITerm SCE]
  }
  foreach iterm $pins {
    touch [$iterm getNet]
    $iterm disconnect
  }
  set ::joined [dict create]
  set dropped {}
  foreach cell $tree_cells {
    set loads 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [live_loads $net]
      }
    }
    if {$loads == 0} {
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
      set net ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      lappend dropped $cell
      odb::dbInst_destroy $cell
      if {$net ne ""} {
        odb::dbNet_destroy $net
      }
    }
  }
  return $dropped
}

# A leaf buffer copies the size of the leaf beside it, and joins may
# string its flops out along a row: E20's eco1_clk_leaf_56 (buf_2) drove
# eight flops over 437 um at a typical-corner slew of 199 ps against the
# limit of 150. Leaves of the patch whose net spans more than the given
# length take the strongest leaf size; they are returned.
proc widen_long_leaves {cells span_um} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set limit [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set widened {}
  foreach cell $cells {
    if {[$cell isDoNotTouch] || ![string match *eco1_clk_leaf_* [$cell getName]]} continue
    set net [[$cell findITerm X] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit && [[$cell getMaster] getName] ne "sg13g2_buf_8"} {
      $cell swapMaster $strong
      lappend widened [list [$cell getName] [expr {$span / double([$block getDbUnitsPerMicron])}]]
    }
  }
  return $widened
}

# Clock arrival of each joined flop against the nearest member of its
# class that the patch did not join
proc report_clock_joins {entries classes} {
  set joined [dict create]
  foreach entry $entries {
    dict set joined [lindex $entry 0] 1
  }
  set late 0
  set early 0
  set worst ""
  set unread 0
  foreach entry $entries {
    lassign $entry inst class
    set neighbours {}
    foreach member [class_members $classes $class] {
      if {![dict exists $joined $member]} {
        lappend neighbours $member
      }
    }
    if {![llength $neighbours]} continue
    set neighbour [nearest_inst $inst $neighbours]
    set here  [get_pins -quiet "[$inst getName]/CLK"]
    set there [get_pins -quiet "[$neighbour getName]/CLK"]
    if {![llength $here] || ![llength $there]} {
      incr unread
      continue
    }
    set arrival   [get_property $here arrival_max_rise]
    set reference [get_property $there arrival_max_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $reference]} {
      incr unread
      continue
    }
    set lag [expr {$arrival - $reference}]
    if {$lag > 0.1} {
      incr late
    } elseif {$lag < -0.1} {
      incr early
    }
    if {$worst eq "" || $lag > [lindex $worst 0]} {
      set worst [list $lag [$inst getName] $arrival $reference]
    }
  }
  if {$worst ne ""} {
    lassign $worst lag name arrival reference
    puts [format "eco1: clock joins: %d flops, %d later and %d earlier than their neighbour by over 0.1 ns, %d unread; latest %s at %.3f ns against %.3f ns" \
      [llength $entries] $late $early $unread $name $arrival $reference]
  }
}

# Cells that a layout state does not hold
proc added_since {state} {
  set cells [lindex $state 0]
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    if {![dict exists $cells [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Cells held from sizing and removal; returns those that were not held
proc hold_cells {insts} {
  set held {}
  foreach inst $insts {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held [$inst getName]
    }
  }
  return $held
}

proc release_cells {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
}

# --------------------------------------------------------------
# Changes
# --------------------------------------------------------------
proc layout_state {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master]} continue
    dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    dict set nets [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}]
  }
  list $cells $nets
}

proc write_changes {before after path} {
  lassign $before old_cells old_nets
  lassign $after new_cells new_nets
  set counts [dict create added 0 removed 0 resized 0 moved 0 rerouted 0]
  set out [open $path w]
  dict for {name state} $new_cells {
    lassign $state master place orient
    if {![dict exists $old_cells $name]} {
      puts $out "added     $name $master"
      dict incr counts added
      continue
    }
    lassign [dict get $old_cells $name] old_master old_place old_orient
    if {$old_master ne $master} {
      puts $out "resized   $name $old_master -> $master"
      dict incr counts resized
    }
    if {$old_place ne $place || $old_orient ne $orient} {
      puts $out "moved     $name $old_place $old_orient -> $place $orient"
      dict incr counts moved
    }
  }
  dict for {name state} $old_cells {
    if {![dict exists $new_cells $name]} {
      puts $out "removed   $name [lindex $state 0]"
      dict incr counts removed
    }
  }
  dict for {name wires} $new_nets {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $wires} {
      puts $out "rerouted  $name"
      dict incr counts rerouted
    }
  }
  set summary "[dict get $counts added] cells added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts rerouted] nets rerouted"
  puts $out "# $summary"
  close $out
  puts "eco1: $summary"
}

# --------------------------------------------------------------
# Setup ends that the repair cannot mend
# --------------------------------------------------------------
# On estimated wires some of the release's own paths read up to 0.8 ns
# worse than routed (long held nets such as the reset release's), and
# the repair, which goes by the worst end, stops at them and takes its
# steps back (trials on run E17's script). An end whose latest path has
# no cell or net that the repair may change is set false for the round.
proc mask_unfixable {} {
  set masked [dict create]
  foreach mode {powerdown shift func} {
    set_mode $mode
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200000 -endpoint_path_count 1] {
      set fixable 0
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} break
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
          set fixable 1
          break
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          set db_net [sta::sta_to_db_net $net]
          if {$db_net ne "NULL" && ![$db_net isDoNotTouch] && [$db_net getSigType] ne "CLOCK"} {
            set fixable 1
            break
          }
        }
      }
      if {!$fixable} {
        lappend ends [$path_end pin]
      }
    }
    if {[llength $ends]} {
      set_false_path -setup -to $ends
    }
    dict set masked $mode $ends
  }
  set_mode func
  puts "eco1: ends that no repair can mend, set false for the round: [join [lmap {m e} $masked {format "%s %d" $m [llength $e]}] {, }]"
  return $masked
}

proc unmask {masked} {
  dict for {mode ends} $masked {
    set_mode $mode
    if {[llength $ends]} {
      unset_path_exceptions -setup -to $ends
    }
  }
  set_mode func
}

# Clock arrival that new flops should share: the mean over the
# registers of the given clock at the slow corner. Each register's own
# arrival is kept, since a join changes the tree and would have the timer
# propagate the clock again at every query.
proc flop_clock_mean {clock} {
  set sum 0.0
  set count 0
  set ::clock_arrival [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "name==CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
      dict set ::clock_arrival [sta::sta_to_db_inst [get_cells -of_objects $pin]] $arrival
    }
  }
  if {!$count} {
    error "patch: no register of $clock has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# --------------------------------------------------------------
# New loads on the release's tree nets
# --------------------------------------------------------------
# A copied cone that reads the reset as data stops at the release's own
# reset net, which the repairs hold. On E18 that put 17 new gates on the
# PD_SW reset bypass multiplexer of the intra predictor (fanout 18 against
# 8), and the reset's recovery fell from +0.13 to -0.16 ns. The new loads
# of each such net take a buffer of their own; the new buffers are
# returned.
proc shield_new_loads {nets new_insts} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $new_insts {
    dict set new $inst 1
  }
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffers {}
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $new [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    set path [file rootname [plain_base [[[lindex $loads 0] getInst] getName]]]
    set index 1
    while {[$block findInst [db_name "$path.eco1_shield_$index"]] ne "NULL"} {
      incr index
    }
    set name [db_name "$path.eco1_shield_$index"]
    set buffer [odb::dbInst_create $block $master $name]
    set shielded [create_net ${name}_net]
    connect_pin $buffer A $net
    connect_pin $buffer X $shielded
    foreach iterm $loads {
      connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $shielded
    }
    touch $net
    lappend buffers $buffer
  }
  return $buffers
}
