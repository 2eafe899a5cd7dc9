// ==============================================================
// aon_tests.svh   Directed tests of the always-on domain
// ==============================================================

  logic [31:0] data;
  logic [31:0] word;
  bit          resp;

  // Window writes and checked reads
  task automatic table_write(input int t, input int index, input logic [31:0] value, input bit exp_resp = 1'b0);
    wr(tbl_addr(t, index), value, exp_resp);
  endtask

  task automatic table_read_check(input int t, input int index);
    logic [31:0] value;
    rd(tbl_addr(t, index), value);
    if (ref_known[t][index]) begin
      check(value == ref_mem[t][index],
            $sformatf("window read table %0d word %0d = %h, expected %h", t, index, value, ref_mem[t][index]));
    end
  endtask

  task automatic read_all_known();
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < 256; i++) begin
        if (ref_known[t][i]) table_read_check(t, i);
      end
    end
  endtask

  task automatic program_config(input logic [31:0] ctrl, input logic [31:0] config_word, input logic [15:0] cycles);
    wr(A_CTRL, ctrl);
    wr(A_CONFIG, config_word);
    wr(A_PD_TIMEOUT, {16'd0, cycles});
    wr(A_UPDATE, 32'd1);
    wait_status(16, 1'b0);
  endtask

  function automatic bit cfg_is(input logic [31:0] ctrl, input logic [31:0] config_word);
    return sw_cfg.enable == ctrl[0] && sw_cfg.chan_enable == ctrl[6:4]
           && sw_cfg.level_idc == config_word[7:0] && sw_cfg.qp_offset == config_word[13:8];
  endfunction

  initial begin
    for (int t = 0; t < TABLES; t++) reader_duty[t] = 0;
    m_status = '0;

    // ------------------------------------------------------------
    $display("reset and register access");
    fabric_cycles(3);
    #0.3 fabric_rst_n = 1'b1;
    core_reset_pulse(0);
    rd_check(A_ID, 32'h5843_4431);
    check(last_waits == 1, "register read takes one wait state");
    rd_check(A_CTRL, 32'h0);
    rd_check(A_CONFIG, 32'h28);
    rd_check(A_PD_TIMEOUT, 32'h1000);
    rd_check(A_INT_STATUS, 32'h0);
    wr(A_CTRL, 32'hffff_ffff);
    check(last_waits == 0, "register write has no wait state");
    rd_check(A_CTRL, 32'h71);
    wr(A_CONFIG, 32'h0000_3f2a);
    rd_check(A_CONFIG, 32'h3f2a);
    wr(A_ID, 32'h0);
    rd_check(A_ID, 32'h5843_4431);
    rd_check(A_UPDATE, 32'h0);
    rd(16'h002c, data, 1'b1);
    rd(16'h1ffc, data, 1'b1);
    rd(16'h3c00, data, 1'b1);
    wr(16'hfffc, 32'h1, 1'b1);
    wr(16'h0006, 32'h1, 1'b1);
    ahb(1'b1, A_CTRL, 32'h0, data, resp, 3'd0);
    check(resp == 1'b1, "byte write answers ERROR");
    rd_check(A_CTRL, 32'h71);
    wait_status(17, 1'b1);
    rd_check(A_STATUS, 32'h0002_0000);

    // ------------------------------------------------------------
    $display("configuration update");
    check(cfg_is(32'h0, 32'h28), "shadows at reset values");
    wr(A_INT_ENABLE, 32'h1f);
    program_config(32'h51, 32'h0000_3d1e, 16'd4000);
    check(cfg_is(32'h51, 32'h3d1e), "shadows after update");
    rd_check(A_STATUS, 32'h0, 32'h0001_0000);
    check(u_aon.pd_timeout == 16'd4000, "timeout shadow after update");
    rd_check(A_INT_STATUS, 32'h10);
    fabric_cycles(2);
    check(ahb_irq == 1'b1, "update interrupt");
    wr(A_INT_STATUS, 32'h10);
    rd_check(A_INT_STATUS, 32'h0);
    fabric_cycles(2);
    check(ahb_irq == 1'b0, "interrupt cleared");

    // Updates written back to back make one queued update
    wr(A_CONFIG, 32'h0000_0129);
    wr(A_UPDATE, 32'h1);
    wr(A_CONFIG, 32'h0000_022a);
    wr(A_UPDATE, 32'h1);
    wr(A_UPDATE, 32'h1);
    wait_status(16, 1'b0);
    check(cfg_is(32'h51, 32'h022a), "queued update carries the last values");

    // ------------------------------------------------------------
    $display("table windows, PD_SW off");
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < 24; i++) begin
        table_write(t, (i * 37 + t) % 256, $urandom);
      end
      table_write(t, 255, 32'hffff_ffff);
    end
    check(last_waits >= 5, $sformatf("window write took %0d wait states", last_waits));
    $display("  window write with the table free: %0d wait states", last_waits);
    read_all_known();
    rd(tbl_addr(TBL_VLC_MB, 255), data);
    check(data == 32'h0000_ffff, "16-bit table reads zero in bits 31:16");
    rd(tbl_addr(TBL_QMAT_OUT, 255), data);
    check(data == 32'hffff_ffff, "32-bit table keeps all bits");

    // ------------------------------------------------------------
    $display("power-up");
    wr(A_INT_STATUS, 32'h1f);
    power_up_checked("power-up");
    wait_power_state(3'd3);
    rd_check(A_STATUS, 32'h0000_0300, 32'h0000_0700);
    rd_check(A_INT_STATUS, 32'h08);
    wr(A_INT_STATUS, 32'h08);

    // ------------------------------------------------------------
    $display("table windows against PD_SW reads");
    for (int t = 0; t < TABLES; t++) reader_duty[t] = 60;
    for (int k = 0; k < 150; k++) begin
      int t = $urandom % TABLES;
      int i = $urandom % 256;
      if ($urandom % 2) table_write(t, i, $urandom);
      else table_read_check(t, i);
    end
    read_all_known();
    check(sw_reads_checked > 1000, $sformatf("only %0d PD_SW reads checked", sw_reads_checked));

    // A table read every cycle holds the window access off
    for (int t = 0; t < TABLES; t++) reader_duty[t] = 0;
    reader_duty[TBL_VLC_COEF1] = 100;
    core_cycles(4);
    begin
      bit done = 1'b0;
      fork
        begin
          table_read_check(TBL_VLC_COEF1, 255);
          done = 1'b1;
        end
      join_none
      core_cycles(300);
      check(!done, "window access completed while PD_SW used the table every cycle");
      reader_duty[TBL_VLC_COEF1] = 0;
      wait (done);
    end

    // Header parser writes to tbl_qmat_in beside window accesses
    reader_duty[TBL_QMAT_IN] = 40;
    qin_writer = 1'b1;
    for (int k = 0; k < 40; k++) begin
      if (k % 3 == 0) table_write(TBL_QMAT_IN, $urandom % 256, $urandom);
      else table_read_check(TBL_QMAT_IN, $urandom % 256);
    end
    qin_writer = 1'b0;
    reader_duty[TBL_QMAT_IN] = 0;
    core_cycles(4);
    read_all_known();

    // ------------------------------------------------------------
    $display("status reports");
    post_status(1'b1, 2'd2, 100, 3, 1);
    fabric_cycles(12);
    rd_check(A_STATUS, 32'h0000_0321, 32'h0000_1731);
    rd_check(A_MB_COUNT, 32'd100);
    rd_check(A_PIC_COUNT, 32'd3);
    rd_check(A_ERROR_COUNT, 32'd1);
    rd_check(A_INT_STATUS, 32'h03);
    wr(A_INT_STATUS, 32'h03);
    post_status(1'b0, 2'd2, 130, 3, 1);
    fabric_cycles(12);
    rd_check(A_MB_COUNT, 32'd130);
    rd_check(A_INT_STATUS, 32'h00);

    // ------------------------------------------------------------
    $display("power-down, idle");
    m_idle = 1'b1;
    power_down_checked("power-down", 5, 1'b0);
    wait_power_state(3'd0);
    rd_check(A_STATUS, 32'h0, 32'h0000_1700);
    rd_check(A_INT_STATUS, 32'h08);
    wr(A_INT_STATUS, 32'h08);
    rd_check(A_PIC_COUNT, 32'd3);

    // ------------------------------------------------------------
    $display("power-down, timeout and abort");
    program_config(32'h51, 32'h022a, 16'd40);
    power_up_checked("power-up 2");
    post_status(1'b1, 2'd1, 7, 1, 0);
    fabric_cycles(12);
    rd_check(A_PIC_COUNT, 32'd1);
    rd_check(A_INT_STATUS, 32'h09, 32'h0f);
    wr(A_INT_STATUS, 32'h1f);
    m_idle = 1'b0;
    m_so_valid = 1'b1;
    core_cycles(2);
    check(so_valid == 1'b1, "so_valid offered before power-down");
    power_down_checked("timeout", 40, 1'b1);
    check(so_valid == 1'b0, "so_valid falls at the timeout");
    check(si_ready == 1'b0, "si_ready clamped");
    wait_power_state(3'd0);
    rd_check(A_STATUS, 32'h0000_1000, 32'h0000_1000);
    rd_check(A_INT_STATUS, 32'h0c);
    wr(A_INT_STATUS, 32'h1f);

    // A timeout below five acts as five
    program_config(32'h51, 32'h022a, 16'd2);
    power_up_checked("power-up 3");
    check(u_aon.pd_abort == 1'b0, "abort cleared by power-up");
    power_down_checked("short timeout", 5, 1'b1);
    m_idle = 1'b1;
    m_so_valid = 1'b0;
    program_config(32'h51, 32'h022a, 16'h1000);

    // ------------------------------------------------------------
    $display("power-up abandoned when pwr_req falls");
    @(posedge core_clk);
    #0.5 pwr_req = 1'b1;
    core_cycles(12);
    #0.5 pwr_req = 1'b0;
    for (int e = 0; e < 60; e++) begin
      @(posedge core_clk);
      #0.5;
      check(u_aon.iso_en == 1'b1 && pwr_ack == 1'b0, "abandoned power-up kept the clamps on");
    end
    check(u_aon.pd_state == 3'd0 && sw_rst_n == 1'b0 && u_aon.sw_clk_en == 1'b0, "back in Off");

    `include "aon_reset_tests.svh"

    // ------------------------------------------------------------
    read_all_known();
    if (errors == 0) $display("PASS aon unit tests");
    else $display("FAIL aon unit tests, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("");
    $display("bus %0d started %0d tog %0d ack %0d live %0d core_live %0d up %0d | pend %0d sel %b en %b seen %0d reqt %0d act %0d",
      u_aon.u_regfile.bus_state, u_aon.u_regfile.win_started, u_aon.u_regfile.win_toggle, u_aon.u_regfile.win_ack_sync,
      u_aon.u_regfile.fabric_live, u_aon.u_regfile.core_live_sync, u_aon.u_regfile.core_up,
      u_aon.u_table_port.pending, u_aon.u_table_port.sel, u_aon.iso_tbl_en, u_aon.u_table_port.req_seen, u_aon.u_table_port.req_toggle, u_aon.link_act);
    $display("FAIL aon unit tests, timeout");
    $finish;
  end
