# ==============================================================
# report_final.tcl   Routed timing of one mode at two corners
# ==============================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# --------------------------------------------------------------
# Corners and views
# --------------------------------------------------------------
# The views and the extraction rules are those that sign-off reads: the
# platform's cell Liberty and the kit's extraction rules. With the
# platform's rules and the kit's Liberty this report put the register
# tree 1 ns earlier than sign-off did, and showed hold misses into the
# SRAMs that sign-off does not find (first routing on the per-SRAM taps).
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_fast_1p32V_m55C.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# --------------------------------------------------------------
# Constraints on the built tree, routed parasitics
# --------------------------------------------------------------
# One session for each mode, as sign-off times them. The func session
# extracts and writes the SPEF of each corner, which the others read.
set mode $::env(REPORT_MODE)
set ::clock_tree_built 1
read_sdc constraints/medano_xcd.$mode.sdc
set_propagated_clock [all_clocks]
# The extraction is written as SPEF and read back, with a process
# corner defined, as sign-off does. Annotated directly, it put the
# register tree 0.78 ns earlier on the layout of run R13 (mean arrival
# 1.914 against 2.691 ns) and showed hold misses of 0.38 ns that
# sign-off does not find; read back, hold came out at +0.322 and
# +0.121 ns, against sign-off's +0.358 and +0.118 ns on run R12.
if {$mode eq "func"} {
  source $platform/setRC.tcl
  foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  # The kit's rules are nominal only; sign-off takes the slow corner's
  # capacitance 1.12 times and the fast corner's 0.88 times theirs, and so
  # does this report, one SPEF for each corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(FLOW_REPORTS)/final_slow.spef
  # Each adjust_rc scales the extraction as made, not the last scaling
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $::env(FLOW_REPORTS)/final_fast.spef
}
read_spef -corner slow $::env(FLOW_REPORTS)/final_slow.spef
read_spef -corner fast $::env(FLOW_REPORTS)/final_fast.spef

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
proc group_slack {corner side group} {
  with_output_to_variable text [list report_checks -corner $corner -path_delay $side -path_group $group \
    -format slack_only]
  if {[regexp "\n$group\\s+(\\S+)" $text -> slack] && [string is double -strict $slack]} {
    return [format %.3f $slack]
  }
  return "none"
}

set out [open $::env(FLOW_REPORTS)/final_timing_$mode.rpt w]
puts $out "$mode mode, routed, propagated clocks, extracted with the kit's rules"
foreach corner {slow fast} {
  puts $out [format "  %-4s  WNS %8.3f ns  TNS %9.3f ns  hold %8.3f ns  hold TNS %8.3f ns" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  set reset_slack($corner,max) [group_slack $corner max asynchronous]
  set reset_slack($corner,min) [group_slack $corner min asynchronous]
  puts $out [format "  %-4s  recovery %s ns  removal %s ns" $corner $reset_slack($corner,max) $reset_slack($corner,min)]
}

# The PD_SW reset's release, from the units' release registers to every
# PD_SW register, against its aim of 1 ns in hand at the slow corner
if {$mode eq "func"} {
  set reset_pins [get_pins -quiet u_core.*/RESET_B]
  foreach side {max min} name {recovery removal} {
    with_output_to_variable text [list report_checks -corner slow -path_delay $side -to $reset_pins -format slack_only]
    set slack none
    regexp {\n\S+\s+([-0-9.]+)} $text -> slack
    puts $out [format "  slow  PD_SW reset %s %s ns over %d pins" $name $slack [llength $reset_pins]]
  }
}

# Clamp outputs held by the powerdown mode's cases, against all clamps
if {$mode eq "powerdown"} {
  set clamp_outputs [get_pins -quiet u_aon.u_iso_*.g_bit*.u_iso/X]
  set held 0
  foreach pin $clamp_outputs {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
    }
  }
  puts $out [format "  clamps closed: %d of %d clamp outputs constant" $held [llength $clamp_outputs]]
}

# Clock arrival of the registers by domain, and of the SRAM clock pins
set register_mean [mean_clock_arrival core_clk slow]
puts $out [format "core_clk registers' mean arrival %.3f ns at the slow corner" $register_mean]
if {$mode eq "func"} {
  puts $out "SRAM clock pins, late rising arrival at the slow corner"
  foreach pin [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}] {
    set arrival [get_property $pin arrival_max_rise]
    puts $out [format "  %-62s %.3f ns, %.3f ns ahead" [get_full_name $pin] $arrival [expr {$register_mean - $arrival}]]
  }
}
close $out

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded
  report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded
  # Shift mode holds both resets, so it has no such paths
  foreach side {max min} {
    if {$reset_slack($corner,$side) ne "none"} {
      report_checks -corner $corner -path_delay $side -path_group asynchronous -group_path_count 3
    }
  }
}
