# ==============================================================
# cts_prepare.tcl   Hook before the clock tree is built
# ==============================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir domains.tcl]

# --------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------
# The SRAMs are clocked from an early tap, so their clock pins leave
# their nets while the register tree is built and are hung on taps of
# their own afterwards (cts_finish.tcl). Each pin's net is kept by name.
set ::sram_clock_sources [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend ::sram_clock_sources [[$iterm getNet] getName] [list [$inst getName] $pin]
    $iterm disconnect
  }
}
dict for {net pins} $::sram_clock_sources {
  puts "cts_prepare: [llength $pins] SRAM clock pins taken off $net"
}

# --------------------------------------------------------------
# Kit cells of the RTL
# --------------------------------------------------------------
# The PD_SW clock gate is freed while the tree is built, so that the
# tree may buffer its output net. It is never copied (-no_gate_clones)
# and its cell has one size only, so it stays as written, and
# cts_finish.tcl holds it again.
keep_rtl_kit_cells
unset_dont_touch [get_cells u_aon.u_sw_clock_gate.*]
