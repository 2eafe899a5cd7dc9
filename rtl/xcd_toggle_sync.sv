// ==============================================================
// xcd_toggle_sync.sv   Three-stage synchronizer for crossing toggles
// ==============================================================

module xcd_toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic din,
  output logic dout
);

  logic synced;

  xcd_sync #(.RESET_VALUE(1'b0)) u_sync (.clk(clk), .rst_n(rst_n), .din(din), .dout(synced));

  // A toggle takes one stage more than the live flag sent beside it, so
  // that a reset of the far end is always seen before the toggle it clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= 1'b0;
    end else begin
      dout <= synced;
    end
  end

endmodule
