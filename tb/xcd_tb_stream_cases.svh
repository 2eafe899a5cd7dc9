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
  // The I picture of slice_gap continues row 1 past uncoded columns and
  // is withdrawn with one stream error. The P and B pictures after the
  // IDR picture continue rows past gaps and are kept. Their output is
  // compared word by word although the content of a gap is not defined,
  // because the parser sends no record for it, so the vector reconstruction
  // and the model both code each gap address as a skipped macroblock, the
  // same way as any skip run.
  task automatic run_slice_gap();
    counted_case("slice_gap", 1);
  endtask

  // ==============================================================
  // Skipped macroblocks in an I picture
  // ==============================================================
  // One I picture of channel 0 skips a column inside a slice (address
  // increment 2) and a later one starts a row at column 1. Each is
  // withdrawn with a stream error and followed by an IDR picture.
  task automatic run_skip_in_i();
    counted_case("skip_in_i", 2);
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
      "skip_in_i":       run_skip_in_i();
      "skip_run_p":      run_skip_run("skip_run_p");
      "skip_run_b":      run_skip_run("skip_run_b");
      default:           known = 1'b0;
    endcase
  endtask
