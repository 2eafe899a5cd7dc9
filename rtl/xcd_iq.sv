// ==============================================================
// xcd_iq.sv   MPEG-2 inverse quantizer
// ==============================================================

module xcd_iq
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  pic_t        pic,
  input  logic        mbq_valid,
  output logic        mbq_ready,
  input  mbinfo_t     mbq,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  coef_t       coef,
  output logic        qin_en,
  output logic [7:0]  qin_addr,
  input  logic [15:0] qin_rdata,
  output logic        dq_valid,
  input  logic        dq_ready,
  output dqrow_t      dq,
  output mbinfo_t     dq_info
);

  assign mbq_ready = '0;
  assign coef_ready = '0;
  assign qin_en = '0;
  assign qin_addr = '0;
  assign dq_valid = '0;
  assign dq = '0;
  assign dq_info = '0;

endmodule
