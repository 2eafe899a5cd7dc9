# ==============================================================
# sram_clocks.tcl   Clock arrivals of the tree before it is built
# ==============================================================
# Until the tree stands, clocks are ideal and these latencies stand for
# what the tree will give, counted from the PD_SW registers, which are
# nearly all of core_clk's sinks and so set the mean arrival that the
# port budgets count from.
#
# The PD_AON registers of core_clk arrive 0.9 ns ahead of the PD_SW
# registers, which sit behind the clock gate and its delay cell (R16's
# routed tree: 2.34 ns against 3.24 ns, late). Registers on port paths
# are held back near the mean after the tree and keep 0 here.
#
# Each SRAM is clocked from an early tap 0.8 ns ahead of its own
# domain's registers, because a read takes 5.0 to 5.4 ns at the slow
# corner. Its branch leaves the tree near the root, so the registers
# that it talks to share little of its path, and the 5% derates on the
# branch and on the registers' tree (about 2 and 3 ns) are not given
# back: the late arrival, which launches the read data, is taken 0.2 ns
# after the tap and the early one, which captures the address and write
# data, 0.2 ns before it. With the SRAM pins alone 0.8 ns early, the
# placed estimates of R16 read the address paths into the table SRAMs
# 0.7 to 1.4 ns better than its routed layout.
set aon_clock_lead       0.9
set sram_tap_lead        0.8
set sram_derate_spread   0.2

# Registers on port paths
set port_registers [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] in {core_clk fabric_clk}} continue
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] 1
  }
}

# PD_AON registers of core_clk
set aon_clock_pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  if {[string match u_core.* $cell_name] || [string match *.u_macro $cell_name]} continue
  if {[dict exists $port_registers $cell_name]} continue
  lappend aon_clock_pins $pin
}
set_clock_latency [expr {-$aon_clock_lead}] $aon_clock_pins

# SRAM taps
set sram_clock_pins [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
foreach pin $sram_clock_pins {
  set domain_latency [expr {[string match u_core.* [get_full_name $pin]] ? 0.0 : -$aon_clock_lead}]
  set tap [expr {$domain_latency - $sram_tap_lead}]
  set_clock_latency -max [expr {$tap + $sram_derate_spread}] $pin
  set_clock_latency -min [expr {$tap - $sram_derate_spread}] $pin
}
puts [format "sram_clocks: %d PD_AON register clock pins at %.2f ns, %d SRAM clock pins %.2f ns ahead of their domain" \
  [llength $aon_clock_pins] -$aon_clock_lead [llength $sram_clock_pins] $sram_tap_lead]
