# ==============================================================
# report_timing.tcl   Placement timing at the slow corner by unit
# ==============================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(FLOW_RESULTS)
set report   $::env(FLOW_REPORTS)/place_timing.rpt

# Sign-off's views, as in the routed report: the platform's cell Liberty
# at the slow corner, about 5% faster than the kit's that repair reads
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
# The placed database, or a placed DEF where one is named
if {[info exists ::env(PLACED_DEF)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef] {
    read_lef $lef
  }
  read_def $::env(PLACED_DEF)
} else {
  read_db $results/3_place.odb
}
read_sdc constraints/medano_xcd.func.sdc
source flow/estimates.tcl
estimate_parasitics -placement

# Unit of a pin: the first two levels below the top, by name
proc unit_of {pin_name} {
  set parts [split [lindex [split $pin_name /] 0] .]
  if {[lindex $parts 0] in {u_core u_aon} && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[lindex $parts 0] in {u_core u_aon}} {
    return [lindex $parts 0]
  }
  return top
}

# Cells on a path after its startpoint, and those of them that are
# not buffers or inverters
proc path_depth {path_end} {
  set cells 0
  set logic 0
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} continue
    set cell [[$pin instance] cell]
    if {[get_full_name $cell] eq ""} continue
    incr cells
    if {![regexp {^sg13g2_(buf|inv|dly|clkbuf|clkinv)} [get_name $cell]]} {
      incr logic
    }
  }
  list [expr {$cells - 1}] [expr {$logic - 1}]
}

set out [open $report w]
puts $out "slow corner, func mode, placed, ideal clocks"
puts $out [format "  WNS  %8.3f ns" [worst_slack -max]]
puts $out [format "  TNS  %8.3f ns" [total_negative_slack -max]]
puts $out [format "  hold %8.3f ns (slow corner only)" [worst_slack -min]]

source flow/sram_clocks.tcl
puts $out "with the clock model of the tree (PD_AON registers 0.9 ns, SRAM taps 0.8 ns ahead)"
puts $out [format "  WNS  %8.3f ns" [worst_slack -max]]
puts $out [format "  TNS  %8.3f ns" [total_negative_slack -max]]
puts $out [format "  hold %8.3f ns (slow corner only)" [worst_slack -min]]
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
puts $out [format "  failing endpoints %d" [llength $failing]]
puts $out ""

# Worst endpoint of each unit
set worst [dict create]
set count [dict create]
foreach path_end $failing {
  set endpoint [get_full_name [$path_end pin]]
  set unit     [unit_of $endpoint]
  set slack    [$path_end slack]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    dict set worst $unit [list $slack $start $endpoint {*}[path_depth $path_end]]
  }
}

puts $out "Failing setup endpoints by unit of the endpoint, clock model of the tree"
puts $out [format "  %-24s %8s %6s %6s %6s  %s" unit "WNS ns" ends cells logic "worst path"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start endpoint cells logic
  puts $out [format "  %-24s %8.3f %6d %6d %6d  %s -> %s" $unit [expr {$slack * 1e9}] [dict get $count $unit] \
    $cells $logic $start $endpoint]
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
