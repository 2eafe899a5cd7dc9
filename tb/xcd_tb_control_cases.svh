// ==============================================================
// xcd_tb_control_cases.svh   Runs on picture control and status
// ==============================================================

  task automatic run_control_case(input string name, output bit known);
    known = 1'b0;
  endtask
