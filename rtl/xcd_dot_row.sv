// ==============================================================
// xcd_dot_row.sv   Eight-term row dot-product unit
// ==============================================================

module xcd_dot_row (
  input  logic                     clk,
  input  logic                     chroma,
  input  logic [1:0]               set,
  input  logic [2:0]               column,
  input  logic signed [7:0][16:0]  h,
  output logic signed [17:0]       y
);

  // --------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------
  // Index [chroma][column][term], 11 fraction bits
  localparam logic signed [13:0] COEF [2][8][8] = '{
        '{
          '{  5793,      0,      0,      0,      0,      0,      0,      0},
          '{     0,   6145,      0,    122,      0,    134,      0,   -299},
          '{     0,      0,   4568,      0,      0,      0,   -325,      0},
          '{     0,   -134,      0,   6145,      0,    299,      0,   -122},
          '{     0,      0,      0,      0,   5793,      0,      0,      0},
          '{     0,   -122,      0,   -299,      0,   6145,      0,    134},
          '{     0,      0,    325,      0,      0,      0,   4568,      0},
          '{     0,    299,      0,    134,      0,   -122,      0,   6145}},
        '{
          '{  2896,   2624,      0,   -922,      0,    616,      0,   -522},
          '{     0,   1892,   4568,   3645,      0,  -1769,   -325,    988},
          '{     0,   -216,      0,   1487,   2896,   2225,      0,  -1087},
          '{     0,    240,    325,   -189,      0,   2126,   4568,   4045},
          '{  2896,  -2624,      0,    922,      0,   -616,      0,    522},
          '{     0,   1892,  -4568,   3645,      0,  -1769,    325,    988},
          '{     0,    216,      0,  -1487,   2896,  -2225,      0,   1087},
          '{     0,    240,   -325,   -189,      0,   2126,  -4568,   4045}}};

  // Rounding shift from the sum to the output, per column set
  localparam int SHIFT [4] = '{14, 13, 12, 12};

  // --------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------
  logic signed [7:0][16:0] h_q;
  logic signed [7:0][13:0] coef_q;
  logic [1:0]              set_q;

  always_ff @(posedge clk) begin
    h_q <= h;
    set_q <= set;
    for (int t = 0; t < 8; t++) begin
      coef_q[t] <= COEF[chroma][column][t];
    end
  end

  // --------------------------------------------------------------
  // Products
  // --------------------------------------------------------------
  logic signed [7:0][30:0] product_q;
  logic [1:0]              set_p;

  always_ff @(posedge clk) begin
    set_p <= set_q;
    for (int t = 0; t < 8; t++) begin
      product_q[t] <= 31'($signed(h_q[t]) * $signed(coef_q[t]));
    end
  end

  // --------------------------------------------------------------
  // Partial sums
  // --------------------------------------------------------------
  logic signed [1:0][32:0] half_q;
  logic [1:0]              set_s;

  always_ff @(posedge clk) begin
    set_s <= set_p;
    for (int k = 0; k < 2; k++) begin
      half_q[k] <= 33'($signed(product_q[4*k])) + 33'($signed(product_q[4*k+1])) + 33'($signed(product_q[4*k+2])) + 33'($signed(product_q[4*k+3]));
    end
  end

  // --------------------------------------------------------------
  // Round to the output
  // --------------------------------------------------------------
  logic signed [33:0] total;

  always_comb begin
    total = 34'($signed(half_q[0])) + 34'($signed(half_q[1])) + 34'(1 <<< (SHIFT[set_s] - 1));
    y = 18'(total >>> SHIFT[set_s]);
  end

endmodule
