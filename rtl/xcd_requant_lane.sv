// ==============================================================
// xcd_requant_lane.sv   Forward quantizer lane, five stages and a cost stage
// ==============================================================

module xcd_requant_lane #(
  parameter int IN_BITS  = 18,
  parameter int MAG_BITS = 17
) (
  input  logic                       clk,
  input  logic signed [IN_BITS-1:0]  coef,
  input  logic                       wide,
  input  logic        [14:0]         factor,
  input  logic        [22:0]         round,
  input  logic        [3:0]          shift,
  input  logic        [5:0]          cost_factor,
  input  logic        [1:0]          cost_weight,
  input  logic        [3:0]          cost_shift,
  input  logic        [1:0]          cost_bias,
  output logic signed [15:0]         level,
  output logic        [29:0]         cost_high,
  output logic        [27:0]         cost_low
);

  localparam int SUM_BITS = MAG_BITS + 16;
  localparam int TOP_BITS = SUM_BITS - 15;
  localparam logic [MAG_BITS-1:0] MAG_MAX = '1;

  typedef logic [SUM_BITS-1:0] word_t;

  // Carry-save adder of three rows
  function automatic word_t csa_sum(input word_t a, input word_t b, input word_t c);
    return a ^ b ^ c;
  endfunction

  function automatic word_t csa_carry(input word_t a, input word_t b, input word_t c);
    return SUM_BITS'({(a & b) | (a & c) | (b & c), 1'b0});
  endfunction

  logic [MAG_BITS-1:0]  limit;
  logic [IN_BITS-1:0]   abs_value;
  logic                 sign1, sign2, sign3, sign4;
  logic [MAG_BITS-1:0]  mag1;
  logic [14:0]          factor1;
  word_t                rows [16];
  word_t                tree1 [11];
  word_t                tree2 [8];
  word_t                tree3 [6];
  word_t                tree4 [4];
  word_t                tree5 [3];
  word_t                save2, carry2;
  word_t                sum3;
  logic [TOP_BITS-1:0]  top;
  logic [TOP_BITS-1:0]  shifted;
  logic [14:0]          mag4;
  logic [20:0]          scaled;
  logic [28:0]          widened;
  logic [26:0]          dequantized;
  logic [1:0]           cost_weight5;

  // Stage 1: magnitude, saturated at MAG_BITS bits or one bit less
  assign abs_value = coef[IN_BITS-1] ? IN_BITS'(-coef) : IN_BITS'(coef);
  assign limit     = wide ? MAG_MAX : (MAG_MAX >> 1);

  always_ff @(posedge clk) begin
    sign1   <= coef[IN_BITS-1];
    mag1    <= (abs_value > IN_BITS'(limit)) ? limit : abs_value[MAG_BITS-1:0];
    factor1 <= factor;
  end

  // Stage 2: fifteen partial products and the rounding offset, reduced to
  // two rows by six levels of carry-save adders
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      rows[i] = factor1[i] ? word_t'(mag1) << i : '0;
    end
    rows[15] = word_t'(round);

    for (int g = 0; g < 5; g++) begin
      tree1[2 * g]     = csa_sum(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      tree1[2 * g + 1] = csa_carry(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    tree1[10] = rows[15];

    for (int g = 0; g < 3; g++) begin
      tree2[2 * g]     = csa_sum(tree1[3 * g], tree1[3 * g + 1], tree1[3 * g + 2]);
      tree2[2 * g + 1] = csa_carry(tree1[3 * g], tree1[3 * g + 1], tree1[3 * g + 2]);
    end
    tree2[6] = tree1[9];
    tree2[7] = tree1[10];

    for (int g = 0; g < 2; g++) begin
      tree3[2 * g]     = csa_sum(tree2[3 * g], tree2[3 * g + 1], tree2[3 * g + 2]);
      tree3[2 * g + 1] = csa_carry(tree2[3 * g], tree2[3 * g + 1], tree2[3 * g + 2]);
    end
    tree3[4] = tree2[6];
    tree3[5] = tree2[7];

    for (int g = 0; g < 2; g++) begin
      tree4[2 * g]     = csa_sum(tree3[3 * g], tree3[3 * g + 1], tree3[3 * g + 2]);
      tree4[2 * g + 1] = csa_carry(tree3[3 * g], tree3[3 * g + 1], tree3[3 * g + 2]);
    end

    tree5[0] = csa_sum(tree4[0], tree4[1], tree4[2]);
    tree5[1] = csa_carry(tree4[0], tree4[1], tree4[2]);
    tree5[2] = tree4[3];
  end

  always_ff @(posedge clk) begin
    sign2  <= sign1;
    save2  <= csa_sum(tree5[0], tree5[1], tree5[2]);
    carry2 <= csa_carry(tree5[0], tree5[1], tree5[2]);
  end

  // Stage 3: carry-propagate sum
  always_ff @(posedge clk) begin
    sign3 <= sign2;
    sum3  <= save2 + carry2;
  end

  // Stage 4: shift by 15 plus shift, and saturation
  assign top     = sum3[SUM_BITS-1:15];
  assign shifted = top >> shift;

  always_ff @(posedge clk) begin
    sign4 <= sign3;
    mag4  <= (shifted > TOP_BITS'(32767)) ? 15'd32767 : shifted[14:0];
  end

  // Stage 5: sign, and the level's cost for the block budget before its
  // weight, the decoder's scaling ((m f + bias) << shift) >> 2
  assign scaled  = 21'(mag4) * 21'(cost_factor) + 21'(cost_bias);
  assign widened = 29'(scaled) << cost_shift;

  always_ff @(posedge clk) begin
    level        <= sign4 ? 16'(16'd0 - {1'b0, mag4}) : {1'b0, mag4};
    dequantized  <= widened[28:2];
    cost_weight5 <= cost_weight;
  end

  // The weight 4, 6 or 9 is left as two terms whose sum the requantizer
  // forms with the other lanes' terms in its own stage
  assign cost_high   = (cost_weight5 == 2'd2) ? {dequantized, 3'b000} : {1'b0, dequantized, 2'b00};
  assign cost_low    = (cost_weight5 == 2'd1) ? {dequantized, 1'b0} :
                       (cost_weight5 == 2'd2) ? {1'b0, dequantized} : 28'd0;

endmodule
