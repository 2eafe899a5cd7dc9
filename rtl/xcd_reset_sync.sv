// ==============================================================
// xcd_reset_sync.sv   Reset synchronizer with scan bypass
// ==============================================================

module xcd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic released;

  xcd_sync #(.RESET_VALUE(1'b0)) u_sync (.clk(clk), .rst_n(rst_n), .din(1'b1), .dout(released));

  // Port reset in scan mode
  sg13g2_mux2_1 u_bypass (.A0(released), .A1(rst_n), .S(scan_mode), .X(rst_sync_n));

endmodule
