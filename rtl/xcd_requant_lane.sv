// ==============================================================
// xcd_requant_lane.sv   Forward quantizer lane, three stages
// ==============================================================

module xcd_requant_lane #(
  parameter int IN_BITS  = 18,
  parameter int MAG_BITS = 17
) (
  input  logic                       clk,
  input  logic signed [IN_BITS-1:0]  coef,
  input  logic        [14:0]         factor,
  input  logic        [14:0]         round0,
  input  logic        [3:0]          q6,
  input  logic                       qbits16,
  output logic signed [15:0]         level
);

  localparam int PROD_BITS = MAG_BITS + 15;
  localparam logic [MAG_BITS-1:0] MAG_MAX = '1;

  logic [IN_BITS-1:0]   abs_value;
  logic                 sign1, sign2;
  logic [MAG_BITS-1:0]  mag1;
  logic [14:0]          factor1, round1;
  logic [3:0]           q6_1, q6_2;
  logic                 qbits16_1, qbits16_2;
  logic [PROD_BITS-1:0] product2;
  logic [22:0]          round2;
  logic [PROD_BITS:0]   sum;
  logic [PROD_BITS:0]   shifted;
  logic [15:0]          magnitude;

  // Stage 1: magnitude with saturation
  assign abs_value = coef[IN_BITS-1] ? IN_BITS'(-coef) : IN_BITS'(coef);

  always_ff @(posedge clk) begin
    sign1     <= coef[IN_BITS-1];
    mag1      <= (abs_value > IN_BITS'(MAG_MAX)) ? MAG_MAX : abs_value[MAG_BITS-1:0];
    factor1   <= factor;
    round1    <= round0;
    q6_1      <= q6;
    qbits16_1 <= qbits16;
  end

  // Stage 2: product
  always_ff @(posedge clk) begin
    sign2     <= sign1;
    product2  <= PROD_BITS'(mag1) * PROD_BITS'(factor1);
    round2    <= 23'(round1) << q6_1;
    q6_2      <= q6_1;
    qbits16_2 <= qbits16_1;
  end

  // Stage 3: rounding, shift and saturation
  assign sum     = (PROD_BITS+1)'(product2) + (PROD_BITS+1)'(round2);
  assign shifted = sum >> (5'(q6_2) + (qbits16_2 ? 5'd16 : 5'd15));
  assign magnitude = (shifted > (PROD_BITS+1)'(32767)) ? 16'd32767 : shifted[15:0];

  always_ff @(posedge clk) begin
    level <= sign2 ? 16'(16'd0 - magnitude) : magnitude;
  end

endmodule
