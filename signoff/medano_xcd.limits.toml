# ==============================================================
# medano_xcd.limits.toml   Sign-off limits of the transcoder
# ==============================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 210000            # planned size 105,000 cells; ceiling at twice that

# --------------------------------------------------------------
# Power integrity
# --------------------------------------------------------------
# The specification allows 2 % static drop per rail at 1.25 times
# the peak load. Static drop is linear in current, so the drop at
# the workload's own load may be 2 / 1.25 = 1.6 %.
[limits]
ir_drop_pct = 1.6

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------
[timing]
max_delay_ns = 6.0        # crossings and the power handshake

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "powerdown"]
period_ns      = 6.17     # 162 MHz, six times 27 MHz
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func", "powerdown"]
period_ns      = 10.0     # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0     # 25 MHz scan shift on both clock ports
uncertainty_ns = [0.05, 0.3]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------
# Stream links to the adjacent demultiplexer, on core_clk
[[timing.port]]
name      = "si_*"
modes     = ["func"]
input_ns  = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "so_*"
modes     = ["func"]
input_ns  = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

# AHB-Lite from the bridge across the die, on fabric_clk
[[timing.port]]
name      = "ahb_*"
modes     = ["func", "powerdown"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# --------------------------------------------------------------
# Throughput
# --------------------------------------------------------------
# Three 1080i30 channels are 3 x 8160 x 30 macroblocks a second,
# which leaves 162e6 / 734400 = 220.6 core cycles per macroblock.
[[goal]]
figure = "bench_mb_cycles"
max    = 220

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
# Fixed at RTL freeze: the 3:2 box of 3600 by 2400 um whose L (the box
# less the demultiplexer's upper-right 40 % by 50 %) places the
# synthesized cells at 62 % utilization.
[[goal]]
figure = "die_area_um2"
max    = 8640000
