// ==============================================================
// xcd_dot_column.sv   Column dot-product unit, twelve Booth terms
// ==============================================================

module xcd_dot_column (
  input  logic                     clk,
  input  logic [1:0]               set,
  input  logic [2:0]               row,
  input  logic signed [15:0][11:0] x,
  output logic signed [16:0]       h
);

  // --------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------
  // Index [set][row][term]. Terms 0 to 7 weight the top block, 8 to 15
  // the bottom block, which only the field sets use. Fraction bits are
  // 10 (luma, chroma) and 11 (field).
  localparam logic signed [12:0] COEF [4][8][16] = '{
        '{
          '{  2896,      0,      0,      0,      0,      0,      0,      0,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,   3072,      0,     61,      0,     67,      0,   -150,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,      0,   2284,      0,      0,      0,   -162,      0,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,    -67,      0,   3072,      0,    150,      0,    -61,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,      0,      0,      0,   2896,      0,      0,      0,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,    -61,      0,   -150,      0,   3072,      0,     67,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,      0,    162,      0,      0,      0,   2284,      0,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,    150,      0,     67,      0,    -61,      0,   3072,      0,      0,      0,      0,      0,      0,      0,      0}},
        '{
          '{  1448,   1312,      0,   -461,      0,    308,      0,   -261,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,    946,   2284,   1823,      0,   -885,   -162,    494,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,   -108,      0,    743,   1448,   1112,      0,   -544,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,    120,    162,    -94,      0,   1063,   2284,   2022,      0,      0,      0,      0,      0,      0,      0,      0},
          '{  1448,  -1312,      0,    461,      0,   -308,      0,    261,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,    946,  -2284,   1823,      0,   -885,    162,    494,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,    108,      0,   -743,   1448,  -1112,      0,    544,      0,      0,      0,      0,      0,      0,      0,      0},
          '{     0,    120,   -162,    -94,      0,   1063,  -2284,   2022,      0,      0,      0,      0,      0,      0,      0,      0}},
        '{
          '{  2896,   2624,      0,   -922,      0,    616,      0,   -522,   2896,   2624,      0,   -922,      0,    616,      0,   -522},
          '{   453,   1682,   3042,   2215,    -91,  -1039,     13,    809,   -453,    848,   3042,   2596,     91,  -1092,     13,    904},
          '{     0,    110,    669,   1671,   2172,   1297,   -277,   -869,      0,   -434,   -669,    559,   2172,   2040,    277,   -761},
          '{   634,    480,    -54,    397,   1720,   2687,   2472,   1365,   -634,   -412,    -54,   -965,  -1720,   -225,   2472,   2884},
          '{     0,    522,   1108,    616,      0,    922,   2676,   2624,      0,   -522,  -1108,   -616,      0,   -922,  -2676,  -2624},
          '{   996,    661,    -73,    966,   2263,   1077,  -1831,  -2634,   -996,   -805,    -73,   -724,  -2263,  -2822,  -1831,   -577},
          '{     0,    869,   2007,   1297,   -724,  -1671,   -831,    110,      0,   -761,  -2007,  -2040,   -724,    559,    831,    434},
          '{  2806,   2444,   -453,  -1864,  -1177,   -104,     90,   -112,  -2806,  -2816,   -453,   1130,   1177,    511,     90,     16}},
        '{
          '{  2896,  -2624,      0,    922,      0,   -616,      0,    522,   2896,  -2624,      0,    922,      0,   -616,      0,    522},
          '{   453,    848,  -3042,   2596,    -91,  -1092,    -13,    904,   -453,   1682,  -3042,   2215,     91,  -1039,    -13,    809},
          '{     0,    434,   -669,   -559,   2172,  -2040,    277,    761,      0,   -110,    669,  -1671,   2172,  -1297,   -277,    869},
          '{   634,   -412,     54,   -965,   1720,   -225,  -2472,   2884,   -634,    480,     54,    397,  -1720,   2687,  -2472,   1365},
          '{     0,    522,  -1108,    616,      0,    922,  -2676,   2624,      0,   -522,   1108,   -616,      0,   -922,   2676,  -2624},
          '{   996,   -805,     73,   -724,   2263,  -2822,   1831,   -577,   -996,    661,     73,    966,  -2263,   1077,   1831,  -2634},
          '{     0,    761,  -2007,   2040,   -724,   -559,    831,   -434,      0,   -869,   2007,  -1297,   -724,   1671,   -831,   -110},
          '{  2806,  -2816,    453,   1130,  -1177,    511,    -90,     16,  -2806,   2444,    453,  -1864,   1177,   -104,    -90,   -112}}};

  // Rounding shift from the sum to H, per set
  localparam int SHIFT [4] = '{7, 8, 10, 10};

  // --------------------------------------------------------------
  // Term slots
  // --------------------------------------------------------------
  // Slots 0 to 3 take the even top terms. In the field sets every even
  // bottom coefficient equals plus or minus the top one, so the slot
  // multiplies the sum or difference of the two blocks. Slots 4 to 7
  // take the odd top terms and 8 to 11 the odd bottom terms.
  localparam int SLOTS  = 12;
  localparam int DIGITS = 7;
  localparam int WIDTH  = 27;

  function automatic int slot_term(int slot);
    if (slot < 4) begin
      return 2 * slot;
    end else if (slot < 8) begin
      return 2 * (slot - 4) + 1;
    end
    return 2 * (slot - 8) + 9;
  endfunction

  function automatic int slot_bits(int slot);
    return (slot < 4) ? 13 : 12;
  endfunction

  // Sum of the sign-extension offsets and Booth negation bits, plus
  // the rounding half, for each set and row
  function automatic logic [WIDTH-1:0] offset(int s, int r);
    logic [WIDTH-1:0] total;
    logic [13:0]      c;
    total = WIDTH'(1) << (SHIFT[s] - 1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      c = 14'(COEF[s][r][slot_term(slot)]);
      for (int k = 0; k < DIGITS; k++) begin
        total = total + (WIDTH'(c[2*k+1]) << (2 * k));
        total = total - (WIDTH'(1) << (slot_bits(slot) + 2 * k));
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

  localparam logic [31:0][WIDTH-1:0] OFFSET = offset_table();

  // --------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------
  // The set and row arrive one cycle ahead of the column. Every three
  // slots have their own copy of them for the table lookup, and the even
  // sums are decoded here, so that the adders see registered controls.
  localparam int GROUPS = 4;

  logic [1:0] set_g [GROUPS];
  logic [2:0] row_g [GROUPS];
  logic [3:0] use_bottom;
  logic [3:0] subtract;

  for (genvar g = 0; g < GROUPS; g++) begin : g_table
    (* keep *) always_ff @(posedge clk) begin
      set_g[g] <= set;
      row_g[g] <= row;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      use_bottom[k] <= COEF[set][row][2*k+8] != 13'sd0;
      subtract[k] <= COEF[set][row][2*k+8] != COEF[set][row][2*k];
    end
  end

  // --------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------
  logic signed [12:0]            data_q [SLOTS];
  logic [13:0]                   coef_q [SLOTS];
  logic [1:0]                    set_q;
  logic [2:0]                    row_q;

  always_ff @(posedge clk) begin
    set_q <= set_g[0];
    row_q <= row_g[0];
    for (int slot = 0; slot < SLOTS; slot++) begin
      coef_q[slot] <= 14'(COEF[set_g[slot/3]][row_g[slot/3]][slot_term(slot)]);
    end
    for (int k = 0; k < 4; k++) begin
      logic signed [12:0] top;
      logic signed [12:0] bottom;
      top = 13'($signed(x[2*k]));
      bottom = use_bottom[k] ? 13'($signed(x[2*k+8])) : 13'sd0;
      if (subtract[k]) begin
        data_q[k] <= top - bottom;
      end else begin
        data_q[k] <= top + bottom;
      end
    end
    for (int k = 0; k < 4; k++) begin
      data_q[k+4] <= 13'($signed(x[2*k+1]));
      data_q[k+8] <= 13'($signed(x[2*k+9]));
    end
  end

  // --------------------------------------------------------------
  // Booth rows and first reduction
  // --------------------------------------------------------------
  // Each row holds the magnitude XOR the sign with its top bit
  // inverted, which the offset table balances.
  localparam int ROWS = SLOTS * DIGITS + 1;

  logic [ROWS-1:0][WIDTH-1:0] booth_rows;
  logic [11:0][WIDTH-1:0]     partial;
  logic [11:0][WIDTH-1:0]     partial_q;
  logic [1:0]                 set_p;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [13:0] c;
      logic [13:0] magnitude;
      logic [13:0] value;
      logic [2:0]  digit;
      int          bits;
      bits = slot_bits(slot);
      c = coef_q[slot];
      for (int k = 0; k < DIGITS; k++) begin
        digit = {c[2*k+1], c[2*k], (k == 0) ? 1'b0 : c[2*k-1]};
        case (digit)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = 14'(data_q[slot]);
          3'b011, 3'b100:                 magnitude = 14'(data_q[slot]) << 1;
          default:                        magnitude = '0;
        endcase
        value = magnitude ^ {14{digit[2]}};
        if (bits == 13) begin
          booth_rows[slot*DIGITS+k] = WIDTH'({~value[13], value[12:0]}) << (2 * k);
        end else begin
          booth_rows[slot*DIGITS+k] = WIDTH'({~value[12], value[11:0]}) << (2 * k);
        end
      end
    end
    booth_rows[ROWS-1] = OFFSET[{set_q, row_q}];
  end

  xcd_dot_csa #(.WIDTH(WIDTH), .ROWS(ROWS), .KEEP(12)) u_first (.in(booth_rows), .out(partial));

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

  xcd_dot_csa #(.WIDTH(WIDTH), .ROWS(12), .KEEP(2)) u_second (.in(partial_q), .out(pair));

  always_ff @(posedge clk) begin
    set_s <= set_p;
    pair_q <= pair;
  end

  // --------------------------------------------------------------
  // Sum and rounding to H
  // --------------------------------------------------------------
  logic [WIDTH-1:0] total;

  assign total = pair_q[0] + pair_q[1];

  always_ff @(posedge clk) begin
    h <= 17'(total >> SHIFT[set_s]);
  end

endmodule
