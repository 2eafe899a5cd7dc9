// ==============================================================
// xcd_reset_release.sv   Reset release re-timed beside its unit
// ==============================================================

module xcd_reset_release (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic unit_rst_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Port reset in scan mode
  sg13g2_mux2_1 u_bypass (.A0(released), .A1(rst_n), .S(scan_mode), .X(unit_rst_n));

endmodule
