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
