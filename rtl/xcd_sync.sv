// ==============================================================
// xcd_sync.sv   Two-stage synchronizer
// ==============================================================

module xcd_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic din,
  output logic dout
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      dout   <= RESET_VALUE;
    end else begin
      stage1 <= din;
      dout   <= stage1;
    end
  end

endmodule
