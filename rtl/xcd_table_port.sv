// ==============================================================
// xcd_table_port.sv   Table SRAMs, PD_SW reads and AHB windows
// ==============================================================

module xcd_table_port
  import xcd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    link_act,

  // Window request from the fabric side, held until acknowledged
  input  logic                    win_toggle,
  input  logic [2:0]              win_table,
  input  logic [7:0]              win_index,
  input  logic                    win_write,
  input  logic [31:0]             win_wdata,
  output logic                    win_ack,
  output logic [31:0]             win_rdata,

  // PD_SW requests, after the clamps
  input  logic [TABLES-1:0]       tbl_en,
  input  logic [TABLES-1:0][7:0]  tbl_addr,
  input  logic                    qin_we,
  input  logic [15:0]             qin_wdata,
  output logic [TABLES-1:0][31:0] tbl_rdata
);

  logic              req_toggle;
  logic              pending;
  logic              issued;
  logic              capture;
  logic              req_seen;
  logic [TABLES-1:0] sel;
  logic [7:0]        index;
  logic              write;
  logic [31:0]       wdata;
  logic [TABLES-1:0] grant;

  logic [TABLES-1:0]       mem_en;
  logic [TABLES-1:0]       mem_we;
  logic [TABLES-1:0][7:0]  mem_addr;
  logic [TABLES-1:0][31:0] mem_wdata;
  logic [TABLES-1:0][31:0] mem_rdata;
  logic [15:0]             rd_vlc_mb;
  logic [15:0]             rd_vlc_coef0;
  logic [15:0]             rd_vlc_coef1;
  logic [31:0]             rd_ctx_init_i;
  logic [31:0]             rd_ctx_init_pb;
  logic [15:0]             rd_qmat_in;
  logic [31:0]             rd_qmat_out;
  logic [31:0]             picked;

  xcd_toggle_sync u_req_sync (.clk(clk), .rst_n(rst_n), .din(win_toggle), .dout(req_toggle));

  assign win_ack = req_seen;

  // --------------------------------------------------------------
  // Window request
  // --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending  <= 1'b0;
      issued   <= 1'b0;
      capture  <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      issued  <= |grant;
      capture <= issued;

      // A fabric reset abandons a request still waiting for its table, so
      // that the first access after the reset is never answered with it
      if ((|grant) || !link_act) begin
        pending <= 1'b0;
      end
      if (capture) begin
        req_seen <= ~req_seen;
      end else if (!pending && !issued) begin
        if (!link_act) begin
          req_seen <= req_toggle;
        end else if (req_toggle != req_seen) begin
          pending <= 1'b1;
        end
      end
    end
  end

  // Request fields, stable on the fabric side for as long as the toggle differs
  always_ff @(posedge clk) begin
    if (link_act && !pending && !issued && !capture && (req_toggle != req_seen)) begin
      for (int t = 0; t < TABLES; t++) begin
        sel[t] <= (win_table == 3'(t));
      end
      index <= win_index;
      write <= win_write;
      wdata <= win_wdata;
    end
  end

  // Read capture, two cycles after the access
  always_comb begin
    picked = '0;
    for (int t = 0; t < TABLES; t++) begin
      picked = picked | (mem_rdata[t] & {32{sel[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (capture && !write) begin
      win_rdata <= picked;
    end
  end

  // --------------------------------------------------------------
  // Arbitration, PD_SW first
  // --------------------------------------------------------------
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      grant[t]     = pending & sel[t] & ~tbl_en[t];
      mem_en[t]    = tbl_en[t] | grant[t];
      mem_we[t]    = tbl_en[t] ? 1'b0 : write;
      mem_addr[t]  = tbl_en[t] ? tbl_addr[t] : index;
      mem_wdata[t] = wdata;
    end
    mem_we[TBL_QMAT_IN]    = tbl_en[TBL_QMAT_IN] ? qin_we : write;
    mem_wdata[TBL_QMAT_IN] = tbl_en[TBL_QMAT_IN] ? {16'd0, qin_wdata} : wdata;
  end

  // --------------------------------------------------------------
  // Table SRAMs
  // --------------------------------------------------------------
  xcd_sram_1p #(.BITS(16)) u_tbl_vlc_mb (
    .clk(clk), .en(mem_en[TBL_VLC_MB]), .we(mem_we[TBL_VLC_MB]), .addr(mem_addr[TBL_VLC_MB]),
    .wdata(mem_wdata[TBL_VLC_MB][15:0]), .rdata(rd_vlc_mb));

  xcd_sram_1p #(.BITS(16)) u_tbl_vlc_coef0 (
    .clk(clk), .en(mem_en[TBL_VLC_COEF0]), .we(mem_we[TBL_VLC_COEF0]), .addr(mem_addr[TBL_VLC_COEF0]),
    .wdata(mem_wdata[TBL_VLC_COEF0][15:0]), .rdata(rd_vlc_coef0));

  xcd_sram_1p #(.BITS(16)) u_tbl_vlc_coef1 (
    .clk(clk), .en(mem_en[TBL_VLC_COEF1]), .we(mem_we[TBL_VLC_COEF1]), .addr(mem_addr[TBL_VLC_COEF1]),
    .wdata(mem_wdata[TBL_VLC_COEF1][15:0]), .rdata(rd_vlc_coef1));

  xcd_sram_1p #(.BITS(32)) u_tbl_ctx_init_i (
    .clk(clk), .en(mem_en[TBL_CTX_INIT_I]), .we(mem_we[TBL_CTX_INIT_I]), .addr(mem_addr[TBL_CTX_INIT_I]),
    .wdata(mem_wdata[TBL_CTX_INIT_I]), .rdata(rd_ctx_init_i));

  xcd_sram_1p #(.BITS(32)) u_tbl_ctx_init_pb (
    .clk(clk), .en(mem_en[TBL_CTX_INIT_PB]), .we(mem_we[TBL_CTX_INIT_PB]), .addr(mem_addr[TBL_CTX_INIT_PB]),
    .wdata(mem_wdata[TBL_CTX_INIT_PB]), .rdata(rd_ctx_init_pb));

  xcd_sram_1p #(.BITS(16)) u_tbl_qmat_in (
    .clk(clk), .en(mem_en[TBL_QMAT_IN]), .we(mem_we[TBL_QMAT_IN]), .addr(mem_addr[TBL_QMAT_IN]),
    .wdata(mem_wdata[TBL_QMAT_IN][15:0]), .rdata(rd_qmat_in));

  xcd_sram_1p #(.BITS(32)) u_tbl_qmat_out (
    .clk(clk), .en(mem_en[TBL_QMAT_OUT]), .we(mem_we[TBL_QMAT_OUT]), .addr(mem_addr[TBL_QMAT_OUT]),
    .wdata(mem_wdata[TBL_QMAT_OUT]), .rdata(rd_qmat_out));

  // 16-bit tables read zero above bit 15
  always_comb begin
    mem_rdata[TBL_VLC_MB]      = {16'd0, rd_vlc_mb};
    mem_rdata[TBL_VLC_COEF0]   = {16'd0, rd_vlc_coef0};
    mem_rdata[TBL_VLC_COEF1]   = {16'd0, rd_vlc_coef1};
    mem_rdata[TBL_CTX_INIT_I]  = rd_ctx_init_i;
    mem_rdata[TBL_CTX_INIT_PB] = rd_ctx_init_pb;
    mem_rdata[TBL_QMAT_IN]     = {16'd0, rd_qmat_in};
    mem_rdata[TBL_QMAT_OUT]    = rd_qmat_out;
  end

  assign tbl_rdata = mem_rdata;

endmodule
