// ==============================================================
// xcd_core_ctrl.sv   Picture sequencing, slices, status and counters
// ==============================================================

module xcd_core_ctrl
  import xcd_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  cfg_t    cfg,
  input  logic    drain_req,
  input  pic_t    pic,
  input  logic    pic_valid,
  output logic    pic_ready,
  input  logic    pic_end,
  input  logic    stream_error,
  output slice_t  slice,
  output logic    sl_bin_valid,
  input  logic    sl_bin_ready,
  output logic    sl_cabac_valid,
  input  logic    sl_cabac_ready,
  output logic    sl_nal_valid,
  input  logic    sl_nal_ready,
  input  logic    mb_retired,
  input  logic    nal_idle,
  input  logic    nal_pic_done,
  output status_t status,
  output logic    idle
);

  assign pic_ready = '0;
  assign slice = '0;
  assign sl_bin_valid = '0;
  assign sl_cabac_valid = '0;
  assign sl_nal_valid = '0;
  assign status = '0;
  assign idle = '0;

endmodule
