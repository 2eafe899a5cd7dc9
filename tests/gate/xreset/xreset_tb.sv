// ==============================================================
// xreset_tb.sv   Control outputs known after reset from X
// ==============================================================

`timescale 1ns/10ps

module xreset_tb;

  // ==============================================================
  // Clocks, resets and idle inputs
  // ==============================================================
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #3.085 core_clk = !core_clk;

  initial begin
    #1.3;
    forever #5.0 fabric_clk = !fabric_clk;
  end

  logic        si_ready;
  logic        so_valid;
  logic [31:0] so_data;
  logic [1:0]  so_chan;
  logic        so_last;
  logic [3:0]  so_keep;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        ahb_irq;
  logic        pwr_ack;
  logic [19:0] scan_out;

  medano_xcd dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .si_valid     (1'b0),
    .si_ready     (si_ready),
    .si_data      (32'h0),
    .si_chan      (2'd0),
    .si_last      (1'b0),
    .si_keep      (4'h0),
    .so_valid     (so_valid),
    .so_ready     (1'b1),
    .so_data      (so_data),
    .so_chan      (so_chan),
    .so_last      (so_last),
    .so_keep      (so_keep),
    .ahb_sel      (1'b0),
    .ahb_addr     (16'h0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'h0),
    .ahb_wdata    (32'h0),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .ahb_irq      (ahb_irq),
    .pwr_req      (1'b0),
    .pwr_ack      (pwr_ack),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'h0),
    .scan_out     (scan_out)
  );

  // Clamp outputs and table SRAM inputs of this netlist
  `include "boundary_probes.svh"

  // ==============================================================
  // Checks
  // ==============================================================
  localparam int RESET_CYCLES  = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES    = 400;

  bit core_armed   = 1'b0;
  bit fabric_armed = 1'b0;
  int unknowns     = 0;
  int samples      = 0;

  // Callers pad narrow values with zeros
  task automatic expect_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("UNKNOWN %s = %b at %0t ns", name, value, $time);
    end
  endtask

  // Sampled just before the next edge
  always @(negedge core_clk) begin
    if (core_armed) begin
      samples++;
      expect_known("si_ready", 32'(si_ready));
      expect_known("so_valid", 32'(so_valid));
      expect_known("so_last", 32'(so_last));
      expect_known("so_data", 32'(so_data));
      expect_known("so_chan", 32'(so_chan));
      expect_known("so_keep", 32'(so_keep));
      expect_known("pwr_ack", 32'(pwr_ack));
      expect_known("scan_out[15:0]", 32'(scan_out[15:0]));
      for (int i = 0; i < BOUNDARY_PROBES; i++)
        expect_known(boundary_name[i], 32'(boundary_value[i]));
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_armed) begin
      expect_known("ahb_readyout", 32'(ahb_readyout));
      expect_known("ahb_resp", 32'(ahb_resp));
      expect_known("ahb_irq", 32'(ahb_irq));
    end
  end

  // ==============================================================
  // Sequence
  // ==============================================================
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);

    // core_rst_n is released on a core_clk edge, fabric_rst_n on a fabric_clk edge
    @(posedge core_clk) core_rst_n <= 1'b1;
    @(posedge fabric_clk) fabric_rst_n <= 1'b1;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_armed = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge fabric_clk);
        fabric_armed = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("xreset: %0d core_clk samples of %0d outputs and %0d probes, %0d unknown",
             samples, 8, BOUNDARY_PROBES, unknowns);
    if (samples == 0 || BOUNDARY_PROBES == 0)
      $fatal(1, "xreset: FAIL, nothing was checked");
    if (unknowns > 0)
      $fatal(1, "xreset: FAIL, %0d unknown values after reset", unknowns);
    $display("xreset: PASS");
    $finish;
  end

endmodule
