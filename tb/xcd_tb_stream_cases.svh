// ==============================================================
// xcd_tb_stream_cases.svh   Runs on stream content
// ==============================================================

  // ==============================================================
  // Counters and idle state after a case
  // ==============================================================
  // Withdrawn pictures count in PIC_COUNT and their filler macroblocks in
  // MB_COUNT, so both must equal the pictures and addresses of the input.
  task automatic check_stream_counts(input string name, input int errors);
    logic [31:0] value;
    for (int tries = 0; tries < 40; tries++) begin
      repeat (250) @(posedge core_clk);
      check_output();
      reg_read(REG_STATUS, value);
      if ((value & STATUS_BUSY) == 0)
        break;
    end
    if ((value & STATUS_BUSY) != 0 || power_state(value) != POWER_ON)
      fail($sformatf("STATUS reads %08h after case %s, idle and On expected", value, name));
    reg_read(REG_ERROR_COUNT, value);
    if (value !== 32'(errors))
      fail($sformatf("ERROR_COUNT reads %0d after case %s, %0d stream errors expected", value, name, errors));
    reg_read(REG_PIC_COUNT, value);
    if (value !== 32'(scan.picture_mbs.size()))
      fail($sformatf("PIC_COUNT reads %0d after case %s, %0d pictures were sent", value, name,
                     scan.picture_mbs.size()));
    reg_read(REG_MB_COUNT, value);
    if (value !== 32'(scan.total_mbs()))
      fail($sformatf("MB_COUNT reads %0d after case %s, %0d macroblock addresses were sent", value, name,
                     scan.total_mbs()));
    reg_read(REG_INT_STATUS, value);
    if (errors > 0 && (value & INT_ERROR) == 0)
      fail($sformatf("INT_STATUS reads %08h after case %s, ERROR not set", value, name));
    if (errors == 0 && (value & INT_ERROR) != 0)
      fail($sformatf("INT_STATUS reads %08h after case %s, ERROR set on a clean stream", value, name));
    reg_write(REG_INT_STATUS, INT_ERROR);
  endtask

  task automatic counted_case(input string name, input int errors);
    boot();
    open_case(case_name == "" ? name : case_name);
    stream_case();
    check_stream_counts(name, errors);
  endtask

  // ==============================================================
  // Intra DC differentials of dct_dc_size 11
  // ==============================================================
  // Channel 0 holds a 1x1 I picture at intra_dc_precision 3 whose first
  // luma DC is 0 (differential -1024), channel 1 a 3x3 I picture whose
  // later differentials all have size 11, and a P picture after it.
  task automatic run_dc_size11();
    counted_case("dc_size11", 0);
  endtask

  // ==============================================================
  // Continuing slice that restarts at a coded column
  // ==============================================================
  // Row 1 of an I picture is in two slices, the second starting at column
  // 0 again. The picture is withdrawn with one stream error, and every
  // later picture of the three channels must match the model.
  task automatic run_slice_restart(input string name);
    counted_case(name, 1);
  endtask

  // ==============================================================
  // Continuing slice past a gap
  // ==============================================================
  // Access unit 3 of slice_gap is an I picture of channel 1 whose rows 1
  // and 2 continue past uncoded columns. It must be kept without a stream
  // error. The content of the gap is not defined, and the macroblocks
  // after it predict from it, so the words of that picture are taken
  // unjudged and only compared with the model's for the log. Every other
  // output unit must match. The units are sent in three steps, so that the
  // unjudged words are exactly those of the gap picture.
  localparam int         GAP_UNIT = 3;
  localparam logic [1:0] GAP_CHAN = 2'd1;

  bit    gap_capture = 1'b0;
  bit    gap_done    = 1'b0;
  word_t gap_words [$];

  always @(posedge core_clk)
    if (gap_capture && !gap_done && so_valid && so_ready) begin
      gap_words.push_back(make_word(so_chan, so_last, so_keep, so_data));
      gap_done = so_last;
    end

  task automatic run_slice_gap();
    int gap_start;
    int gap_end;
    int model_start;
    int model_end;
    int still;
    int first_difference;
    boot();
    open_case("slice_gap");

    // One output unit for every input unit, so that unit numbers agree
    if (expected_units() != scan.unit_end_word.size())
      fail($sformatf("case slice_gap: %0d output units for %0d input units", expected_units(),
                     scan.unit_end_word.size()));
    gap_start   = unit_first_word(GAP_UNIT);
    gap_end     = unit_first_word(GAP_UNIT + 1);
    model_start = expected_unit_words(GAP_UNIT);
    model_end   = expected_unit_words(GAP_UNIT + 1);
    if (word_chan(u_sink.expected[model_end - 1]) != GAP_CHAN)
      fail($sformatf("case slice_gap: output unit %0d is not on channel %0d", GAP_UNIT, GAP_CHAN));

    // Units ahead of the gap picture
    u_sink.rewind();
    u_source.push_range(0, gap_start);
    wait_output_words(model_start);
    wait_not_busy("ahead of the gap picture");

    // Gap picture
    gap_words.delete();
    gap_done       = 1'b0;
    gap_capture    = 1'b1;
    u_sink.discard = 1'b1;
    u_source.push_range(gap_start, gap_end - gap_start);
    still = 0;
    while (!gap_done) begin
      @(posedge core_clk);
      still = so_valid && so_ready ? 0 : still + 1;
      if (still > 40000)
        fail($sformatf("no output unit for the gap picture after %0d idle cycles (%0d words taken)",
                       still, gap_words.size()));
    end
    wait_not_busy("after the gap picture");
    gap_capture    = 1'b0;
    u_sink.discard = 1'b0;
    foreach (gap_words[i])
      if (word_chan(gap_words[i]) != GAP_CHAN)
        fail($sformatf("gap picture word %0d on channel %0d, %0d expected", i, word_chan(gap_words[i]), GAP_CHAN));
    first_difference = -1;
    for (int i = 0; i < gap_words.size() && i < model_end - model_start; i++)
      if (first_difference < 0 && gap_words[i] !== u_sink.expected[model_start + i])
        first_difference = i;
    if (first_difference < 0 && gap_words.size() == model_end - model_start)
      $display("gap picture: %0d words, equal to the model's (not judged)", gap_words.size());
    else
      $display("gap picture: %0d words against the model's %0d, first difference at word %0d (not judged)",
               gap_words.size(), model_end - model_start, first_difference);

    // Units after it
    u_sink.index = model_end;
    u_source.push_range(gap_end, input_words - gap_end);
    finish_case();
    check_stream_counts("slice_gap", 0);
  endtask

  // ==============================================================
  // Intra macroblock after a long skip run
  // ==============================================================
  // Row 1 of a 40x2 P or B picture skips columns 1 to 37 under a row of
  // forward vectors, with an intra macroblock at column 38. The skipped
  // macroblocks hold the binarizer long enough for the intra predictor to
  // run ahead of the remapper, and output stalls add to that.
  task automatic run_skip_run(input string name);
    u_sink.stall_percent = 30;
    counted_case(name, 0);
  endtask

  task automatic run_stream_case(input string name, output bit known);
    known = 1'b1;
    case (name)
      "dc_size11":       run_dc_size11();
      "slice_restart_a": run_slice_restart("slice_restart_a");
      "slice_restart_b": run_slice_restart("slice_restart_b");
      "slice_gap":       run_slice_gap();
      "skip_run_p":      run_skip_run("skip_run_p");
      "skip_run_b":      run_skip_run("skip_run_b");
      default:           known = 1'b0;
    endcase
  endtask
