# ==============================================================
# synth.sdc   Synthesis of the ECO 1 RTL: func mode, new paths early
# ==============================================================
# The ECO places its new cells in the room that the release layout
# leaves free among its locked cells, where wires run longer than the
# synthesis's estimate of a fresh placement assumes (ECO run record,
# runs E5 to E14: 1.0 to 1.5 ns of wire and buffers on the latest new
# paths). Paths into and out of the registers that ECO 1 adds or
# rebuilds are therefore synthesized 1.5 ns inside the clock. Only the
# cones of registers whose next state changes reach the layout, so the
# margin changes nothing that the release keeps; timing is judged
# against the func constraints alone.

# Make runs this file from a folder of the build that also holds copies
# of the func constraints (tools/eco.mk, eco-synth).
source [file join [file dirname [info script]] medano_xcd.func.sdc]

set eco_margin_ns 1.5
set eco_rq u_core/u_requant
set eco_registers [get_cells [list \
  $eco_rq/lv_level* $eco_rq/room_* $eco_rq/charge_* $eco_rq/level6* $eco_rq/level7* \
  $eco_rq/pick_* $eco_rq/member_* $eco_rq/right_a* $eco_rq/fresh_* $eco_rq/cost_* \
  $eco_rq/ring_we* $eco_rq/ring_luma* $eco_rq/qp_last* \
  $eco_rq/g_lane*u_lane/dequantized* $eco_rq/g_lane*u_lane/cost_* $eco_rq/g_lane*u_lane/mag4* \
  $eco_rq/g_lane*u_lane/level* \
  $eco_rq/u_intra_pred/c_room* $eco_rq/u_intra_pred/rec_room* $eco_rq/u_intra_pred/dc_level* \
  $eco_rq/u_intra_pred/deq_value* $eco_rq/u_intra_pred/dcq_cost_*]]

set_max_delay [expr {6.17 - $eco_margin_ns}] -to $eco_registers
set_max_delay [expr {6.17 - $eco_margin_ns}] -from $eco_registers
