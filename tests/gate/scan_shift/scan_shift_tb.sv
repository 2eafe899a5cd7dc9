// ==============================================================
// scan_shift_tb.sv   Shift through every scan chain of the netlist
// ==============================================================

`timescale 1ns/10ps

module scan_shift_tb;

  // Chain lengths traced from the netlist
  `include "scan_chains.svh"

  localparam int    PATTERN_BITS = 48;
  localparam int    SHIFT_CYCLES = LONGEST_CHAIN + PATTERN_BITS;
  localparam real   PERIOD_NS    = 40.0;

  // ==============================================================
  // Shift mode
  // ==============================================================
  // Both clocks share one waveform, since no chain crosses a clock. The
  // clock starts high, so that the first bit is set up on a falling edge.
  logic        clock = 1'b1;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  medano_xcd dut (
    .core_clk     (clock),
    .fabric_clk   (clock),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .si_valid     (1'b0),
    .si_ready     (),
    .si_data      (32'h0),
    .si_chan      (2'd0),
    .si_last      (1'b0),
    .si_keep      (4'h0),
    .so_valid     (),
    .so_ready     (1'b0),
    .so_data      (),
    .so_chan      (),
    .so_last      (),
    .so_keep      (),
    .ahb_sel      (1'b0),
    .ahb_addr     (16'h0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'h0),
    .ahb_wdata    (32'h0),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_resp     (),
    .ahb_rdata    (),
    .ahb_irq      (),
    .pwr_req      (1'b0),
    .pwr_ack      (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==============================================================
  // Pattern and comparison
  // ==============================================================
  bit pattern [CHAINS][SHIFT_CYCLES];
  int shifted = 0;
  int checked [CHAINS];
  int wrong   [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain]   = 0;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
        pattern[chain][cycle] = $urandom_range(1);
    end
  end

  // Data change on the falling edge, half a period from the capture
  always @(negedge clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > 0 && shifted >= CHAIN_LENGTH[chain]) begin
        logic expected;
        expected = pattern[chain][shifted - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 3)
            $display("MISMATCH chain %0d after %0d shifts: scan_out %b, expected %b",
                     chain, shifted, scan_out[chain], expected);
        end
      end
      if (shifted < SHIFT_CYCLES)
        scan_in[chain] <= pattern[chain][shifted];
    end
  end

  always @(posedge clock)
    shifted <= shifted + 1;

  // ==============================================================
  // Run
  // ==============================================================
  initial begin
    int failed;
    int total;

    fork
      forever #(PERIOD_NS / 2.0) clock = !clock;
    join_none

    wait (shifted == SHIFT_CYCLES);
    @(negedge clock);

    failed = 0;
    total  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d  %5d flops  %3d bits checked  %3d wrong",
               chain, CHAIN_LENGTH[chain], checked[chain], wrong[chain]);
      total += checked[chain];
      if (CHAIN_LENGTH[chain] == 0 || checked[chain] < PATTERN_BITS || wrong[chain] > 0)
        failed++;
    end
    if (failed > 0)
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains do not shift", failed, CHAINS);
    $display("scan_shift: PASS, %0d chains, %0d bits compared", CHAINS, total);
    $finish;
  end

endmodule
