# ==============================================================
# cts_finish.tcl   SRAM clock taps, constraints again, repair
# ==============================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir domains.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set ::tap_buffer [$db findMaster sg13g2_buf_16]

proc slow_scene {} {
  foreach scene [sta::scenes] {
    if {[string match *slow* [$scene name]]} {
      return [$scene name]
    }
  }
  error "cts_finish: no slow corner"
}

# Clock arrival of a pin at the slow corner, midway between early and late
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene [slow_scene] -digits 6 [get_pins $pin_name]]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Mean clock arrival at the slow corner of the registers that an SRAM
# talks to: those that drive its inputs and those that capture its read
# data, at most 64 of them, sampled evenly. Empty when none is found.
proc sram_register_mean {inst_name} {
  if {[dict exists $::sram_means $inst_name]} {
    return [dict get $::sram_means $inst_name]
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set lib_name [get_property $pin lib_pin_name]
    if {[string match *_CLK $lib_name]} continue
    switch [get_property $pin direction] {
      input  { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  }
  set clock_pins {}
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  set step [expr {max(1, [llength $clock_pins] / 64)}]
  set arrivals {}
  for {set index 0} {$index < [llength $clock_pins]} {incr index $step} {
    set arrival [clock_arrival [lindex $clock_pins $index]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : ""}]
  dict set ::sram_means $inst_name $mean
  if {$mean ne ""} {
    puts [format "cts_finish: %s talks to %d registers, %d timed, mean arrival %.3f ns" \
      $inst_name [llength $clock_pins] [llength $arrivals] $mean]
  } else {
    puts "cts_finish: $inst_name talks to no register on core_clk"
  }
  return $mean
}
set ::sram_means [dict create]

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pins are cut in halves across their wider spread until a group holds
# at most four pins within 300 um, which one leaf buffer serves
proc tap_groups {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach [expr {300 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $points] <= 4 && max($x_spread, $y_spread) <= $reach} {
    return [list $points]
  }
  set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [tap_groups [lrange $sorted 0 [expr {$half - 1}]]] [tap_groups [lrange $sorted $half end]]
}

# A cell at the point that drives the given pins on a clock net of its own
proc tap_cell {master name x y loads} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $cell
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# --------------------------------------------------------------
# Tree cells in their domains
# --------------------------------------------------------------
keep_rtl_kit_cells
join_driver_domains
detailed_placement
connect_domain_supplies

# --------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------
# Port budgets count from the registers' mean arrival once the tree
# stands, and the latency that modelled the SRAMs' early tap goes.
set ::clock_tree_built 1
unset_clock_latency [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------
# Register tree evened out
# --------------------------------------------------------------
# The tree builder balances the gated PD_SW branch against the free
# always-on branch only coarsely, and sign-off found always-on
# registers on port paths 0.74 ns from the mean arrival (first whole
# sign-off run). The place-and-route tool's own step that evens out a
# standing tree is named by the flow include (TREE_BALANCE_TCL); the
# SRAM clock pins are off the tree while it runs.
if {[info exists ::env(TREE_BALANCE_TCL)] && $::env(TREE_BALANCE_TCL) ne ""} {
  source $::env(TREE_BALANCE_TCL)
  join_driver_domains
  detailed_placement
  estimate_parasitics -placement
}

# --------------------------------------------------------------
# Always-on branch balanced against the PD_SW branch
# --------------------------------------------------------------
# Sign-off wants the registers on port paths within 0.5 ns of their mean
# arrival in func mode, where both domains run, and in powerdown mode,
# where only PD_AON does. Both hold if the two branches under the root
# bring their port registers in at one time, so the always-on branch is
# trimmed as a whole in front of aon_clock_hold, never leaf by leaf.
# Delay cells added per leaf made the core reset synchronizer late in
# powerdown mode (whole run S3).
proc port_registers {} {
  set cells {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk fabric_clk}} continue
    lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells -flat]
  }
  foreach port [all_outputs] {
    lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  set names {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne "" && [get_property $pin clocks] ne ""
        && [get_full_name [get_property $pin clocks]] eq "core_clk"} {
      lappend names [get_full_name $pin]
    }
  }
  lsort -unique $names
}

proc domain_means {pins} {
  set sums [dict create AON {0 0} SW {0 0}]
  foreach pin_name $pins {
    set arrival [clock_arrival $pin_name]
    if {$arrival eq ""} continue
    set domain [expr {[string match u_core.* $pin_name] ? "SW" : "AON"}]
    lassign [dict get $sums $domain] sum count
    dict set sums $domain [list [expr {$sum + $arrival}] [incr count]]
  }
  set means {}
  foreach domain {AON SW} {
    lassign [dict get $sums $domain] sum count
    if {!$count} {
      error "cts_finish: no $domain port register of core_clk is timed"
    }
    lappend means [expr {$sum / $count}]
  }
  return $means
}

