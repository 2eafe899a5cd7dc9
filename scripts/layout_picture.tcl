# ==============================================================
# layout_picture.tcl   Picture of a placed or routed layout
# ==============================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Views
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {1P_256x16_c2_bm_bist 1P_256x32_c2_bm_bist 1P_256x48_c2_bm_bist 1P_256x64_c2_bm_bist 2P_256x32_c2_bm_bist} {
  read_lef $sram_lef/RM_IHPSG13_$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Grid and fill hidden, so that cells, macros and signal wires show
set hidden {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# Picture
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
