# ==============================================================
# write_views.tcl   Hand-off views of the routed block, one corner
# ==============================================================
# Run once for each corner in a session of its own (VIEW_CORNER slow,
# typ or fast): with several corners loaded, the fast timing view would
# take the slow corner's delays. The slow session also writes the
# abstract LEF, the netlist, the SPEF and the SDC. The abstract's
# obstructions cover the whole box, notch included, and are clipped to
# the L afterwards (scripts/lef_clip_notch.py), so that the notch stays
# free for the block that fills it.
#   LAYOUT_DEF  routed DEF       VIEWS_DIR  output folder
#   VIEW_CORNER slow|typ|fast

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEWS_DIR)
set top      medano_xcd

set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
foreach macro {1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_${sram_corner}.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# --------------------------------------------------------------
# Constraints of the func mode on the built tree
# --------------------------------------------------------------
# The ports' driving cell is taken off, so that the timing view does not
# count it into every arc; the integrator's own drivers time the ports.
set ::clock_tree_built 1
read_sdc constraints/medano_xcd.func.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------
write_timing_model -library_name ${top}_$corner $views/$top.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
  write_spef $views/$top.spef
  write_sdc -no_timestamp $views/$top.sdc
}
puts "write_views: $corner views in $views"
