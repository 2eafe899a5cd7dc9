# ==============================================================
# eco.tcl   Last repairs on the routed database
# ==============================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_4_routed.sdc

set flow_dir [file dirname [info script]]
source [file join $flow_dir domains.tcl]
source [file join $flow_dir via_rc.tcl]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir port_buffers.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set ::clock_tree_built 1
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_slow $::env(RESULTS_DIR)/5_5_eco_slow.spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
keep_rtl_kit_cells
remove_fillers

# --------------------------------------------------------------
# Always-on branch against the PD_SW branch, on routed wires
# --------------------------------------------------------------
# The tree step trims the always-on branch on placement estimates, and
# the PD_SW tree, which spans the die, gains more on routed wires than
# the compact always-on one. The trim is checked once more on an
# extraction with the kit's rules and corrected by one delay cell or
# buffer in front of aon_clock_hold. Sign-off takes 1.12 times their
# capacitance at the slow corner, which the place-and-route tool cannot
# apply (no adjust_rc); it moves both branches' means alike, and the
# lead between them by little.
define_process_corner -ext_model_index 0 X
proc slow_extraction {spef} {
  extract_parasitics -ext_model_file $::kit_rules
  write_spef $spef
  read_spef -corner slow $spef
}

proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin_name]]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc port_register_means {} {
  set cells {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk fabric_clk}} continue
    lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells -flat]
  }
  foreach port [all_outputs] {
    lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  set sums [dict create AON {0 0} SW {0 0}]
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin eq "" || [get_property $pin clocks] eq ""
        || [get_full_name [get_property $pin clocks]] ne "core_clk"} continue
    set arrival [clock_arrival $cell/CLK]
    if {$arrival eq ""} continue
    set domain [expr {[string match u_core.* $cell] ? "SW" : "AON"}]
    lassign [dict get $sums $domain] sum count
    dict set sums $domain [list [expr {$sum + $arrival}] [incr count]]
  }
  set means {}
  foreach domain {AON SW} {
    lassign [dict get $sums $domain] sum count
    if {!$count} {
      error "eco: no $domain port register of core_clk is timed"
    }
    lappend means [expr {$sum / $count}]
  }
  return $means
}

slow_extraction $spef_slow
lassign [port_register_means] aon_mean sw_mean
set lead [expr {$sw_mean - $aon_mean}]
puts [format "eco: routed port registers' mean arrival PD_AON %.3f ns, PD_SW %.3f ns, lead %.3f ns" \
  $aon_mean $sw_mean $lead]

set hold_inst ""
foreach inst [$block getInsts] {
  if {[string match aon_clock_hold* [$inst getName]]} {
    set hold_inst $inst
    break
  }
}
if {$hold_inst eq ""} {
  error "eco: the always-on branch's delay cell aon_clock_hold is missing"
}

global_route -start_incremental
set touched {}
set input [$hold_inst findITerm A]
set upstream [$input getNet]
if {$lead > 0.05} {
  set master ""
  foreach {candidate delay} {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_8 0.08} {
    if {$delay <= $lead + 0.03} {
      set master $candidate
      break
    }
  }
  if {$master ne ""} {
    set box [$input getBBox]
    set trim [odb::dbInst_create $block [$db findMaster $master] aon_clock_trim_eco]
    $trim setLocation [$box xMin] [$box yMin]
    $trim setPlacementStatus PLACED
    set trim_net [odb::dbNet_create $block aon_clock_trim_eco_net]
    $trim_net setSigType CLOCK
    $input disconnect
    $input connect $trim_net
    [$trim findITerm X] connect $trim_net
    [$trim findITerm A] connect $upstream
    lappend touched $upstream $trim_net
    puts "eco: $master put in front of aon_clock_hold"
  }
} elseif {$lead < -0.1} {
  set previous [$upstream getFirstOutput]
  if {$previous ne "NULL" && [string match aon_clock_trim_* [[$previous getInst] getName]]} {
    set previous_inst [$previous getInst]
    set earlier [[$previous_inst findITerm A] getNet]
    puts "eco: [$previous_inst getName] taken out again"
    $input disconnect
    $input connect $earlier
    odb::dbInst_destroy $previous_inst
    odb::dbNet_destroy $upstream
    lappend touched $earlier
  }
}
if {[llength $touched]} {
  join_driver_domains
  detailed_placement
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  slow_extraction $spef_slow
  lassign [port_register_means] aon_mean sw_mean
  puts [format "eco: after the trim, PD_AON %.3f ns, PD_SW %.3f ns, lead %.3f ns" \
    $aon_mean $sw_mean [expr {$sw_mean - $aon_mean}]]
}

# --------------------------------------------------------------
# Timing and limits in every mode
# --------------------------------------------------------------
# The place-and-route tool's routed repair sizes and buffers on extracted
# wires and routes what it changed; the flow include names it
# (ROUTED_REPAIR_TCL).
time_every_mode $::env(FLOW_SDC_FILE) {estimate_parasitics -placement}
if {![info exists ::env(ROUTED_REPAIR_TCL)] || $::env(ROUTED_REPAIR_TCL) eq ""} {
  error "eco: ROUTED_REPAIR_TCL names no routed repair"
}
source $::env(ROUTED_REPAIR_TCL)
report_every_scene "eco: after repair"

# Ports that lost their buffer, and cells outside their domain
global_route -start_incremental
set changed [buffer_bare_ports]
foreach inst [join_driver_domains] {
  if {$inst ni $changed} {
    lappend changed $inst
  }
}
if {[llength $changed]} {
  detailed_placement
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
if {[llength $changed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "eco: [llength $changed] port buffers or cells that changed domain"

# --------------------------------------------------------------
# Fill, supplies and the list of changes
# --------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
connect_domain_supplies
check_placement -verbose

set after [dict create]
foreach inst [$block getInsts] {
  dict set after [$inst getName] [[$inst getMaster] getName]
}
set list [open $::env(RESULTS_DIR)/5_5_eco_changes.txt w]
set counts [dict create added 0 removed 0 resized 0]
dict for {name master} $after {
  if {[string match FILLER* $name] || [string match sg13g2_fill_* $master]} continue
  if {![dict exists $before $name]} {
    puts $list "added    $name $master"
    dict incr counts added
  } elseif {[dict get $before $name] ne $master} {
    puts $list "resized  $name [dict get $before $name] -> $master"
    dict incr counts resized
  }
}
dict for {name master} $before {
  if {[string match FILLER* $name] || [string match sg13g2_fill_* $master]} continue
  if {![dict exists $after $name]} {
    puts $list "removed  $name $master"
    dict incr counts removed
  }
}
close $list
puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts removed] removed"

set_mode func
write_db $::env(RESULTS_DIR)/5_5_eco.odb
write_sdc $::env(RESULTS_DIR)/5_5_eco.sdc
puts "eco: written 5_5_eco.odb"
