# ==============================================================
# fanout_trees.tcl   scan_en and PD_SW reset trees by domain
# ==============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The hook runs inside a procedure, so the tree settings are global
set ::leaf_buffer   [$db findMaster sg13g2_buf_2]
set ::branch_buffer [$db findMaster sg13g2_buf_4]
set ::trunk_buffer  [$db findMaster sg13g2_buf_8]
set ::root_buffer   [$db findMaster sg13g2_buf_16]
set ::tree_fanout   8

# Every load of a net, through the repeaters that placement already put
# on it; those go, so that no PD_SW repeater is left driving PD_AON
# cells. Cells of the netlist are never passed. Inverters are passed
# only where asked, since behind one repair may have changed the logic
# to match; a load that would then take the signal inverted is an error.
proc collect_loads {net through_inverters} {
  set source [$net getName]
  set pattern [expr {$through_inverters ? {^sg13g2_(buf|inv)_} : {^sg13g2_(buf)_}}]
  set loads [dict create AON {} SW {}]
  set repeaters {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set added [expr {![string match u_core.* $name] && ![string match u_aon.* $name]}]
      if {$added && [regexp $pattern [[$inst getMaster] getName] -> kind]} {
        lappend repeaters $inst
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        lappend pending [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]
        continue
      }
      if {$inverted} {
        error "fanout_trees: $name takes $source inverted"
      }
      set domain [expr {[string match u_core.* $name] ? "SW" : "AON"}]
      lassign [$inst getLocation] x y
      dict lappend loads $domain [list $iterm $x $y]
    }
  }

  foreach repeater $repeaters {
    set kind [expr {[string match sg13g2_inv_* [[$repeater getMaster] getName]] ? "Y" : "X"}]
    set output_net [[$repeater findITerm $kind] getNet]
    odb::dbInst_destroy $repeater
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
  }
  foreach domain {AON SW} {
    foreach entry [dict get $loads $domain] {
      [lindex $entry 0] disconnect
    }
  }
  puts "fanout_trees: $source had [llength $repeaters] repeaters,\
        [llength [dict get $loads AON]] PD_AON and [llength [dict get $loads SW]] PD_SW loads"
  return $loads
}

# Loads are cut in halves across their wider spread until each group
# holds at most eight
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_groups [lrange $sorted $half end] $limit]
}

proc centre {points index} {
  set sum 0
  foreach point $points {
    incr sum [lindex $point $index]
  }
  expr {$sum / [llength $points]}
}

proc add_buffer {master name points} {
  set block [ord::get_db_block]
  set x [centre $points 1]
  set y [centre $points 2]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The net takes a name of its own, since a netlist cannot hold an
  # instance and a net of one name
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach point $points {
    [lindex $point 0] connect $net
  }
  list [$buffer findITerm A] $x $y
}

# Each domain's loads get a tree of their own: a buffer at the centre of
# each group, the buffers grouped the same way, up to one root buffer a
# domain. The roots are returned as loads for the source.
proc build_trees {prefix loads} {
  set roots {}
  foreach domain {AON SW} {
    set points [dict get $loads $domain]
    if {![llength $points]} continue
    set name ${prefix}_[string tolower $domain]
    set level 0
    while {[llength $points] > $::tree_fanout} {
      set master [lindex [list $::leaf_buffer $::branch_buffer $::trunk_buffer] [expr {min($level, 2)}]]
      set next {}
      set index 0
      foreach group [split_groups $points $::tree_fanout] {
        lappend next [add_buffer $master ${name}_${level}_$index $group]
        incr index
      }
      puts "fanout_trees: PD_$domain level $level of $prefix, $index buffers over [llength $points] loads"
      set points $next
      incr level
    }
    lappend roots [add_buffer $::root_buffer ${name}_root $points]
  }
  return $roots
}

# --------------------------------------------------------------
# scan_en
# --------------------------------------------------------------
# The port gets a buffer of its own beside the pin, since port buffering
# passes over an input under case analysis.
set scan_en_net [[$block findBTerm scan_en] getNet]
set roots [build_trees scan_en [collect_loads $scan_en_net 1]]

set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_buffer [odb::dbInst_create $block $::branch_buffer scan_en_port]
$port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - round(5 * [$block getDbUnitsPerMicron])}]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $scan_en_net
set port_net [odb::dbNet_create $block scan_en_port_net]
[$port_buffer findITerm X] connect $port_net
foreach root $roots {
  [lindex $root 0] connect $port_net
}

# --------------------------------------------------------------
# PD_SW resets
# --------------------------------------------------------------
# Each unit of the switched domain takes its reset from a release
# register of its own. Left to repair, such a net became a chain of
# some 25 buffers, so each gets a balanced tree like scan_en. The
# sources are the nets that drive the reset pins of 64 or more PD_SW
# registers, found back through the buffers that placement added.
set reset_count [dict create]
foreach inst [$block getInsts] {
  if {![string match u_core.* [$inst getName]]} continue
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} continue
  dict incr reset_count [[$reset_pin getNet] getName]
}
set source_count [dict create]
dict for {name count} $reset_count {
  set reset_net [$block findNet $name]
  while {1} {
    set driver [$reset_net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    if {[string match u_core.* $driver_name] || [string match u_aon.* $driver_name]
        || ![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
    set reset_net [[$driver_inst findITerm A] getNet]
  }
  dict incr source_count [$reset_net getName] $count
}
set reset_sources {}
dict for {name count} $source_count {
  if {$count >= 64} {
    lappend reset_sources $name
  }
}
if {![llength $reset_sources]} {
  error "fanout_trees: no PD_SW reset net found"
}
set index 0
foreach name $reset_sources {
  set reset_net [$block findNet $name]
  foreach root [build_trees sw_rst_$index [collect_loads $reset_net 0]] {
    [lindex $root 0] connect $reset_net
  }
  incr index
}
puts "fanout_trees: $index PD_SW reset trees"

# The later repairs had chained a tree's leaf buffers one behind another,
# twelve deep, and a unit's release took 4.3 ns (layout of commit
# 0b2c6b9). The reset trees' buffers are therefore kept as built; their
# nets stay open to repair, which may still buffer a slow wire and put
# antenna diodes on it.
set tree_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] sw_rst_*]
set_dont_touch [get_cells $tree_cells]
puts "fanout_trees: [llength $tree_cells] reset tree buffers kept"
