// ==============================================================
// xcd_tb_drain_checker.sv   Power-down drain assertions at the links
// ==============================================================

module xcd_tb_drain_checker (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic pwr_req,
  input  logic pwr_ack,
  input  logic si_valid,
  input  logic si_ready,
  input  logic si_last,
  input  logic so_valid,
  input  logic so_ready,
  input  logic so_last,
  // Set by the bench while a power-down timeout may abandon a picture
  input  logic abort_allowed,
  // Set by the bench once reset has acted on every output
  input  logic active
);

  int failures;

  initial failures = 0;

  // --------------------------------------------------------------
  // Open access units and edges since pwr_req fell
  // --------------------------------------------------------------
  // An abandoned picture leaves both units open until the block is Off
  logic si_open;
  logic so_open;
  int   req_low_edges;

  always @(posedge core_clk) begin
    if (!active || !core_rst_n || (abort_allowed && !pwr_ack)) begin
      si_open <= 1'b0;
      so_open <= 1'b0;
    end else begin
      if (si_valid && si_ready)
        si_open <= !si_last;
      if (so_valid && so_ready)
        so_open <= !so_last;
    end
    req_low_edges <= pwr_req ? 0 : req_low_edges + 1;
  end

  // --------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------
  // Edge 1 samples pwr_req low and the drain starts at edge 3. si_ready is
  // registered, so a word taken at edge 4 may still open a unit.
  no_unit_in_drain: assert property (@(posedge core_clk) disable iff (!active || !core_rst_n)
    si_valid && si_ready && !si_open |-> pwr_req || req_low_edges < 4)
    else begin failures++; $display("BENCH FAIL input unit opened during the power-down drain at %0t", $time); end

  input_closed_at_off: assert property (@(posedge core_clk) disable iff (!active || !core_rst_n || abort_allowed)
    $fell(pwr_ack) |-> !si_open)
    else begin failures++; $display("BENCH FAIL pwr_ack fell inside an input access unit at %0t", $time); end

  output_closed_at_off: assert property (@(posedge core_clk) disable iff (!active || !core_rst_n || abort_allowed)
    $fell(pwr_ack) |-> !so_open)
    else begin failures++; $display("BENCH FAIL pwr_ack fell inside an output access unit at %0t", $time); end

endmodule
