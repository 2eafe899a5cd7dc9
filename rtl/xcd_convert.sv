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

  localparam int         UNITS     = DOT_UNITS;
  localparam int         MB_TASKS  = 384;
  localparam int         DEPTH     = 4;

  // A group of lanes starts on a multiple of UNITS. Where UNITS divides
  // eight, the low bits of a lane's column are its lane number, so each
  // lane reads and writes only its own columns.
  localparam bit         ALIGNED   = (8 % UNITS) == 0;
  localparam int         LANE_BITS = ALIGNED ? $clog2(UNITS) : 0;
  localparam logic [8:0] LANE_MASK = 9'((1 << LANE_BITS) - 1);

  // Buffer depths that keep the rate at each unit count
  localparam int         HROWS     = (UNITS <= 2) ? 4 : 8;
  localparam int         HBITS     = $clog2(HROWS);
  // Four rows at every size, because two stall the requantizer at 220 cycles a macroblock
  localparam int         OUT_DEPTH = 4;
  localparam int         OUT_BITS  = $clog2(OUT_DEPTH);
  localparam int         LANE_SEL  = (UNITS > 1) ? $clog2(UNITS) : 1;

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
  // The buffer has two pairs of slots, and output block k reads pair
  // k mod 2. A frame or chroma block fills the top slot of its pair. A
  // field pair fills both, the bottom-field block first, because the
  // bottom slot is free while the chroma block of the previous
  // macroblock still holds the top slot.
  logic          read_bank;
  logic [2:0]    load_index;
  logic [2:0]    load_row;
  logic [2:0]    load_block;
  logic [1:0]    load_slot;
  logic          load_start;
  logic          load_go;
  logic          load_field;
  logic [3:0]    slot_busy;
  logic [3:0]    slot_ready;
  logic [3:0]    slot_release;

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
  assign load_start = (load_index == 3'd0) && (load_row == 3'd0);

  // Field order 2, 0, 3, 1, 4, 5
  always_comb begin
    load_block = load_index;
    if (load_field && (load_index < 3'd4)) begin
      load_block = {1'b0, ~load_index[0], load_index[1]};
    end
    load_slot = {load_block[0], load_field && (load_block[2:1] == 2'b01)};
  end

  always_comb begin
    load_go = bank_full[read_bank] && ((load_row != 3'd0) || !slot_busy[load_slot]);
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
      slot_busy <= 4'b0000;
      slot_ready <= 4'b0000;
    end else begin
      tag_valid <= {tag_valid[1:0], load_go};
      for (int slot = 0; slot < 4; slot++) begin
        if (load_go && (load_row == 3'd0) && (load_slot == 2'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end
        if (tag_valid[2] && (tag_row[2] == 3'd7) && (tag_slot[2] == 2'(slot))) begin
          slot_ready[slot] <= 1'b1;
        end
        if (slot_release[slot]) begin
          slot_busy[slot] <= 1'b0;
          slot_ready[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= load_slot;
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

  // The bank of a returning read is two cycles behind the request. Each
  // pair of coefficients has its own copy of the bank select.
  logic        request_bank;
  logic [95:0] buffer_row;

  always_ff @(posedge clk) begin
    request_bank <= rd_bank;
  end

  for (genvar c = 0; c < 4; c++) begin : g_return
    logic return_bank;

    (* keep *) always_ff @(posedge clk) begin
      return_bank <= request_bank;
    end

    assign buffer_row[24*c +: 24] = return_bank ? bank_rdata[1][c/2][24*(c%2) +: 24] : bank_rdata[0][c/2][24*(c%2) +: 24];
  end

  // ==============================================================
  // Input buffer, two pairs of block slots
  // ==============================================================
  // The row enables are decoded one stage ahead, in three copies that
  // each serve up to three coefficients of the row.
  logic [2:0][3:0][7:0]       load_enable;
  logic [3:0][7:0][7:0][11:0] xbuf;

  for (genvar g = 0; g < 3; g++) begin : g_load
    (* keep *) always_ff @(posedge clk) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int r = 0; r < 8; r++) begin
          load_enable[g][slot][r] <= tag_valid[1] && (tag_slot[1] == 2'(slot)) && (tag_row[1] == 3'(r));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          if (load_enable[c/3][slot][r]) begin
            xbuf[slot][r][c] <= buffer_row[12*c +: 12];
          end
        end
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
  logic        info2_take;
  logic        info2_slot;

  assign info1_full = info1_count[1];

  always_ff @(posedge clk) begin
    if (info1_push) begin
      info1[info1_wr] <= bank_info[read_bank];
    end
    if (info2_take) begin
      info2[info2_slot] <= info1[info1_rd];
    end
  end

  // The copy into the second queue follows its push by one cycle, which
  // takes the issue decision off the enables of the copy. The first
  // queue pops only at the end of the macroblock, so the entry is still
  // there.
  always_ff @(posedge clk) begin
    info2_slot <= info2_wr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info1_wr <= 1'b0;
      info1_rd <= 1'b0;
      info1_count <= 2'd0;
      info2_wr <= 1'b0;
      info2_rd <= 1'b0;
      info2_count <= 2'd0;
      info2_take <= 1'b0;
    end else begin
      if (info1_push) begin
        info1_wr <= ~info1_wr;
      end
      if (info1_pop) begin
        info1_rd <= ~info1_rd;
      end
      info1_count <= info1_count + 2'(info1_push) - 2'(info1_pop);
      info2_take <= info2_push;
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
  logic [9:0]    row_total;
  logic [9:0]    written_total;
  logic          col_field;
  logic          col_go;
  logic [3:0]    col_need;
  logic [3:0]    col_release;
  logic [6:0]    col_ring_gap;

  logic [8:0]    lane_task  [UNITS];
  logic [1:0]    lane_set   [UNITS];
  logic          lane_pair  [UNITS];

  assign col_field = info1[info1_rd].dct_type;
  assign col_ring_gap = 7'((col_total + 10'(UNITS - 1)) >> 3) - 7'(row_total >> 3);

  always_comb begin
    col_go = (info1_count != 2'd0) && ((slot_ready & col_need) == col_need) && (col_ring_gap <= 7'(HROWS - 1));
    if ((col_task == 9'd0) && info2_count[1]) begin
      col_go = 1'b0;
    end
  end

  assign info2_push = col_go && (col_task == 9'd0);
  assign slot_release = col_go ? col_release : 4'b0000;
  assign info1_pop = col_go && (col_task == 9'(MB_TASKS - UNITS));

  // Lane decode: block, set, buffer slots needed and slots released
  always_comb begin
    col_need = 4'b0000;
    col_release = 4'b0000;
    for (int d = 0; d < UNITS; d++) begin
      logic [2:0] block;
      if (ALIGNED) begin
        lane_task[d] = (col_task & ~LANE_MASK) | 9'(d);
      end else begin
        lane_task[d] = col_task + 9'(d);
      end
      block = lane_task[d][8:6];
      if (block >= 3'd4) begin
        lane_set[d] = 2'd1;
      end else if (col_field) begin
        lane_set[d] = block[1] ? 2'd3 : 2'd2;
      end else begin
        lane_set[d] = 2'd0;
      end
      lane_pair[d] = block[0];
      col_need[{block[0], 1'b0}] = 1'b1;
      if (col_field && (block < 3'd4)) begin
        col_need[{block[0], 1'b1}] = 1'b1;
      end
      if ((lane_task[d][5:0] == 6'd63) && (!col_field || (block >= 3'd2))) begin
        col_release[{block[0], 1'b0}] = 1'b1;
        col_release[{block[0], 1'b1}] = col_field && (block < 3'd4);
      end
    end
  end

  // Issue registers. The column units take the set and row straight from
  // the lane decode and register them beside their table lookups. These
  // copies for the tags are reset, so that synthesis cannot merge the
  // units' copies into them.
  logic          col_valid;
  logic [1:0]    col_set    [UNITS];
  logic [2:0]    col_row    [UNITS];
  logic [2:0]    col_column [UNITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < UNITS; d++) begin
        col_set[d] <= 2'd0;
        col_row[d] <= 3'd0;
      end
    end else begin
      for (int d = 0; d < UNITS; d++) begin
        col_set[d] <= lane_set[d];
        col_row[d] <= lane_task[d][5:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < UNITS; d++) begin
      col_column[d] <= lane_task[d][2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_task <= 9'd0;
      col_total <= 10'd0;
    end else begin
      col_valid <= col_go;
      if (col_go) begin
        col_total <= col_total + 10'(UNITS);
        if (col_task == 9'(MB_TASKS - UNITS)) begin
          col_task <= 9'd0;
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

  // Each coefficient of the column has its own copy of the pair and
  // column selects, to keep every select net near 50 loads. The copies
  // are marked to keep, because synthesis would merge them again.
  for (genvar d = 0; d < UNITS; d++) begin : g_select
    for (genvar u = 0; u < 16; u++) begin : g_copy
      logic                 pair;
      logic [2-LANE_BITS:0] high;
      logic [2:0]           column;

      (* keep *) always_ff @(posedge clk) begin
        pair <= lane_pair[d];
        high <= lane_task[d][2:LANE_BITS];
      end

      assign column = (3'(high) << LANE_BITS) | (ALIGNED ? 3'(d) : 3'd0);
      assign col_x[d][u] = xbuf[{pair, u >= 8}][u % 8][column];
    end
  end

  for (genvar d = 0; d < UNITS; d++) begin : g_column
    xcd_dot_column u_dot (
      .clk(clk), .set(lane_set[d]), .row(lane_task[d][5:3]), .x(col_x[d]), .h(col_h[d]));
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
  logic [HROWS-1:0][7:0][16:0] hbuf;
  logic [HROWS-1:0][1:0]       hbuf_set;

  always_ff @(posedge clk) begin
    for (int r = 0; r < HROWS; r++) begin
      for (int d = 0; d < UNITS; d++) begin
        if (ctag_valid[DEPTH-1] && (ctag_row[DEPTH-1][d][HBITS-1:0] == HBITS'(r))) begin
          for (int j = 0; j < 8; j++) begin
            if (ctag_column[DEPTH-1][d] == 3'(j)) begin
              hbuf[r][j] <= col_h[d];
            end
          end
          hbuf_set[r] <= ctag_set[DEPTH-1][d];
        end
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
      if (ALIGNED) begin
        rlane_task[d] = (row_task & ~LANE_MASK) | 9'(d);
      end else begin
        rlane_task[d] = row_task + 9'(d);
      end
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
  logic [2:0]    row_column [UNITS];

  always_ff @(posedge clk) begin
    row_tail_q <= row_tail;
    row_done_q <= row_done_task;
    for (int d = 0; d < UNITS; d++) begin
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
  // Each term of H and the set have their own copy of the row select.
  logic signed [7:0][16:0] row_h   [UNITS];
  logic [1:0]              row_set [UNITS];
  logic signed [17:0]      row_y   [UNITS];

  for (genvar d = 0; d < UNITS; d++) begin : g_line
    for (genvar v = 0; v < 9; v++) begin : g_copy
      logic [HBITS-1:0] line;

      (* keep *) always_ff @(posedge clk) begin
        line <= rlane_task[d][3 +: HBITS];
      end

      if (v < 8) begin : g_term
        assign row_h[d][v] = hbuf[line][v];
      end else begin : g_set
        assign row_set[d] = hbuf_set[line];
      end
    end
  end

  for (genvar d = 0; d < UNITS; d++) begin : g_row
    xcd_dot_row u_dot (
      .clk(clk), .set(row_set[d]), .column(row_column[d]), .h(row_h[d]), .y(row_y[d]));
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
  // The lane and the enables of each output column are registered one
  // stage ahead of the results. Lanes past the completing task already
  // belong to the next row, so only tail lanes go straight into the row
  // that is pushed out. With aligned lanes, column j always comes from
  // lane j mod UNITS, and the last group of a row is always the tail.
  logic [7:0]              column_take;
  logic [7:0]              column_tail;
  logic [LANE_SEL-1:0]     column_lane [8];
  logic [LANE_SEL-1:0]     source      [8];
  logic signed [7:0][17:0] assembly;
  logic signed [7:0][17:0] finished;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      column_take[j] <= 1'b0;
      column_tail[j] <= 1'b0;
      column_lane[j] <= '0;
      for (int d = 0; d < UNITS; d++) begin
        if (rtag_valid[DEPTH-2] && (rtag_column[DEPTH-2][d] == 3'(j))) begin
          column_take[j] <= 1'b1;
          column_tail[j] <= rtag_tail[DEPTH-2][d];
          column_lane[j] <= LANE_SEL'(d);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      source[j] = ALIGNED ? LANE_SEL'(j % UNITS) : column_lane[j];
      if (ALIGNED && (j >= 8 - UNITS)) begin
        finished[j] = row_y[source[j]];
      end else begin
        finished[j] = column_tail[j] ? row_y[source[j]] : assembly[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (column_take[j]) begin
        assembly[j] <= row_y[source[j]];
      end
    end
  end

  // ==============================================================
  // Output queue
  // ==============================================================
  // The row is written and read in six groups of bits, each with its
  // own copy of the queue pointers.
  localparam int ROW_BITS = $bits(cvrow_t);
  localparam int GROUPS   = 6;
  localparam int GROUP    = (ROW_BITS + GROUPS - 1) / GROUPS;

  logic [OUT_DEPTH-1:0][ROW_BITS-1:0] out_mem;
  logic [2:0]                         out_count;
  logic                               out_push;
  cvrow_t                             out_row;
  logic [ROW_BITS-1:0]                out_read;

  assign out_push = rtag_complete[DEPTH-1];
  assign out_pop = cv_valid && cv_ready;

  always_comb begin
    out_row.mb_first = rtag_done[DEPTH-1] == 9'd7;
    out_row.mb_last = rtag_done[DEPTH-1] == 9'(MB_TASKS - 1);
    out_row.block = rtag_done[DEPTH-1][8:6];
    out_row.row = rtag_done[DEPTH-1][5:3];
    out_row.data = finished;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_out
    localparam int LOW  = GROUP * g;
    localparam int BITS = (LOW + GROUP > ROW_BITS) ? ROW_BITS - LOW : GROUP;

    logic [OUT_BITS-1:0]  wr;
    logic [OUT_BITS-1:0]  rd;
    logic [OUT_DEPTH-1:0] take;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr <= '0;
        rd <= '0;
      end else begin
        if (out_push) begin
          wr <= wr + OUT_BITS'(1);
        end
        if (out_pop) begin
          rd <= rd + OUT_BITS'(1);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < OUT_DEPTH; e++) begin
        take[e] <= rtag_complete[DEPTH-2] && ((wr + OUT_BITS'(out_push)) == OUT_BITS'(e));
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < OUT_DEPTH; e++) begin
        if (take[e]) begin
          out_mem[e][LOW +: BITS] <= out_row[LOW +: BITS];
        end
      end
    end

    assign out_read[LOW +: BITS] = out_mem[rd][LOW +: BITS];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= 3'd0;
    end else begin
      out_count <= out_count + 3'(out_push) - 3'(out_pop);
    end
  end

  assign info2_pop = out_pop && cv.mb_last;

  assign cv_valid = out_count != 3'd0;
  assign cv = cvrow_t'(out_read);
  assign cv_info = info2[info2_rd];

endmodule
