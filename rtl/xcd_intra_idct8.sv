// ==============================================================
// xcd_intra_idct8.sv   H.264 eight-point inverse transform
// ==============================================================

module xcd_intra_idct8 (
  input  logic signed [15:0] d [8],
  output logic signed [15:0] out [8]
);

  logic signed [19:0] a0, a1, a2, a3, a4, a5, a6, a7;
  logic signed [19:0] b0, b1, b2, b3, b4, b5, b6, b7;
  logic signed [19:0] x0, x1, x2, x3, x4, x5, x6, x7;

  assign x0 = 20'(d[0]);
  assign x1 = 20'(d[1]);
  assign x2 = 20'(d[2]);
  assign x3 = 20'(d[3]);
  assign x4 = 20'(d[4]);
  assign x5 = 20'(d[5]);
  assign x6 = 20'(d[6]);
  assign x7 = 20'(d[7]);

  // Even part, also the four-point transform of d0, d2, d4, d6
  assign a0 = x0 + x4;
  assign a4 = x0 - x4;
  assign a2 = (x2 >>> 1) - x6;
  assign a6 = x2 + (x6 >>> 1);
  assign b0 = a0 + a6;
  assign b2 = a4 + a2;
  assign b4 = a4 - a2;
  assign b6 = a0 - a6;

  // Odd part
  assign a1 = x5 - x3 - x7 - (x7 >>> 1);
  assign a3 = x1 + x7 - x3 - (x3 >>> 1);
  assign a5 = x7 - x1 + x5 + (x5 >>> 1);
  assign a7 = x3 + x5 + x1 + (x1 >>> 1);
  assign b1 = a1 + (a7 >>> 2);
  assign b7 = a7 - (a1 >>> 2);
  assign b3 = a3 + (a5 >>> 2);
  assign b5 = (a3 >>> 2) - a5;

  // Outputs wrap to 16 bits
  assign out[0] = 16'(b0 + b7);
  assign out[1] = 16'(b2 + b5);
  assign out[2] = 16'(b4 + b3);
  assign out[3] = 16'(b6 + b1);
  assign out[4] = 16'(b6 - b1);
  assign out[5] = 16'(b4 - b3);
  assign out[6] = 16'(b2 - b5);
  assign out[7] = 16'(b0 - b7);

endmodule
