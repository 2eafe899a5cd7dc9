# ==============================================================
# medano_xcd.common.sdc   Constraints shared by every mode
# ==============================================================

# --------------------------------------------------------------
# Electrical
# --------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ahb_readyout ahb_resp ahb_rdata[*] ahb_irq}]
set_max_fanout 8 [current_design]

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# --------------------------------------------------------------
set crossing_bound 6.0

# The clocks are asynchronous and every crossing passes a two-stage
# synchronizer or a toggle with held data, so the data path is bounded
# instead of timed against either period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Hold has no meaning between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# --------------------------------------------------------------
# Power handshake
# --------------------------------------------------------------
# pwr_req comes from the chip's power controller on its own clock and
# enters a two-stage synchronizer, so only its wire delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports pwr_req]

# No hold check on the asynchronous request; the bound above stays.
set_false_path -hold -from [get_ports pwr_req]

# pwr_ack is sampled by the power controller through its own
# synchronizer, so only its delay from the sequencer flop is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports pwr_ack]

# No hold check on the asynchronous acknowledge; the bound above stays.
set_false_path -hold -to [get_ports pwr_ack]
