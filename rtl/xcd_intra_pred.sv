// ==============================================================
// xcd_intra_pred.sv   Intra DC prediction, DC quantizer and edges
// ==============================================================

module xcd_intra_pred (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [6:0]               mb_width,

  // Row admission
  input  logic [2:0]               cand_row,
  input  logic                     cand_chroma,
  output logic                     row_open,
  input  logic                     row_take,
  input  logic [2:0]               row_block,
  input  logic [2:0]               row_row,
  input  logic                     row_intra,

  // Quantized half rows
  input  logic                     lv_valid,
  input  logic [2:0]               lv_block,
  input  logic [2:0]               lv_row,
  input  logic [1:0]               lv_phase,
  input  logic signed [15:0]       lv_level [3],
  input  logic signed [17:0]       lv_raw,
  input  logic [16:0]              lv_room,
  input  logic [2:0]               pre_block,
  input  logic [2:0]               pre_row,
  input  logic [1:0]               pre_phase,

  // Factors of the macroblock in the lanes
  input  logic                     mb_intra,
  input  logic [6:0]               mb_x,
  input  logic [6:0]               mb_y,
  input  logic [3:0]               q6,
  input  logic [3:0]               qc6,
  input  logic [5:0][5:0]          na8,
  input  logic [2:0][4:0]          v4,
  input  logic [14:0]              mf8_dc,
  input  logic [14:0]              mf4_dc,

  // DC quantization on the shared lane
  output logic                     dcq_req,
  output logic signed [20:0]       dcq_in,
  output logic [14:0]              dcq_factor,
  output logic [22:0]              dcq_round,
  output logic [3:0]               dcq_shift,
  input  logic                     dcq_grant,
  input  logic                     dcq_ret,
  input  logic signed [15:0]       dcq_level,
  input  logic [16:0]              dcq_room,
  output logic [16:0]              dc_room,
  output logic [5:0]               dcq_cost_factor,
  output logic [3:0]               dcq_cost_shift,
  output logic [1:0]               dcq_cost_bias,

  // DC levels
  output logic                     dc_valid,
  output logic signed [15:0]       dc_level [12],
  input  logic                     dc_taken,

  // Above row
  output logic                     am_en,
  output logic                     am_we,
  output logic [7:0]               am_addr,
  output logic [63:0]              am_wdata,
  input  logic                     am_gnt,
  input  logic [63:0]              am_rdata
);

  // ------------------------------------------------------------
  // Filter helpers
  // ------------------------------------------------------------
  function automatic logic [7:0] filt_first(input logic have, input logic [7:0] a,
                                            input logic [7:0] p0, input logic [7:0] p1);
    logic [9:0] s;
    s = have ? (10'(a) + 10'({p0, 1'b0})) : (10'({p0, 1'b0}) + 10'(p0));
    return 8'((s + 10'(p1) + 10'd2) >> 2);
  endfunction

  function automatic logic [7:0] filt_last(input logic [7:0] p6, input logic [7:0] p7,
                                           input logic have, input logic [7:0] n);
    logic [9:0] s;
    s = have ? (10'({p7, 1'b0}) + 10'(n)) : (10'({p7, 1'b0}) + 10'(p7));
    return 8'((s + 10'(p6) + 10'd2) >> 2);
  endfunction

  // Dequantizer: low 16 bits of ((x f) << s + r) >> 2, which covers
  // normAdjust8x8 at every QP/6, the chroma AC scaling and the chroma DC.
  // The rounding term r = 2 enters before the shift as 2 >> s.
  function automatic logic signed [15:0] dequant(input logic signed [17:0] value, input logic [5:0] factor,
                                                 input logic [3:0] shift, input logic [1:0] bias);
    logic [17:0] product;
    logic [17:0] scaled;
    product = 18'(value * $signed({1'b0, factor}) + 18'(bias));
    scaled  = product << shift;
    return scaled[17:2];
  endfunction

  function automatic logic [1:0] round_bias(input logic round, input logic [3:0] shift);
    if (!round || shift > 4'd1) return 2'd0;
    return (shift == 4'd0) ? 2'd2 : 2'd1;
  endfunction

  function automatic logic [7:0] clip_pixel(input logic signed [12:0] v);
    if (v < 0) return 8'd0;
    if (v > 13'sd255) return 8'd255;
    return v[7:0];
  endfunction

  // ------------------------------------------------------------
  // Row admission
  // ------------------------------------------------------------
  logic rec_full;
  logic edge_full;
  logic chroma_tail;

  // Row 7 of a block waits for a free record and for edges that are free
  // or being drained by the chain, which empties them within six cycles,
  // before the right column of the new block arrives.
  //
  // The right-column passes of an intra block take the transform in the
  // second (and for chroma the third) cycle after its last row pass. The
  // next row is held back one cycle after a luma block when it is chroma,
  // and after a chroma block one cycle, or two when it is chroma, so that
  // its own passes miss them.
  logic edge_draining;
  logic tail_luma;
  logic tail_chroma;

  assign row_open = !(cand_row == 3'd7 && (rec_full || (row_intra && edge_full && !edge_draining))) &&
                    !(tail_luma && cand_chroma) && !chroma_tail && !(tail_chroma && cand_chroma);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_luma   <= 1'b0;
      chroma_tail <= 1'b0;
      tail_chroma <= 1'b0;
    end else begin
      tail_luma   <= row_take && row_intra && !row_block[2] && row_row == 3'd7;
      chroma_tail <= row_take && row_intra && row_block[2] && row_row == 3'd7;
      tail_chroma <= chroma_tail;
    end
  end

  // ------------------------------------------------------------
  // Dequantization of intra AC levels
  // ------------------------------------------------------------
  logic                    dq_valid;
  logic [1:0]              dq_phase;
  logic [2:0]              dq_row;
  logic                    dq_chroma;
  logic signed [15:0]      dq [3];
  logic signed [15:0]      dq_hold [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_valid <= 1'b0;
    end else begin
      dq_valid <= lv_valid && mb_intra;
    end
  end

  // Factor and DC mask of each lane, selected a stage ahead of the level
  logic [2:0][5:0] dq_factor;
  logic [2:0]      dq_skip;
  logic [3:0]      dq_shift;
  logic [1:0]      dq_bias;

  always_ff @(posedge clk) begin
    dq_shift <= pre_block[2] ? qc6 + 4'd2 : q6;
    dq_bias  <= pre_block[2] ? 2'd0 : round_bias(1'b1, q6);
    for (int l = 0; l < 3; l++) begin
      logic [2:0] col;
      col = 3'(3 * pre_phase + l);
      if (pre_block[2]) begin
        dq_skip[l] <= (pre_row[1:0] == 2'd0) && (col[1:0] == 2'd0);
        if (!pre_row[0] && !col[0]) begin
          dq_factor[l] <= 6'(v4[0]);
        end else if (pre_row[0] && col[0]) begin
          dq_factor[l] <= 6'(v4[1]);
        end else begin
          dq_factor[l] <= 6'(v4[2]);
        end
      end else begin
        dq_skip[l] <= (pre_row == 3'd0) && (col == 3'd0);
        if (pre_row[1:0] == 2'd0 && col[1:0] == 2'd0) begin
          dq_factor[l] <= na8[0];
        end else if (pre_row[0] && col[0]) begin
          dq_factor[l] <= na8[1];
        end else if (pre_row[1:0] == 2'd2 && col[1:0] == 2'd2) begin
          dq_factor[l] <= na8[2];
        end else if ((pre_row[1:0] == 2'd0 && col[0]) || (pre_row[0] && col[1:0] == 2'd0)) begin
          dq_factor[l] <= na8[3];
        end else if ((pre_row[1:0] == 2'd0 && col[1:0] == 2'd2) || (pre_row[1:0] == 2'd2 && col[1:0] == 2'd0)) begin
          dq_factor[l] <= na8[4];
        end else begin
          dq_factor[l] <= na8[5];
        end
      end
    end
  end

  // Row passes of an intra row, decoded apart from dq_chroma for the
  // transform input select
  logic dq_left;
  logic dq_right;
  logic dq_luma;

  always_ff @(posedge clk) begin
    dq_phase  <= lv_phase;
    dq_row    <= lv_row;
    dq_chroma <= lv_block[2];
    dq_left   <= lv_valid && mb_intra && lv_block[2] && lv_phase == 2'd1;
    dq_right  <= lv_valid && mb_intra && lv_block[2] && lv_phase == 2'd2;
    dq_luma   <= lv_valid && mb_intra && !lv_block[2] && lv_phase == 2'd2;
    for (int l = 0; l < 3; l++) begin
      dq[l] <= dq_skip[l] ? 16'sd0 : dequant(18'(lv_level[l]), dq_factor[l], dq_shift, dq_bias);
    end
    if (dq_valid && dq_phase < 2'd2) begin
      for (int l = 0; l < 3; l++) begin
        dq_hold[3 * dq_phase + l] <= dq[l];
      end
    end
  end

  // ------------------------------------------------------------
  // Shared one-dimensional transform
  // ------------------------------------------------------------
  // Rows are transformed as they arrive. Only the edges are needed from the
  // column transform: the right column comes from one column pass over the
  // stored column 7, and the bottom row from sums over the rows. The one
  // rounding shift of the bottom output (a1 >> 2) acts on a sum of rows, so
  // that sum is kept apart and shifted at the end.
  logic signed [15:0] tr_next [8];
  logic signed [15:0] tr_out [8];
  logic               right_upper;
  logic               right_lower;
  logic               right_chroma;
  logic signed [15:0] col7 [8];

  // The transform registers its first stage, so the kind of pass is
  // registered beside it and the results are written a cycle later.
  logic               tr_first;
  logic               tr_row_pass;
  logic               tr_right;
  logic               tr_lower;
  logic               tr_chroma;
  logic               tr_right_chroma;
  logic [2:0]         tr_row;

  xcd_intra_idct8 u_idct8 (.clk(clk), .d(tr_next), .out(tr_out));

  // The passes never meet, so their inputs are merged by AND-OR
  logic right_all;
  logic right_low;

  assign right_all = right_upper && !right_chroma;
  assign right_low = right_upper && right_chroma;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      tr_next[r] = (right_all ? col7[r] : 16'sd0) | (dq_luma && r < 6 ? dq_hold[r % 6] : 16'sd0);
    end
    for (int i = 0; i < 4; i++) begin
      tr_next[2 * i] = tr_next[2 * i] | (right_low ? col7[i] : 16'sd0) | (right_lower ? col7[i + 4] : 16'sd0) |
                       (dq_left ? ((i < 3) ? dq_hold[i] : dq[0]) : 16'sd0) |
                       (dq_right ? ((i < 2) ? dq_hold[i + 4] : dq[i - 2]) : 16'sd0);
    end
    tr_next[6] = tr_next[6] | (dq_luma ? dq[0] : 16'sd0);
    tr_next[7] = tr_next[7] | (dq_luma ? dq[1] : 16'sd0);
  end

  // Row results
  logic               row_pass;
  logic               last_row_done;
  logic signed [15:0] row_out [8];

  assign row_pass      = dq_valid && dq_phase == 2'd2;
  assign last_row_done = row_pass && dq_row == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_first    <= 1'b0;
      tr_row_pass <= 1'b0;
      tr_right    <= 1'b0;
    end else begin
      tr_first    <= dq_valid && dq_phase == 2'd1 && dq_chroma;
      tr_row_pass <= row_pass;
      tr_right    <= right_upper || right_lower;
    end
  end

  always_ff @(posedge clk) begin
    tr_lower  <= right_lower;
    tr_chroma       <= dq_chroma;
    tr_right_chroma <= right_chroma;
    tr_row    <= dq_row;
  end

  always_ff @(posedge clk) begin
    if (tr_first) begin
      for (int c = 0; c < 4; c++) begin
        row_out[c] <= tr_out[c];
      end
    end
    if (tr_row_pass) begin
      for (int c = 0; c < 8; c++) begin
        if (!tr_chroma) begin
          row_out[c] <= tr_out[c];
        end else if (c >= 4) begin
          row_out[c] <= tr_out[c - 4];
        end
      end
      col7[tr_row] <= tr_chroma ? tr_out[3] : tr_out[7];
    end
  end

  // Bottom-row sums, three columns a cycle after each row
  logic [2:0]         sum_step;
  logic [2:0]         bottom_step;
  logic [2:0]         sum_row;
  logic               sum_chroma;
  logic signed [15:0] sum_even [9];
  logic signed [17:0] sum_odd [9];

  // Weight of one row in a sum: 0 none, 1 x, 2 x/2, 3 1.5 x, and the sign
  function automatic logic [2:0] weight_even(input logic chroma, input logic [2:0] row);
    if (chroma) begin
      case (row)
        3'd4:    return 3'b001;
        3'd5:    return 3'b101;
        3'd6:    return 3'b001;
        3'd7:    return 3'b110;
        default: return 3'b000;
      endcase
    end
    case (row)
      3'd0:    return 3'b001;
      3'd1:    return 3'b111;
      3'd2:    return 3'b001;
      3'd3:    return 3'b101;
      3'd4:    return 3'b001;
      3'd5:    return 3'b101;
      3'd6:    return 3'b010;
      default: return 3'b000;
    endcase
  endfunction

  function automatic logic [2:0] weight_odd(input logic chroma, input logic [2:0] row);
    if (chroma) begin
      return 3'b000;
    end
    case (row)
      3'd3:    return 3'b101;
      3'd5:    return 3'b001;
      3'd7:    return 3'b111;
      default: return 3'b000;
    endcase
  endfunction

  function automatic logic signed [17:0] weighted(input logic [1:0] weight, input logic signed [17:0] full,
                                                  input logic signed [17:0] half, input logic signed [17:0] both);
    case (weight)
      2'd1:    return full;
      2'd2:    return half;
      2'd3:    return both;
      default: return '0;
    endcase
  endfunction

  // Weighted terms of a group of three columns are registered, and added
  // to the sums in the next cycle. The sums rotate by three columns with
  // every group (column 8 is a spare), so the group being summed is always
  // in entries 0 to 2 and its new sums land in entries 6 to 8.
  logic [2:0]         acc_step;
  logic [2:0]         acc_row;
  logic               acc_even_sub, acc_odd_sub;
  logic signed [15:0] acc_even [3];
  logic signed [17:0] acc_odd [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_step    <= '0;
      acc_step    <= '0;
      bottom_step <= '0;
    end else begin
      sum_step    <= {sum_step[1:0], tr_row_pass};
      acc_step    <= sum_step;
      bottom_step <= (acc_row == 3'd7) ? acc_step : 3'd0;
    end
  end

  logic [1:0]         sum_group;
  logic [2:0]         even_weight, odd_weight;
  logic signed [15:0] even_next [3];
  logic signed [17:0] odd_next [3];

  assign sum_group   = sum_step[2] ? 2'd2 : sum_step[1] ? 2'd1 : 2'd0;
  assign even_weight = weight_even(sum_chroma, sum_row);
  assign odd_weight  = weight_odd(sum_chroma, sum_row);

  logic signed [15:0] bottom_next [3];

  always_ff @(posedge clk) begin
    acc_row      <= sum_row;
    acc_even_sub <= even_weight[2];
    acc_odd_sub  <= odd_weight[2];
    for (int j = 0; j < 3; j++) begin
      logic signed [17:0] full, half, both;
      full        = 18'(row_out[3'(3 * sum_group + j)]);
      half        = 18'(row_out[3'(3 * sum_group + j)] >>> 1);
      both        = full + half;
      acc_even[j] <= 16'(weighted(even_weight[1:0], full, half, both));
      acc_odd[j]  <= weighted(odd_weight[1:0], full, half, both);
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic signed [15:0] even_base;
      logic signed [17:0] odd_base;
      even_base    = (acc_row == 3'd0) ? 16'sd0 : sum_even[j];
      odd_base     = (acc_row == 3'd0) ? 18'sd0 : sum_odd[j];
      even_next[j] = acc_even_sub ? even_base - acc_even[j] : even_base + acc_even[j];
      odd_next[j]  = acc_odd_sub ? odd_base - acc_odd[j] : odd_base + acc_odd[j];
    end
  end

  always_ff @(posedge clk) begin
    if (tr_row_pass) begin
      sum_row    <= tr_row;
      sum_chroma <= tr_chroma;
    end
    if (acc_step != 3'd0) begin
      for (int i = 0; i < 6; i++) begin
        sum_even[i] <= sum_even[i + 3];
        sum_odd[i]  <= sum_odd[i + 3];
      end
      for (int j = 0; j < 3; j++) begin
        sum_even[6 + j] <= even_next[j];
        sum_odd[6 + j]  <= odd_next[j];
      end
    end
  end

  // Right-column passes two cycles after the last row pass, once column 7
  // holds its last value, one for luma and two for chroma
  logic last_row_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row_wait <= 1'b0;
      right_upper   <= 1'b0;
      right_lower   <= 1'b0;
    end else begin
      last_row_wait <= last_row_done;
      right_upper   <= last_row_wait;
      right_lower   <= right_upper && right_chroma;
    end
  end

  always_ff @(posedge clk) begin
    if (last_row_done) begin
      right_chroma <= dq_chroma;
    end
  end

  // Edges: right column in 0..7, bottom row in 8..14
  logic                    edge_free;
  logic                    edge_shift;
  logic signed [15:0]      edge_ac [15];

  // The bottom row leaves the sums a cycle after each group of the last
  // row, beside the right column, while the edges are free.
  logic [1:0]         bottom_group;

  assign bottom_group = bottom_step[2] ? 2'd2 : bottom_step[1] ? 2'd1 : 2'd0;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      bottom_next[j] = sum_even[6 + j] + 16'(sum_odd[6 + j] >>> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (tr_right && !tr_right_chroma) begin
      for (int r = 0; r < 8; r++) begin
        edge_ac[r] <= tr_out[r];
      end
    end else if (tr_right) begin
      for (int r = 0; r < 4; r++) begin
        edge_ac[{1'b0, tr_lower, 2'(r)}] <= tr_out[r];
      end
    end else if (edge_shift) begin
      for (int i = 0; i < 12; i++) begin
        edge_ac[i] <= edge_ac[i + 3];
      end
    end
    if (bottom_step != 3'd0) begin
      for (int j = 0; j < 3; j++) begin
        if (3 * bottom_group + j < 7) begin
          edge_ac[8 + 3 * bottom_group + j] <= bottom_next[j];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_full <= 1'b0;
    end else if (bottom_step[2]) begin
      edge_full <= 1'b1;
    end else if (edge_free) begin
      edge_full <= 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Block records
  // ------------------------------------------------------------
  logic signed [17:0]      bld_dc [4];
  logic                    bld_intra;
  logic [2:0]              bld_block;

  logic signed [17:0]      rec_dc [4];
  logic [16:0]             rec_room;
  logic                    rec_intra;
  logic [2:0]              rec_block;
  logic                    rec_take;
  logic                    rec_load;

  always_ff @(posedge clk) begin
    if (lv_valid) begin
      if (lv_row == 3'd0 && lv_phase == 2'd0) begin
        bld_block <= lv_block;
        bld_intra <= mb_intra;
      end
      if (lv_row[1:0] == 2'd0 && lv_phase != 2'd2) begin
        bld_dc[{lv_row[2], lv_phase[0]}] <= lv_raw;
      end
    end
  end

  // A record is loaded with the block's last levels, and an intra chain
  // waits for the edges before it rebuilds pixels.
  assign rec_load = lv_valid && lv_phase == 2'd2 && lv_row == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_full <= 1'b0;
    end else if (rec_load) begin
      rec_full <= 1'b1;
    end else if (rec_take) begin
      rec_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_load) begin
      rec_dc    <= bld_dc;
      rec_room  <= lv_room;
      rec_block <= bld_block;
      rec_intra <= bld_intra;
    end
  end

  // ------------------------------------------------------------
  // Chain state
  // ------------------------------------------------------------
  typedef enum logic [4:0] {
    C_IDLE, C_MB_START, C_READ, C_WALK, C_NEXT, C_PRED, C_QUANT, C_DEQ, C_REC,
    C_LINE_R, C_LINE_B, C_CPRED, C_CQUANT, C_CINV, C_CDEQ, C_CSUM,
    C_WRITE, C_DONE
  } chain_t;

  chain_t state;

  assign edge_draining = state == C_DEQ || state == C_REC;

  // Macroblock context
  logic              m_intra;
  logic [6:0]        m_x, m_y;
  logic [6:0]        m_x_left, m_x_right;
  logic [3:0]        m_q6, m_qc6;
  logic [5:0]        m_na;
  logic [4:0]        m_v;
  logic [14:0]       m_mf8, m_mf4;
  logic [2:0]        c_block;
  logic signed [18:0]      c_dc [4];
  logic [16:0]             c_room;
  logic                    c_cr;

  // Neighbours
  logic              prev_valid;
  logic [6:0]        prev_x, prev_y;
  logic              prev_intra;
  logic              saved_b;
  logic [7:0]        saved_p15;
  logic [127:0]      col_intra;
  logic              avail_a, avail_b, avail_c, avail_d;
  logic              gap_all, new_pic;

  // Above words
  logic [10:0]       b_s0, b_s1;
  logic [7:0]        b_p0, b_p1, b_p7, b_p14, b_p15;
  logic [3:0][9:0]   b_chroma;
  logic [7:0]        c_p0, d_p15;

  // Left state
  logic [10:0]       l_m0, l_2;
  logic [7:0]        l_q0, l_q1, l_q7;
  logic [3:0][9:0]   l_chroma;

  // Next left state and summaries
  logic [10:0]       n_m0, n_2;
  logic [7:0]        n_q0, n_q1, n_q7;
  logic [3:0][9:0]   n_chroma;
  logic [3:0][9:0]   s_chroma;
  logic [10:0]       s_s0, s_s1;
  logic [7:0]        s_p0, s_p1, s_p7, s_p14, s_p15;

  // Within the macroblock
  logic [10:0]       sum_l1, sum_t2, sum_t3, sum_l3, mid_b2;
  logic [7:0]        save6, save7, corner;

  // Block values
  logic [7:0]        pred_now;
  logic              pred_intra;
  logic [3:0][7:0]   cpred_now;
  logic [3:0][7:0]   cpred;
  logic signed [15:0]      cdterm [4];
  logic [14:0][7:0]  pix;

  // ------------------------------------------------------------
  // Availability at macroblock start
  // ------------------------------------------------------------
  function automatic logic above_kept(input logic [6:0] px, input logic [6:0] py,
                                      input logic [6:0] x, input logic [6:0] y, input logic [1:0] dx);
    logic [7:0] col;
    col = (dx == 2'd1) ? 8'(x) + 8'd1 : (dx == 2'd2) ? 8'(x) - 8'd1 : 8'(x);
    return (py > y - 7'd1) || (py == y - 7'd1 && 8'(px) >= col);
  endfunction

  logic np_now, lc_now, ga_now;
  logic [6:0] x_now, y_now;

  assign x_now  = m_x;
  assign y_now  = m_y;
  assign np_now = !prev_valid || (y_now < prev_y) || (y_now == prev_y && x_now <= prev_x);
  assign lc_now = !np_now && prev_y == y_now && prev_x == x_now - 7'd1 && x_now != 7'd0;
  assign ga_now = (y_now != 7'd0) && (np_now || (prev_y < y_now - 7'd1) || (prev_y == y_now - 7'd1 && prev_x < x_now));

  // ------------------------------------------------------------
  // Above-row reads and writes
  // ------------------------------------------------------------
  logic [3:0]       rd_need;
  logic [1:0]       rd_kind;
  logic [1:0]       ret_kind0, ret_kind1;
  logic             ret_valid0, ret_valid1;
  logic [1:0]       wr_count;
  logic [6:0]       walk_col;

  function automatic logic [7:0] word_addr(input logic [6:0] x, input logic [1:0] kind);
    case (kind)
      2'd0:    return {x, 1'b0} - 8'd2;
      2'd1:    return {x, 1'b0} + 8'd2;
      2'd2:    return {x, 1'b0};
      default: return {x, 1'b1};
    endcase
  endfunction

  always_comb begin
    rd_kind = 2'd3;
    if (rd_need[0]) begin
      rd_kind = 2'd0;
    end else if (rd_need[1]) begin
      rd_kind = 2'd1;
    end else if (rd_need[2]) begin
      rd_kind = 2'd2;
    end
  end

  // ------------------------------------------------------------
  // DC quantizer and dequantizer
  // ------------------------------------------------------------
  logic [14:0]        dcq_offset;
  logic [3:0]         dcq_q6;
  logic               dcq_sent;
  logic [1:0]         dcq_count;
  logic [1:0]         deq_index;
  logic [1:0]         dcq_out_count;

  logic signed [20:0] luma_res;
  logic signed [20:0]      chroma_res [4];
  logic signed [20:0]      hadamard;
  logic signed [17:0]      inv_hadamard;
  logic signed [17:0]      deq_value;
  logic [1:0]              deq_next;

  // One output of the 2x2 Hadamard transform a cycle
  function automatic logic signed [20:0] hadamard_term(input logic signed [20:0] v [4], input logic [1:0] k);
    logic signed [20:0] a, b;
    a = k[0] ? v[0] - v[1] : v[0] + v[1];
    b = k[0] ? v[2] - v[3] : v[2] + v[3];
    return k[1] ? a - b : a + b;
  endfunction

  assign luma_res = 21'(c_dc[0]) - 21'({pred_now, 6'd0});

  logic [1:0]         comp_base;
  logic signed [20:0] comp_levels [4];
  logic signed [20:0] chroma_dc [4];

  assign comp_base = c_cr ? 2'd2 : 2'd1;
  assign dc_room   = c_room;

  // The residual DCs replace the chroma DCs before the forward Hadamard
  // transform, and the levels of the component feed the inverse one.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      chroma_res[q]  = 21'(c_dc[q]) - 21'({cpred_now[q], 4'd0});
      chroma_dc[q]   = 21'(c_dc[q]);
      comp_levels[q] = 21'(dc_level[{comp_base, 2'(q)}]);
    end
    hadamard     = hadamard_term(chroma_dc, dcq_count);
    inv_hadamard = 18'(hadamard_term(comp_levels, deq_next));
  end

  // The next DC value for the shared lane waits in a register, so that the
  // lane's magnitude stage starts from flip-flops.
  logic dcq_load;
  logic dcq_full;

  assign dcq_req  = dcq_full;
  assign dcq_load = state == C_PRED || (!dcq_sent && state == C_CQUANT && (!dcq_full || dcq_grant));
  assign dcq_q6   = (state == C_CQUANT) ? m_qc6 : m_q6;

  always_comb begin
    if (state == C_CQUANT) begin
      dcq_offset = m_intra ? 15'h5554 : 15'h2AAA;
    end else begin
      dcq_offset = m_intra ? 15'h5555 : 15'h2AAA;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcq_full <= 1'b0;
    end else if (dcq_load) begin
      dcq_full <= 1'b1;
    end else if (dcq_grant) begin
      dcq_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dcq_load) begin
      dcq_in     <= (state == C_CQUANT) ? hadamard : luma_res;
      dcq_factor <= (state == C_CQUANT) ? m_mf4 : m_mf8;
      dcq_round  <= 23'(dcq_offset) << dcq_q6;
      dcq_shift  <= 4'd1 + dcq_q6;
      dcq_cost_factor <= (state == C_CQUANT) ? 6'(m_v) : m_na;
      dcq_cost_shift  <= (state == C_CQUANT) ? m_qc6 + 4'd1 : m_q6;
      dcq_cost_bias   <= (state == C_CQUANT) ? 2'd0 : round_bias(1'b1, m_q6);
    end
  end

  // Dequantizer of one DC value, from a registered level or inverse
  // Hadamard output
  logic signed [15:0] deq_result;

  assign deq_next = (state == C_CINV) ? 2'd0 : deq_index + 2'd1;

  logic [5:0] deq_factor;
  logic [3:0] deq_shift;
  logic [1:0] deq_bias;

  assign deq_result = dequant(deq_value, deq_factor, deq_shift, deq_bias);

  // Factor of the DC dequantizer, set with each value
  always_ff @(posedge clk) begin
    deq_factor <= c_block[2] ? 6'(m_v) : m_na;
    deq_shift  <= c_block[2] ? m_qc6 + 4'd1 : m_q6;
    deq_bias   <= c_block[2] ? 2'd0 : round_bias(1'b1, m_q6);
  end

  // ------------------------------------------------------------
  // Prediction of a luma block
  // ------------------------------------------------------------
  // The sums of the top and left references are registered a cycle ahead
  // of C_PRED, in C_IDLE for blocks 1 to 3 and in the last C_WALK cycle
  // for block 0.
  logic [10:0] pt, pl, pt_held, pl_held;
  logic        has_t, has_l, has_t_held, has_l_held;
  logic [1:0]  pred_block;
  logic [7:0]  pred_next;

  assign pred_block = (state == C_IDLE) ? rec_block[1:0] : c_block[1:0];

  // Copy of m_intra for the predictions, a cycle behind it and long before
  // C_PRED
  always_ff @(posedge clk) begin
    pred_intra <= m_intra;
    pt_held    <= pt;
    pl_held    <= pl;
    has_t_held <= has_t;
    has_l_held <= has_l;
  end

  always_comb begin
    pt    = '0;
    pl    = '0;
    has_t = 1'b1;
    has_l = 1'b1;
    case (pred_block)
      2'd0: begin
        pt    = b_s0 + 11'(filt_first(avail_d, d_p15, b_p0, b_p1));
        pl    = l_m0 + 11'(filt_first(avail_d, d_p15, l_q0, l_q1));
        has_t = avail_b;
        has_l = avail_a;
      end
      2'd1: begin
        pt    = b_s1 + 11'(filt_last(b_p14, b_p15, avail_c, c_p0));
        pl    = sum_l1;
        has_t = avail_b;
      end
      2'd2: begin
        pt    = sum_t2;
        pl    = l_2;
        has_l = avail_a;
      end
      default: begin
        pt = sum_t3;
        pl = sum_l3;
      end
    endcase
  end

  always_comb begin
    if (has_t_held && has_l_held) begin
      pred_next = 8'((12'(pt_held) + 12'(pl_held) + 12'd8) >> 4);
    end else if (has_l_held) begin
      pred_next = 8'((pl_held + 11'd4) >> 3);
    end else if (has_t_held) begin
      pred_next = 8'((pt_held + 11'd4) >> 3);
    end else begin
      pred_next = 8'd128;
    end
  end

  assign pred_now = pred_intra ? pred_next : 8'd0;

  // Chroma predictions
  logic [3:0][7:0] cpred_next;
  logic [9:0]      st0, st1, sl0, sl1;

  always_comb begin
    logic       top, left;
    top  = avail_b;
    left = avail_a;
    st0  = b_chroma[{c_block[0], 1'b0}];
    st1  = b_chroma[{c_block[0], 1'b1}];
    sl0  = l_chroma[{c_block[0], 1'b0}];
    sl1  = l_chroma[{c_block[0], 1'b1}];
    cpred_next[0] = (top && left) ? 8'((11'(st0) + 11'(sl0) + 11'd4) >> 3) :
                    left ? 8'((sl0 + 10'd2) >> 2) : top ? 8'((st0 + 10'd2) >> 2) : 8'd128;
    cpred_next[1] = top ? 8'((st1 + 10'd2) >> 2) : left ? 8'((sl0 + 10'd2) >> 2) : 8'd128;
    cpred_next[2] = left ? 8'((sl1 + 10'd2) >> 2) : top ? 8'((st0 + 10'd2) >> 2) : 8'd128;
    cpred_next[3] = (top && left) ? 8'((11'(st1) + 11'(sl1) + 11'd4) >> 3) :
                    left ? 8'((sl1 + 10'd2) >> 2) : top ? 8'((st1 + 10'd2) >> 2) : 8'd128;
    for (int q = 0; q < 4; q++) begin
      cpred_now[q] = pred_intra ? cpred_next[q] : 8'd0;
    end
  end

  // ------------------------------------------------------------
  // Edge pixels
  // ------------------------------------------------------------
  // Three pixels a cycle from the head of the edge shift register. A luma
  // block loads its one prediction and DC term into every chroma slot.
  // The DC term is added to the AC part in 16 bits, before the rounding,
  // because the AC part alone can wrap where the decoder's value does not.
  logic [2:0]      rec_step;
  logic [2:0][7:0] pix_next;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [3:0]         i;
      logic [7:0]         p;
      logic signed [15:0] d;
      logic signed [15:0] h;
      logic signed [16:0] s;
      logic signed [12:0] v;
      i = 4'(3 * rec_step + j);
      if (i < 4'd4) begin
        p = cpred[1];
        d = cdterm[1];
      end else if (i < 4'd8) begin
        p = cpred[3];
        d = cdterm[3];
      end else if (i < 4'd12) begin
        p = cpred[2];
        d = cdterm[2];
      end else begin
        p = cpred[3];
        d = cdterm[3];
      end
      h = edge_ac[j] + d;
      s = 17'(h) + 17'sd32;
      v = 13'(s >>> 6) + 13'({1'b0, p});
      pix_next[j] = clip_pixel(v);
    end
  end

  // Line sums, filter terms in C_LINE_R and C_LINE_B and their sums a
  // cycle later
  logic [7:0][7:0] line;
  logic            line_right;
  logic [7:0][7:0] line_terms;
  logic [7:0]      join_term;
  logic [10:0]     line_mid;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      line[i] = line_right ? pix[i] : ((i == 7) ? pix[7] : pix[8 + i]);
    end
  end

  // One filter of each kind serves both lines of every block
  logic        first_have;
  logic [7:0]  first_before;
  logic        use_first;
  logic        use_end;
  logic [10:0] line_sum;
  logic [10:0] join_sum;

  always_comb begin
    first_have   = 1'b1;
    first_before = corner;
    case ({line_right, c_block[1:0]})
      3'b100: begin
        first_have   = avail_b;
        first_before = b_p7;
      end
      3'b111: first_before = n_q7;
      3'b000: begin
        first_have   = avail_a;
        first_before = l_q7;
      end
      3'b011: first_before = save7;
      default: first_before = corner;
    endcase
  end

  assign use_first = !(line_right && c_block[1:0] == 2'd1);
  assign use_end   = line_right || c_block[1:0] == 2'd1;

  always_ff @(posedge clk) begin
    line_terms[0] <= use_first ? filt_first(first_have, first_before, line[0], line[1]) : 8'd0;
    for (int i = 1; i < 7; i++) begin
      line_terms[i] <= 8'((10'(line[i-1]) + 10'({line[i], 1'b0}) + 10'(line[i+1]) + 10'd2) >> 2);
    end
    line_terms[7] <= use_end ? filt_last(line[6], line[7], 1'b0, 8'd0) : 8'd0;
    join_term     <= filt_last(save6, save7, 1'b1, pix[8]);
  end

  always_comb begin
    line_mid = '0;
    for (int i = 1; i < 7; i++) begin
      line_mid = line_mid + 11'(line_terms[i]);
    end
  end

  assign line_sum = line_mid + 11'(line_terms[0]) + 11'(line_terms[7]);
  assign join_sum = ((c_block[1:0] == 2'd1) ? sum_t2 : mid_b2) + 11'(join_term);

  assign am_wdata = am_addr[0] ? {24'd0, s_chroma} : {2'd0, s_p15, s_p14, s_p7, s_p1, s_p0, s_s1, s_s0};

  // ------------------------------------------------------------
  // Chain sequencer
  // ------------------------------------------------------------
  assign rec_take  = (state == C_IDLE) && rec_full && !dc_valid;
  assign edge_shift = (state == C_REC) && edge_full;
  assign edge_free  = edge_shift && rec_step == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= C_IDLE;
      prev_valid    <= 1'b0;
      col_intra     <= '0;
      dc_valid      <= 1'b0;
      am_en         <= 1'b0;
      am_we         <= 1'b0;
      am_addr       <= '0;
      ret_valid0    <= 1'b0;
      ret_valid1    <= 1'b0;
      rd_need       <= '0;
      dcq_sent      <= 1'b0;
      rec_step      <= '0;
      line_right    <= 1'b0;
      c_room        <= '0;
    end else begin
      ret_valid1 <= ret_valid0;
      ret_kind1  <= ret_kind0;
      ret_valid0 <= 1'b0;

      if (dc_taken) begin
        dc_valid <= 1'b0;
      end

      // Read returns
      if (ret_valid1) begin
        case (ret_kind1)
          2'd0: d_p15 <= am_rdata[61:54];
          2'd1: c_p0  <= am_rdata[29:22];
          2'd2: begin
            b_s0  <= am_rdata[10:0];
            b_s1  <= am_rdata[21:11];
            b_p0  <= am_rdata[29:22];
            b_p1  <= am_rdata[37:30];
            b_p7  <= am_rdata[45:38];
            b_p14 <= am_rdata[53:46];
            b_p15 <= am_rdata[61:54];
          end
          default: begin
            for (int k = 0; k < 4; k++) begin
              b_chroma[k] <= am_rdata[10 * k +: 10];
            end
          end
        endcase
      end

      case (state)
        C_IDLE: begin
          if (rec_full && !dc_valid) begin
            for (int q = 0; q < 4; q++) begin
              c_dc[q] <= 19'(rec_dc[q]);
            end
            c_room  <= rec_room + 17'd16384;
            c_cr    <= rec_block == 3'd5;
            c_block <= rec_block;
            if (rec_block == 3'd0) begin
              // The lanes still hold this macroblock, because row 7 of
              // block 1 waits for this record to be taken.
              m_intra <= rec_intra;
              m_x     <= mb_x;
              m_x_left  <= mb_x - 7'd1;
              m_x_right <= mb_x + 7'd1;
              m_y     <= mb_y;
              m_q6    <= q6;
              m_qc6   <= qc6;
              m_na    <= na8[0];
              m_v     <= v4[0];
              m_mf8   <= mf8_dc;
              m_mf4   <= mf4_dc;
              state   <= C_MB_START;
            end else begin
              state <= rec_block[2] ? C_CPRED : C_PRED;
            end
          end
        end

        C_MB_START: begin
          new_pic    <= np_now;
          gap_all    <= ga_now;
          avail_a    <= lc_now && prev_intra && m_intra;
          avail_b    <= m_y != 7'd0 && !np_now && col_intra[m_x] &&
                        above_kept(prev_x, prev_y, m_x, m_y, 2'd0);
          avail_c    <= m_y != 7'd0 && !np_now && (m_x_right < mb_width) && col_intra[m_x_right] &&
                        above_kept(prev_x, prev_y, m_x, m_y, 2'd1);
          avail_d    <= m_y != 7'd0 && m_x != 7'd0 && !np_now &&
                        (lc_now ? saved_b : (col_intra[m_x_left] && above_kept(prev_x, prev_y, m_x, m_y, 2'd2)));
          if (lc_now && prev_intra) begin
            d_p15 <= saved_p15;
          end
          rd_need  <= {1'b1, 1'b1, (m_x_right < mb_width), (m_x != 7'd0 && !(lc_now && prev_intra))};
          walk_col <= (np_now || prev_x + 7'd1 >= mb_width) ? 7'd0 : prev_x + 7'd1;

          // An inter macroblock reads nothing, because the remapper may
          // already have replaced its column and those of its neighbours.
          if (m_intra && m_y != 7'd0 && !np_now) begin
            state <= C_READ;
          end else begin
            state <= C_WALK;
          end
        end

        C_READ: begin
          if (am_en && am_gnt) begin
            ret_valid0 <= 1'b1;
            ret_kind0  <= rd_kind;
            rd_need[rd_kind] <= 1'b0;
            am_en <= 1'b0;
            if (rd_kind == 2'd3) begin
              state <= C_WALK;
            end
          end else begin
            am_en   <= 1'b1;
            am_we   <= 1'b0;
            am_addr <= word_addr(m_x, rd_kind);
          end
        end

        C_WALK: begin
          if (new_pic || gap_all) begin
            col_intra <= '0;
            new_pic   <= 1'b0;
            gap_all   <= 1'b0;
            walk_col  <= m_x;
          end else if (walk_col != m_x) begin
            col_intra[walk_col] <= 1'b0;
            walk_col <= (walk_col + 7'd1 >= mb_width) ? 7'd0 : walk_col + 7'd1;
          end else if (!ret_valid0 && !ret_valid1) begin
            col_intra[m_x] <= m_intra;
            prev_valid <= 1'b1;
            prev_x     <= m_x;
            prev_y     <= m_y;
            prev_intra <= m_intra;
            saved_b    <= avail_b;
            saved_p15  <= b_p15;
            state      <= C_PRED;
          end
        end

        C_PRED: begin
          for (int q = 0; q < 4; q++) begin
            cpred[q] <= pred_now;
          end
          state <= C_QUANT;
        end

        C_QUANT: begin
          if (dcq_ret) begin
            dc_level[{2'd0, c_block[1:0]}] <= dcq_level;
            deq_value <= 18'(dcq_level);
            state <= m_intra ? C_DEQ : C_NEXT;
          end
        end

        C_DEQ: begin
          for (int q = 0; q < 4; q++) begin
            cdterm[q] <= deq_result;
          end
          state <= C_REC;
        end

        C_REC: begin
          if (edge_full) begin
            pix      <= {pix_next, pix[14:3]};
            rec_step <= rec_step + 3'd1;
            if (rec_step == 3'd4) begin
              rec_step   <= 3'd0;
              line_right <= !c_block[2];
              state      <= c_block[2] ? C_CSUM : C_LINE_R;
            end
          end
        end

        C_LINE_R: begin
          if (c_block[1:0] == 2'd1) begin
            n_q0 <= pix[0];
            n_q1 <= pix[1];
            n_q7 <= pix[7];
          end
          line_right <= 1'b0;
          state      <= C_LINE_B;
        end

        // Sums of the right line
        C_LINE_B: begin
          case (c_block[1:0])
            2'd0:    sum_l1 <= line_sum;
            2'd1:    n_m0   <= line_sum;
            2'd2:    sum_l3 <= line_sum;
            default: n_2    <= line_sum;
          endcase
          case (c_block[1:0])
            2'd0: begin
              save6  <= pix[14];
              save7  <= pix[7];
              corner <= pix[7];
            end
            2'd2: begin
              s_p0   <= pix[8];
              s_p1   <= pix[9];
              save6  <= pix[14];
              save7  <= pix[7];
            end
            2'd3: begin
              s_p7  <= save7;
              s_p14 <= pix[14];
              s_p15 <= pix[7];
            end
            default: begin
            end
          endcase
          state <= C_NEXT;
        end

        C_CPRED: begin
          for (int q = 0; q < 4; q++) begin
            cpred[q] <= cpred_now[q];
            c_dc[q]  <= 19'(chroma_res[q]);
          end
          dcq_count     <= '0;
          dcq_out_count <= '0;
          dcq_sent      <= 1'b0;
          state         <= C_CQUANT;
        end

        C_CQUANT: begin
          if (dcq_load) begin
            dcq_count <= dcq_count + 2'd1;
            dcq_sent  <= dcq_count == 2'd3;
          end
          if (dcq_ret) begin
            dc_level[{comp_base, dcq_out_count}] <= dcq_level;
            c_room        <= dcq_room;
            dcq_out_count <= dcq_out_count + 2'd1;
            if (dcq_out_count == 2'd3) begin
              state <= m_intra ? C_CINV : C_NEXT;
            end

            // The levels are complete with the last Cr DC, so the writer
            // may take them while the edges are still being rebuilt.
            if (dcq_out_count == 2'd3 && c_block == 3'd5) begin
              dc_valid <= 1'b1;
            end
          end
        end

        C_CINV: begin
          deq_value <= inv_hadamard;
          deq_index <= '0;
          state     <= C_CDEQ;
        end

        C_CDEQ: begin
          cdterm[deq_index] <= deq_result;
          deq_value <= inv_hadamard;
          deq_index <= deq_index + 2'd1;
          if (deq_index == 2'd3) begin
            state <= C_REC;
          end
        end

        C_CSUM: begin
          n_chroma[{c_block[0], 1'b0}] <= 10'(pix[0]) + 10'(pix[1]) + 10'(pix[2]) + 10'(pix[3]);
          n_chroma[{c_block[0], 1'b1}] <= 10'(pix[4]) + 10'(pix[5]) + 10'(pix[6]) + 10'(pix[7]);
          s_chroma[{c_block[0], 1'b0}] <= 10'(pix[8]) + 10'(pix[9]) + 10'(pix[10]) + 10'(pix[11]);
          s_chroma[{c_block[0], 1'b1}] <= 10'(pix[12]) + 10'(pix[13]) + 10'(pix[14]) + 10'(pix[7]);
          state <= C_NEXT;
        end

        // Sums of the bottom line of a luma block
        C_NEXT: begin
          if (!c_block[2]) begin
            case (c_block[1:0])
              2'd0: sum_t2 <= line_sum;
              2'd1: begin
                sum_t2 <= join_sum;
                sum_t3 <= line_sum;
              end
              2'd2: mid_b2 <= line_mid;
              default: begin
                s_s0 <= join_sum;
                s_s1 <= line_sum;
              end
            endcase
          end
          if (c_block == 3'd5) begin
            wr_count <= '0;
            state    <= m_intra ? C_WRITE : C_DONE;
          end else begin
            state <= C_IDLE;
          end
        end

        C_WRITE: begin
          if (am_en && am_gnt) begin
            am_en <= 1'b0;
            wr_count <= wr_count + 2'd1;
            if (wr_count == 2'd1) begin
              state <= C_DONE;
            end
          end else begin
            am_en    <= 1'b1;
            am_we    <= 1'b1;
            am_addr  <= {m_x, wr_count[0]};
          end
        end

        default: begin
          if (m_intra) begin
            l_m0     <= n_m0;
            l_2      <= n_2;
            l_q0     <= n_q0;
            l_q1     <= n_q1;
            l_q7     <= n_q7;
            l_chroma <= n_chroma;
          end
          state <= C_IDLE;
        end
      endcase
    end
  end

endmodule
