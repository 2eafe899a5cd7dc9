# ==============================================================
# eco1.tcl   ECO 1 on the release's final database
# ==============================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir domains.tcl]
source [file join $flow_dir via_rc.tcl]
source [file join $flow_dir modes.tcl]
source [file join $eco_dir patch.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set ::clock_tree_built 1
set results $::env(RESULTS_DIR)

# --------------------------------------------------------------
# Release netlist against the patched one
# --------------------------------------------------------------
# Registers keep their names through synthesis, so the helper pairs
# them by name, compares each one's next state, reset and clock on
# random words with scan_en low, and lists the cones of the patched
# netlist that the layout lacks. A copied cone stops at a net of the
# layout that carries the same function, found the same way in the
# layout's own netlist.
write_verilog $results/5_eco1_start.v
set libs [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32} {
  lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
exec python3 [file join $eco_dir cones.py] $::env(ECO_OLD_NETLIST) $::env(ECO_NEW_NETLIST) \
  {*}[concat {*}[lmap lib $libs {list --lib $lib}]] --layout $results/5_eco1_start.v --hold scan_en=0 \
  --list $results/5_eco1_cones.txt --patch $results/5_eco1_patch.tcl >@ stdout
source $results/5_eco1_patch.tcl

# --------------------------------------------------------------
# Release layout as it stands
# --------------------------------------------------------------
set before [layout_state]
keep_rtl_kit_cells
global_route -start_incremental

# --------------------------------------------------------------
# New registers, then the copied cones
# --------------------------------------------------------------
set new_insts {}
foreach entry $eco_new_registers {
  lassign $entry name master q_net
  set twin [odb::dbInst_create $block [$db findMaster [scan_twin $master]] [db_name $name]]
  # Synthesis numbers its nets afresh, so a new register's output net can
  # carry the name of a layout net; it then takes the patch's prefix.
  set q_name [db_name $q_net]
  if {[$block findNet $q_name] ne "NULL"} {
    set q_name [db_name [regsub {([^.]*)$} $q_net {eco1_q_\1}]]
  }
  if {[$block findNet $q_name] ne "NULL"} {
    error "eco1: net $q_name of new register $name is already in the layout"
  }
  connect_pin $twin Q [odb::dbNet_create $block $q_name]
  dict set ::register_of [plain_base $name] $twin
  lappend new_insts $twin
}

foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  foreach {pin reference} $pins {
    connect_pin $inst $pin [patch_net $reference]
  }
  lappend new_insts $inst
}
puts "eco1: [llength $eco_cells] cone cells and [llength $eco_new_registers] registers created"

# --------------------------------------------------------------
# Endpoints onto the new cones
# --------------------------------------------------------------
# A register whose clock gate is new keeps the free clock of its
# domain, and a multiplexer in front of its data holds it while the
# new gate's enable is low.
set reclocked {}
set hold_index 0
foreach entry $eco_changed_registers {
  lassign $entry name data clock select reset
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: changed register $name is not in the layout"
  }
  if {$data ne ""} {
    set net [patch_net $data]
    if {$select ne ""} {
      set net [hold_mux $inst $net [patch_net $select] [incr hold_index]]
      lappend new_insts [[$net getFirstOutput] getInst]
    }
    connect_pin $inst D $net
  }
  if {$clock ne ""} {
    lappend reclocked [list $inst $clock]
  }
  if {[lindex $reset 0] eq "class"} {
    lappend ::reset_pending [list $inst [lindex $reset 1]]
  } elseif {$reset ne ""} {
    connect_pin $inst RESET_B [patch_net $reset]
  }
}

foreach entry $eco_new_registers {
  lassign $entry name master q_net data clock select reset
  set inst [$block findInst [db_name $name]]
  set net [patch_net $data]
  if {$select ne ""} {
    set net [hold_mux $inst $net [patch_net $select] [incr hold_index]]
    lappend new_insts [[$net getFirstOutput] getInst]
  }
  connect_pin $inst D $net
  lappend reclocked [list $inst $clock]
  if {[lindex $reset 0] eq "class"} {
    lappend ::reset_pending [list $inst [lindex $reset 1]]
  } else {
    connect_pin $inst RESET_B [patch_net $reset]
  }
}

# Output ports keep their buffer, whose input takes the new cone
foreach entry $eco_ports {
  lassign $entry port source
  set buffer [port_buffer [$block findBTerm [db_name $port]]]
  if {$buffer eq ""} {
    error "eco1: output port $port has no buffer to take its new cone"
  }
  connect_pin $buffer A [patch_net $source]
}

