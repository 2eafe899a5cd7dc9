# ==============================================================
# report_timing.tcl   Placement timing at the slow corner by unit
# ==============================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results  $::env(FLOW_RESULTS)
set report   $::env(FLOW_REPORTS)/place_timing.rpt

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_256x*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
# The placed database, or a placed DEF where one is named
if {[info exists ::env(PLACED_DEF)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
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
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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

set out [open $report w]
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts $out "slow corner, func mode, placed, ideal clocks"
puts $out [format "  WNS  %8.3f ns" $wns]
puts $out [format "  TNS  %8.3f ns" $tns]
puts $out [format "  hold %8.3f ns (slow corner only)" [worst_slack -min]]

# The SRAMs are to be clocked from an early tap of the tree, about
# 0.8 ns ahead of the registers. Their clock pins get that latency here
# to show what the tree will give; the committed SDC has none.
set sram_clocks [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
set_clock_latency -0.8 $sram_clocks
puts $out "with the SRAM clock pins 0.8 ns early"
puts $out [format "  WNS  %8.3f ns" [worst_slack -max]]
puts $out [format "  TNS  %8.3f ns" [total_negative_slack -max]]
puts $out ""

# Worst endpoint of each unit
set worst [dict create]
set count [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0] {
  set endpoint [get_full_name [$path_end pin]]
  set unit     [unit_of $endpoint]
  set slack    [$path_end slack]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    dict set worst $unit [list $slack $start $endpoint]
  }
}

puts $out "Failing setup endpoints by unit, SRAM clock pins early"
puts $out [format "  %-28s %8s %6s  %s" unit "WNS ns" ends "worst path"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start endpoint
  puts $out [format "  %-28s %8.3f %6d  %s -> %s" $unit [expr {$slack * 1e9}] [dict get $count $unit] $start $endpoint]
}
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