set ::port_pins [port_registers]
set hold_inst ""
foreach inst [$block getInsts] {
  if {[string match aon_clock_hold* [$inst getName]]} {
    set hold_inst $inst
    break
  }
}
if {$hold_inst eq ""} {
  error "cts_finish: the always-on branch's delay cell aon_clock_hold is missing"
}
set trim_cells {}
foreach {master delay} {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_8 0.08} {
  lappend trim_cells [$db findMaster $master] $delay
}
for {set round 1} {$round <= 6} {incr round} {
  lassign [domain_means $::port_pins] aon_mean sw_mean
  set lead [expr {$sw_mean - $aon_mean}]
  puts [format "cts_finish: round %d, port registers' mean arrival PD_AON %.3f ns, PD_SW %.3f ns, lead %.3f ns" \
    $round $aon_mean $sw_mean $lead]
  if {abs($lead) <= 0.05 || $round == 6} break
  set input [$hold_inst findITerm A]
  set upstream [$input getNet]
  if {$lead > 0} {
    set master ""
    foreach {candidate delay} $trim_cells {
      if {$delay <= $lead + 0.03} {
        set master $candidate
        break
      }
    }
    if {$master eq ""} break
    lassign [iterm_point $input] - x y
    $input disconnect
    set trim [tap_cell $master aon_clock_trim_$round $x $y [list $input]]
    [$trim findITerm A] connect $upstream
    puts "cts_finish: [$master getName] put in front of aon_clock_hold"
  } else {
    set previous [$upstream getFirstOutput]
    if {$previous eq "NULL" || ![string match aon_clock_trim_* [[$previous getInst] getName]]} break
    set previous_inst [$previous getInst]
    set before [[$previous_inst findITerm A] getNet]
    puts "cts_finish: [$previous_inst getName] taken out again"
    $input disconnect
    $input connect $before
    odb::dbInst_destroy $previous_inst
    odb::dbNet_destroy $upstream
  }
  join_driver_domains
  detailed_placement
  estimate_parasitics -placement
}

# --------------------------------------------------------------
# Early taps of the SRAM clock pins
# --------------------------------------------------------------
# A read takes 5.0 to 5.4 ns at the slow corner, so the SRAM clock pins
# must see core_clk about 0.8 ns ahead of the registers' mean arrival.
# The register tree reaches that arrival only near its trunk, so each
# group of nearby SRAM clock pins gets a branch of its own from the
# net that the pins left: a chain of strong buffers 600 um apart, from
# the PD_SW clock gate for PD_SW SRAMs and from the root of core_clk
# for the table SRAMs, and a leaf buffer beside the pins. Weaker
# buffers 300 um apart took 0.55 ns a millimetre, which left the far
# SRAM column late. Delay cells in front of the leaf then bring each
# branch to the aim.
#
# Each SRAM is aimed 0.8 ns ahead of the registers it talks to rather
# than of all registers: the table SRAMs talk to always-on registers,
# which the PD_SW delay cell does not hold back, and with one aim for
# all they clocked later than their drivers and missed hold (first
# routing record).
set ::register_mean [mean_clock_arrival core_clk [slow_scene]]
set ::sram_lead 0.8
puts [format "cts_finish: registers' mean arrival %.3f ns" $::register_mean]
proc branch_aim {loads} {
  set aims {}
  foreach load $loads {
    set mean [sram_register_mean [[$load getInst] getName]]
    lappend aims [expr {($mean eq "" ? $::register_mean : $mean) - $::sram_lead}]
  }
  expr {[tcl::mathop::+ {*}$aims] / [llength $aims]}
}

set dbu       [$block getDbUnitsPerMicron]
set step      [expr {600 * $dbu}]
set branches  {}
set branch_nets {}
set tap_index 0
dict for {net_name pins} $::sram_clock_sources {
  set source [$block findNet $net_name]
  set driver [$source getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [iterm_point $driver] - root_x root_y
  } else {
    set box [[lindex [[lindex [$source getBTerms] 0] getBPins] 0] getBBox]
    lassign [list [$box xMin] [$box yMin]] root_x root_y
  }

  # One root beside the driver for every seven branches, so that
  # neither the source net nor a root drives more than eight pins
  set points [lmap entry $pins {iterm_point [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]}]
  set groups [tap_groups $points]
  set roots {}
  for {set index 0} {$index < ([llength $groups] + 6) / 7} {incr index} {
    set root [tap_cell $::tap_buffer sram_tap_${tap_index}_root_$index $root_x $root_y {}]
    [$root findITerm A] connect $source
    lappend roots [[$root findITerm X] getNet]
    lappend branch_nets [[[$root findITerm X] getNet] getName]
  }

  set branch_index 0
  foreach group $groups {
    lassign [centre $group] x y
    set name sram_tap_${tap_index}_$branch_index
    set upstream [lindex $roots [expr {$branch_index / 7}]]

    # Chain along x, then along y, one buffer every 600 um
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set stages [expr {int($length / $step)}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {$stage * $step}]
      set x_span [expr {abs($x - $root_x)}]
      if {$along <= $x_span} {
        set stage_x [expr {$root_x + ($x > $root_x ? $along : -$along)}]
        set stage_y $root_y
      } else {
        set stage_x $x
        set stage_y [expr {$root_y + ($y > $root_y ? 1 : -1) * ($along - $x_span)}]
      }
      set cell [tap_cell $::tap_buffer ${name}_chain_$stage $stage_x $stage_y {}]
      [$cell findITerm A] connect $upstream
      set upstream [[$cell findITerm X] getNet]
      lappend branch_nets [$upstream getName]
    }

    set leaf [tap_cell $::tap_buffer ${name}_leaf $x $y [lmap point $group {lindex $point 0}]]
    [$leaf findITerm A] connect $upstream
    lappend branches [list $leaf [lmap point $group {lindex $point 0}]]
    incr branch_index
  }
  puts "cts_finish: $branch_index SRAM clock branches from $net_name"
  incr tap_index
}