# Inputs of macros and of the RTL's kit cells
foreach entry $eco_pins {
  lassign $entry name pin source
  set inst [$block findInst [db_name $name]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  connect_pin $inst [db_name $pin] [patch_net $source]
  $inst setDoNotTouch $kept
}

# New gates that read a reset or scan-enable net of the release
set shields [shield_new_loads [tree_nets {RESET_B SCE}] $new_insts]
lappend new_insts {*}$shields
puts "eco1: [llength $shields] buffers put between the release's reset and scan-enable trees and the new gates that read them"

# --------------------------------------------------------------
# Registers that the patch removes, and the dead cones
# --------------------------------------------------------------
set removed_registers {}
foreach name $eco_removed_registers {
  set inst [$block findInst [db_name $name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  lappend removed_registers [list $inst [[$inst findITerm SCD] getNet] [[$inst findITerm Q] getNet]]
  foreach pin {D CLK RESET_B SCE} {
    [$inst findITerm $pin] disconnect
  }
}
set swept [sweep_dead_logic]
puts "eco1: [llength $swept] cells of the old cones swept"

# The chain runs on past each removed register. Its scan input is read
# again here, because a removed neighbour earlier in the chain has just
# handed it its own.
foreach entry $removed_registers {
  lassign $entry inst - q_net
  set scan_in [[$inst findITerm SCD] getNet]
  foreach iterm [$q_net getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
      set load_inst [$iterm getInst]
      set kept [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      connect_pin $load_inst [[$iterm getMTerm] getName] $scan_in
      $load_inst setDoNotTouch $kept
    }
  }
  foreach bterm [$q_net getBTerms] {
    $bterm disconnect
    $bterm connect $scan_in
  }
  odb::dbInst_destroy $inst
}
sweep_dead_logic
puts "eco1: [llength $eco_removed_registers] registers removed"

# --------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------
# Each new cell starts at the mean of what it connects to, outside the
# always-on region for PD_SW cells. A patch of this size packed into the
# fillers beside its connections overflowed the global route by far
# (GRT-0232), so every filler goes and the new cells are placed by a
# global placement of their own, with every other cell LOCKED; fill
# returns after the repair. A denser placement (0.9, with the initial
# placement solved anew) shortened the new wires by 6 % only, and its
# legalization left the repair 7 ns short, so the density stays 0.75.
set new_insts [lsort -unique $new_insts]
place_near_connections $new_insts
set fillers_removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    incr fillers_removed
  }
}
remove_fillers
puts "eco1: $fillers_removed fillers taken out, [llength $new_insts] new cells to place"
set locked [lock_all_but $new_insts]
set place_density 0.75
global_placement -skip_initial_place -routability_driven -density $place_density
detailed_placement
unlock $locked
check_domains $new_insts

# --------------------------------------------------------------
# Clock, reset and scan enable of the new and reclocked flops
# --------------------------------------------------------------
# Each pin joins the nearest leaf of its own tree with room under the
# fanout limit of 8, or a new leaf buffer beside it, split off the
# nearest leaf. A tied reset pin takes a tie cell of its own.
set tree_cells [join_trees $reclocked $::reset_pending $eco_new_registers $eco_clock_classes $eco_reset_classes]
lappend new_insts {*}$tree_cells
puts "eco1: [llength $tree_cells] leaf buffers and ties added for clock, reset and scan enable"

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------
# A new flop goes into the chain just ahead of the nearest scan flop of
# its domain and clock, so that chains keep to their domain and order.
set stitched 0
foreach entry $eco_new_registers {
  lassign $entry name master q_net data clock
  set inst [$block findInst [db_name $name]]
  set next [nearest_inst $inst [scan_members [class_members $eco_clock_classes $clock]]]
  set scan_in [[$next findITerm SCD] getNet]
  connect_pin $inst SCD $scan_in
  connect_pin $next SCD [[$inst findITerm Q] getNet]
  incr stitched
}
puts "eco1: $stitched new flops stitched into the chains"

# --------------------------------------------------------------
# Repair of the placed patch on estimated wires
# --------------------------------------------------------------
# The patch's cells keep the small sizes of synthesis, which left the
# routed patch 4.3 ns short, and routed repair gains little on a miss
# that large. Slew and setup are repaired here as in the flow's
# placement repair. Release cells are LOCKED and held from sizing, so
# that only the patch's cells change and the repair's own cells join.
time_every_mode $::env(FLOW_SDC_FILE) {estimate_parasitics -placement}
report_clock_joins $reclocked $eco_clock_classes
report_every_scene "eco1: placed"
set locked [lock_all_but $new_insts]
set held [hold_cells [lmap name $locked {$block findInst $name}]]
set held_nets [hold_nets [concat [tree_nets {RESET_B SCE}] [port_nets scan_out*] [untouched_nets $new_insts]]]
puts "eco1: [llength $held_nets] nets held: the reset and scan-enable trees, the scan outputs and the release's untouched nets"

# The first placement could not see the new flops' clocks, so the judges'
# cones were spread for wire length alone (run E9: a late path's wire ran
# 2.79 mm between ends 0.35 mm apart). Now that the flops are clocked,
# the new cells are placed again from where they stand, weighted by
# timing, with the release still LOCKED and held.
global_placement -incremental -timing_driven -routability_driven -density $place_density
detailed_placement

# That placement moves the joined flops away from the leaves that they
# joined where they first stood, which made 95 of them over 0.1 ns later
# than their neighbours and lengthened the release's leaf nets that they
# joined (run E11). They leave their trees and join again where they now
# stand; leaves and ties that lose all their sinks go. Clock pins first
# try the leaves within 0.08 ns of the mean arrival.
release_nets $held_nets
release_cells $held
set ::clock_target [flop_clock_mean core_clk]
set ::clock_window 0.08
puts [format "eco1: new flops join clock leaves within %.2f ns of the mean arrival, %.3f ns" $::clock_window $::clock_target]
set dropped [leave_trees $reclocked $::reset_pending $eco_new_registers $tree_cells]
set kept {}
foreach inst $new_insts {
  if {$inst ni $dropped} {
    lappend kept $inst
  }
}
set new_insts $kept
set tree_cells [join_trees $reclocked $::reset_pending $eco_new_registers $eco_clock_classes $eco_reset_classes]
puts "eco1: trees joined again: [llength $dropped] leaves and ties dropped, [llength $tree_cells] added"
lappend new_insts {*}$tree_cells
set held [hold_cells [lmap name $locked {$block findInst $name}]]
set held_nets [hold_nets [concat [tree_nets {RESET_B SCE}] [port_nets scan_out*] [untouched_nets $new_insts]]]
detailed_placement
estimate_parasitics -placement
report_clock_joins $reclocked $eco_clock_classes
report_every_scene "eco1: placed for timing"

# The setup repair gives up on a miss of over 10 % of the period, which
# left E13's placed patch at -1.696 ns. It is aimed instead at 0.3 ns
# above the slack that it starts from, round after round, until a round
# gains under 0.01 ns (trial H: -1.321 ns from the same placement). Each
# round sets aside the ends that it cannot mend (mask_unfixable).
repair_design
for {set round 1} {$round <= 6} {incr round} {
  set start_slack [worst_slack -max]
  if {$start_slack >= 0} break
  set masked [mask_unfixable]
  set start_slack [worst_slack -max]
  set aim [expr {min(0.0, $start_slack + 0.3)}]
  repair_timing -setup -repair_tns 100 -setup_margin $aim
  set reached [worst_slack -max]
  unmask $masked
  puts [format "eco1: setup repair round %d, aimed at %.3f ns, reached %.3f ns (%.3f ns with every end)" $round $aim $reached [worst_slack -max]]
  if {$reached < $start_slack + 0.01} break
}

# Clock leaves of the patch that the joins strung out
set widened [widen_long_leaves $tree_cells 150]
puts "eco1: [llength $widened] clock leaves over 150 um widened to buf_8: $widened"
join_driver_domains
detailed_placement
release_cells $held
unlock $locked
keep_rtl_kit_cells

set new_insts [added_since $before]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
estimate_parasitics -placement
report_every_scene "eco1: placed and repaired"

# --------------------------------------------------------------
# Domains and supplies
# --------------------------------------------------------------
# Cells of the patch carry their domain in their name. Fillers are
# still in place here, so join_driver_domains, which would take the
# always-on fillers out of their region, waits for the repair.
keep_rtl_kit_cells
connect_domain_supplies
write_db $results/5_eco1_placed.odb

# --------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------
# Only nets whose pins changed or moved lose their wires; the global
# route updates them at the end of the incremental session.
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco1: wires of $rerouted changed nets taken out"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -droute_end_iter 64 -verbose 1

# --------------------------------------------------------------
# Timing and limits in every mode
# --------------------------------------------------------------
# The routed repair of the flow include (ROUTED_REPAIR_TCL) sizes and
# buffers on extracted wires and routes what it changed. Cells of the
# release stay LOCKED meanwhile, so that only the patch and the
# repair's own cells move. The repair may add cells anywhere, so the
# fillers go for it and come back where room is left, which changes
# them only where cells went.
estimate_parasitics -placement
report_every_scene "eco1: before repair"
remove_fillers
set locked [lock_all_but $new_insts]
if {![info exists ::env(ROUTED_REPAIR_TCL)] || $::env(ROUTED_REPAIR_TCL) eq ""} {
  error "eco1: ROUTED_REPAIR_TCL names no routed repair"
}
source $::env(ROUTED_REPAIR_TCL)
release_nets $held_nets
report_every_scene "eco1: after repair"

# Ports that lost their buffer, and cells that the repair added, in
# their driver's domain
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "eco1: [llength $changed] port buffers or cells that changed domain after repair"

# --------------------------------------------------------------
# Antennas of the rerouted nets
# --------------------------------------------------------------
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco1: antenna round $round, $violations nets break the rule"
  if {!$violations} break
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  join_driver_domains
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -droute_end_iter 64 -verbose 1
}
unlock $locked

# --------------------------------------------------------------
# Fill, supplies and the list of changes
# --------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
keep_rtl_kit_cells
connect_domain_supplies
check_placement -verbose

set after [layout_state]
write_changes $before $after $results/5_eco1_changes.txt

set_mode func
write_db $results/5_eco1.odb
write_sdc $results/5_eco1.sdc
puts "eco1: written 5_eco1.odb"
