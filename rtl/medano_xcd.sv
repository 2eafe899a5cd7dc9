// ==============================================================
// medano_xcd.sv   MPEG-2 to H.264 entropy transcoder, top level
// ==============================================================

module medano_xcd (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  // Stream input
  input  logic        si_valid,
  output logic        si_ready,
  input  logic [31:0] si_data,
  input  logic [1:0]  si_chan,
  input  logic        si_last,
  input  logic [3:0]  si_keep,

  // Stream output
  output logic        so_valid,
  input  logic        so_ready,
  output logic [31:0] so_data,
  output logic [1:0]  so_chan,
  output logic        so_last,
  output logic [3:0]  so_keep,

  // AHB-Lite slave
  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  output logic        ahb_irq,

  // Power handshake
  input  logic        pwr_req,
  output logic        pwr_ack,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  import xcd_pkg::*;

  // Boundary of the switched domain
  logic                   sw_clk;
  logic                   sw_rst_n;
  logic                   sw_port_en;
  logic                   sw_drain_req;
  cfg_t                   sw_cfg;
  logic [TABLES-1:0][31:0] sw_tbl_rdata;

  logic                   core_si_ready;
  logic                   core_so_valid;
  logic [31:0]            core_so_data;
  logic [1:0]             core_so_chan;
  logic                   core_so_last;
  logic [3:0]             core_so_keep;
  status_t                core_status;
  logic                   core_idle;
  logic [TABLES-1:0]      core_tbl_en;
  logic [TABLES-1:0][7:0] core_tbl_addr;
  logic                   core_qin_we;
  logic [15:0]            core_qin_wdata;
  logic [15:0]            core_scan_out;

  // Always-on domain
  xcd_aon u_aon (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out_aon   (scan_out[19:16]),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_burst      (ahb_burst),
    .ahb_prot       (ahb_prot),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .ahb_irq        (ahb_irq),
    .pwr_req        (pwr_req),
    .pwr_ack        (pwr_ack),
    .sw_clk         (sw_clk),
    .sw_rst_n       (sw_rst_n),
    .sw_port_en     (sw_port_en),
    .sw_drain_req   (sw_drain_req),
    .sw_cfg         (sw_cfg),
    .sw_tbl_rdata   (sw_tbl_rdata),
    .core_si_ready  (core_si_ready),
    .core_so_valid  (core_so_valid),
    .core_so_data   (core_so_data),
    .core_so_chan   (core_so_chan),
    .core_so_last   (core_so_last),
    .core_so_keep   (core_so_keep),
    .core_status    (core_status),
    .core_idle      (core_idle),
    .core_tbl_en    (core_tbl_en),
    .core_tbl_addr  (core_tbl_addr),
    .core_qin_we    (core_qin_we),
    .core_qin_wdata (core_qin_wdata),
    .core_scan_out  (core_scan_out),
    .si_ready       (si_ready),
    .so_valid       (so_valid),
    .so_data        (so_data),
    .so_chan        (so_chan),
    .so_last        (so_last),
    .so_keep        (so_keep),
    .scan_out_sw    (scan_out[15:0])
  );

  // Switched domain
  xcd_core u_core (
    .clk        (sw_clk),
    .rst_n      (sw_rst_n),
    .scan_mode  (scan_mode),
    .port_en    (sw_port_en),
    .drain_req  (sw_drain_req),
    .cfg        (sw_cfg),
    .si_valid   (si_valid),
    .si_ready   (core_si_ready),
    .si_data    (si_data),
    .si_chan    (si_chan),
    .si_last    (si_last),
    .si_keep    (si_keep),
    .so_valid   (core_so_valid),
    .so_ready   (so_ready),
    .so_data    (core_so_data),
    .so_chan    (core_so_chan),
    .so_last    (core_so_last),
    .so_keep    (core_so_keep),
    .status     (core_status),
    .idle       (core_idle),
    .tbl_en     (core_tbl_en),
    .tbl_addr   (core_tbl_addr),
    .qin_we     (core_qin_we),
    .qin_wdata  (core_qin_wdata),
    .tbl_rdata  (sw_tbl_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:0]),
    .scan_out   (core_scan_out)
  );

endmodule
