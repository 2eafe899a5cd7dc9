// ==============================================================
// xcd_cabac_init.sv   Context-state initialization from (m, n)
// ==============================================================

module xcd_cabac_init
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  slice_t      slice,
  output logic        busy,
  output logic        done,
  output logic        ci_en,
  output logic        ci_pb,
  output logic [7:0]  ci_addr,
  input  logic [31:0] ci_rdata,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data
);

  // Contexts 0 to 435 are used, two a word
  localparam logic [1:0] SLICE_I = 2'd2;
  localparam logic [7:0] LAST_WORD = 8'd217;

  logic       reading;
  logic [5:0] qp;
  logic [2:0] data_valid;
  logic [7:0] data_addr [3];
  logic       wr_last;

  // --------------------------------------------------------------
  // Table reads
  // --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      busy <= 1'b0;
      ci_en <= 1'b0;
      ci_pb <= 1'b0;
      ci_addr <= 8'd0;
      qp <= 6'd0;
    end else if (start) begin
      reading <= 1'b1;
      busy <= 1'b1;
      ci_en <= 1'b1;
      ci_pb <= slice.slice_type != SLICE_I;
      ci_addr <= 8'd0;
      qp <= (slice.slice_qp > 6'd51) ? 6'd51 : slice.slice_qp;
    end else begin
      if (reading) begin
        if (ci_addr == LAST_WORD) begin
          reading <= 1'b0;
          ci_en <= 1'b0;
        end else begin
          ci_addr <= ci_addr + 8'd1;
        end
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 3'b000;
    end else begin
      data_valid <= {data_valid[1:0], ci_en};
    end
  end

  always_ff @(posedge clk) begin
    data_addr[0] <= ci_addr;
    data_addr[1] <= data_addr[0];
    data_addr[2] <= data_addr[1];
  end

  // --------------------------------------------------------------
  // preCtxState = Clip3(1, 126, ((m * qp) >> 4) + n)
  // --------------------------------------------------------------
  // The sum is registered before the clip, a stage after the table read.
  function automatic logic signed [10:0] init_sum(input logic [15:0] pair, input logic [5:0] slice_qp);
    logic signed [7:0]  m;
    logic signed [7:0]  n;
    logic signed [14:0] product;
    m = pair[7:0];
    n = pair[15:8];
    product = m * $signed({1'b0, slice_qp});
    init_sum = 11'(product >>> 4) + 11'(n);
  endfunction

  function automatic logic [6:0] init_state(input logic signed [10:0] sum);
    logic signed [10:0] pre;
    pre = sum;
    if (pre < 11'sd1) begin
      pre = 11'sd1;
    end else if (pre > 11'sd126) begin
      pre = 11'sd126;
    end
    if (pre <= 11'sd63) begin
      init_state = {1'b0, 6'(11'sd63 - pre)};
    end else begin
      init_state = {1'b1, 6'(pre - 11'sd64)};
    end
  endfunction

  logic signed [10:0] sum_low;
  logic signed [10:0] sum_high;

  always_ff @(posedge clk) begin
    sum_low <= init_sum(ci_rdata[15:0], qp);
    sum_high <= init_sum(ci_rdata[31:16], qp);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_last <= 1'b0;
      done <= 1'b0;
    end else begin
      wr_en <= data_valid[2];
      wr_last <= data_valid[2] & (data_addr[2] == LAST_WORD);
      done <= wr_last;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= data_addr[2];
    wr_data <= {16'd0, 1'b0, init_state(sum_high), 1'b0, init_state(sum_low)};
  end

endmodule
