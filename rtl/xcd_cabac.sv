// ==============================================================
// xcd_cabac.sv   CABAC arithmetic coder, one bin a cycle
// ==============================================================

module xcd_cabac
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  slice_t      slice,
  input  logic        sl_valid,
  output logic        sl_ready,
  output logic        ci_en,
  output logic        ci_pb,
  output logic [7:0]  ci_addr,
  input  logic [31:0] ci_rdata,
  input  logic        bin_valid,
  output logic        bin_ready,
  input  bin_t        bin,
  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_last
);

  // Bins stop while the byte FIFO holds more than this, which leaves
  // room for the bins in flight and the three bytes of a flush.
  localparam logic [4:0] FIFO_LIMIT = 5'd8;

  // --------------------------------------------------------------
  // Bank bookkeeping
  // --------------------------------------------------------------
  logic       alive;
  logic [1:0] banks_full;
  logic       fill_bank;
  logic       code_bank;
  logic       closing;
  logic       init_busy;
  logic       init_done;
  logic       slice_done;
  logic       bin_take;
  logic [4:0] fifo_level;

  assign sl_ready = alive & ~init_busy & (banks_full != 2'd2);
  assign bin_ready = alive & (banks_full != 2'd0) & ~closing & (fifo_level <= FIFO_LIMIT);
  assign bin_take = bin_valid & bin_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      banks_full <= 2'd0;
      fill_bank <= 1'b0;
      code_bank <= 1'b0;
      closing <= 1'b0;
    end else begin
      alive <= 1'b1;
      banks_full <= banks_full + {1'b0, init_done} - {1'b0, slice_done};
      if (init_done) begin
        fill_bank <= ~fill_bank;
      end
      if (slice_done) begin
        code_bank <= ~code_bank;
        closing <= 1'b0;
      end else if (bin_take & (bin.mode == BIN_TERMINATE) & bin.value) begin
        closing <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------
  // Context-state banks
  // --------------------------------------------------------------
  logic        init_wr_en;
  logic [7:0]  init_wr_addr;
  logic [31:0] init_wr_data;
  logic        code_rd_en;
  logic [7:0]  code_rd_addr;
  logic [31:0] code_rd_data;
  logic        code_wr_en;
  logic [7:0]  code_wr_addr;
  logic [31:0] code_wr_data;
  logic [1:0]  bank_wr_en;
  logic [7:0]  bank_wr_addr [2];
  logic [31:0] bank_wr_data [2];
  logic [31:0] bank_rd_data [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (init_wr_en & (fill_bank == b[0])) begin
        bank_wr_en[b] = 1'b1;
        bank_wr_addr[b] = init_wr_addr;
        bank_wr_data[b] = init_wr_data;
      end else begin
        bank_wr_en[b] = code_wr_en & (code_bank == b[0]);
        bank_wr_addr[b] = code_wr_addr;
        bank_wr_data[b] = code_wr_data;
      end
    end
  end

  xcd_sram_2p u_ctx_state0 (
    .clk(clk), .wr_en(bank_wr_en[0]), .wr_addr(bank_wr_addr[0]), .wr_data(bank_wr_data[0]),
    .rd_en(code_rd_en & ~code_bank), .rd_addr(code_rd_addr), .rd_data(bank_rd_data[0]));

  xcd_sram_2p u_ctx_state1 (
    .clk(clk), .wr_en(bank_wr_en[1]), .wr_addr(bank_wr_addr[1]), .wr_data(bank_wr_data[1]),
    .rd_en(code_rd_en & code_bank), .rd_addr(code_rd_addr), .rd_data(bank_rd_data[1]));

  assign code_rd_data = code_bank ? bank_rd_data[1] : bank_rd_data[0];

  // --------------------------------------------------------------
  // Initialization, range loop, low register, byte output
  // --------------------------------------------------------------
  logic       op_valid;
  logic       op_pre;
  logic [8:0] op_add;
  logic [2:0] op_shift;
  logic       op_flush;
  logic       split_valid;
  logic [8:0] split_byte;
  logic       split_last;

  xcd_cabac_init u_init (
    .clk(clk), .rst_n(rst_n), .start(sl_valid & sl_ready), .slice(slice),
    .busy(init_busy), .done(init_done),
    .ci_en(ci_en), .ci_pb(ci_pb), .ci_addr(ci_addr), .ci_rdata(ci_rdata),
    .wr_en(init_wr_en), .wr_addr(init_wr_addr), .wr_data(init_wr_data));

  xcd_cabac_range u_range (
    .clk(clk), .rst_n(rst_n), .in_valid(bin_take), .in_bin(bin),
    .rd_en(code_rd_en), .rd_addr(code_rd_addr), .rd_data(code_rd_data),
    .wr_en(code_wr_en), .wr_addr(code_wr_addr), .wr_data(code_wr_data),
    .op_valid(op_valid), .op_pre(op_pre), .op_add(op_add), .op_shift(op_shift),
    .op_flush(op_flush));

  xcd_cabac_low u_low (
    .clk(clk), .rst_n(rst_n), .op_valid(op_valid), .op_pre(op_pre), .op_add(op_add),
    .op_shift(op_shift), .op_flush(op_flush),
    .out_valid(split_valid), .out_byte(split_byte), .out_last(split_last), .done(slice_done));

  xcd_cabac_bytes u_bytes (
    .clk(clk), .rst_n(rst_n), .in_valid(split_valid), .in_byte(split_byte),
    .in_last(split_last), .level(fifo_level),
    .byte_valid(byte_valid), .byte_ready(byte_ready), .byte_data(byte_data),
    .byte_last(byte_last));

endmodule
