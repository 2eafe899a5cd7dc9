// ==============================================================
// xcd_convert.sv   DCT to H.264 transform conversion array
// ==============================================================

module xcd_convert
  import xcd_pkg::*;
#(
  parameter int DOT_UNITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dq_valid,
  output logic        dq_ready,
  input  dqrow_t      dq,
  input  mbinfo_t     dq_info,
  output logic        cv_valid,
  input  logic        cv_ready,
  output cvrow_t      cv,
  output mbinfo_t     cv_info
);

  localparam int UNITS      = DOT_UNITS;
  localparam int MB_TASKS   = 384;
  localparam int OUT_DEPTH  = 4;
  localparam int DEPTH      = 4;

  // ==============================================================
  // Bank write side
  // ==============================================================
  logic          write_bank;
  logic [1:0]    bank_full;
  mbinfo_t       bank_info [2];

  logic          wr_en;
  logic          wr_bank;
  logic [5:0]    wr_addr;
  logic [95:0]   wr_data;

  logic          dq_take;

  assign dq_ready = ~bank_full[write_bank];
  assign dq_take = dq_valid & dq_ready;

  always_ff @(posedge clk) begin
    wr_addr <= {dq.block, dq.row};
    wr_data <= dq.data;
    if (dq_take && dq.mb_first) begin
      bank_info[write_bank] <= dq_info;
    end
  end

  // ==============================================================
  // Bank read side (loader)
  // ==============================================================
  // Field-DCT macroblocks are read in block order 0, 2, 1, 3, 4, 5 so
  // that each field pair sits in two neighbouring buffer slots.
  logic          read_bank;
  logic [2:0]    load_index;
  logic [2:0]    load_row;
  logic [3:0]    load_blocks;
  logic [3:0]    ready_blocks;
  logic [3:0]    released_blocks;
  logic [2:0]    load_block;
  logic [3:0]    ring_used;
  logic          load_start;
  logic          load_go;
  logic          load_field;

  logic          rd_en;
  logic          rd_bank;
  logic [5:0]    rd_addr;

  logic [2:0]    tag_valid;
  logic [1:0]    tag_slot [3];
  logic [2:0]    tag_row  [3];

  logic          info1_full;
  logic          info1_push;
  logic          info1_pop;

  assign load_field = bank_info[read_bank].dct_type;
  assign ring_used = load_blocks - released_blocks;
  assign load_start = (load_index == 3'd0) && (load_row == 3'd0);

  always_comb begin
    load_block = load_index;
    if (load_field && (load_index == 3'd1)) begin
      load_block = 3'd2;
    end
    if (load_field && (load_index == 3'd2)) begin
      load_block = 3'd1;
    end
  end

  always_comb begin
    load_go = bank_full[read_bank] && (ring_used < 4'd4);
    if (load_start && info1_full) begin
      load_go = 1'b0;
    end
  end

  assign info1_push = load_go && load_start;

  // Request, bank bookkeeping and load counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      bank_full <= 2'b00;
      wr_en <= 1'b0;
      wr_bank <= 1'b0;
      rd_en <= 1'b0;
      rd_bank <= 1'b0;
      rd_addr <= 6'd0;
      load_index <= 3'd0;
      load_row <= 3'd0;
      load_blocks <= 4'd0;
    end else begin
      wr_en <= dq_take;
      wr_bank <= write_bank;
      if (dq_take && dq.mb_last) begin
        write_bank <= ~write_bank;
      end

      rd_en <= load_go;
      rd_bank <= read_bank;
      rd_addr <= {load_block, load_row};
      if (load_go) begin
        load_row <= load_row + 3'd1;
        if (load_row == 3'd7) begin
          load_blocks <= load_blocks + 4'd1;
          load_index <= (load_index == 3'd5) ? 3'd0 : load_index + 3'd1;
          if (load_index == 3'd5) begin
            read_bank <= ~read_bank;
          end
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (dq_take && dq.mb_last && (write_bank == 1'(b))) begin
          bank_full[b] <= 1'b1;
        end
        if (load_go && (load_index == 3'd5) && (load_row == 3'd7) && (read_bank == 1'(b))) begin
          bank_full[b] <= 1'b0;
        end
      end
    end
  end

  // Read data tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'b000;
      ready_blocks <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], load_go};
      if (tag_valid[2] && (tag_row[2] == 3'd7)) begin
        ready_blocks <= ready_blocks + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= load_blocks[1:0];
    tag_row[0] <= load_row;
    for (int s = 1; s < 3; s++) begin
      tag_slot[s] <= tag_slot[s-1];
      tag_row[s] <= tag_row[s-1];
    end
  end

  // ==============================================================
  // Coefficient banks
  // ==============================================================
  logic [1:0]       bank_en;
  logic [1:0]       bank_we;
  logic [7:0]       bank_addr [2];
  logic [47:0]      bank_rdata [2][2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_we[b] = wr_en && (wr_bank == 1'(b));
      bank_en[b] = bank_we[b] || (rd_en && (rd_bank == 1'(b)));
      bank_addr[b] = bank_we[b] ? {2'b00, wr_addr} : {2'b00, rd_addr};
    end
  end

  xcd_sram_1p #(.BITS(48)) u_coef_a0 (.clk(clk), .en(bank_en[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(wr_data[47:0]), .rdata(bank_rdata[0][0]));
  xcd_sram_1p #(.BITS(48)) u_coef_a1 (.clk(clk), .en(bank_en[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(wr_data[95:48]), .rdata(bank_rdata[0][1]));
  xcd_sram_1p #(.BITS(48)) u_coef_b0 (.clk(clk), .en(bank_en[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(wr_data[47:0]), .rdata(bank_rdata[1][0]));
  xcd_sram_1p #(.BITS(48)) u_coef_b1 (.clk(clk), .en(bank_en[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(wr_data[95:48]), .rdata(bank_rdata[1][1]));

  // The bank of a returning read is two cycles behind the request
  logic [1:0] rdata_bank;

  always_ff @(posedge clk) begin
    rdata_bank <= {rdata_bank[0], rd_bank};
  end

  // ==============================================================
  // Input buffer, four block slots of eight rows
  // ==============================================================
  logic [95:0] buffer_row;
  logic [11:0] xbuf [4][8][8];

  assign buffer_row = {bank_rdata[rdata_bank[1]][1], bank_rdata[rdata_bank[1]][0]};

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      for (int c = 0; c < 8; c++) begin
        xbuf[tag_slot[2]][tag_row[2]][c] <= buffer_row[12*c +: 12];
      end
    end
  end

  // ==============================================================
  // Macroblock side data queues
  // ==============================================================
  mbinfo_t     info1 [2];
  logic        info1_wr;
  logic        info1_rd;
  logic [1:0]  info1_count;

  mbinfo_t     info2 [2];
  logic        info2_wr;
  logic        info2_rd;
  logic [1:0]  info2_count;
  logic        info2_push;
  logic        info2_pop;

  assign info1_full = info1_count[1];

  always_ff @(posedge clk) begin
    if (info1_push) begin
      info1[info1_wr] <= bank_info[read_bank];
    end
    if (info2_push) begin
      info2[info2_wr] <= info1[info1_rd];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info1_wr <= 1'b0;
      info1_rd <= 1'b0;
      info1_count <= 2'd0;
      info2_wr <= 1'b0;
      info2_rd <= 1'b0;
      info2_count <= 2'd0;
    end else begin
      if (info1_push) begin
        info1_wr <= ~info1_wr;
      end
      if (info1_pop) begin
        info1_rd <= ~info1_rd;
      end
      info1_count <= info1_count + 2'(info1_push) - 2'(info1_pop);
      if (info2_push) begin
        info2_wr <= ~info2_wr;
      end
      if (info2_pop) begin
        info2_rd <= ~info2_rd;
      end
      info2_count <= info2_count + 2'(info2_push) - 2'(info2_pop);
    end
  end

  // ==============================================================
  // Column pass issue
  // ==============================================================
  logic [8:0]    col_task;
  logic [9:0]    col_total;
  logic [3:0]    col_base;
  logic [9:0]    row_total;
  logic [9:0]    written_total;
  logic          col_field;
  logic          col_go;
  logic [2:0]    col_last_block;
  logic [3:0]    col_need;
  logic [6:0]    col_ring_gap;
  logic [3:0]    col_ready_gap;
  logic [1:0]    col_release;

  logic [8:0]    lane_task  [UNITS];
  logic [1:0]    lane_set   [UNITS];
  logic [1:0]    lane_top   [UNITS];
  logic [1:0]    lane_bottom[UNITS];

  assign col_field = info1[info1_rd].dct_type;
  assign col_last_block = 3'((col_task + 9'(UNITS - 1)) >> 6);
  assign col_ready_gap = ready_blocks - col_base;
  assign col_ring_gap = 7'((col_total + 10'(UNITS - 1)) >> 3) - 7'(row_total >> 3);

  always_comb begin
    col_need = 4'(col_last_block) + 4'd1;
    if (col_field && (col_last_block < 3'd4)) begin
      col_need = (col_last_block == 3'd0) ? 4'd2 : 4'd4;
    end
  end

  always_comb begin
    col_go = (info1_count != 2'd0) && (col_ready_gap >= col_need) && (col_ring_gap <= 7'd7);
    if ((col_task == 9'd0) && info2_count[1]) begin
      col_go = 1'b0;
    end
  end

  assign info2_push = col_go && (col_task == 9'd0);
  assign info1_pop = col_go && (col_task == 9'(MB_TASKS - UNITS));

  // Lane decode: block, set and buffer slots of each task
  always_comb begin
    col_release = 2'd0;
    for (int d = 0; d < UNITS; d++) begin
      logic [2:0] block;
      lane_task[d] = col_task + 9'(d);
      block = lane_task[d][8:6];
      if (block >= 3'd4) begin
        lane_set[d] = 2'd1;
      end else if (col_field) begin
        lane_set[d] = block[1] ? 2'd3 : 2'd2;
      end else begin
        lane_set[d] = 2'd0;
      end
      if (col_field && (block < 3'd4)) begin
        lane_top[d] = col_base[1:0] + {block[0], 1'b0};
        lane_bottom[d] = col_base[1:0] + {block[0], 1'b1};
      end else begin
        lane_top[d] = col_base[1:0] + block[1:0];
        lane_bottom[d] = lane_top[d];
      end
      if (lane_task[d][5:0] == 6'd63) begin
        if (!col_field || (block >= 3'd4)) begin
          col_release = 2'd1;
        end else if (block >= 3'd2) begin
          col_release = 2'd2;
        end
      end
    end
  end

  // Issue registers
  logic          col_valid;
  logic [1:0]    col_set    [UNITS];
  logic [1:0]    col_top    [UNITS];
  logic [1:0]    col_bottom [UNITS];
  logic [2:0]    col_row    [UNITS];
  logic [2:0]    col_column [UNITS];

  always_ff @(posedge clk) begin
    for (int d = 0; d < UNITS; d++) begin
      col_set[d] <= lane_set[d];
      col_top[d] <= lane_top[d];
      col_bottom[d] <= lane_bottom[d];
      col_row[d] <= lane_task[d][5:3];
      col_column[d] <= lane_task[d][2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_task <= 9'd0;
      col_total <= 10'd0;
      col_base <= 4'd0;
      released_blocks <= 4'd0;
    end else begin
      col_valid <= col_go;
      if (col_go) begin
        col_total <= col_total + 10'(UNITS);
        released_blocks <= released_blocks + 4'(col_release);
        if (col_task == 9'(MB_TASKS - UNITS)) begin
          col_task <= 9'd0;
          col_base <= col_base + 4'd6;
        end else begin
          col_task <= col_task + 9'(UNITS);
        end
      end
    end
  end

  // ==============================================================
  // Column dot-product units
  // ==============================================================
  logic signed [15:0][11:0] col_x [UNITS];
  logic signed [16:0]       col_h [UNITS];

  always_comb begin
    for (int d = 0; d < UNITS; d++) begin
      for (int u = 0; u < 8; u++) begin
        col_x[d][u] = xbuf[col_top[d]][u][col_column[d]];
        col_x[d][u+8] = xbuf[col_bottom[d]][u][col_column[d]];
      end
    end
  end

  for (genvar d = 0; d < UNITS; d++) begin : g_column
    xcd_dot_column u_dot (
      .clk(clk), .set(col_set[d]), .row(col_row[d]), .x(col_x[d]), .h(col_h[d]));
  end

  // Tags beside the column pipeline
  logic [DEPTH-1:0] ctag_valid;
  logic [1:0]       ctag_set    [DEPTH][UNITS];
  logic [2:0]       ctag_row    [DEPTH][UNITS];
  logic [2:0]       ctag_column [DEPTH][UNITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctag_valid <= '0;
      written_total <= 10'd0;
    end else begin
      ctag_valid <= {ctag_valid[DEPTH-2:0], col_valid};
      if (ctag_valid[DEPTH-1]) begin
        written_total <= written_total + 10'(UNITS);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < UNITS; d++) begin
      ctag_set[0][d] <= col_set[d];
      ctag_row[0][d] <= col_row[d];
      ctag_column[0][d] <= col_column[d];
      for (int s = 1; s < DEPTH; s++) begin
        ctag_set[s][d] <= ctag_set[s-1][d];
        ctag_row[s][d] <= ctag_row[s-1][d];
        ctag_column[s][d] <= ctag_column[s-1][d];
      end
    end
  end

  // ==============================================================
  // Transpose buffer between the passes
  // ==============================================================
  logic signed [7:0][16:0] hbuf [8];
  logic [1:0]              hbuf_set [8];

  always_ff @(posedge clk) begin
    if (ctag_valid[DEPTH-1]) begin
      for (int d = 0; d < UNITS; d++) begin
        hbuf[ctag_row[DEPTH-1][d]][ctag_column[DEPTH-1][d]] <= col_h[d];
        hbuf_set[ctag_row[DEPTH-1][d]] <= ctag_set[DEPTH-1][d];
      end
    end
  end

  // ==============================================================
  // Row pass issue
  // ==============================================================
  logic [8:0]    row_task;
  logic [6:0]    row_fill_gap;
  logic [2:0]    reserved;
  logic          row_done;
  logic          row_go;
  logic [8:0]    row_done_task;
  logic [UNITS-1:0] row_tail;
  logic [8:0]    rlane_task [UNITS];

  assign row_fill_gap = 7'(written_total >> 3) - 7'((row_total + 10'(UNITS - 1)) >> 3);

  always_comb begin
    row_done = 1'b0;
    row_done_task = 9'd0;
    row_tail = '0;
    for (int d = 0; d < UNITS; d++) begin
      rlane_task[d] = row_task + 9'(d);
    end
    for (int d = UNITS - 1; d >= 0; d--) begin
      if (rlane_task[d][2:0] == 3'd7) begin
        row_done = 1'b1;
        row_done_task = rlane_task[d];
      end
      row_tail[d] = row_done;
    end
  end

  always_comb begin
    row_go = (row_fill_gap != 7'd0) && !row_fill_gap[6];
    if (row_done && (reserved == 3'(OUT_DEPTH))) begin
      row_go = 1'b0;
    end
  end

  // Issue registers
  logic          row_valid;
  logic          row_complete;
  logic [UNITS-1:0] row_tail_q;
  logic [8:0]    row_done_q;
  logic [2:0]    row_row    [UNITS];
  logic [2:0]    row_column [UNITS];

  always_ff @(posedge clk) begin
    row_tail_q <= row_tail;
    row_done_q <= row_done_task;
    for (int d = 0; d < UNITS; d++) begin
      row_row[d] <= rlane_task[d][5:3];
      row_column[d] <= rlane_task[d][2:0];
    end
  end

  logic out_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_complete <= 1'b0;
      row_task <= 9'd0;
      row_total <= 10'd0;
      reserved <= 3'd0;
    end else begin
      row_valid <= row_go;
      row_complete <= row_go && row_done;
      reserved <= reserved + 3'(row_go && row_done) - 3'(out_pop);
      if (row_go) begin
        row_total <= row_total + 10'(UNITS);
        row_task <= (row_task == 9'(MB_TASKS - UNITS)) ? 9'd0 : row_task + 9'(UNITS);
      end
    end
  end

  // ==============================================================
  // Row dot-product units
  // ==============================================================
  logic signed [17:0] row_y [UNITS];

  for (genvar d = 0; d < UNITS; d++) begin : g_row
    xcd_dot_row u_dot (
      .clk(clk), .set(hbuf_set[row_row[d]]), .column(row_column[d]),
      .h(hbuf[row_row[d]]), .y(row_y[d]));
  end

  // Tags beside the row pipeline
  logic [DEPTH-1:0] rtag_valid;
  logic [DEPTH-1:0] rtag_complete;
  logic [UNITS-1:0] rtag_tail   [DEPTH];
  logic [8:0]       rtag_done   [DEPTH];
  logic [2:0]       rtag_column [DEPTH][UNITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rtag_valid <= '0;
      rtag_complete <= '0;
    end else begin
      rtag_valid <= {rtag_valid[DEPTH-2:0], row_valid};
      rtag_complete <= {rtag_complete[DEPTH-2:0], row_complete};
    end
  end

  always_ff @(posedge clk) begin
    rtag_tail[0] <= row_tail_q;
    rtag_done[0] <= row_done_q;
    for (int d = 0; d < UNITS; d++) begin
      rtag_column[0][d] <= row_column[d];
    end
    for (int s = 1; s < DEPTH; s++) begin
      rtag_tail[s] <= rtag_tail[s-1];
      rtag_done[s] <= rtag_done[s-1];
      for (int d = 0; d < UNITS; d++) begin
        rtag_column[s][d] <= rtag_column[s-1][d];
      end
    end
  end

  // ==============================================================
  // Row assembly
  // ==============================================================
  // Lanes past the completing task already belong to the next row, so
  // only tail lanes overwrite the row that is pushed out.
  logic signed [7:0][17:0] assembly;
  logic signed [7:0][17:0] finished;

  always_comb begin
    finished = assembly;
    for (int d = 0; d < UNITS; d++) begin
      if (rtag_tail[DEPTH-1][d]) begin
        finished[rtag_column[DEPTH-1][d]] = row_y[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rtag_valid[DEPTH-1]) begin
      for (int d = 0; d < UNITS; d++) begin
        assembly[rtag_column[DEPTH-1][d]] <= row_y[d];
      end
    end
  end

  // ==============================================================
  // Output queue
  // ==============================================================
  cvrow_t      out_mem [OUT_DEPTH];
  logic [1:0]  out_wr;
  logic [1:0]  out_rd;
  logic [2:0]  out_count;
  logic        out_push;
  cvrow_t      out_row;

  assign out_push = rtag_complete[DEPTH-1];
  assign out_pop = cv_valid && cv_ready;

  always_comb begin
    out_row.mb_first = rtag_done[DEPTH-1] == 9'd7;
    out_row.mb_last = rtag_done[DEPTH-1] == 9'(MB_TASKS - 1);
    out_row.block = rtag_done[DEPTH-1][8:6];
    out_row.row = rtag_done[DEPTH-1][5:3];
    out_row.data = finished;
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_mem[out_wr] <= out_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr <= 2'd0;
      out_rd <= 2'd0;
      out_count <= 3'd0;
    end else begin
      if (out_push) begin
        out_wr <= out_wr + 2'd1;
      end
      if (out_pop) begin
        out_rd <= out_rd + 2'd1;
      end
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
    end
  end

  assign info2_pop = out_pop && cv.mb_last;

  assign cv_valid = out_count != 3'd0;
  assign cv = out_mem[out_rd];
  assign cv_info = info2[info2_rd];

endmodule
