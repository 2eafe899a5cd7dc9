// ==============================================================
// xcd_sram_1p.sv   Single-port 256-word SRAM with read register
// ==============================================================

module xcd_sram_1p #(
  parameter int BITS = 32
) (
  input  logic            clk,
  input  logic            en,
  input  logic            we,
  input  logic [7:0]      addr,
  input  logic [BITS-1:0] wdata,
  output logic [BITS-1:0] rdata
);

  logic [BITS-1:0] macro_dout;

  // Macro by width
  generate
    if (BITS == 16) begin : g_w16
      RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(en), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
        .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(8'd0), .A_BIST_DIN({BITS{1'b0}}), .A_BIST_BM({BITS{1'b0}}));
    end else if (BITS == 32) begin : g_w32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(en), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
        .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(8'd0), .A_BIST_DIN({BITS{1'b0}}), .A_BIST_BM({BITS{1'b0}}));
    end else if (BITS == 48) begin : g_w48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(en), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
        .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(8'd0), .A_BIST_DIN({BITS{1'b0}}), .A_BIST_BM({BITS{1'b0}}));
    end else begin : g_w64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(en), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
        .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(8'd0), .A_BIST_DIN({BITS{1'b0}}), .A_BIST_BM({BITS{1'b0}}));
    end
  endgenerate

  // Read capture beside the macro
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
