// ==============================================================
// xcd_dot_row.sv   Row dot-product unit, six Booth terms
// ==============================================================

module xcd_dot_row (
  input  logic                     clk,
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
  // Term slots
  // --------------------------------------------------------------
  // Every output column weights at most two even terms, term 6 and one
  // of terms 0, 2 and 4, so slot 0 selects that term and slot 1 takes
  // term 6. Slots 2 to 5 take the odd terms.
  localparam int SLOTS  = 6;
  localparam int DIGITS = 7;
  localparam int WIDTH  = 32;

  function automatic int even_term(int chroma, int j);
    for (int v = 0; v < 6; v += 2) begin
      if (COEF[chroma][j][v] != 14'sd0) begin
        return v;
      end
    end
    return 0;
  endfunction

  function automatic int slot_term(int chroma, int j, int slot);
    if (slot == 0) begin
      return even_term(chroma, j);
    end else if (slot == 1) begin
      return 6;
    end
    return 2 * (slot - 2) + 1;
  endfunction

  // Sum of the sign-extension offsets and Booth negation bits, plus
  // the rounding half, for each set and column
  function automatic logic [WIDTH-1:0] offset(int s, int j);
    logic [WIDTH-1:0] total;
    logic [13:0]      c;
    int               chroma;
    chroma = (s == 1) ? 1 : 0;
    total = WIDTH'(1) << (SHIFT[s] - 1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      c = COEF[chroma][j][slot_term(chroma, j, slot)];
      for (int k = 0; k < DIGITS; k++) begin
        total = total + (WIDTH'(c[2*k+1]) << (2 * k));
        total = total - (WIDTH'(1) << (17 + 2 * k));
      end
    end
    return total;
  endfunction

  function automatic logic [31:0][WIDTH-1:0] offset_table();
    logic [31:0][WIDTH-1:0] table_value;
    for (int index = 0; index < 32; index++) begin
      table_value[index] = offset(index / 8, index % 8);
    end
    return table_value;
  endfunction

  function automatic logic [15:0][SLOTS-1:0][13:0] slot_table();
    logic [15:0][SLOTS-1:0][13:0] table_value;
    for (int index = 0; index < 16; index++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        table_value[index][slot] = COEF[index / 8][index % 8][slot_term(index / 8, index % 8, slot)];
      end
    end
    return table_value;
  endfunction

  function automatic logic [15:0][2:0] even_table();
    logic [15:0][2:0] table_value;
    for (int index = 0; index < 16; index++) begin
      table_value[index] = 3'(even_term(index / 8, index % 8));
    end
    return table_value;
  endfunction

  localparam logic [31:0][WIDTH-1:0]     OFFSET    = offset_table();
  localparam logic [15:0][SLOTS-1:0][13:0] SLOT_COEF = slot_table();
  localparam logic [15:0][2:0]           EVEN      = even_table();

  // --------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------
  // The Booth digits are decoded from the table before the register, in
  // one copy for each half of the row, so that each control drives about
  // nine bits. The copies are marked to keep, because synthesis would
  // merge them again.
  logic signed [16:0]                    data_q [SLOTS];
  logic [1:0][SLOTS-1:0][DIGITS-1:0][8:0] value_half;
  logic [1:0]                            set_q;
  logic [2:0]                            column_q;

  for (genvar half = 0; half < 2; half++) begin : g_digits
    logic [SLOTS-1:0][DIGITS-1:0] one;
    logic [SLOTS-1:0][DIGITS-1:0] two;
    logic [SLOTS-1:0][DIGITS-1:0] negative;

    (* keep *) always_ff @(posedge clk) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [13:0] c;
        logic [2:0]  digit;
        c = SLOT_COEF[{set == 2'd1, column}][slot];
        for (int k = 0; k < DIGITS; k++) begin
          digit = {c[2*k+1], c[2*k], (k == 0) ? 1'b0 : c[2*k-1]};
          one[slot][k] <= digit[1] ^ digit[0];
          two[slot][k] <= (digit == 3'b011) || (digit == 3'b100);
          negative[slot][k] <= digit[2];
        end
      end
    end

    // Booth bits of this half
    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [18:0] wide;
        wide = 19'(data_q[slot]) << 1;
        for (int k = 0; k < DIGITS; k++) begin
          for (int b = 0; b < 9; b++) begin
            value_half[half][slot][k][b] = ((one[slot][k] & wide[9*half+b+1]) | (two[slot][k] & wide[9*half+b])) ^ negative[slot][k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    set_q <= set;
    column_q <= column;
    data_q[0] <= h[EVEN[{set == 2'd1, column}]];
    data_q[1] <= h[6];
    for (int k = 0; k < 4; k++) begin
      data_q[k+2] <= h[2*k+1];
    end
  end

  // --------------------------------------------------------------
  // Booth rows and first reduction
  // --------------------------------------------------------------
  // Each row holds the magnitude XOR the sign with its top bit
  // inverted, which the offset table balances.
  localparam int ROWS = SLOTS * DIGITS + 1;

  logic [ROWS-1:0][WIDTH-1:0] booth_rows;
  logic [6:0][WIDTH-1:0]      partial;
  logic [6:0][WIDTH-1:0]      partial_q;
  logic [1:0]                 set_p;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [17:0] value;
      for (int k = 0; k < DIGITS; k++) begin
        value = {value_half[1][slot][k], value_half[0][slot][k]};
        booth_rows[slot*DIGITS+k] = WIDTH'({~value[17], value[16:0]}) << (2 * k);
      end
    end
    booth_rows[ROWS-1] = OFFSET[{set_q, column_q}];
  end

  xcd_dot_csa #(.WIDTH(WIDTH), .ROWS(ROWS), .KEEP(7)) u_first (.in(booth_rows), .out(partial));

  always_ff @(posedge clk) begin
    set_p <= set_q;
    partial_q <= partial;
  end

  // --------------------------------------------------------------
  // Second reduction
  // --------------------------------------------------------------
  logic [1:0][WIDTH-1:0] pair;
  logic [1:0][WIDTH-1:0] pair_q;
  logic [1:0]            set_s;

  xcd_dot_csa #(.WIDTH(WIDTH), .ROWS(7), .KEEP(2)) u_second (.in(partial_q), .out(pair));

  always_ff @(posedge clk) begin
    set_s <= set_p;
    pair_q <= pair;
  end

  // --------------------------------------------------------------
  // Sum and rounding to the output
  // --------------------------------------------------------------
  logic [WIDTH-1:0] total;

  assign total = pair_q[0] + pair_q[1];

  always_ff @(posedge clk) begin
    y <= 18'(total >> SHIFT[set_s]);
  end

endmodule
