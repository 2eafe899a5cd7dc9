// ==============================================================
// xcd_tb_stream_cases.svh   Runs on stream content
// ==============================================================

  task automatic run_stream_case(input string name, output bit known);
    known = 1'b0;
  endtask
