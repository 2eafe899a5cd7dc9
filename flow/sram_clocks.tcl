# ==============================================================
# sram_clocks.tcl   Clock arrivals of the tree before it is built
# ==============================================================
# Until the tree stands, clocks are ideal and these latencies stand for
# what the tree will give. The tree balances the PD_AON registers of
# core_clk against the PD_SW registers (aon_clock_hold, cts_prepare.tcl),
# so every register keeps 0 here.
#
# Each SRAM is clocked from an early tap 0.8 ns ahead of its registers,
# because a read takes 5.0 to 5.4 ns at the slow corner. Its branch
# leaves the tree near the root, so the registers that it talks to share
# little of its path, and the 5% derates on the branch and on the
# registers' tree (about 2 and 3 ns) are not given back: the late
# arrival, which launches the read data, is taken 0.2 ns after the tap
# and the early one, which captures the address and write data, 0.2 ns
# before it. With the SRAM pins alone 0.8 ns early, the placed estimates
# of R16 read the address paths into the table SRAMs 0.7 to 1.4 ns better
# than its routed layout.
set sram_tap_lead        0.8
set sram_derate_spread   0.2

# SRAM taps
set sram_clock_pins [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
foreach pin $sram_clock_pins {
  set tap [expr {-$sram_tap_lead}]
  set_clock_latency -max [expr {$tap + $sram_derate_spread}] $pin
  set_clock_latency -min [expr {$tap - $sram_derate_spread}] $pin
}
puts [format "sram_clocks: %d SRAM clock pins %.2f ns ahead of the registers" [llength $sram_clock_pins] $sram_tap_lead]
