// ==============================================================
// xcd_tb_control_cases.svh   Runs on picture control and status
// ==============================================================

  // ==============================================================
  // Helpers
  // ==============================================================
  function automatic int unit_first_word(int unit);
    return unit == 0 ? 0 : scan.unit_end_word[unit - 1] + 1;
  endfunction

  // Expected words up to the end of the given number of output access units
  function automatic int expected_unit_words(int units);
    int seen;
    seen = 0;
    for (int i = 0; i < u_sink.expected_count; i++)
      if (word_last(u_sink.expected[i])) begin
        seen++;
        if (seen == units)
          return i + 1;
      end
    return u_sink.expected_count;
  endfunction

  function automatic int expected_units();
    int units;
    units = 0;
    for (int i = 0; i < u_sink.expected_count; i++)
      units += int'(word_last(u_sink.expected[i]));
    return units;
  endfunction

  task automatic update_and_wait();
    logic [31:0] value;
    send_update();
    for (int tries = 0; tries < 50; tries++) begin
      reg_read(REG_STATUS, value);
      if ((value & STATUS_PENDING) == 0)
        return;
    end
    fail("configuration update still pending after 50 reads of STATUS");
  endtask

  task automatic wait_not_busy(input string when);
    logic [31:0] value;
    for (int tries = 0; tries < 40; tries++) begin
      reg_read(REG_STATUS, value);
      if ((value & STATUS_BUSY) == 0)
        return;
      repeat (250) @(posedge core_clk);
      check_output();
    end
    fail($sformatf("STATUS reads %08h %s, BUSY still set", value, when));
  endtask

  task automatic expect_busy(input string when);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if ((value & STATUS_BUSY) == 0)
      fail($sformatf("STATUS reads %08h %s, so no picture is in flight to probe", value, when));
  endtask

  // Reads STATUS until the report of state Off has crossed
  task automatic read_off_status(output logic [31:0] value);
    for (int tries = 0; tries < 20; tries++) begin
      reg_read(REG_STATUS, value);
      if (power_state(value) == POWER_OFF)
        return;
    end
    fail($sformatf("STATUS reads %08h after pwr_ack fell, Off expected", value));
  endtask

  task automatic expect_count(input logic [15:0] address, input string name, input int count, input string when);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== 32'(count))
      fail($sformatf("%s reads %0d %s, %0d expected", name, value, when, count));
  endtask

  // ==============================================================
  // Picture order over GOP headers
  // ==============================================================
  // open_gops holds the GOPs I0 P1, I1 B0 and I2 B0 B1. The third GOP opens
  // with a temporal_reference above the last reference picture, so only its
  // GOP header can start the new picture order base.
  task automatic run_gop_order();
    boot();
    open_case("open_gops");
    stream_case();
    check_counters(scan.picture_mbs.size(), scan.total_mbs());
  endtask

  // ==============================================================
  // Picture order across a channel or block disable
  // ==============================================================
  // order_restart holds a closed GOP I0 P3 B1 B2 and an open GOP
  // I2 B0 B1 P5 on channel 1. Between them the channel's CHAN_ENABLE bit is
  // low while its first access unit is sent again, which must be discarded,
  // or ENABLE is low with the block idle. The second GOP must continue the
  // picture order of the first.
  localparam int ORDER_FIRST_GOP = 4;

  task automatic run_order_restart(input bit whole_block);
    int split;
    int resent;
    int output_split;
    boot();
    open_case("order_restart");
    split        = unit_first_word(ORDER_FIRST_GOP);
    output_split = expected_unit_words(ORDER_FIRST_GOP);

    u_sink.rewind();
    u_source.push_range(0, split);
    wait_output_words(output_split);
    wait_not_busy("after the first GOP");

    ctrl_value = whole_block ? CTRL_CHAN_ALL : CTRL_ENABLE | CTRL_CHAN_0_2;
    reg_write(REG_CTRL, ctrl_value);
    update_and_wait();
    if (!whole_block) begin
      resent = unit_first_word(1);
      u_source.push_range(0, resent);
      wait_input_words(split + resent);
    end
    wait_quiet(2000);
    if (u_sink.index != output_split)
      fail($sformatf("%0d output words while %s was low", u_sink.index - output_split,
                     whole_block ? "ENABLE" : "the channel's enable bit"));

    ctrl_value = CTRL_ENABLE | CTRL_CHAN_ALL;
    reg_write(REG_CTRL, ctrl_value);
    update_and_wait();
    u_source.push_range(split, input_words - split);
    finish_case();
    check_counters(expected_units(), -1);
  endtask

  // ==============================================================
  // Shadowed configuration with a picture in flight
  // ==============================================================
  // in_flight holds an 8x4 IDR picture and a P picture. The update is sent
  // while the first picture is still being coded, so that picture must
  // finish with the configuration it started with.
  task automatic run_in_flight(input bit change_offset);
    int picture_words;
    int first_output;
    boot();
    open_case("in_flight");
    picture_words = unit_first_word(1);
    first_output  = expected_unit_words(1);

    u_sink.rewind();
    u_source.push_range(0, picture_words);
    wait_input_words(picture_words);
    repeat (change_offset ? 2000 : 1000) @(posedge core_clk);
    expect_busy("when the update is sent");
    if (change_offset)
      reg_write(REG_CONFIG, config_value | 32'h0000_0700);
    else
      reg_write(REG_CTRL, CTRL_CHAN_ALL);
    update_and_wait();
    wait_output_words(first_output);
    wait_not_busy("after the picture in flight");

    if (change_offset) begin
      reg_write(REG_CONFIG, config_value);
      update_and_wait();
    end else begin
      // The next picture must wait for ENABLE
      u_source.push_range(picture_words, input_words - picture_words);
      wait_quiet(5000);
      if (u_sink.index != first_output)
        fail($sformatf("%0d output words of a picture started with ENABLE 0", u_sink.index - first_output));
      wait_not_busy("with ENABLE 0");
      reg_write(REG_CTRL, ctrl_value);
      update_and_wait();
    end
    if (change_offset)
      u_source.push_range(picture_words, input_words - picture_words);
    finish_case();
    check_counters(scan.picture_mbs.size(), scan.total_mbs());
  endtask

  // ==============================================================
  // New QP offset from the next picture on
  // ==============================================================
  // qp_next_picture holds the input of in_flight. QP_OFFSET -5 is sent
  // while the IDR picture is in flight and then kept, so the expected
  // output codes only the P picture with the new offset. The P picture is
  // sent before the IDR picture has left, so that its headers wait for the
  // picture start.
  localparam logic [5:0] QP_NEXT_OFFSET = 6'h3B;

  task automatic run_qp_next_picture();
    int picture_words;
    boot();
    open_case("qp_next_picture");
    picture_words = unit_first_word(1);

    u_sink.rewind();
    u_source.push_range(0, picture_words);
    wait_input_words(picture_words);
    repeat (2000) @(posedge core_clk);
    expect_busy("when the update is sent");
    config_value[13:8] = QP_NEXT_OFFSET;
    reg_write(REG_CONFIG, config_value);
    update_and_wait();

    expect_busy("when the P picture is sent");
    u_source.push_range(picture_words, input_words - picture_words);
    finish_case();
    check_counters(scan.picture_mbs.size(), scan.total_mbs());
  endtask

  // ==============================================================
  // New sequences without a closed GOP
  // ==============================================================
  // sequence_change holds a 2x2 sequence closed by a sequence end code, a
  // 3x1 sequence behind a GOP with broken_link, the same 3x1 header again
  // and a 2x1 header without an end code. The first I picture after the end
  // code and after the size change must be IDR with SPS and PPS, and the B
  // picture behind the last one is dropped without an error.
  task automatic run_sequence_change();
    boot();
    open_case("sequence_change");
    stream_case();
    expect_count(REG_ERROR_COUNT, "ERROR_COUNT", 0, "after the sequence changes");
    check_counters(expected_units(), -1);
  endtask

  // ==============================================================
  // Reports of the last status before the clamps
  // ==============================================================
  // pd_report holds a 2x2 IDR picture and a run cut 7 bytes into a sequence
  // header. In Off the registers must show every picture and error that
  // PD_SW finished, with BUSY 0.
  task automatic expect_off_report(input int pictures, input int macroblocks, input int errors, input string when);
    logic [31:0] value;
    read_off_status(value);
    if ((value & STATUS_BUSY) != 0)
      fail($sformatf("STATUS reads %08h in Off %s, BUSY set", value, when));
    expect_count(REG_PIC_COUNT, "PIC_COUNT", pictures, {"in Off ", when});
    expect_count(REG_MB_COUNT, "MB_COUNT", macroblocks, {"in Off ", when});
    expect_count(REG_ERROR_COUNT, "ERROR_COUNT", errors, {"in Off ", when});
    reg_read(REG_INT_STATUS, value);
    if (pictures > 0 && (value & INT_PICTURE) == 0)
      fail($sformatf("INT_STATUS reads %08h in Off %s, PICTURE not set", value, when));
    if (errors > 0 && (value & INT_ERROR) == 0)
      fail($sformatf("INT_STATUS reads %08h in Off %s, ERROR not set", value, when));
  endtask

  task automatic clear_interrupts_after_power_up();
    repeat (20) @(posedge fabric_clk);
    reg_write(REG_INT_STATUS, INT_ALL);
  endtask

  // The access unit waits in the output FIFO with so_ready low, and
  // so_ready rises 0 to 40 cycles after the drain began
  task automatic run_report_drain();
    int     picture_words;
    longint fall;
    string  when;
    pd_timeout = 16'hFFFF;
    boot();
    open_case("pd_report");
    picture_words = unit_first_word(1);

    for (int delay = 0; delay <= 40; delay += 4) begin
      if (pwr_ack !== 1'b1) begin
        repeat (100) @(posedge core_clk);
        power_up();
      end
      clear_interrupts_after_power_up();
      when = $sformatf("with so_ready raised %0d cycles into the drain", delay);
      u_sink.rewind();
      u_sink.hold_low = 1'b1;
      u_source.push_range(0, picture_words);
      wait_input_words(u_source.sent + picture_words);
      repeat (3000) @(posedge core_clk);

      fall = req_fall_edge;
      fork
        power_down();
        begin
          while (req_fall_edge == fall)
            @(negedge core_clk);
          while (core_edge < req_fall_edge + 2 + delay)
            @(negedge core_clk);
          u_sink.hold_low = 1'b0;
        end
      join
      check_output();
      if (!u_sink.done())
        fail($sformatf("%0d of %0d output words before pwr_ack fell %s", u_sink.index, output_words, when));
      repeat (200) @(posedge core_clk);
      expect_off_report(1, scan.picture_mbs[0], 0, when);
    end
  endtask

  task automatic run_report_error();
    pd_timeout = 16'hFFFF;
    boot();
    open_case("pd_report");
    clear_interrupts_after_power_up();
    u_sink.rewind();
    u_source.push_range(0, input_words);
    wait_input_words(input_words);
    power_down();
    check_output();
    if (!u_sink.done())
      fail($sformatf("%0d of %0d output words before pwr_ack fell", u_sink.index, output_words));
    repeat (200) @(posedge core_clk);
    expect_off_report(1, scan.picture_mbs[0], 1, "after a stream error");
  endtask

  // A picture waits on the stalled output while the power-down times out
  task automatic run_report_timeout();
    logic [31:0] value;
    int          picture_words;
    boot();
    open_case("pd_report");
    picture_words = unit_first_word(1);
    u_sink.hold_low = 1'b1;
    u_sink.discard  = 1'b1;

    for (int cycles = 0; cycles <= 5; cycles++) begin
      pd_timeout = cycles;
      reg_write(REG_PD_TIMEOUT, 32'(pd_timeout));
      update_and_wait();
      if (pwr_ack !== 1'b1) begin
        repeat (100) @(posedge core_clk);
        power_up();
      end
      u_source.push_range(0, picture_words);
      wait_input_words(u_source.sent + picture_words);
      repeat (2000) @(posedge core_clk);
      expect_busy("before the power-down");

      abort_test = 1'b1;
      power_down();
      repeat (4) @(posedge core_clk);
      abort_test = 1'b0;
      read_off_status(value);
      if ((value & STATUS_ABORT) == 0 || (value & STATUS_BUSY) != 0)
        fail($sformatf("STATUS reads %08h in Off after a timeout of %0d cycles, ABORT set and BUSY 0 expected",
                       value, cycles));
      repeat (2000) @(posedge core_clk);
      reg_read(REG_STATUS, value);
      if ((value & STATUS_BUSY) != 0)
        fail($sformatf("STATUS reads %08h 2000 cycles into Off after a timeout of %0d cycles, BUSY set",
                       value, cycles));
      u_source.clear();
    end

    // A clean picture after the last timeout
    pd_timeout = 16'hFFFF;
    reg_write(REG_PD_TIMEOUT, 32'(pd_timeout));
    update_and_wait();
    u_sink.hold_low = 1'b0;
    repeat (100) @(posedge core_clk);
    power_up();
    u_sink.discard = 1'b0;
    u_sink.rewind();
    u_source.push_range(0, picture_words);
    finish_case();
    check_counters(1, scan.picture_mbs[0]);
  endtask

  // ==============================================================
  // Dispatch
  // ==============================================================
  task automatic run_control_case(input string name, output bit known);
    known = 1'b1;
    case (name)
      "gop_order":         run_gop_order();
      "order_chan_enable": run_order_restart(1'b0);
      "order_enable":      run_order_restart(1'b1);
      "enable_in_flight":  run_in_flight(1'b0);
      "qp_in_flight":      run_in_flight(1'b1);
      "qp_next_picture":   run_qp_next_picture();
      "sequence_change":   run_sequence_change();
      "report_drain":      run_report_drain();
      "report_error":      run_report_error();
      "report_timeout":    run_report_timeout();
      default:             known = 1'b0;
    endcase
  endtask
