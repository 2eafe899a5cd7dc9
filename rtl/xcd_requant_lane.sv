// ==============================================================
// xcd_requant_lane.sv   Forward quantizer lane, three stages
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
  input  logic        [4:0]          shift,
  output logic signed [15:0]         level
);

  localparam int PROD_BITS = MAG_BITS + 15;
  localparam logic [MAG_BITS-1:0] MAG_MAX = '1;

  logic [MAG_BITS-1:0]  limit;

  logic [IN_BITS-1:0]   abs_value;
  logic                 sign1, sign2;
  logic [MAG_BITS-1:0]  mag1;
  logic [14:0]          factor1;
  logic [22:0]          round1;
  logic [PROD_BITS:0]   sum2;
  logic [PROD_BITS:0]   shifted;
  logic [15:0]          magnitude;

  // Stage 1: magnitude, saturated at MAG_BITS bits or one bit less
  assign abs_value = coef[IN_BITS-1] ? IN_BITS'(-coef) : IN_BITS'(coef);
  assign limit     = wide ? MAG_MAX : (MAG_MAX >> 1);

  always_ff @(posedge clk) begin
    sign1   <= coef[IN_BITS-1];
    mag1    <= (abs_value > IN_BITS'(limit)) ? limit : abs_value[MAG_BITS-1:0];
    factor1 <= factor;
    round1  <= round;
  end

  // Stage 2: product and rounding offset
  always_ff @(posedge clk) begin
    sign2 <= sign1;
    sum2  <= (PROD_BITS+1)'(mag1) * (PROD_BITS+1)'(factor1) + (PROD_BITS+1)'(round1);
  end

  // Stage 3: shift and saturation, shift aligned with the sum
  assign shifted   = sum2 >> shift;
  assign magnitude = (shifted > (PROD_BITS+1)'(32767)) ? 16'd32767 : shifted[15:0];

  always_ff @(posedge clk) begin
    level <= sign2 ? 16'(16'd0 - magnitude) : magnitude;
  end

endmodule
