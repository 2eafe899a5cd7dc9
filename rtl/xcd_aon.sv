// ==============================================================
// xcd_aon.sv   Always-on domain: registers, sequencer, tables
// ==============================================================

module xcd_aon
  import xcd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    fabric_clk,
  input  logic                    core_rst_n,
  input  logic                    fabric_rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out_aon,

  // AHB-Lite slave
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

  // Power handshake
  input  logic                    pwr_req,
  output logic                    pwr_ack,

  // Into the switched domain
  output logic                    sw_clk,
  output logic                    sw_rst_n,
  output logic                    sw_port_en,
  output logic                    sw_drain_req,
  output cfg_t                    sw_cfg,
  output logic [TABLES-1:0][31:0] sw_tbl_rdata,

  // Out of the switched domain, before the clamps
  input  logic                    core_si_ready,
  input  logic                    core_so_valid,
  input  logic [31:0]             core_so_data,
  input  logic [1:0]              core_so_chan,
  input  logic                    core_so_last,
  input  logic [3:0]              core_so_keep,
  input  status_t                 core_status,
  input  logic                    core_idle,
  input  logic [TABLES-1:0]       core_tbl_en,
  input  logic [TABLES-1:0][7:0]  core_tbl_addr,
  input  logic                    core_qin_we,
  input  logic [15:0]             core_qin_wdata,
  input  logic [15:0]             core_scan_out,

  // Clamped pins
  output logic                    si_ready,
  output logic                    so_valid,
  output logic [31:0]             so_data,
  output logic [1:0]              so_chan,
  output logic                    so_last,
  output logic [3:0]              so_keep,
  output logic [15:0]             scan_out_sw
);

  logic                   iso_en;
  logic                   seq_iso_en;
  logic                   sw_clk_en;
  logic                   seq_sw_rst_n;
  logic                   core_rst_sync_n;
  logic                   fabric_rst_sync_n;

  status_t                iso_status;
  logic                   iso_idle;
  logic [TABLES-1:0]      iso_tbl_en;
  logic [TABLES-1:0][7:0] iso_tbl_addr;
  logic                   iso_qin_we;
  logic [15:0]            iso_qin_wdata;

  logic [15:0]            pd_timeout;
  logic                   pd_abort;
  logic [2:0]             pd_state;

  // Crossings between fabric_clk and core_clk
  logic                   fabric_live;
  logic                   core_live;
  logic                   link_act;
  logic                   cfg_toggle;
  cfg_t                   cfg_hold;
  logic [15:0]            timeout_hold;
  logic                   cfg_ack;
  logic                   win_toggle;
  logic [2:0]             win_table;
  logic [7:0]             win_index;
  logic                   win_write;
  logic [31:0]            win_wdata;
  logic                   win_ack;
  logic [31:0]            win_rdata;
  logic                   rep_toggle;
  logic                   rep_ack;
  logic                   rep_busy;
  logic [1:0]             rep_chan;
  logic [2:0]             rep_state;
  logic                   rep_abort;
  logic                   rep_fresh;
  logic [31:0]            rep_mb_count;
  logic [15:0]            rep_pic_count;
  logic [15:0]            rep_error_count;

  // --------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------
  xcd_reset_sync u_core_rst_sync (
    .clk(core_clk), .rst_n(core_rst_n), .scan_mode(scan_mode), .rst_sync_n(core_rst_sync_n));

  xcd_reset_sync u_fabric_rst_sync (
    .clk(fabric_clk), .rst_n(fabric_rst_n), .scan_mode(scan_mode), .rst_sync_n(fabric_rst_sync_n));

  // PD_SW reset from the sequencer, port reset in scan mode
  sg13g2_mux2_1 u_sw_rst_mux (.A0(seq_sw_rst_n), .A1(core_rst_n), .S(scan_mode), .X(sw_rst_n));

  // --------------------------------------------------------------
  // PD_SW clock gate
  // --------------------------------------------------------------
  xcd_clock_gate u_sw_clock_gate (
    .clk(core_clk), .enable(sw_clk_en), .test_enable(scan_mode), .gated_clk(sw_clk));

  // --------------------------------------------------------------
  // Clamps
  // --------------------------------------------------------------
  // Held open in scan mode so that PD_SW chains shift out
  assign iso_en = seq_iso_en & ~scan_mode;

  xcd_clamp #(.WIDTH(1))  u_iso_si_ready (.iso_en(iso_en), .din(core_si_ready), .dout(si_ready));
  xcd_clamp #(.WIDTH(1))  u_iso_so_valid (.iso_en(iso_en), .din(core_so_valid), .dout(so_valid));
  xcd_clamp #(.WIDTH(32)) u_iso_so_data  (.iso_en(iso_en), .din(core_so_data),  .dout(so_data));
  xcd_clamp #(.WIDTH(2))  u_iso_so_chan  (.iso_en(iso_en), .din(core_so_chan),  .dout(so_chan));
  xcd_clamp #(.WIDTH(1))  u_iso_so_last  (.iso_en(iso_en), .din(core_so_last),  .dout(so_last));
  xcd_clamp #(.WIDTH(4))  u_iso_so_keep  (.iso_en(iso_en), .din(core_so_keep),  .dout(so_keep));

  xcd_clamp #(.WIDTH($bits(status_t))) u_iso_status (
    .iso_en(iso_en), .din(core_status), .dout(iso_status));

  // Idle reads as 1 while clamped, so a drain never waits on a dead domain
  xcd_clamp #(.WIDTH(1), .CLAMP_HI(1'b1)) u_iso_idle (.iso_en(iso_en), .din(core_idle), .dout(iso_idle));

  xcd_clamp #(.WIDTH(TABLES))   u_iso_tbl_en   (.iso_en(iso_en), .din(core_tbl_en),    .dout(iso_tbl_en));
  xcd_clamp #(.WIDTH(TABLES*8)) u_iso_tbl_addr (.iso_en(iso_en), .din(core_tbl_addr),  .dout(iso_tbl_addr));
  xcd_clamp #(.WIDTH(1))        u_iso_qin_we   (.iso_en(iso_en), .din(core_qin_we),    .dout(iso_qin_we));
  xcd_clamp #(.WIDTH(16))       u_iso_qin_data (.iso_en(iso_en), .din(core_qin_wdata), .dout(iso_qin_wdata));
  xcd_clamp #(.WIDTH(16))       u_iso_scan_out (.iso_en(iso_en), .din(core_scan_out),  .dout(scan_out_sw));

  // --------------------------------------------------------------
  // Power sequencer
  // --------------------------------------------------------------
  xcd_power_seq u_power_seq (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack),
    .timeout      (pd_timeout),
    .core_idle    (iso_idle),
    .iso_en       (seq_iso_en),
    .sw_clk_en    (sw_clk_en),
    .sw_rst_n     (seq_sw_rst_n),
    .sw_port_en   (sw_port_en),
    .drain_req    (sw_drain_req),
    .abort        (pd_abort),
    .state        (pd_state)
  );

  // --------------------------------------------------------------
  // Register file, fabric end
  // --------------------------------------------------------------
  xcd_regfile u_regfile (
    .fabric_clk      (fabric_clk),
    .bus_rst_n       (fabric_rst_n),
    .fabric_rst_n    (fabric_rst_sync_n),
    .core_rst_n      (core_rst_sync_n),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_burst       (ahb_burst),
    .ahb_prot        (ahb_prot),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_rdata       (ahb_rdata),
    .ahb_irq         (ahb_irq),
    .fabric_live     (fabric_live),
    .core_live       (core_live),
    .cfg_toggle      (cfg_toggle),
    .cfg_hold        (cfg_hold),
    .timeout_hold    (timeout_hold),
    .cfg_ack         (cfg_ack),
    .win_toggle      (win_toggle),
    .win_table       (win_table),
    .win_index       (win_index),
    .win_write       (win_write),
    .win_wdata       (win_wdata),
    .win_ack         (win_ack),
    .win_rdata       (win_rdata),
    .rep_toggle      (rep_toggle),
    .rep_ack         (rep_ack),
    .rep_busy        (rep_busy),
    .rep_chan        (rep_chan),
    .rep_state       (rep_state),
    .rep_abort       (rep_abort),
    .rep_fresh       (rep_fresh),
    .rep_mb_count    (rep_mb_count),
    .rep_pic_count   (rep_pic_count),
    .rep_error_count (rep_error_count)
  );

  // --------------------------------------------------------------
  // Core end of the crossings
  // --------------------------------------------------------------
  xcd_cross_core u_cross_core (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .fabric_live     (fabric_live),
    .core_live       (core_live),
    .link_act        (link_act),
    .cfg_toggle      (cfg_toggle),
    .cfg_hold        (cfg_hold),
    .timeout_hold    (timeout_hold),
    .cfg_ack         (cfg_ack),
    .cfg             (sw_cfg),
    .timeout         (pd_timeout),
    .status          (iso_status),
    .port_en         (sw_port_en),
    .pd_state        (pd_state),
    .pd_abort        (pd_abort),
    .rep_toggle      (rep_toggle),
    .rep_ack         (rep_ack),
    .rep_busy        (rep_busy),
    .rep_chan        (rep_chan),
    .rep_state       (rep_state),
    .rep_abort       (rep_abort),
    .rep_fresh       (rep_fresh),
    .rep_mb_count    (rep_mb_count),
    .rep_pic_count   (rep_pic_count),
    .rep_error_count (rep_error_count)
  );

  // --------------------------------------------------------------
  // Table port
  // --------------------------------------------------------------
  xcd_table_port u_table_port (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .link_act   (link_act),
    .win_toggle (win_toggle),
    .win_table  (win_table),
    .win_index  (win_index),
    .win_write  (win_write),
    .win_wdata  (win_wdata),
    .win_ack    (win_ack),
    .win_rdata  (win_rdata),
    .tbl_en     (iso_tbl_en),
    .tbl_addr   (iso_tbl_addr),
    .qin_we     (iso_qin_we),
    .qin_wdata  (iso_qin_wdata),
    .tbl_rdata  (sw_tbl_rdata)
  );

  // Scan chains of PD_AON are stitched after placement
  assign scan_out_aon = 4'd0;

endmodule
