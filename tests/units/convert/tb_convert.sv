// ==============================================================
// tb_convert.sv   Unit testbench of the conversion array
// ==============================================================

`timescale 1ns / 1ps

module tb_convert
  import xcd_pkg::*;
#(
  parameter int DOT_UNITS = 3
);

  localparam int MAX_MB = 512;

  logic     clk = 1'b0;
  logic     rst_n = 1'b0;
  logic     dq_valid;
  logic     dq_ready;
  dqrow_t   dq;
  mbinfo_t  dq_info;
  logic     cv_valid;
  logic     cv_ready;
  cvrow_t   cv;
  mbinfo_t  cv_info;

  xcd_convert #(.DOT_UNITS(DOT_UNITS)) dut (.*);

  always #3.085 clk = ~clk;

  // --------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------
  logic [103:0] stim_mem [MAX_MB*48];
  logic [151:0] expect_mem [MAX_MB*48];
  logic [29:0]  info_mem [MAX_MB];

  int mb_count;
  int valid_gap;
  int ready_stall;
  int seed;
  string path;

  // --------------------------------------------------------------
  // Source
  // --------------------------------------------------------------
  int in_index;
  logic [103:0] word;

  always_comb begin
    word = stim_mem[in_index];
    dq.data = word[95:0];
    dq.row = word[98:96];
    dq.block = word[101:99];
    dq.mb_last = word[102];
    dq.mb_first = word[103];
    dq_info = info_mem[in_index / 48];
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (dq_valid && dq_ready) begin
        in_index <= in_index + 1;
        dq_valid <= (in_index + 1 < mb_count * 48) && ($urandom_range(99) >= valid_gap);
      end else if (!dq_valid) begin
        dq_valid <= (in_index < mb_count * 48) && ($urandom_range(99) >= valid_gap);
      end
      cv_ready <= $urandom_range(99) >= ready_stall;
    end
  end

  // --------------------------------------------------------------
  // Sink and checks
  // --------------------------------------------------------------
  int out_index;
  int errors;
  longint cycle;
  longint last_cycle;
  cvrow_t held;
  logic held_valid;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (held_valid && (!cv_valid || cv !== held)) begin
        $display("ERROR cv changed or dropped while stalled at row %0d", out_index);
        errors <= errors + 1;
      end
      held_valid <= cv_valid && !cv_ready;
      held <= cv;
      if (cv_valid && cv_ready) begin
        if (cv !== expect_mem[out_index]) begin
          if (errors < 10) begin
            $display("ERROR row %0d: got %h expected %h", out_index, cv, expect_mem[out_index]);
          end
          errors <= errors + 1;
        end
        if (cv_info !== info_mem[out_index / 48]) begin
          if (errors < 10) begin
            $display("ERROR info at row %0d: got %h expected %h", out_index, cv_info, info_mem[out_index / 48]);
          end
          errors <= errors + 1;
        end
        if (cv.mb_last) begin
          $display("MB %0d done at cycle %0d interval %0d", out_index / 48, cycle, cycle - last_cycle);
          last_cycle <= cycle;
        end
        out_index <= out_index + 1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("mbs=%d", mb_count)) begin
      $fatal(1, "no +mbs");
    end
    if (!$value$plusargs("gap=%d", valid_gap)) begin
      valid_gap = 0;
    end
    if (!$value$plusargs("stall=%d", ready_stall)) begin
      ready_stall = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({path, "/stim.hex"}, stim_mem);
    $readmemh({path, "/expect.hex"}, expect_mem);
    $readmemh({path, "/info.hex"}, info_mem);
    in_index = 0;
    out_index = 0;
    errors = 0;
    cycle = 0;
    last_cycle = 0;
    held_valid = 1'b0;
    dq_valid = 1'b0;
    cv_ready = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    while (out_index < mb_count * 48 && cycle < 2000 * mb_count + 1000) begin
      @(posedge clk);
    end
    if (out_index != mb_count * 48) begin
      $display("ERROR timeout after %0d of %0d rows", out_index, mb_count * 48);
      errors = errors + 1;
    end
    repeat (20) @(posedge clk);
    if (cv_valid) begin
      $display("ERROR extra output row");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("TB PASS %0d macroblocks", mb_count);
    end else begin
      $display("TB FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
