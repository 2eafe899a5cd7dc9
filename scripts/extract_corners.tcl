# ==============================================================
# extract_corners.tcl   SPEF of the routed layout at each corner
# ==============================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def      $::env(LAYOUT_DEF)
set spef_dir $::env(SPEF_DIR)

if {![file readable $def]} {
  error "extract_corners: no routed DEF at $def"
}

# --------------------------------------------------------------
# Views and layout
# --------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef]] {
  read_lef $lef
}
read_def $def

# --------------------------------------------------------------
# Extraction
# --------------------------------------------------------------
# The routed report's rules and via resistances. Sign-off takes the
# kit's nominal capacitance at the typical corner, 1.12 times it at the
# slow corner and 0.88 times it at the fast corner.
source $platform/setRC.tcl
foreach {cut ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Each factor scales the extracted values, not the last adjusted ones.
# Taken as cumulative, 1.12 and then 0.88 / 1.12 gave a fast SPEF of
# 1133 pF, 0.79 times the nominal 1442 pF of layout R16, where sign-off
# reads 1269 pF.
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $spef_dir/final_$corner.spef
  puts "extract_corners: $corner corner, capacitance $factor times nominal"
}
