// ==============================================================
// xcd_mb_parser.sv   Table-driven macroblock syntax decoder
// ==============================================================

module xcd_mb_parser
  import xcd_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  pic_t            pic,
  input  logic [31:0]     bits_window,
  input  logic [5:0]      bits_avail,
  output logic            bits_take,
  output logic [5:0]      bits_count,
  input  logic            slice_go,
  output logic            slice_done,
  input  logic [6:0]      slice_mb_y,
  input  logic [4:0]      slice_qscale_code,
  output logic [2:0]      vlc_en,
  output logic [2:0][7:0] vlc_addr,
  input  logic [2:0][15:0] vlc_rdata,
  output logic            mb_valid,
  input  logic            mb_ready,
  output mb_t             mb,
  output logic            mbq_valid,
  input  logic            mbq_ready,
  output mbinfo_t         mbq,
  output logic            coef_valid,
  input  logic            coef_ready,
  output coef_t           coef
);

  assign bits_take = '0;
  assign bits_count = '0;
  assign slice_done = '0;
  assign vlc_en = '0;
  assign vlc_addr = '0;
  assign mb_valid = '0;
  assign mb = '0;
  assign mbq_valid = '0;
  assign mbq = '0;
  assign coef_valid = '0;
  assign coef = '0;

endmodule
