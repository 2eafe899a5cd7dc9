# ==============================================================
# synth.tcl   Synthesis of medano_xcd with gatesyn
# ==============================================================

lassign $argv netlist sdc_file
set rtl_files [lrange $argv 2 end]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir $kit/sg13g2_sram
set sram_macros {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

set_thread_count 8

# --------------------------------------------------------------
# Libraries and layout estimate
# --------------------------------------------------------------
# Cells first, since the first Liberty file sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# Without the kit's LEF the library's wire load model is used, which
# more than doubles the cell count of a large IHP block.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef -library $sram_dir/lef/$macro.lef
}

# Same list as the layout flow, less the clock gates used below
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2}

# --------------------------------------------------------------
# Design rules and register policy
# --------------------------------------------------------------
# Registers keep their names, so sign-off's RTL check and the
# equivalence check pair them with the source.
set_design_rules -same_polarity -keep_cells -keep_macros
set_register_policy keep
set_keep_registers

# Gates inferred with test enable, tied to scan_en when scan is swapped in
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -not_by_async_resets

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# The domains stay apart, so that nothing is optimized across the
# clamps and every made-up gate name begins with its domain's path.
# Units of some 1,000 gates and more stay too, so that cell counts and
# late paths can be read by unit.
set_keep_hierarchy xcd_core xcd_aon
set_keep_hierarchy -all -min_size 1000

# --------------------------------------------------------------
# Read, constrain, build
# --------------------------------------------------------------
read_rtl -top medano_xcd {*}$rtl_files
link_design medano_xcd
read_sdc -read_dir /opt/signoff $sdc_file

# Kit cells that the RTL instantiates (clamps, the PD_SW clock gate and
# the reset muxes) must reach layout as written, since the clamp check
# and the power-down mode find them by name and cell.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_*}]

# The stages, with their hints.lec, guide the equivalence check of the
# layout's netlist; they do not change the netlist.
set equiv_dir [file join [file dirname $netlist] equiv]
file delete -force $equiv_dir
file mkdir $equiv_dir
synthesize -effort medium -stages [file join $equiv_dir stages]

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------
write_netlist -flat -paths $netlist
report_cell_usage
report_design_area
report_wns -max
report_tns -max
