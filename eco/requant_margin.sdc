# ==============================================================
# requant_margin.sdc   Requantizer alone, ECO 1 paths held early
# ==============================================================

create_clock -name core_clk -period 6.17 [get_ports clk]
set_clock_uncertainty -setup 0.18 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# Registers that ECO 1 adds or feeds anew are held 0.5 ns inside the
# clock, so that the estimate shows the margin that they keep
set_max_delay 5.67 -to [get_cells {lv_level* room_a* room_b* room_low* charge_* level6* level7* pick_* member_* right_a* fresh_* cost_* ring_we* ring_luma* qp_last* g_lane*u_lane/cost* g_lane*u_lane/dequantized* g_lane*u_lane/mag4* g_lane*u_lane/level* u_intra_pred/c_room* u_intra_pred/dc_level* u_intra_pred/rec_room* u_intra_pred/deq_value*}]
