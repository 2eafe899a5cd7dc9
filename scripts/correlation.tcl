# ==============================================================
# correlation.tcl   Slack of the worst routed endpoints by stage
# ==============================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(FLOW_RESULTS)
set stage    $::env(CORRELATION_STAGE)
set work     $::env(CORRELATION_DIR)
set endpoint_count 20

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------
# Every stage is timed on sign-off's views (the platform's cell Liberty
# at the slow corner), so that the columns differ by their wires and
# clocks alone.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

# --------------------------------------------------------------
# Layout and wires of the stage
# --------------------------------------------------------------
switch $stage {
  placed {
    read_db $results/3_place.odb
    read_sdc constraints/medano_xcd.func.sdc
    source flow/estimates.tcl
    estimate_parasitics -placement
    source flow/sram_clocks.tcl
  }
  cts {
    read_db $results/4_cts.odb
    set ::clock_tree_built 1
    read_sdc constraints/medano_xcd.func.sdc
    set_propagated_clock [all_clocks]
    source flow/estimates.tcl
    estimate_parasitics -placement
  }
  grt {
    read_db $results/5_1_grt.odb
    set ::clock_tree_built 1
    read_sdc constraints/medano_xcd.func.sdc
    set_propagated_clock [all_clocks]
    source flow/estimates.tcl
    source flow/via_rc.tcl
    # The estimates are kept as SPEF, so that a net can be set beside
    # its extraction (make correlation-net)
    estimate_parasitics -global_routing -spef_file $work/grt.spef
  }
  routed {
    read_db $results/6_final.odb
    set ::clock_tree_built 1
    read_sdc constraints/medano_xcd.func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(FLOW_REPORTS)/final_slow.spef
  }
  default {
    error "correlation: unknown stage $stage"
  }
}

# --------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------
# The routed stage picks the worst endpoints, and the other stages time
# the same ones.
set endpoint_file $work/endpoints.txt
if {$stage eq "routed"} {
  set endpoints {}
  set path_ends [find_timing_paths -path_delay max -group_path_count $endpoint_count \
                   -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 [expr {$endpoint_count - 1}]] {
    lappend endpoints [get_full_name [$path_end pin]]
  }
  set out [open $endpoint_file w]
  puts $out [join $endpoints \n]
  close $out
} else {
  set in [open $endpoint_file]
  set endpoints [split [string trim [read $in]] \n]
  close $in
}

# --------------------------------------------------------------
# Worst path to each endpoint
# --------------------------------------------------------------
# An endpoint that the stage does not have yet is written as missing.
set checks {}
set part $work/$stage.part
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend checks "{\"missing\": \"$name\"}"
    continue
  }
  report_checks -path_delay max -to $pin -format json > $part
  set in [open $part]
  lappend checks [string trim [read $in]]
  close $in
}
file delete $part

set out [open $work/$stage.json w]
puts $out "\[[join $checks ",\n"]\]"
close $out
puts [format "correlation: %s, %d endpoints, worst slack %.3f ns" $stage [llength $endpoints] [worst_slack -max]]
