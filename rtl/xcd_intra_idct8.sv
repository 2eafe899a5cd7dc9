// ==============================================================
// xcd_intra_idct8.sv   H.264 eight-point inverse transform
// ==============================================================

module xcd_intra_idct8 (
  input  logic               clk,
  input  logic signed [15:0] d [8],
  output logic signed [15:0] out [8]
);

  logic signed [16:0] x0, x1, x2, x3, x4, x5, x6, x7;
  logic signed [16:0] a0, a2, a4, a6;
  logic signed [17:0] a1, a3, a5, a7;
  logic signed [15:0] b0, b1, b2, b3, b4, b5, b6, b7;

  assign x0 = 17'(d[0]);
  assign x1 = 17'(d[1]);
  assign x2 = 17'(d[2]);
  assign x3 = 17'(d[3]);
  assign x4 = 17'(d[4]);
  assign x5 = 17'(d[5]);
  assign x6 = 17'(d[6]);
  assign x7 = 17'(d[7]);

  // First stage, registered: even part (also the four-point transform of
  // d0, d2, d4, d6) and odd part
  always_ff @(posedge clk) begin
    a0 <= x0 + x4;
    a4 <= x0 - x4;
    a2 <= (x2 >>> 1) - x6;
    a6 <= x2 + (x6 >>> 1);
    a1 <= 18'(x5) - 18'(x3) - 18'(x7) - 18'(x7 >>> 1);
    a3 <= 18'(x1) + 18'(x7) - 18'(x3) - 18'(x3 >>> 1);
    a5 <= 18'(x7) - 18'(x1) + 18'(x5) + 18'(x5 >>> 1);
    a7 <= 18'(x3) + 18'(x5) + 18'(x1) + 18'(x1 >>> 1);
  end

  // Second stage, kept to the 16 output bits
  assign b0 = 16'(a0 + a6);
  assign b2 = 16'(a4 + a2);
  assign b4 = 16'(a4 - a2);
  assign b6 = 16'(a0 - a6);
  assign b1 = 16'(a1 + (a7 >>> 2));
  assign b7 = 16'(a7 - (a1 >>> 2));
  assign b3 = 16'(a3 + (a5 >>> 2));
  assign b5 = 16'((a3 >>> 2) - a5);

  assign out[0] = b0 + b7;
  assign out[1] = b2 + b5;
  assign out[2] = b4 + b3;
  assign out[3] = b6 + b1;
  assign out[4] = b6 - b1;
  assign out[5] = b4 - b3;
  assign out[6] = b2 - b5;
  assign out[7] = b0 - b7;

endmodule
