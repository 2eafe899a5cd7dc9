// ==============================================================
// xcd_regfile.sv   AHB-Lite registers, crossings and table windows
// ==============================================================

module xcd_regfile
  import xcd_pkg::*;
(
  input  logic                    fabric_clk,
  input  logic                    fabric_rst_n,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ahb_sel,
  input  logic [15:0]             ahb_addr,
  input  logic [1:0]              ahb_trans,
  input  logic                    ahb_write,
  input  logic [2:0]              ahb_size,
  input  logic [2:0]              ahb_burst,
  input  logic [3:0]              ahb_prot,
  input  logic [31:0]             ahb_wdata,
  input  logic                    ahb_ready,
  output logic                    ahb_readyout,
  output logic                    ahb_resp,
  output logic [31:0]             ahb_rdata,
  output logic                    ahb_irq,
  output cfg_t                    cfg,
  input  status_t                 status,
  output logic [15:0]             pd_timeout,
  input  logic                    pd_abort,
  input  logic [2:0]              pd_state,
  input  logic [TABLES-1:0]       tbl_en,
  input  logic [TABLES-1:0][7:0]  tbl_addr,
  input  logic                    qin_we,
  input  logic [15:0]             qin_wdata,
  output logic [TABLES-1:0][31:0] tbl_rdata
);

  assign ahb_readyout = 1'b1;
  assign ahb_resp     = 1'b0;
  assign ahb_rdata    = '0;
  assign ahb_irq      = 1'b0;
  assign cfg          = '0;
  assign pd_timeout   = '0;
  assign tbl_rdata    = '0;

endmodule
