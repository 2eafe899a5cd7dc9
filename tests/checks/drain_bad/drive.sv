// ==============================================================
// drive.sv   Link and handshake sequences for the drain checker
// ==============================================================

module drive;

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic pwr_req    = 1'b1;
  logic pwr_ack    = 1'b1;
  logic si_valid   = 1'b0;
  logic si_ready   = 1'b1;
  logic si_last    = 1'b0;
  logic so_valid   = 1'b0;
  logic so_ready   = 1'b1;
  logic so_last    = 1'b0;
  string sequence_name = "clean";

  always #3 core_clk = !core_clk;

  xcd_tb_drain_checker u_checker (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack),
    .si_valid      (si_valid),
    .si_ready      (si_ready),
    .si_last       (si_last),
    .so_valid      (so_valid),
    .so_ready      (so_ready),
    .so_last       (so_last),
    .abort_allowed (1'b0),
    .active        (1'b1)
  );

  // One word on each link, with or without last
  task automatic input_word(input logic last);
    @(negedge core_clk);
    si_valid = 1'b1;
    si_last  = last;
    @(negedge core_clk);
    si_valid = 1'b0;
  endtask

  task automatic output_word(input logic last);
    @(negedge core_clk);
    so_valid = 1'b1;
    so_last  = last;
    @(negedge core_clk);
    so_valid = 1'b0;
  endtask

  task automatic power_off(input int edges);
    @(negedge core_clk);
    pwr_req = 1'b0;
    repeat (edges) @(negedge core_clk);
    pwr_ack = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    repeat (4) @(negedge core_clk);
    case (sequence_name)
      // Units closed on both links, a word offered but refused while draining
      "clean": begin
        input_word(1'b0);
        output_word(1'b0);
        input_word(1'b1);
        output_word(1'b1);
        si_ready = 1'b0;
        si_valid = 1'b1;
        power_off(8);
      end
      "drain": begin
        input_word(1'b1);
        @(negedge core_clk);
        pwr_req = 1'b0;
        repeat (5) @(negedge core_clk);
        input_word(1'b0);
        repeat (4) @(negedge core_clk);
      end
      "input": begin
        input_word(1'b0);
        power_off(8);
      end
      "output": begin
        output_word(1'b0);
        power_off(8);
      end
      default: $display("unknown sequence %s", sequence_name);
    endcase
    if (u_checker.failures == 0)
      $display("CHECKER QUIET");
    $finish;
  end

endmodule
