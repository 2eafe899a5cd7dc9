# ==============================================================
# place_prepare.tcl   Hook before the first global placement
# ==============================================================

source [file join [file dirname [info script]] estimates.tcl]
set flow_dir [file dirname [info script]]

source [file join $flow_dir channels.tcl]
source [file join $flow_dir domains.tcl]
source [file join $flow_dir sram_clocks.tcl]

# Timing-driven placement sizes cells too
keep_rtl_kit_cells

channel_guards add
