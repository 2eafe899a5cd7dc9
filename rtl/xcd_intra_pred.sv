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
  output logic [4:0]               dcq_shift,
  input  logic                     dcq_grant,
  input  logic                     dcq_ret,
  input  logic signed [15:0]       dcq_level,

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
  function automatic logic [10:0] filt_mid(input logic [7:0][7:0] p);
    logic [10:0] total;
    total = '0;
    for (int i = 1; i < 7; i++) begin
      total = total + 11'((10'(p[i-1]) + 10'({p[i], 1'b0}) + 10'(p[i+1]) + 10'd2) >> 2);
    end
    return total;
  endfunction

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
  // normAdjust8x8 at every QP/6, the chroma AC scaling and the chroma DC
  function automatic logic signed [15:0] dequant(input logic signed [17:0] value, input logic [5:0] factor,
                                                 input logic [3:0] shift, input logic round);
    logic [17:0] product;
    logic [17:0] scaled;
    product = 18'(value * $signed({1'b0, factor}));
    scaled  = (product << shift) + (round ? 18'd2 : 18'd0);
    return scaled[17:2];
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

  // Row 7 of a block waits for a free record and free edges. A chroma row
  // may not follow the last row of a chroma block directly, because its
  // first row pass would meet the second right-column pass.
  assign row_open = !(cand_row == 3'd7 && (rec_full || (row_intra && edge_full))) &&
                    !(chroma_tail && cand_chroma);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_tail <= 1'b0;
    end else begin
      chroma_tail <= row_take && row_intra && row_block[2] && row_row == 3'd7;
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

  always_ff @(posedge clk) begin
    dq_phase  <= lv_phase;
    dq_row    <= lv_row;
    dq_chroma <= lv_block[2];
    for (int l = 0; l < 3; l++) begin
      logic [2:0] col;
      logic [5:0] factor;
      logic       is_dc;
      col = 3'(3 * lv_phase + l);
      if (lv_block[2]) begin
        is_dc = (lv_row[1:0] == 2'd0) && (col[1:0] == 2'd0);
        if (!lv_row[0] && !col[0]) begin
          factor = 6'(v4[0]);
        end else if (lv_row[0] && col[0]) begin
          factor = 6'(v4[1]);
        end else begin
          factor = 6'(v4[2]);
        end
      end else begin
        is_dc = (lv_row == 3'd0) && (col == 3'd0);
        if (lv_row[1:0] == 2'd0 && col[1:0] == 2'd0) begin
          factor = na8[0];
        end else if (lv_row[0] && col[0]) begin
          factor = na8[1];
        end else if (lv_row[1:0] == 2'd2 && col[1:0] == 2'd2) begin
          factor = na8[2];
        end else if ((lv_row[1:0] == 2'd0 && col[0]) || (lv_row[0] && col[1:0] == 2'd0)) begin
          factor = na8[3];
        end else if ((lv_row[1:0] == 2'd0 && col[1:0] == 2'd2) || (lv_row[1:0] == 2'd2 && col[1:0] == 2'd0)) begin
          factor = na8[4];
        end else begin
          factor = na8[5];
        end
      end
      dq[l] <= is_dc ? 16'sd0 : dequant(18'(lv_level[l]), factor, lv_block[2] ? qc6 + 4'd2 : q6, !lv_block[2]);
    end
    if (dq_valid && dq_phase != 2'd2) begin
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
  logic signed [15:0] tr_in [8];
  logic signed [15:0] tr_out [8];
  logic               right_upper;
  logic               right_lower;
  logic               right_chroma;
  logic signed [15:0] col7 [8];

  xcd_intra_idct8 u_idct8 (.d(tr_in), .out(tr_out));

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      tr_in[r] = '0;
    end
    if (right_upper && !right_chroma) begin
      for (int r = 0; r < 8; r++) begin
        tr_in[r] = col7[r];
      end
    end else if (right_upper || right_lower) begin
      for (int r = 0; r < 4; r++) begin
        tr_in[2 * r] = col7[right_lower ? r + 4 : r];
      end
    end else if (dq_chroma && dq_phase == 2'd1) begin
      tr_in[0] = dq_hold[0];
      tr_in[2] = dq_hold[1];
      tr_in[4] = dq_hold[2];
      tr_in[6] = dq[0];
    end else if (dq_chroma) begin
      tr_in[0] = dq_hold[4];
      tr_in[2] = dq_hold[5];
      tr_in[4] = dq[0];
      tr_in[6] = dq[1];
    end else begin
      for (int c = 0; c < 6; c++) begin
        tr_in[c] = dq_hold[c];
      end
      tr_in[6] = dq[0];
      tr_in[7] = dq[1];
    end
  end

  // Row results
  logic               row_pass;
  logic               last_row_done;
  logic signed [15:0] row_out [8];

  assign row_pass      = dq_valid && dq_phase == 2'd2;
  assign last_row_done = row_pass && dq_row == 3'd7;

  always_ff @(posedge clk) begin
    if (dq_valid && dq_phase == 2'd1 && dq_chroma) begin
      for (int c = 0; c < 4; c++) begin
        row_out[c] <= tr_out[c];
      end
    end
    if (row_pass) begin
      for (int c = 0; c < 8; c++) begin
        if (!dq_chroma) begin
          row_out[c] <= tr_out[c];
        end else if (c >= 4) begin
          row_out[c] <= tr_out[c - 4];
        end
      end
      col7[dq_row] <= dq_chroma ? tr_out[3] : tr_out[7];
    end
  end

  // Bottom-row sums, three columns a cycle after each row
  logic [2:0]         sum_step;
  logic [2:0]         bottom_step;
  logic [2:0]         sum_row;
  logic               sum_chroma;
  logic signed [15:0] sum_even [8];
  logic signed [17:0] sum_odd [8];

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_step    <= '0;
      bottom_step <= '0;
    end else begin
      sum_step    <= {sum_step[1:0], row_pass};
      bottom_step <= (sum_row == 3'd7) ? sum_step : 3'd0;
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

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [2:0]         c;
      logic signed [17:0] full, half, both;
      logic signed [15:0] even_base, even_term;
      logic signed [17:0] odd_base, odd_term;
      c         = 3'(3 * sum_group + j);
      full      = 18'(row_out[c]);
      half      = 18'(row_out[c] >>> 1);
      both      = full + half;
      even_base = (sum_row == 3'd0) ? 16'sd0 : sum_even[c];
      odd_base  = (sum_row == 3'd0) ? 18'sd0 : sum_odd[c];
      even_term = 16'(weighted(even_weight[1:0], full, half, both));
      odd_term  = weighted(odd_weight[1:0], full, half, both);
      even_next[j]   = even_weight[2] ? even_base - even_term : even_base + even_term;
      odd_next[j]    = odd_weight[2] ? odd_base - odd_term : odd_base + odd_term;
    end
  end

  always_ff @(posedge clk) begin
    if (row_pass) begin
      sum_row    <= dq_row;
      sum_chroma <= dq_chroma;
    end
    if (sum_step != 3'd0) begin
      for (int j = 0; j < 3; j++) begin
        if (3 * sum_group + j < 8) begin
          sum_even[3'(3 * sum_group + j)] <= even_next[j];
          sum_odd[3'(3 * sum_group + j)]  <= odd_next[j];
        end
      end
    end
  end

  // Right-column passes after the last row, one for luma, two for chroma
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_upper <= 1'b0;
      right_lower <= 1'b0;
    end else begin
      right_upper <= last_row_done;
      right_lower <= right_upper && right_chroma;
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
      logic [2:0] c;
      c = 3'(3 * bottom_group + j);
      bottom_next[j] = sum_even[c] + 16'(sum_odd[c] >>> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (right_upper && !right_chroma) begin
      for (int r = 0; r < 8; r++) begin
        edge_ac[r] <= tr_out[r];
      end
    end else if (right_upper || right_lower) begin
      for (int r = 0; r < 4; r++) begin
        edge_ac[{1'b0, right_lower, 2'(r)}] <= tr_out[r];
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
  logic [6:0]              bld_x, bld_y;
  logic [3:0]              bld_q6, bld_qc6;
  logic [5:0]              bld_na;
  logic [4:0]              bld_v;
  logic [14:0]             bld_mf8, bld_mf4;
  logic [2:0]              bld_block;

  logic signed [17:0]      rec_dc [4];
  logic                    rec_intra;
  logic [6:0]              rec_x, rec_y;
  logic [3:0]              rec_q6, rec_qc6;
  logic [5:0]              rec_na;
  logic [4:0]              rec_v;
  logic [14:0]             rec_mf8, rec_mf4;
  logic [2:0]              rec_block;
  logic                    rec_take;
  logic                    rec_load;

  always_ff @(posedge clk) begin
    if (lv_valid) begin
      if (lv_row == 3'd0 && lv_phase == 2'd0) begin
        bld_block <= lv_block;
        bld_intra <= mb_intra;
        bld_x     <= mb_x;
        bld_y     <= mb_y;
        bld_q6    <= q6;
        bld_qc6   <= qc6;
        bld_na    <= na8[0];
        bld_v     <= v4[0];
        bld_mf8   <= mf8_dc;
        bld_mf4   <= mf4_dc;
      end
      if (lv_row[1:0] == 2'd0 && lv_phase != 2'd2) begin
        bld_dc[{lv_row[2], lv_phase[0]}] <= lv_raw;
      end
    end
  end

  // An intra record is loaded after its last row pass, and the chain waits
  // for the edges before it rebuilds pixels.
  assign rec_load = bld_intra ? last_row_done : (lv_valid && lv_phase == 2'd2 && lv_row == 3'd7);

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
      rec_block <= bld_block;
      rec_intra <= bld_intra;
      rec_x     <= bld_x;
      rec_y     <= bld_y;
      rec_q6    <= bld_q6;
      rec_qc6   <= bld_qc6;
      rec_na    <= bld_na;
      rec_v     <= bld_v;
      rec_mf8   <= bld_mf8;
      rec_mf4   <= bld_mf4;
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

  // Macroblock context
  logic              m_intra;
  logic [6:0]        m_x, m_y;
  logic [3:0]        m_q6, m_qc6;
  logic [5:0]        m_na;
  logic [4:0]        m_v;
  logic [14:0]       m_mf8, m_mf4;
  logic [2:0]        c_block;
  logic signed [17:0]      c_dc [4];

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
  logic [7:0]        pred;
  logic [3:0][7:0]   cpred;
  logic signed [15:0] dterm;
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

  // One output of the 2x2 Hadamard transform a cycle
  function automatic logic signed [20:0] hadamard_term(input logic signed [20:0] v [4], input logic [1:0] k);
    logic signed [20:0] a, b;
    a = k[0] ? v[0] - v[1] : v[0] + v[1];
    b = k[0] ? v[2] - v[3] : v[2] + v[3];
    return k[1] ? a - b : a + b;
  endfunction

  assign luma_res = 21'(c_dc[0]) - 21'({pred, 6'd0});

  logic [1:0]         comp_base;
  logic signed [20:0] comp_levels [4];
  logic signed [20:0] hadamard_in [4];

  assign comp_base = (c_block == 3'd5) ? 2'd2 : 2'd1;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      chroma_res[q]  = 21'(c_dc[q]) - 21'({cpred[q], 4'd0});
      comp_levels[q] = 21'(dc_level[{comp_base, 2'(q)}]);
    end
    for (int q = 0; q < 4; q++) begin
      hadamard_in[q] = (state == C_CDEQ) ? comp_levels[q] : chroma_res[q];
    end
    hadamard     = hadamard_term(hadamard_in, (state == C_CDEQ) ? deq_index : dcq_count);
    inv_hadamard = 18'(hadamard);
  end

  assign dcq_req = (state == C_QUANT || state == C_CQUANT) && !dcq_sent;

  always_comb begin
    dcq_in     = (state == C_CQUANT) ? hadamard : luma_res;
    dcq_factor = (state == C_CQUANT) ? m_mf4 : m_mf8;
    dcq_q6     = (state == C_CQUANT) ? m_qc6 : m_q6;
    if (state == C_CQUANT) begin
      dcq_offset = m_intra ? 15'h5554 : 15'h2AAA;
    end else begin
      dcq_offset = m_intra ? 15'h5555 : 15'h2AAA;
    end
    dcq_round = 23'(dcq_offset) << dcq_q6;
    dcq_shift = 5'd16 + 5'(dcq_q6);
  end

  // Dequantizer of one DC value
  logic signed [17:0] deq_value;
  logic signed [15:0] deq_result;

  assign deq_value = (state == C_CDEQ) ? inv_hadamard : 18'(dc_level[{2'd0, c_block[1:0]}]);

  always_comb begin
    if (state == C_CDEQ) begin
      deq_result = dequant(deq_value, 6'(m_v), m_qc6 + 4'd1, 1'b0);
    end else begin
      deq_result = dequant(deq_value, m_na, m_q6, 1'b1);
    end
  end

  // ------------------------------------------------------------
  // Prediction of a luma block
  // ------------------------------------------------------------
  logic [10:0] pt, pl;
  logic        has_t, has_l;
  logic [7:0]  pred_next;

  always_comb begin
    pt    = '0;
    pl    = '0;
    has_t = 1'b1;
    has_l = 1'b1;
    case (c_block[1:0])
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
    if (has_t && has_l) begin
      pred_next = 8'((12'(pt) + 12'(pl) + 12'd8) >> 4);
    end else if (has_l) begin
      pred_next = 8'((pl + 11'd4) >> 3);
    end else if (has_t) begin
      pred_next = 8'((pt + 11'd4) >> 3);
    end else begin
      pred_next = 8'd128;
    end
  end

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
  end

  // ------------------------------------------------------------
  // Edge pixels
  // ------------------------------------------------------------
  // Three pixels a cycle from the head of the edge shift register
  logic [2:0]      rec_step;
  logic [2:0][7:0] pix_next;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [3:0]         i;
      logic [7:0]         p;
      logic signed [15:0] d;
      logic signed [17:0] s;
      logic signed [12:0] v;
      i = 4'(3 * rec_step + j);
      if (c_block[2]) begin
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
      end else begin
        p = pred;
        d = dterm;
      end
      s = 18'(edge_ac[j]) + 18'(d) + 18'sd32;
      v = 13'(s >>> 6) + 13'({1'b0, p});
      pix_next[j] = clip_pixel(v);
    end
  end

  // Line sums
  logic [7:0][7:0] line;
  logic [10:0]     line_mid;
  logic            line_right;

  assign line_right = (state == C_LINE_R);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      line[i] = line_right ? pix[i] : ((i == 7) ? pix[7] : pix[8 + i]);
    end
  end

  assign line_mid = filt_mid(line);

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
  assign line_sum  = line_mid + (use_first ? 11'(filt_first(first_have, first_before, line[0], line[1])) : 11'd0) +
                     (use_end ? 11'(filt_last(line[6], line[7], 1'b0, 8'd0)) : 11'd0);
  assign join_sum  = ((c_block[1:0] == 2'd1) ? sum_t2 : mid_b2) + 11'(filt_last(save6, save7, 1'b1, pix[8]));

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
            c_dc    <= rec_dc;
            c_block <= rec_block;
            if (rec_block == 3'd0) begin
              m_intra <= rec_intra;
              m_x     <= rec_x;
              m_y     <= rec_y;
              m_q6    <= rec_q6;
              m_qc6   <= rec_qc6;
              m_na    <= rec_na;
              m_v     <= rec_v;
              m_mf8   <= rec_mf8;
              m_mf4   <= rec_mf4;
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
          avail_c    <= m_y != 7'd0 && !np_now && (m_x + 7'd1 < mb_width) && col_intra[m_x + 7'd1] &&
                        above_kept(prev_x, prev_y, m_x, m_y, 2'd1);
          avail_d    <= m_y != 7'd0 && m_x != 7'd0 && !np_now &&
                        (lc_now ? saved_b : (col_intra[m_x - 7'd1] && above_kept(prev_x, prev_y, m_x, m_y, 2'd2)));
          if (lc_now && prev_intra) begin
            d_p15 <= saved_p15;
          end
          rd_need  <= {1'b1, 1'b1, (m_x + 7'd1 < mb_width), (m_x != 7'd0 && !(lc_now && prev_intra))};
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
          pred     <= m_intra ? pred_next : 8'd0;
          state    <= C_QUANT;
          dcq_sent <= 1'b0;
        end

        C_QUANT: begin
          if (dcq_grant) begin
            dcq_sent <= 1'b1;
          end
          if (dcq_ret) begin
            dc_level[{2'd0, c_block[1:0]}] <= dcq_level;
            state <= m_intra ? C_DEQ : C_NEXT;
          end
        end

        C_DEQ: begin
          dterm <= deq_result;
          state <= C_REC;
        end

        C_REC: begin
          if (edge_full) begin
            pix      <= {pix_next, pix[14:3]};
            rec_step <= rec_step + 3'd1;
            if (rec_step == 3'd4) begin
              rec_step <= 3'd0;
              state    <= c_block[2] ? C_CSUM : C_LINE_R;
            end
          end
        end

        C_LINE_R: begin
          case (c_block[1:0])
            2'd0: sum_l1 <= line_sum;
            2'd1: begin
              n_m0 <= line_sum;
              n_q0 <= pix[0];
              n_q1 <= pix[1];
              n_q7 <= pix[7];
            end
            2'd2: sum_l3 <= line_sum;
            default: n_2 <= line_sum;
          endcase
          state <= C_LINE_B;
        end

        C_LINE_B: begin
          case (c_block[1:0])
            2'd0: begin
              sum_t2 <= line_sum;
              save6  <= pix[14];
              save7  <= pix[7];
              corner <= pix[7];
            end
            2'd1: begin
              sum_t2 <= join_sum;
              sum_t3 <= line_sum;
            end
            2'd2: begin
              mid_b2 <= line_mid;
              s_p0   <= pix[8];
              s_p1   <= pix[9];
              save6  <= pix[14];
              save7  <= pix[7];
            end
            default: begin
              s_s0  <= join_sum;
              s_s1  <= line_sum;
              s_p7  <= save7;
              s_p14 <= pix[14];
              s_p15 <= pix[7];
            end
          endcase
          state <= C_NEXT;
        end

        C_CPRED: begin
          for (int q = 0; q < 4; q++) begin
            cpred[q] <= m_intra ? cpred_next[q] : 8'd0;
          end
          dcq_count     <= '0;
          dcq_out_count <= '0;
          dcq_sent      <= 1'b0;
          state         <= C_CQUANT;
        end

        C_CQUANT: begin
          if (dcq_grant) begin
            dcq_count <= dcq_count + 2'd1;
            dcq_sent  <= dcq_count == 2'd3;
          end
          if (dcq_ret) begin
            dc_level[{comp_base, dcq_out_count}] <= dcq_level;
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
          deq_index <= '0;
          state     <= C_CDEQ;
        end

        C_CDEQ: begin
          cdterm[deq_index] <= deq_result;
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

        C_NEXT: begin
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
