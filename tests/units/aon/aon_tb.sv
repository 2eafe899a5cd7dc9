// ==============================================================
// aon_tb.sv   Unit bench of the always-on domain
// ==============================================================

`timescale 1ns/1ps

module aon_tb;
  import xcd_pkg::*;

  // --------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_clk_run = 1'b1;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #3.085 core_clk = core_clk_run ? ~core_clk : 1'b0;
  always #5.0 fabric_clk = ~fabric_clk;

  // --------------------------------------------------------------
  // Device
  // --------------------------------------------------------------
  logic        ahb_sel = 1'b0;
  logic [15:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        ahb_irq;
  logic        pwr_req = 1'b0;
  logic        pwr_ack;
  logic        scan_mode = 1'b0;

  logic                    sw_clk;
  logic                    sw_rst_n;
  logic                    sw_port_en;
  logic                    sw_drain_req;
  cfg_t                    sw_cfg;
  logic [TABLES-1:0][31:0] sw_tbl_rdata;

  status_t                 m_status;
  logic                    m_idle = 1'b1;
  logic                    m_so_valid = 1'b0;
  logic [TABLES-1:0]       m_tbl_en;
  logic [TABLES-1:0][7:0]  m_tbl_addr;
  logic                    m_qin_we;
  logic [15:0]             m_qin_wdata;

  logic        si_ready;
  logic        so_valid;
  logic [31:0] so_data;
  logic [1:0]  so_chan;
  logic        so_last;
  logic [3:0]  so_keep;
  logic [15:0] scan_out_sw;
  logic [3:0]  scan_out_aon;

  xcd_aon u_aon (
    .core_clk(core_clk), .fabric_clk(fabric_clk), .core_rst_n(core_rst_n), .fabric_rst_n(fabric_rst_n),
    .scan_en(1'b0), .scan_mode(scan_mode), .scan_in(4'd0), .scan_out_aon(scan_out_aon),
    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write),
    .ahb_size(ahb_size), .ahb_burst(3'd0), .ahb_prot(4'd3), .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_readyout), .ahb_readyout(ahb_readyout), .ahb_resp(ahb_resp), .ahb_rdata(ahb_rdata),
    .ahb_irq(ahb_irq), .pwr_req(pwr_req), .pwr_ack(pwr_ack),
    .sw_clk(sw_clk), .sw_rst_n(sw_rst_n), .sw_port_en(sw_port_en), .sw_drain_req(sw_drain_req),
    .sw_cfg(sw_cfg), .sw_tbl_rdata(sw_tbl_rdata),
    .core_si_ready(1'b1), .core_so_valid(m_so_valid), .core_so_data(32'hdead_beef), .core_so_chan(2'd1),
    .core_so_last(1'b0), .core_so_keep(4'hf), .core_status(m_status), .core_idle(m_idle),
    .core_tbl_en(m_tbl_en), .core_tbl_addr(m_tbl_addr), .core_qin_we(m_qin_we), .core_qin_wdata(m_qin_wdata),
    .core_scan_out(16'hffff),
    .si_ready(si_ready), .so_valid(so_valid), .so_data(so_data), .so_chan(so_chan), .so_last(so_last),
    .so_keep(so_keep), .scan_out_sw(scan_out_sw));

  // --------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------
  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("  FAIL %0t: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------
  localparam logic [15:0] A_ID          = 16'h000;
  localparam logic [15:0] A_CTRL        = 16'h004;
  localparam logic [15:0] A_CONFIG      = 16'h008;
  localparam logic [15:0] A_PD_TIMEOUT  = 16'h00c;
  localparam logic [15:0] A_UPDATE      = 16'h010;
  localparam logic [15:0] A_STATUS      = 16'h014;
  localparam logic [15:0] A_INT_STATUS  = 16'h018;
  localparam logic [15:0] A_INT_ENABLE  = 16'h01c;
  localparam logic [15:0] A_MB_COUNT    = 16'h020;
  localparam logic [15:0] A_PIC_COUNT   = 16'h024;
  localparam logic [15:0] A_ERROR_COUNT = 16'h028;

  function automatic logic [15:0] tbl_addr(input int t, input int index);
    return 16'h2000 + 16'(t * 16'h400) + 16'(index * 4);
  endfunction

  int last_waits;

  task automatic ahb(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit resp, input logic [2:0] size = 3'd2);
    ahb_sel   = 1'b1;
    ahb_trans = 2'd2;
    ahb_addr  = addr;
    ahb_write = write;
    ahb_size  = size;
    do @(posedge fabric_clk); while (!ahb_readyout);
    #1;
    ahb_sel   = 1'b0;
    ahb_trans = 2'd0;
    ahb_wdata = wdata;
    last_waits = 0;
    do begin
      @(posedge fabric_clk);
      if (!ahb_readyout) last_waits++;
    end while (!ahb_readyout);
    rdata = ahb_rdata;
    resp  = ahb_resp;
    #1;
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data, input bit exp_resp = 1'b0);
    logic [31:0] rdata;
    bit resp;
    ahb(1'b1, addr, data, rdata, resp);
    check(resp == exp_resp, $sformatf("write %h response %0d, expected %0d", addr, resp, exp_resp));
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data, input bit exp_resp = 1'b0);
    bit resp;
    ahb(1'b0, addr, 32'd0, data, resp);
    check(resp == exp_resp, $sformatf("read %h response %0d, expected %0d", addr, resp, exp_resp));
  endtask

  task automatic rd_check(input logic [15:0] addr, input logic [31:0] exp, input logic [31:0] mask = '1);
    logic [31:0] data;
    rd(addr, data);
    check((data & mask) == (exp & mask), $sformatf("read %h = %h, expected %h", addr, data, exp));
  endtask

  task automatic wait_status(input int bit_no, input bit value, input int limit = 400);
    logic [31:0] data;
    int n = 0;
    do begin
      rd(A_STATUS, data);
      n++;
    end while (data[bit_no] != value && n < limit);
    check(data[bit_no] == value, $sformatf("STATUS bit %0d never became %0d", bit_no, value));
  endtask

  task automatic wait_power_state(input logic [2:0] value, input int limit = 400);
    logic [31:0] data;
    int n = 0;
    do begin
      rd(A_STATUS, data);
      n++;
    end while (data[10:8] != value && n < limit);
    check(data[10:8] == value, $sformatf("POWER_STATE never became %0d", value));
  endtask

  // --------------------------------------------------------------
  // Table reference and PD_SW model
  // --------------------------------------------------------------
  logic [31:0] ref_mem [TABLES][256];
  bit          ref_known [TABLES][256];
  int          reader_duty [TABLES];
  bit          qin_writer = 1'b0;
  int          window_grants = 0;
  int          sw_reads_checked = 0;

  function automatic logic [31:0] width_mask(input int t);
    return (t == TBL_CTX_INIT_I || t == TBL_CTX_INIT_PB || t == TBL_QMAT_OUT) ? 32'hffff_ffff : 32'h0000_ffff;
  endfunction

  // PD_SW requests come straight from flops
  always_ff @(posedge sw_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      m_tbl_en    <= '0;
      m_tbl_addr  <= '0;
      m_qin_we    <= 1'b0;
      m_qin_wdata <= '0;
    end else begin
      for (int t = 0; t < TABLES; t++) begin
        m_tbl_en[t]   <= sw_port_en && (($urandom % 100) < reader_duty[t]);
        m_tbl_addr[t] <= 8'($urandom);
      end
      m_qin_we    <= 1'b0;
      m_qin_wdata <= 16'($urandom);
      if (qin_writer && sw_port_en && (($urandom % 100) < 30)) begin
        m_tbl_en[TBL_QMAT_IN] <= 1'b1;
        m_qin_we              <= 1'b1;
      end
    end
  end

  // Expected PD_SW read data, two cycles after the request
  logic [TABLES-1:0]       exp_valid [2];
  logic [TABLES-1:0][31:0] exp_data [2];
  logic [TABLES-1:0]       exp_known [2];

  always @(posedge core_clk) begin
    logic [TABLES-1:0]       now_valid;
    logic [TABLES-1:0][31:0] now_data;
    logic [TABLES-1:0]       now_known;

    for (int t = 0; t < TABLES; t++) begin
      if (exp_valid[1][t] && exp_known[1][t]) begin
        check(sw_tbl_rdata[t] == exp_data[1][t],
              $sformatf("PD_SW read of table %0d gave %h, expected %h", t, sw_tbl_rdata[t], exp_data[1][t]));
        sw_reads_checked++;
      end
    end

    for (int t = 0; t < TABLES; t++) begin
      now_valid[t] = u_aon.iso_tbl_en[t] && !(t == TBL_QMAT_IN && u_aon.iso_qin_we);
      now_data[t]  = ref_mem[t][u_aon.iso_tbl_addr[t]];
      now_known[t] = ref_known[t][u_aon.iso_tbl_addr[t]];
      check(!(u_aon.iso_tbl_en[t] && u_aon.u_table_port.grant[t]), "window granted against PD_SW");
    end

    // SRAM contents at this edge
    if (u_aon.iso_tbl_en[TBL_QMAT_IN] && u_aon.iso_qin_we) begin
      ref_mem[TBL_QMAT_IN][u_aon.iso_tbl_addr[TBL_QMAT_IN]]   = {16'd0, u_aon.iso_qin_wdata};
      ref_known[TBL_QMAT_IN][u_aon.iso_tbl_addr[TBL_QMAT_IN]] = 1'b1;
    end
    for (int t = 0; t < TABLES; t++) begin
      if (u_aon.u_table_port.grant[t]) begin
        window_grants++;
        if (u_aon.u_table_port.write) begin
          ref_mem[t][u_aon.u_table_port.index]   = u_aon.u_table_port.wdata & width_mask(t);
          ref_known[t][u_aon.u_table_port.index] = 1'b1;
        end
      end
    end

    exp_valid[1] = exp_valid[0];
    exp_data[1]  = exp_data[0];
    exp_known[1] = exp_known[0];
    exp_valid[0] = now_valid;
    exp_data[0]  = now_data;
    exp_known[0] = now_known;
  end

  // Status updates from PD_SW
  task automatic post_status(input bit busy, input logic [1:0] chan, input int mbs, input int pics, input int errs);
    @(posedge sw_clk);
    m_status.busy        <= busy;
    m_status.chan        <= chan;
    m_status.mb_count    <= 32'(mbs);
    m_status.pic_count   <= 16'(pics);
    m_status.error_count <= 16'(errs);
    @(posedge sw_clk);
    m_status.toggle <= ~m_status.toggle;
  endtask

  always @(negedge sw_rst_n) begin
    m_status <= '0;
  end

  // --------------------------------------------------------------
  // Cycle helpers
  // --------------------------------------------------------------
  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int n);
    repeat (n) @(posedge fabric_clk);
  endtask

  // Synchronous assertion of the core reset, as the interface requires
  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b0;
    core_cycles(cycles);
    #0.5;
    core_rst_n = 1'b1;
  endtask

  int sw_edges_in_reset;
  int sw_edges_out_of_reset;

  always @(posedge sw_clk) begin
    if (!sw_port_en) begin
      if (!sw_rst_n) sw_edges_in_reset++;
      else sw_edges_out_of_reset++;
    end
  end

  // Power-up from Off, checked edge by edge
  task automatic power_up_checked(input string tag);
    sw_edges_in_reset = 0;
    sw_edges_out_of_reset = 0;
    @(posedge core_clk);
    #0.5;
    pwr_req = 1'b1;
    for (int e = 1; e <= 36; e++) begin
      @(posedge core_clk);
      #0.5;
      check(u_aon.sw_clk_en == (e >= 3), $sformatf("%s: clock enable at edge %0d", tag, e));
      check(sw_rst_n == (e >= 19), $sformatf("%s: PD_SW reset at edge %0d", tag, e));
      check(u_aon.iso_en == (e < 35), $sformatf("%s: clamps at edge %0d", tag, e));
      check(sw_port_en == (e >= 35), $sformatf("%s: port enable at edge %0d", tag, e));
      check(pwr_ack == (e >= 35), $sformatf("%s: pwr_ack at edge %0d", tag, e));
    end
    check(sw_edges_in_reset == 16, $sformatf("%s: %0d PD_SW edges under reset", tag, sw_edges_in_reset));
    check(sw_edges_out_of_reset == 16, $sformatf("%s: %0d PD_SW edges before the clamps open", tag, sw_edges_out_of_reset));
  endtask

  // Power-down, checked edge by edge; E is where the clamps close
  task automatic power_down_checked(input string tag, input int clamp_edge, input bit exp_abort);
    @(posedge core_clk);
    #0.5;
    pwr_req = 1'b0;
    for (int e = 1; e <= clamp_edge + 3; e++) begin
      @(posedge core_clk);
      #0.5;
      check(sw_drain_req == (e >= 3 && e < clamp_edge + 2), $sformatf("%s: drain at edge %0d", tag, e));
      check(u_aon.iso_en == (e >= clamp_edge), $sformatf("%s: clamps at edge %0d", tag, e));
      check(sw_port_en == (e < clamp_edge), $sformatf("%s: port enable at edge %0d", tag, e));
      check(u_aon.sw_clk_en == (e < clamp_edge + 1), $sformatf("%s: clock enable at edge %0d", tag, e));
      check(sw_rst_n == (e < clamp_edge + 2), $sformatf("%s: PD_SW reset at edge %0d", tag, e));
      check(pwr_ack == (e < clamp_edge + 2), $sformatf("%s: pwr_ack at edge %0d", tag, e));
    end
    check(u_aon.pd_abort == exp_abort, $sformatf("%s: abort %0d", tag, u_aon.pd_abort));
  endtask

  `include "aon_tests.svh"

endmodule
