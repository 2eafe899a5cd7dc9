// ==============================================================
// tb_cabac.sv   Coder testbench, bins in and bytes out
// ==============================================================

`timescale 1ns/1ps

module tb_cabac;
  import xcd_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  slice_t      slice;
  logic        sl_valid = 1'b0;
  logic        sl_ready;
  logic        ci_en;
  logic        ci_pb;
  logic [7:0]  ci_addr;
  logic [31:0] ci_rdata;
  logic        bin_valid = 1'b0;
  logic        bin_ready;
  bin_t        bin;
  logic        byte_valid;
  logic        byte_ready = 1'b0;
  logic [7:0]  byte_data;
  logic        byte_last;

  always #3.085 clk = ~clk;

  xcd_cabac dut (.*);

  // Table SRAMs with two cycles of latency
  logic [31:0] image_i [256];
  logic [31:0] image_pb [256];
  logic [31:0] table_stage;

  always_ff @(posedge clk) begin
    table_stage <= ci_pb ? image_pb[ci_addr] : image_i[ci_addr];
    ci_rdata <= table_stage;
  end

  // Stimulus
  int          slice_count;
  int          slice_types [64];
  int          slice_qps [64];
  int          bin_count;
  logic [12:0] stream [200000];
  int          gap_percent;
  int          stall_percent;
  int          out_file;
  int          in_file;
  string       path;
  longint      first_cycle;
  longint      last_cycle;
  longint      cycle = 0;
  int          taken = 0;
  int          slices_done = 0;
  int          kind;
  int          a;
  int          b;
  int          c;
  int          d;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    void'($value$plusargs("dir=%s", path));
    $readmemh({path, "/image_i.hex"}, image_i);
    $readmemh({path, "/image_pb.hex"}, image_pb);
    in_file = $fopen({path, "/bins.txt"}, "r");
    slice_count = 0;
    bin_count = 0;
    while ($fscanf(in_file, "%d %d %d %d %d", kind, a, b, c, d) == 5) begin
      if (kind == 0) begin
        slice_types[slice_count] = a;
        slice_qps[slice_count] = b;
        slice_count++;
      end else begin
        stream[bin_count] = {a[1:0], b[0], c[8:0], d[0]};
        bin_count++;
      end
    end
    $fclose(in_file);
    out_file = $fopen({path, "/bytes.txt"}, "w");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Inputs change and handshakes are sampled at the falling edge, so
  // a transfer at the next rising edge is known without a race.
  initial begin
    slice = '0;
    @(posedge rst_n);
    for (int s = 0; s < slice_count; s++) begin
      @(negedge clk);
      sl_valid = 1'b1;
      slice.slice_type = 2'(slice_types[s]);
      slice.slice_qp = 6'(slice_qps[s]);
      while (!sl_ready) @(negedge clk);
    end
    @(negedge clk);
    sl_valid = 1'b0;
  end

  initial begin
    int k;
    bit hold;
    bin = '0;
    hold = 1'b0;
    k = 0;
    @(posedge rst_n);
    while (k < bin_count) begin
      @(negedge clk);
      if (!hold && $urandom_range(99) < gap_percent) begin
        bin_valid = 1'b0;
      end else begin
        bin_valid = 1'b1;
        bin.mode = stream[k][12:11];
        bin.value = stream[k][10];
        bin.ctx = {1'b0, stream[k][9:1]};
        bin.slice_last = stream[k][0];
        hold = !bin_ready;
        if (bin_ready) begin
          if (k == 0) first_cycle = cycle;
          last_cycle = cycle;
          taken++;
          k++;
        end
      end
    end
    @(negedge clk);
    bin_valid = 1'b0;
  end

  always @(negedge clk) begin
    byte_ready = $urandom_range(99) >= stall_percent;
    if (byte_valid && byte_ready) begin
      $fwrite(out_file, "%02x %0d\n", byte_data, byte_last);
      if (byte_last) slices_done++;
    end
  end

  initial begin
    @(posedge rst_n);
    fork
      wait (slices_done == slice_count);
      begin
        repeat (4000000) @(posedge clk);
        $display("TIMEOUT");
      end
    join_any
    $display("bins %0d cycles %0d", taken, last_cycle - first_cycle + 1);
    $fclose(out_file);
    $finish;
  end


  // Trace of the coding stage
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && dut.u_range.ex_valid) begin
      $display("%0d ex mode %0d val %0d ctx %0d word %h range %0d sel %b%b%b", cycle, dut.u_range.ex_bin.mode,
               dut.u_range.ex_bin.value, dut.u_range.ex_bin.ctx, dut.u_range.word, dut.u_range.range_q,
               dut.u_range.sel0, dut.u_range.sel1, dut.u_range.sel2);
    end
    if (trace && dut.u_init.wr_en && dut.u_init.wr_addr == 8'd201) begin
      $display("%0d init word 201 %h", cycle, dut.u_init.wr_data);
    end
    if (trace && dut.u_low.step_valid) begin
      $display("%0d low %h cnt %0d add %0d shift %0d pre %0d", cycle, dut.u_low.low_q, dut.u_low.cnt_q,
               dut.u_low.op_add, dut.u_low.step_shift, dut.u_low.step_pre);
    end
  end

endmodule
