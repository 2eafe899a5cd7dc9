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
