# ==============================================================
# unit_synth.tcl   One unit alone with the settings of synth.tcl
# ==============================================================

lassign $argv netlist top sdc_file
set rtl_files [lrange $argv 3 end]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir $kit/sg13g2_sram
set sram_macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

set_thread_count 2

# --------------------------------------------------------------
# Libraries and layout estimate
# --------------------------------------------------------------
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef -library $sram_dir/lef/$macro.lef
}
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2}

# --------------------------------------------------------------
# Design rules and register policy
# --------------------------------------------------------------
set_design_rules -same_polarity -keep_cells -keep_macros
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -not_by_async_resets
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_keep_hierarchy -all -min_size 1000

# --------------------------------------------------------------
# Read, constrain, build
# --------------------------------------------------------------
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc $sdc_file
synthesize -effort medium

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------
write_netlist -flat $netlist
report_cell_usage -flat
report_design_area
report_estimate -path_count 4
report_wns -max
report_tns -max
report_checks -path_count 60 -format end
report_checks -path_count 1
