# ==============================================================
# sram_clocks.tcl   Early tap of the SRAM clock pins
# ==============================================================

# The SRAMs will be clocked from an early tap of the tree, 0.8 ns ahead
# of the registers, because a read takes 5.0 to 5.4 ns at the slow
# corner. Before the tree exists their clock pins get that latency, so
# that repair and reports see the paths the tree will give.
set sram_tap_latency -0.8
set sram_clock_pins  [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
set_clock_latency $sram_tap_latency $sram_clock_pins
puts "sram_clocks: [llength $sram_clock_pins] SRAM clock pins at $sram_tap_latency ns"
