// ==============================================================
// aon_reset_tests.svh   Resets of one domain alone
// ==============================================================

    // ------------------------------------------------------------
    $display("core reset alone after an odd and an even number of updates");
    for (int updates = 1; updates <= 2; updates++) begin
      logic [31:0] ctrl_value;
      logic [31:0] config_value;

      ctrl_value   = (updates == 1) ? 32'h31 : 32'h61;
      config_value = (updates == 1) ? 32'h0a1f : 32'h1533;
      for (int n = 0; n < updates; n++) program_config(ctrl_value, config_value, 16'h1000);
      core_reset_pulse(6);
      check(cfg_is(32'h0, 32'h28), "shadows at reset values during core reset");
      fabric_cycles(3);
      wait_status(17, 1'b1);
      wait_status(16, 1'b0);
      check(cfg_is(ctrl_value, config_value), $sformatf("shadows resent after core reset (%0d updates)", updates));
      rd_check(A_INT_STATUS, 32'h10, 32'h10);
      wr(A_INT_STATUS, 32'h1f);
    end

    // ------------------------------------------------------------
    $display("case 3: pwr_req falls after a core reset");
    power_up_checked("power-up 4");
    post_status(1'b1, 2'd0, 55, 2, 0);
    fabric_cycles(12);
    core_reset_pulse(4);
    check(pwr_ack == 1'b0 && u_aon.iso_en == 1'b1, "core reset closes the clamps and drops pwr_ack");
    for (int e = 1; e <= 5; e++) begin
      @(posedge core_clk);
      #0.5;
      check(u_aon.sw_clk_en == (e >= 5), $sformatf("power-up rerun: clock enable at edge %0d", e));
    end
    core_cycles(5);
    #0.5 pwr_req = 1'b0;
    for (int e = 0; e < 80; e++) begin
      @(posedge core_clk);
      #0.5;
      check(u_aon.iso_en == 1'b1 && pwr_ack == 1'b0 && sw_port_en == 1'b0, "clamps stay on, pwr_ack low");
    end
    check(u_aon.pd_state == 3'd0, "sequencer back in Off");
    wait_status(17, 1'b1);
    fabric_cycles(12);
    rd_check(A_PIC_COUNT, 32'd0);
    rd_check(A_MB_COUNT, 32'd0);
    wr(A_INT_STATUS, 32'h1f);

    // ------------------------------------------------------------
    $display("core reset alone in mid-traffic; cases 4, 5 and 6");
    power_up_checked("power-up 5");
    for (int t = 0; t < TABLES; t++) reader_duty[t] = 50;
    qin_writer = 1'b1;
    begin
      int errors_seen = 0;
      int grants_before;
      bit stop = 1'b0;
      fork
        begin
          while (!stop) begin
            logic [31:0] value;
            bit r;
            ahb(1'b1, tbl_addr(TBL_QMAT_IN, $urandom % 256), $urandom, value, r);
            if (r) errors_seen++;
          end
        end
      join_none
      core_cycles(200);
      core_reset_pulse(8);
      check(pwr_ack == 1'b0, "pwr_ack low after core reset");
      core_cycles(20);
      stop = 1'b1;
      wait (ahb_readyout && !ahb_sel);
      fabric_cycles(2);
      check(errors_seen >= 1, "window access during the core reset answered ERROR");

      // Table writes do not repeat after the release
      qin_writer = 1'b0;
      core_cycles(4);
      wait_status(17, 1'b1);
      grants_before = window_grants;
      core_cycles(100);
      check(window_grants == grants_before, "no window access fired by the core reset");
    end
    for (int t = 0; t < TABLES; t++) reader_duty[t] = 0;
    wait (pwr_ack == 1'b1);
    read_all_known();

    // Core clock stopped under reset
    @(posedge core_clk);
    #0.5 core_rst_n = 1'b0;
    core_cycles(2);
    core_clk_run = 1'b0;
    fabric_cycles(4);
    rd(tbl_addr(TBL_CTX_INIT_I, 3), data, 1'b1);
    wr(tbl_addr(TBL_CTX_INIT_I, 3), 32'h1234, 1'b1);
    rd_check(A_ID, 32'h5843_4431);
    rd_check(A_STATUS, 32'h0, 32'h0002_0000);
    core_clk_run = 1'b1;
    core_cycles(3);

    // Access in the first cycle after the core reset ends
    @(posedge fabric_clk);
    #0.5 core_rst_n = 1'b1;
    rd(tbl_addr(TBL_CTX_INIT_I, 3), data, 1'b1);
    rd(tbl_addr(TBL_CTX_INIT_I, 3), data);
    table_read_check(TBL_CTX_INIT_I, 3);
    wait (pwr_ack == 1'b1);
    read_all_known();

    // ------------------------------------------------------------
    $display("fabric reset alone in mid-traffic");
    program_config(32'h71, 32'h2b33, 16'h1000);
    begin
      cfg_t held;
      int loads = 0;
      bit stop = 1'b0;
      held = sw_cfg;
      fork
        begin
          while (!stop) begin
            logic [31:0] value;
            bit r;
            ahb(1'b1, tbl_addr(TBL_VLC_MB, $urandom % 256), $urandom, value, r);
          end
        end
        begin
          while (!stop) begin
            @(posedge core_clk);
            if (sw_cfg != held) loads++;
          end
        end
      join_none
      fabric_cycles(40);
      #2.3 fabric_rst_n = 1'b0;
      ahb_sel = 1'b0;
      ahb_trans = 2'd0;
      stop = 1'b1;
      disable fork;
      fabric_cycles(5);
      check(ahb_readyout == 1'b1 && ahb_resp == 1'b0 && ahb_irq == 1'b0, "bus outputs in fabric reset");
      check(pwr_ack == 1'b1, "pwr_ack unaffected by a fabric reset");

      // Access in the first cycle after the fabric reset ends
      @(posedge fabric_clk);
      #1 fabric_rst_n = 1'b1;
      rd_check(A_CONFIG, 32'h28);
      table_write(TBL_VLC_MB, 17, 32'h0000_5a5a);
      table_read_check(TBL_VLC_MB, 17);
      rd_check(A_CTRL, 32'h0);
      core_cycles(50);
      check(loads == 0 && sw_cfg == held, "shadows kept through the fabric reset");
      fabric_cycles(12);
      rd_check(A_STATUS, 32'h0002_0300, 32'h0003_1700);
      rd_check(A_INT_STATUS, 32'h0);
    end
    read_all_known();

    // Update after a fabric reset after an odd number of updates
    program_config(32'h11, 32'h0c30, 16'h1000);
    check(cfg_is(32'h11, 32'h0c30), "update after the fabric reset");

    // ------------------------------------------------------------
    $display("interrupt set by a report in the cycle software clears it");
    wait (pwr_ack == 1'b1);
    post_status(1'b1, 2'd0, 10, 41, 0);
    fabric_cycles(12);
    rd_check(A_INT_STATUS, 32'h01, 32'h01);
    begin
      bit collided = 1'b0;
      post_status(1'b1, 2'd0, 12, 42, 0);
      do begin
        @(posedge fabric_clk);
        #1;
      end while (u_aon.u_regfile.u_rep_sync.synced == u_aon.u_regfile.u_rep_sync.dout);
      fork
        wr(A_INT_STATUS, 32'h01);
        begin
          repeat (4) begin
            @(posedge fabric_clk);
            if (u_aon.u_regfile.int_clear[0] && u_aon.u_regfile.int_set[0]) collided = 1'b1;
          end
        end
      join
      check(collided, "clear and set met in one cycle");
      rd_check(A_INT_STATUS, 32'h01, 32'h01);
      rd_check(A_PIC_COUNT, 32'd42);
    end

    // ------------------------------------------------------------
    // The fabric side takes a report three fabric_clk edges after the
    // toggle, and sees a core reset only two or three edges after it falls.
    // The reset is therefore asserted once the toggle has passed the first
    // synchronizer stage, so that the take falls under the reset.
    $display("core reset while a report crosses");
    wait (pwr_ack == 1'b1);
    post_status(1'b1, 2'd2, 300, 50, 3);
    fabric_cycles(12);
    rd_check(A_PIC_COUNT, 32'd50);
    wr(A_INT_STATUS, 32'h1f);
    begin
      logic        sent;
      logic        busy_held;
      logic [1:0]  chan_held;
      logic [2:0]  state_held;
      logic        abort_held;
      logic        fresh_held;
      logic [31:0] mb_held;
      logic [15:0] pic_held;
      logic [15:0] error_held;
      bit          changed = 1'b0;
      bit          taken = 1'b0;
      int          edges = 0;

      sent = ~u_aon.u_cross_core.rep_toggle;
      post_status(1'b0, 2'd1, 320, 51, 3);
      wait (u_aon.u_cross_core.rep_toggle == sent);
      #0.1;
      busy_held  = u_aon.u_cross_core.rep_busy;
      chan_held  = u_aon.u_cross_core.rep_chan;
      state_held = u_aon.u_cross_core.rep_state;
      abort_held = u_aon.u_cross_core.rep_abort;
      fresh_held = u_aon.u_cross_core.rep_fresh;
      mb_held    = u_aon.u_cross_core.rep_mb_count;
      pic_held   = u_aon.u_cross_core.rep_pic_count;
      error_held = u_aon.u_cross_core.rep_error_count;
      check(mb_held == 32'd320 && pic_held == 16'd51 && error_held == 16'd3 && !fresh_held,
            $sformatf("report holds mb %0d pic %0d errors %0d fresh %0d, the posted status expected",
                      mb_held, pic_held, error_held, fresh_held));
      wait (u_aon.u_regfile.u_rep_sync.synced == sent);
      @(posedge core_clk);
      #0.5 core_rst_n = 1'b0;

      // Hold registers until the acknowledge
      while (u_aon.u_regfile.rep_ack != sent && edges < 40) begin
        @(posedge fabric_clk or posedge core_clk);
        #0.1;
        edges++;
        if ({u_aon.u_cross_core.rep_busy, u_aon.u_cross_core.rep_chan, u_aon.u_cross_core.rep_state,
             u_aon.u_cross_core.rep_abort, u_aon.u_cross_core.rep_fresh, u_aon.u_cross_core.rep_mb_count,
             u_aon.u_cross_core.rep_pic_count, u_aon.u_cross_core.rep_error_count}
            != {busy_held, chan_held, state_held, abort_held, fresh_held, mb_held, pic_held, error_held})
          changed = 1'b1;
      end
      check(u_aon.u_regfile.rep_ack == sent, "report in flight at the core reset never acknowledged");
      check(!changed, "report hold registers changed between the toggle and its acknowledge");

      // Fabric registers hold one whole report, and no bit but PICTURE is set
      fabric_cycles(1);
      #0.1;
      taken = u_aon.u_regfile.pic_count == 16'd51;
      check((u_aon.u_regfile.mb_count == 32'd300 && u_aon.u_regfile.pic_count == 16'd50
             && u_aon.u_regfile.error_count == 16'd3 && u_aon.u_regfile.st_state == 3'd3)
            || (u_aon.u_regfile.mb_count == 32'd320 && u_aon.u_regfile.pic_count == 16'd51
                && u_aon.u_regfile.error_count == 16'd3 && u_aon.u_regfile.st_state == 3'd3),
            $sformatf("fabric side loaded mb %0d pic %0d errors %0d state %0d, neither report",
                      u_aon.u_regfile.mb_count, u_aon.u_regfile.pic_count, u_aon.u_regfile.error_count,
                      u_aon.u_regfile.st_state));
      check((u_aon.u_regfile.int_status & ~5'(taken)) == 5'd0,
            $sformatf("INT_STATUS %05b after a report taken under the core reset", u_aon.u_regfile.int_status));
      core_cycles(6);
      #0.5 core_rst_n = 1'b1;
    end
    wait (pwr_ack == 1'b1);
    fabric_cycles(12);
    rd_check(A_PIC_COUNT, 32'd0);
    wr(A_INT_STATUS, 32'h1f);

    // ------------------------------------------------------------
    $display("scan mode");
    scan_mode = 1'b1;
    #1;
    check(u_aon.iso_en == 1'b0, "clamps held open in scan mode");
    pwr_req = 1'b0;
    wait (pwr_ack == 1'b0);
    core_cycles(4);
    #1;
    check(u_aon.seq_iso_en == 1'b1 && u_aon.iso_en == 1'b0, "clamp enable forced off while the sequencer is Off");
    check(sw_rst_n == core_rst_n, "PD_SW reset taken from its port");
    begin
      int edges = 0;
      fork
        repeat (10) begin
          @(posedge sw_clk);
          edges++;
        end
        core_cycles(12);
      join_any
      disable fork;
      check(edges == 10, "PD_SW clock runs in scan mode");
    end
    scan_mode = 1'b0;
