// ==============================================================
// xcd_clamp.sv   Isolation clamps on signals leaving PD_SW
// ==============================================================

module xcd_clamp #(
  parameter int WIDTH    = 1,
  parameter bit CLAMP_HI = 1'b0
) (
  input  logic             iso_en,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  logic pass;

  assign pass = ~iso_en;

  // One kit gate a bit
  generate
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (CLAMP_HI) begin : g_or
        sg13g2_or2_1 u_iso (.A(din[i]), .B(iso_en), .X(dout[i]));
      end else begin : g_and
        sg13g2_and2_1 u_iso (.A(din[i]), .B(pass), .X(dout[i]));
      end
    end
  endgenerate

endmodule
