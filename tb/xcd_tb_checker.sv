// ==============================================================
// xcd_tb_checker.sv   Link and power handshake assertions
// ==============================================================

module xcd_tb_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pwr_req,
  input  logic        pwr_ack,
  input  logic        si_valid,
  input  logic        si_ready,
  input  logic [31:0] si_data,
  input  logic [1:0]  si_chan,
  input  logic        si_last,
  input  logic [3:0]  si_keep,
  input  logic        so_valid,
  input  logic        so_ready,
  input  logic [31:0] so_data,
  input  logic [1:0]  so_chan,
  input  logic        so_last,
  input  logic [3:0]  so_keep,
  // Set by the bench while a power-down timeout may abandon a picture
  input  logic        abort_allowed,
  // Set by the bench while it sends streams that break the link rules
  input  logic        malformed_input,
  // Set by the bench once reset has acted on every output
  input  logic        active
);

  int failures;

  initial failures = 0;

  // --------------------------------------------------------------
  // Access unit tracking
  // --------------------------------------------------------------
  logic       si_in_unit;
  logic [1:0] si_unit_chan;
  logic       so_in_unit;
  logic [1:0] so_unit_chan;

  always @(posedge core_clk) begin
    if (!active) begin
      si_in_unit <= 1'b0;
      so_in_unit <= 1'b0;
    end else begin
      if (si_valid && si_ready) begin
        si_in_unit   <= !si_last;
        si_unit_chan <= si_chan;
      end
      if (!core_rst_n)
        si_in_unit <= 1'b0;
      if (so_valid && so_ready) begin
        so_in_unit   <= !so_last;
        so_unit_chan <= so_chan;
      end
      if (!pwr_ack || !core_rst_n)
        so_in_unit <= 1'b0;
    end
  end

  // --------------------------------------------------------------
  // Output link
  // --------------------------------------------------------------
  so_valid_held: assert property (@(posedge core_clk) disable iff (!active || abort_allowed || !core_rst_n)
    so_valid && !so_ready |=> so_valid)
    else begin failures++; $display("BENCH FAIL so_valid fell without so_ready at %0t", $time); end

  so_data_stable: assert property (@(posedge core_clk) disable iff (!active || abort_allowed || !core_rst_n)
    so_valid && !so_ready |=> $stable({so_data, so_chan, so_last, so_keep}))
    else begin failures++; $display("BENCH FAIL so word changed while stalled at %0t", $time); end

  so_chan_unit: assert property (@(posedge core_clk) disable iff (!active)
    so_valid && so_ready && so_in_unit |-> so_chan == so_unit_chan)
    else begin failures++; $display("BENCH FAIL so_chan changed within an access unit at %0t", $time); end

  // --------------------------------------------------------------
  // Input link, the bench's own side
  // --------------------------------------------------------------
  si_valid_held: assert property (@(posedge core_clk) disable iff (!active || !core_rst_n)
    si_valid && !si_ready |=> si_valid)
    else begin failures++; $display("BENCH FAIL si_valid fell without si_ready at %0t", $time); end

  si_data_stable: assert property (@(posedge core_clk) disable iff (!active || !core_rst_n)
    si_valid && !si_ready |=> $stable({si_data, si_chan, si_last, si_keep}))
    else begin failures++; $display("BENCH FAIL si word changed while stalled at %0t", $time); end

  si_chan_unit: assert property (@(posedge core_clk) disable iff (!active || malformed_input)
    si_valid && si_ready && si_in_unit |-> si_chan == si_unit_chan)
    else begin failures++; $display("BENCH FAIL si_chan changed within an access unit at %0t", $time); end

  // --------------------------------------------------------------
  // Clamps and reset
  // --------------------------------------------------------------
  clamp_closed: assert property (@(posedge core_clk) disable iff (!active)
    !pwr_ack |-> !so_valid && !si_ready)
    else begin failures++; $display("BENCH FAIL link active while pwr_ack is low at %0t", $time); end

  reset_closed: assert property (@(posedge core_clk) disable iff (!active)
    !core_rst_n |-> !so_valid && !si_ready)
    else begin failures++; $display("BENCH FAIL link active during core reset at %0t", $time); end

  // --------------------------------------------------------------
  // Four-phase power handshake
  // --------------------------------------------------------------
  ack_rise: assert property (@(posedge core_clk) disable iff (!active)
    $rose(pwr_ack) |-> pwr_req && core_rst_n)
    else begin failures++; $display("BENCH FAIL pwr_ack rose without pwr_req at %0t", $time); end

  ack_fall: assert property (@(posedge core_clk) disable iff (!active)
    $fell(pwr_ack) |-> !pwr_req || !core_rst_n || !$past(core_rst_n))
    else begin failures++; $display("BENCH FAIL pwr_ack fell while pwr_req high at %0t", $time); end

  req_rise: assert property (@(posedge core_clk) disable iff (!active)
    $rose(pwr_req) |-> !$past(pwr_ack))
    else begin failures++; $display("BENCH FAIL pwr_req rose while pwr_ack high at %0t", $time); end

  req_fall: assert property (@(posedge core_clk) disable iff (!active)
    $fell(pwr_req) |-> $past(pwr_ack))
    else begin failures++; $display("BENCH FAIL pwr_req fell while pwr_ack low at %0t", $time); end

  ack_known: assert property (@(posedge core_clk) disable iff (!active)
    !$isunknown({pwr_ack, si_ready, so_valid}))
    else begin failures++; $display("BENCH FAIL control output unknown at %0t", $time); end

endmodule
