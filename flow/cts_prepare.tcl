# ==============================================================
# cts_prepare.tcl   Hook before the clock tree is built
# ==============================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir domains.tcl]
source [file join $flow_dir estimates.tcl]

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

# --------------------------------------------------------------
# Register side of the PD_SW clock held back
# --------------------------------------------------------------
# The far SRAM column lies 2.5 mm from the PD_SW clock gate, so even a
# strong branch reaches it barely ahead of the registers. A delay cell
# between the gate and the register tree holds every register back by
# some 0.5 ns, while the SRAM branches start before it at the gate. The
# tree balances the PD_AON registers against it too.
set gate_inst [lindex [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] u_aon.u_sw_clock_gate.*] 0]
set gate_output [[[ord::get_db_block] findInst $gate_inst] findITerm GCLK]
set gate_net_name [[$gate_output getNet] getName]
insert_buffer -net [get_nets $gate_net_name] -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name sw_clock_hold -net_name sw_clock_held

# The SRAM branches start at the gate, on whichever net it now drives
set gate_net_now [[$gate_output getNet] getName]
if {$gate_net_now ne $gate_net_name && [dict exists $::sram_clock_sources $gate_net_name]} {
  dict set ::sram_clock_sources $gate_net_now [dict get $::sram_clock_sources $gate_net_name]
  dict unset ::sram_clock_sources $gate_net_name
}
puts "cts_prepare: PD_SW register clock held back, SRAM branches start on $gate_net_now"

# --------------------------------------------------------------
# Register side of the always-on clock held back alike
# --------------------------------------------------------------
# The always-on registers of core_clk hang behind a delay cell of the
# same kind, so that both domains' registers sit behind one cell each
# under the root and the tree balances the two branches against each
# other. Hung on the root beside the gate, they came 0.6 ns ahead of the
# PD_SW registers, and the port budgets count from the mean of both.
set root_net [[ord::get_db_block] findNet core_clk]
set aon_clock_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![string match u_aon.* [$inst getName]] || [$iterm getMTerm] eq "NULL"} continue
  if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  lappend aon_clock_pins [$inst getName]/CLK
}
insert_buffer -net [get_nets core_clk] -load_pins [get_pins $aon_clock_pins] \
  -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name aon_clock_hold -net_name aon_clock_held
puts "cts_prepare: [llength $aon_clock_pins] PD_AON registers of core_clk held back behind aon_clock_hold"