# The chains run on Metal4 and Metal5, whose resistance is a quarter of
# Metal2's, or the far SRAM column stays late at 0.5 ns a millimetre.
# The place-and-route tool's own command for a net's layers is named by
# the flow include (NET_LAYERS_TCL).
if {![info exists ::env(NET_LAYERS_TCL)] || $::env(NET_LAYERS_TCL) eq ""} {
  error "cts_finish: NET_LAYERS_TCL names no hook for the SRAM clock branches' layers"
}
source $::env(NET_LAYERS_TCL)
route_nets_on_layers $branch_nets Metal4-Metal5

# Delay cells by the time they add at the slow corner, largest first
set delay_cells {}
foreach {master delay} {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.2} {
  lappend delay_cells [$db findMaster $master] $delay
}

# Each round places the branches, buffers long wires and measures the
# pins. A branch more than 0.1 ns early gets a delay cell in front of
# its leaf, one more than 0.1 ns late loses its last one. The last
# round only measures.
set rounds 5
for {set round 1} {$round <= $rounds} {incr round} {
  repair_clock_nets
  join_driver_domains
  detailed_placement
  estimate_parasitics -placement

  set changed 0
  foreach branch $branches {
    lassign $branch leaf loads
    set arrivals [lmap load $loads {clock_arrival [[$load getInst] getName]/[[$load getMTerm] getName]}]
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set tap_aim [branch_aim $loads]
    set error [expr {$arrival - $tap_aim}]
    puts [format "cts_finish: round %d, %s at %.3f ns, aim %.3f ns" $round [$leaf getName] $arrival $tap_aim]
    if {$round == $rounds || abs($error) <= 0.1} continue

    set input [$leaf findITerm A]
    set upstream [$input getNet]
    set previous [$upstream getFirstOutput]
    set previous_inst [expr {$previous eq "NULL" ? "" : [$previous getInst]}]
    if {$error < 0} {
      set master ""
      foreach {candidate delay} $delay_cells {
        if {$delay <= -$error + 0.05} {
          set master $candidate
          break
        }
      }
      if {$master eq ""} continue
      lassign [iterm_point $input] - x y
      $input disconnect
      set delay [tap_cell $master [$leaf getName]_delay_$round $x $y [list $input]]
      [$delay findITerm A] connect $upstream
      incr changed
    } elseif {$previous_inst ne "" && [string match sg13g2_dlygate* [[$previous_inst getMaster] getName]]} {
      set before [[$previous_inst findITerm A] getNet]
      $input disconnect
      $input connect $before
      odb::dbInst_destroy $previous_inst
      odb::dbNet_destroy $upstream
      incr changed
    }
  }
  puts "cts_finish: round $round changed $changed of [llength $branches] SRAM clock branches"
  if {!$changed} break
}

# Buffers that the long-wire repair left on a net that a leaf has since
# moved off drive nothing now and go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_added_cell $inst] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
connect_domain_supplies

# --------------------------------------------------------------
# Repair on the tree, in every mode
# --------------------------------------------------------------
source [file join $flow_dir modes.tcl]
time_every_mode $::env(FLOW_SDC_FILE) {estimate_parasitics -placement}
report_every_scene "cts_finish: before repair"
repair_timing_helper
join_driver_domains
keep_rtl_kit_cells
detailed_placement
connect_domain_supplies
check_placement -verbose

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
estimate_parasitics -placement
set ::sram_means [dict create]
set register_mean [mean_clock_arrival core_clk [slow_scene]]
puts [format "cts_finish: registers' mean arrival %.3f ns at the slow corner" $register_mean]
foreach pin [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}] {
  set name [get_full_name $pin]
  set arrival [clock_arrival $name]
  if {$arrival ne ""} {
    set own [sram_register_mean [get_full_name [get_cells -of_objects $pin]]]
    if {$own eq ""} { set own $register_mean }
    puts [format "cts_finish: %-60s %.3f ns, %.3f ns ahead of all, %.3f ns ahead of its own registers" \
      $name $arrival [expr {$register_mean - $arrival}] [expr {$own - $arrival}]]
  }
}
report_every_scene "cts_finish: after repair"
report_tns
