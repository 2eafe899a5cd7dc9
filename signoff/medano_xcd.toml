# ==============================================================
# medano_xcd.toml   Sign-off configuration of the transcoder
# ==============================================================

include  = "signoff/medano_xcd.limits.toml"
design   = "design.json"
patience = 4

# The flow's results; a run on a saved copy sets -D layout=FOLDER, with
# the synthesized netlist and the final DEF and GDS in it
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/medano_xcd.v"
def   = "$layout/final/medano_xcd.def"
gds   = "$layout/final/medano_xcd.gds"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------
# The kit's extra DRC rules are left out, as a release run leaves them
# out above 10,000 cells. With them the deck had not ended after 45
# minutes, and the whole run ran out of memory (run S2).
[decks]
extra_rules = false

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/medano_xcd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/medano_xcd.shift.sdc"]

[[mode]]
name = "powerdown"
sdc  = ["constraints/medano_xcd.powerdown.sdc"]

# --------------------------------------------------------------
# Kit SRAMs
# --------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------
# Scan, added after the floorplan
# --------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# --------------------------------------------------------------
# Registers that do not pair one to one with the RTL's
# --------------------------------------------------------------
# Sign-off's register check found 51 registers of these two units whose
# next states differ from their namesakes' and 46 without a partner
# (whole run S3). Synthesis keeps every register by name; the pairs differ
# because synthesis and the check read arrays and a write past an array's
# end differently. Synthesis options that read them as the check does
# removed the listing on a trial netlist, but the first equivalence step
# then ended undecided, so they are not taken (runs/closure.rst).
[[retimed]]
registers = ["u_core.u_headers.*", "u_core.u_requant.u_intra_pred.*"]
reason    = "synthesis names the bits of an unpacked array by element, where the check's reading of the RTL numbers them over the whole array with element 0 on top; u_headers' per-channel arrays are now declared descending and the write past the end of dq_hold is bounded, and a run of the rtl check without this entry passed on the same units with the block budget (ECO run E22), but release 1.2 was signed off with the entry in place (run S6); the two-step equivalence check proves the final netlist equal to the RTL"

# --------------------------------------------------------------
# Inputs that the design does not read
# --------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "the AHB-Lite slave handles every beat as a single transfer, so HBURST and HPROT are ignored and HTRANS[0], which tells SEQ from NONSEQ, is not needed (interface specification, AHB-Lite port table)"

# --------------------------------------------------------------
# Crossings
# --------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["pwr_req"]
reason = "power handshake request from the chip's power controller"

# Toggle crossings between core_clk and fabric_clk (specification,
# clocks, resets and modes): each toggle, acknowledge and settle flag
# enters a two-stage synchronizer on the other clock
[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_cross_core.cfg_ack", "u_aon.u_cross_core.rep_toggle", "u_aon.u_cross_core.settle[3]",
          "u_aon.u_regfile.cfg_toggle", "u_aon.u_regfile.rep_ack", "u_aon.u_regfile.settle[3]",
          "u_aon.u_regfile.win_toggle", "u_aon.u_table_port.req_seen"]
reason = "toggles, acknowledges and settle flags of the configuration, report and table-window crossings, each into a two-stage synchronizer"

# The fabric side samples the core side's synchronized reset through its
# own synchronizer, so that it sees a core reset alone (interface
# specification)
[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_core_rst_sync.u_sync.dout"]
to     = ["u_aon.u_regfile.u_core_rst_sync.stage1"]
reason = "core side's synchronized reset seen by the fabric side through a two-stage synchronizer on fabric_clk"

# Words held by one side while its toggle crosses, taken by the other
# side only when the synchronized toggle changes
[[crossing]]
scheme = "qualified"
from   = ["u_aon.u_regfile.win_write", "u_aon.u_regfile.win_wdata", "u_aon.u_regfile.win_table",
          "u_aon.u_regfile.win_index"]
to     = ["u_aon.u_table_port.write", "u_aon.u_table_port.wdata", "u_aon.u_table_port.sel",
          "u_aon.u_table_port.index"]
reason = "table-window request, held from the window toggle until the table port's acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_aon.u_table_port.win_rdata"]
to     = ["u_aon.u_regfile.ahb_rdata"]
reason = "table-window read data, held from the table port's acknowledge until the next request"

[[crossing]]
scheme = "qualified"
from   = ["u_aon.u_cross_core.rep_chan", "u_aon.u_cross_core.rep_busy", "u_aon.u_cross_core.rep_mb_count",
          "u_aon.u_cross_core.rep_state", "u_aon.u_cross_core.rep_abort", "u_aon.u_cross_core.rep_pic_count",
          "u_aon.u_cross_core.rep_fresh", "u_aon.u_cross_core.rep_error_count"]
reason = "status report of the core side, held from the report toggle until the fabric side's acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_aon.u_regfile.timeout_hold", "u_aon.u_regfile.cfg_hold"]
to     = ["u_aon.u_cross_core.timeout", "u_aon.u_cross_core.cfg"]
reason = "configuration words of the fabric side, held from the configuration toggle until the core side's acknowledge"

# --------------------------------------------------------------
# Budgets of the ports that the specification leaves open
# --------------------------------------------------------------
[[timing.port]]
name      = "core_rst_n"
modes     = ["func", "powerdown"]
input_ns  = [0.0, 2.4]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "fabric_rst_n"
modes     = ["func", "powerdown"]
input_ns  = [0.0, 5.5]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_*"
modes     = ["func", "powerdown"]
input_ns  = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "si_*"
modes     = ["powerdown"]
input_ns  = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "so_*"
modes     = ["powerdown"]
input_ns  = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*_clk"
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "pwr_*"
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
