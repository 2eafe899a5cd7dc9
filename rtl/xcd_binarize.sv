// ==============================================================
// xcd_binarize.sv   Syntax order, binarization and context selection
// ==============================================================

module xcd_binarize
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  pic_t        pic,
  input  slice_t      slice,
  input  logic        sl_valid,
  output logic        sl_ready,
  input  logic        mbh_valid,
  output logic        mbh_ready,
  input  mbh_t        mbh,
  input  logic        res_valid,
  output logic        res_ready,
  input  mbres_t      res,
  output logic        lv_rd_en,
  output logic [1:0]  lv_rd_slot,
  output logic [6:0]  lv_rd_addr,
  input  logic [47:0] lv_rd_data,
  output logic        lv_release,
  output logic        bin_valid,
  input  logic        bin_ready,
  output bin_t        bin
);

  // --------------------------------------------------------------
  // Context tables
  // --------------------------------------------------------------
  function automatic logic [3:0] sig_8x8(input logic [5:0] p);
    case (p)
      6'd0: sig_8x8 = 4'd0;
      6'd1: sig_8x8 = 4'd1;
      6'd2: sig_8x8 = 4'd2;
      6'd3: sig_8x8 = 4'd3;
      6'd4: sig_8x8 = 4'd4;
      6'd5: sig_8x8 = 4'd5;
      6'd6: sig_8x8 = 4'd5;
      6'd7: sig_8x8 = 4'd4;
      6'd8: sig_8x8 = 4'd4;
      6'd9: sig_8x8 = 4'd3;
      6'd10: sig_8x8 = 4'd3;
      6'd11: sig_8x8 = 4'd4;
      6'd12: sig_8x8 = 4'd4;
      6'd13: sig_8x8 = 4'd4;
      6'd14: sig_8x8 = 4'd5;
      6'd15: sig_8x8 = 4'd5;
      6'd16: sig_8x8 = 4'd4;
      6'd17: sig_8x8 = 4'd4;
      6'd18: sig_8x8 = 4'd4;
      6'd19: sig_8x8 = 4'd4;
      6'd20: sig_8x8 = 4'd3;
      6'd21: sig_8x8 = 4'd3;
      6'd22: sig_8x8 = 4'd6;
      6'd23: sig_8x8 = 4'd7;
      6'd24: sig_8x8 = 4'd7;
      6'd25: sig_8x8 = 4'd7;
      6'd26: sig_8x8 = 4'd8;
      6'd27: sig_8x8 = 4'd9;
      6'd28: sig_8x8 = 4'd10;
      6'd29: sig_8x8 = 4'd9;
      6'd30: sig_8x8 = 4'd8;
      6'd31: sig_8x8 = 4'd7;
      6'd32: sig_8x8 = 4'd7;
      6'd33: sig_8x8 = 4'd6;
      6'd34: sig_8x8 = 4'd11;
      6'd35: sig_8x8 = 4'd12;
      6'd36: sig_8x8 = 4'd13;
      6'd37: sig_8x8 = 4'd11;
      6'd38: sig_8x8 = 4'd6;
      6'd39: sig_8x8 = 4'd7;
      6'd40: sig_8x8 = 4'd8;
      6'd41: sig_8x8 = 4'd9;
      6'd42: sig_8x8 = 4'd14;
      6'd43: sig_8x8 = 4'd10;
      6'd44: sig_8x8 = 4'd9;
      6'd45: sig_8x8 = 4'd8;
      6'd46: sig_8x8 = 4'd6;
      6'd47: sig_8x8 = 4'd11;
      6'd48: sig_8x8 = 4'd12;
      6'd49: sig_8x8 = 4'd13;
      6'd50: sig_8x8 = 4'd11;
      6'd51: sig_8x8 = 4'd6;
      6'd52: sig_8x8 = 4'd9;
      6'd53: sig_8x8 = 4'd14;
      6'd54: sig_8x8 = 4'd10;
      6'd55: sig_8x8 = 4'd9;
      6'd56: sig_8x8 = 4'd11;
      6'd57: sig_8x8 = 4'd12;
      6'd58: sig_8x8 = 4'd13;
      6'd59: sig_8x8 = 4'd11;
      6'd60: sig_8x8 = 4'd14;
      6'd61: sig_8x8 = 4'd10;
      6'd62: sig_8x8 = 4'd12;
      default: sig_8x8 = 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] last_8x8(input logic [5:0] p);
    if (p == 6'd0) begin
      last_8x8 = 4'd0;
    end else if (p < 6'd16) begin
      last_8x8 = 4'd1;
    end else if (p < 6'd32) begin
      last_8x8 = 4'd2;
    end else if (p < 6'd40) begin
      last_8x8 = 4'd3;
    end else if (p < 6'd48) begin
      last_8x8 = 4'd4;
    end else begin
      last_8x8 = 4'(3'd5 + 3'((p - 6'd48) >> 2));
    end
  endfunction

  // Bits of a level map below a position
  function automatic logic [65:0] below(input logic [6:0] limit);
    for (int i = 0; i < 66; i++) begin
      below[i] = 7'(i) < limit;
    end
  endfunction

  // Map without its highest set bit
  function automatic logic [65:0] drop_top(input logic [65:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 65; i >= 0; i--) begin
      drop_top[i] = bits[i] & seen;
      seen = seen | bits[i];
    end
  endfunction

  function automatic logic [3:0] lowest_set(input logic [13:0] bits);
    lowest_set = 4'd0;
    for (int i = 13; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 4'(i);
      end
    end
  endfunction

  // Offset of a block's first coefficient in its level map
  function automatic logic [6:0] first_q(input logic [3:0] id);
    case (id)
      4'd1: first_q = 7'd1;
      4'd2: first_q = 7'd2;
      4'd4: first_q = 7'd1;
      4'd5: first_q = 7'd2;
      default: first_q = 7'd0;
    endcase
  endfunction

  // Word and lane of the highest set bit of a level map
  function automatic logic [21:0] top_group(input logic [65:0] bits);
    logic seen;
    seen = 1'b0;
    for (int w = 21; w >= 0; w--) begin
      top_group[w] = (bits[3 * w +: 3] != 3'd0) & ~seen;
      seen = seen | (bits[3 * w +: 3] != 3'd0);
    end
  endfunction

  function automatic logic [4:0] top_word(input logic [65:0] bits);
    logic [21:0] group;
    group = top_group(bits);
    top_word = 5'd0;
    for (int w = 0; w < 22; w++) begin
      top_word = top_word | ({5{group[w]}} & 5'(w));
    end
  endfunction

  function automatic logic [1:0] top_lane(input logic [65:0] bits);
    logic [21:0] group;
    group = top_group(bits);
    top_lane = 2'd0;
    for (int w = 0; w < 22; w++) begin
      top_lane[1] = top_lane[1] | (group[w] & bits[3 * w + 2]);
      top_lane[0] = top_lane[0] | (group[w] & ~bits[3 * w + 2] & bits[3 * w + 1]);
    end
  endfunction

  function automatic logic [3:0] top_bit(input logic [15:0] value);
    top_bit = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        top_bit = 4'(i);
      end
    end
  endfunction

  // --------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------
  // H.264 slice_type numbers
  localparam logic [1:0] SLICE_P = 2'd0;
  localparam logic [1:0] SLICE_B = 2'd1;
  localparam logic [1:0] SLICE_I = 2'd2;

  localparam logic [3:0] PH_RESET = 4'd0;
  localparam logic [3:0] PH_SLICE = 4'd1;
  localparam logic [3:0] PH_IDLE  = 4'd2;
  localparam logic [3:0] PH_READ  = 4'd3;
  localparam logic [3:0] PH_WAIT  = 4'd4;
  localparam logic [3:0] PH_LATCH = 4'd5;
  localparam logic [3:0] PH_SKIP  = 4'd6;
  localparam logic [3:0] PH_TYPE  = 4'd7;
  localparam logic [3:0] PH_INTRA = 4'd8;
  localparam logic [3:0] PH_MVD   = 4'd9;
  localparam logic [3:0] PH_CBP   = 4'd10;
  localparam logic [3:0] PH_T8X8  = 4'd11;
  localparam logic [3:0] PH_QPD   = 4'd12;
  localparam logic [3:0] PH_BLOCK = 4'd13;
  localparam logic [3:0] PH_END   = 4'd14;

  // Unary and Exp-Golomb engine steps
  localparam logic [2:0] EG_START  = 3'd0;
  localparam logic [2:0] EG_PREFIX = 3'd1;
  localparam logic [2:0] EG_UNARY  = 3'd2;
  localparam logic [2:0] EG_BITS   = 3'd3;
  localparam logic [2:0] EG_SIGN   = 3'd4;

  // Block steps
  localparam logic [1:0] BK_FLAG  = 2'd0;
  localparam logic [1:0] BK_SIG   = 2'd1;
  localparam logic [1:0] BK_LAST  = 2'd2;
  localparam logic [1:0] BK_LEVEL = 2'd3;

  logic [3:0]  phase;
  logic [1:0]  slice_type;
  logic [5:0]  qp_prev;
  logic        qpd_nonzero;
  logic        advance;
  logic        emit;
  logic [1:0]  emit_mode;
  logic        emit_value;
  logic [9:0]  emit_ctx;
  logic        emit_last;

  assign advance = ~bin_valid | bin_ready;

  // --------------------------------------------------------------
  // Current macroblock and its neighbours
  // --------------------------------------------------------------
  // Neighbour word: [0] skip, [1] 8x8 transform, [5:2] luma cbp,
  // [7:6] chroma cbp, [9:8] chroma DC flags, [17:10] chroma AC flags
  mbh_t        cur;
  logic [5:0]  cur_qp;
  logic [3:0]  cbp_luma;
  logic [1:0]  cbp_chroma;
  logic [1:0]  cbf_dc;
  logic [7:0]  cbf_ac;
  logic [17:0] left_word;
  logic [17:0] above_word;
  logic [17:0] own_word;
  logic        left_ok;
  logic        above_ok;
  logic        intra;
  logic        skip;
  logic        take_mb;
  logic [5:0]  qpd_mapped;
  logic        qpd_coded;

  assign intra = cur.mb_type == MBT_I_NXN;
  assign skip = cur.mb_type == MBT_P_SKIP;
  assign left_ok = cur.mb_x != 7'd0;
  assign above_ok = cur.mb_y != 7'd0;
  assign own_word = {cbf_ac, cbf_dc, cbp_chroma, cbp_luma, intra | (cbp_luma != 4'd0), skip};

  assign sl_ready = phase == PH_SLICE;
  assign take_mb = (phase == PH_IDLE) & mbh_valid & (~mbh.residual | res_valid);
  assign mbh_ready = take_mb;
  assign res_ready = take_mb & mbh.residual;

  // Above row: one read and one write a macroblock
  logic        syn_en;
  logic        syn_we;
  logic [63:0] syn_rdata;

  assign syn_en = (phase == PH_READ) | (phase == PH_LATCH);
  assign syn_we = phase == PH_LATCH;

  xcd_sram_1p #(.BITS(64)) u_above_syn (
    .clk(clk), .en(syn_en), .we(syn_we), .addr({cur.mb_x, 1'b0}), .wdata({46'd0, own_word}),
    .rdata(syn_rdata));

  // mb_qp_delta as a mapped unsigned value
  logic signed [7:0] qp_step;
  logic signed [7:0] qp_wrap;

  assign qp_step = $signed({2'b00, cur_qp}) - $signed({2'b00, qp_prev});

  always_comb begin
    if (qp_step > 8'sd25) begin
      qp_wrap = qp_step - 8'sd52;
    end else if (qp_step < -8'sd26) begin
      qp_wrap = qp_step + 8'sd52;
    end else begin
      qp_wrap = qp_step;
    end
  end

  // --------------------------------------------------------------
  // Level loader
  // --------------------------------------------------------------
  logic        block_ready;
  logic        block_consume;
  logic [65:0] block_map;
  logic [6:0]  block_last;
  logic [4:0]  block_last_word;
  logic [1:0]  block_last_lane;
  logic [4:0]  fetch_word;
  logic [1:0]  fetch_lane;
  logic [15:0] fetch_level;
  logic [13:0] load_mask;

  assign load_mask = {res.cbf_chroma_ac & {8{res.cbp_chroma == 2'd2}},
                      res.cbf_chroma_dc & {2{res.cbp_chroma != 2'd0}}, res.cbp_luma};

  xcd_binarize_levels u_levels (
    .clk(clk), .rst_n(rst_n), .start(take_mb & mbh.residual), .slot(res.slot), .mask(load_mask),
    .lv_rd_en(lv_rd_en), .lv_rd_slot(lv_rd_slot), .lv_rd_addr(lv_rd_addr),
    .lv_rd_data(lv_rd_data), .lv_release(lv_release),
    .ready(block_ready), .consume(block_consume), .map(block_map), .last_q(block_last),
    .last_word(block_last_word), .last_lane(block_last_lane),
    .fetch_word(fetch_word), .fetch_lane(fetch_lane), .fetch_level(fetch_level));

  // --------------------------------------------------------------
  // Element state
  // --------------------------------------------------------------
  logic [5:0]  index;
  logic [3:0]  mvd_left;
  logic [1:0]  mvd_comp;
  logic [2:0]  eg_step;
  logic [3:0]  eg_i;
  logic [15:0] eg_u;
  logic [3:0]  eg_cut;
  logic [1:0]  eg_k;
  logic [15:0] eg_t;
  logic [3:0]  eg_n;
  logic [4:0]  eg_j;
  logic        eg_sign;
  logic [13:0] walk;
  logic [3:0]  block_id;
  logic [1:0]  block_step;
  logic [5:0]  position;
  logic [2:0]  greater;
  logic [2:0]  equal;
  logic        more;
  logic [6:0]  scan_q;
  logic [4:0]  level_word;
  logic [1:0]  level_lane;
  logic [15:0] level_value;

  // Exp-Golomb suffix terms, ready long before the prefix ends
  always_ff @(posedge clk) begin
    eg_t <= eg_u - {12'd0, eg_cut} + (16'd1 << eg_k);
    eg_n <= top_bit(eg_u - {12'd0, eg_cut} + (16'd1 << eg_k));
  end

  // Levels are fetched one cycle ahead of their first bin
  assign fetch_word = level_word;
  assign fetch_lane = level_lane;

  always_ff @(posedge clk) begin
    level_value <= fetch_level;
  end

  // mvd component values
  logic signed [13:0] mvd_value;
  logic [3:0]         mvd_zero;
  logic               mvd_nonzero;
  logic [1:0]         mvd_inc;
  logic [13:0]        mvd_abs;
  logic [3:0]         mvd_todo;

  always_comb begin
    case (mvd_comp)
      2'd0: begin
        mvd_value = cur.mvd_l0_x;
        mvd_inc = cur.mvd_inc_l0_x;
      end
      2'd1: begin
        mvd_value = cur.mvd_l0_y;
        mvd_inc = cur.mvd_inc_l0_y;
      end
      2'd2: begin
        mvd_value = cur.mvd_l1_x;
        mvd_inc = cur.mvd_inc_l1_x;
      end
      default: begin
        mvd_value = cur.mvd_l1_y;
        mvd_inc = cur.mvd_inc_l1_y;
      end
    endcase
  end

  assign mvd_abs = mvd_value[13] ? 14'(-mvd_value) : 14'(mvd_value);
  assign mvd_nonzero = ~mvd_zero[mvd_comp];

  always_comb begin
    case (cur.mb_type)
      MBT_P_L0: mvd_todo = 4'b0011;
      MBT_B_L0: mvd_todo = 4'b0011;
      MBT_B_L1: mvd_todo = 4'b1100;
      MBT_B_BI: mvd_todo = 4'b1111;
      default: mvd_todo = 4'b0000;
    endcase
  end

  // --------------------------------------------------------------
  // Residual block geometry and contexts
  // --------------------------------------------------------------
  logic [1:0]  block_cat;
  logic [6:0]  block_count;
  logic        block_coded;
  logic [9:0]  sig_ctx;
  logic [9:0]  last_ctx;
  logic [9:0]  level_base;
  logic [9:0]  first_ctx;
  logic [9:0]  rest_ctx;
  logic [9:0]  flag_ctx;
  logic [3:0]  ac_index;
  logic        flag_a;
  logic        flag_b;
  logic [65:0] remain;
  logic [65:0] rest;
  logic [4:0]  lower_word;
  logic [1:0]  lower_lane;
  logic        lower_any;

  always_comb begin
    if (block_id < 4'd4) begin
      block_cat = 2'd0;
      block_count = 7'd64;
    end else if (block_id < 4'd6) begin
      block_cat = 2'd1;
      block_count = 7'd4;
    end else begin
      block_cat = 2'd2;
      block_count = 7'd15;
    end
  end

  assign ac_index = block_id - 4'd6;

  always_comb begin
    case (block_cat)
      2'd0: begin
        sig_ctx = 10'd402 + {6'd0, sig_8x8(position)};
        last_ctx = 10'd417 + {6'd0, last_8x8(position)};
        level_base = 10'd426;
      end
      2'd1: begin
        sig_ctx = 10'd149 + ((position > 6'd2) ? 10'd2 : {4'd0, position});
        last_ctx = 10'd210 + ((position > 6'd2) ? 10'd2 : {4'd0, position});
        level_base = 10'd257;
      end
      default: begin
        sig_ctx = 10'd152 + {4'd0, position};
        last_ctx = 10'd213 + {4'd0, position};
        level_base = 10'd266;
      end
    endcase
  end

  assign first_ctx = level_base + ((greater != 3'd0) ? 10'd0 : ((equal >= 3'd3) ? 10'd4 : {7'd0, equal + 3'd1}));
  assign rest_ctx = level_base + 10'd5 + {7'd0, (greater > ((block_cat == 2'd1) ? 3'd3 : 3'd4)) ?
                                                 ((block_cat == 2'd1) ? 3'd3 : 3'd4) : greater};

  always_comb begin
    if (block_id < 4'd6) begin
      block_coded = cbf_dc[block_id[0]];
      flag_a = left_ok ? left_word[8 + {3'd0, block_id[0]}] : intra;
      flag_b = above_ok ? above_word[8 + {3'd0, block_id[0]}] : intra;
      flag_ctx = 10'd97 + {8'd0, flag_b, flag_a};
    end else begin
      block_coded = cbf_ac[ac_index[2:0]];
      if (ac_index[0]) begin
        flag_a = cbf_ac[ac_index[2:0] - 3'd1];
      end else begin
        flag_a = left_ok ? left_word[10 + {2'd0, ac_index[2:0]} + 5'd1] : intra;
      end
      if (ac_index[1]) begin
        flag_b = cbf_ac[ac_index[2:0] - 3'd2];
      end else begin
        flag_b = above_ok ? above_word[10 + {2'd0, ac_index[2:0]} + 5'd2] : intra;
      end
      flag_ctx = 10'd101 + {8'd0, flag_b, flag_a};
    end
  end

  // Levels still to code lie in remain, the map below the level in
  // flight. The next one is found a cycle late. A level takes at least
  // two bins and the first level follows at least two bins on a ready
  // map, so remain has held for a cycle when these are used.
  always_ff @(posedge clk) begin
    rest       <= drop_top(remain);
    lower_word <= top_word(remain);
    lower_lane <= top_lane(remain);
    lower_any  <= remain != 66'd0;
  end

  // --------------------------------------------------------------
  // Header bins
  // --------------------------------------------------------------
  logic [2:0]  type_len;
  logic        type_value;
  logic [9:0]  type_ctx;
  logic [9:0]  type_first_b;
  logic        t8x8_a;
  logic        t8x8_b;
  logic [9:0]  t8x8_ctx;
  logic        cbp_value;
  logic [9:0]  cbp_ctx;
  logic        cbp_a;
  logic        cbp_b;

  assign type_first_b = 10'd27 + {9'd0, left_ok & ~left_word[0]} + {9'd0, above_ok & ~above_word[0]};

  always_comb begin
    type_len = 3'd1;
    type_value = 1'b0;
    type_ctx = 10'd3;
    if (slice_type == SLICE_P) begin
      if (intra) begin
        type_len = 3'd2;
        type_value = index == 6'd0;
        type_ctx = (index == 6'd0) ? 10'd14 : 10'd17;
      end else begin
        type_len = 3'd3;
        type_ctx = 10'd14 + {4'd0, index};
      end
    end else if (slice_type == SLICE_B) begin
      case (index)
        6'd0: begin
          type_value = 1'b1;
          type_ctx = type_first_b;
        end
        6'd1: begin
          type_value = (cur.mb_type == MBT_B_BI) | intra;
          type_ctx = 10'd30;
        end
        6'd2: begin
          type_value = (cur.mb_type == MBT_B_L1) | intra;
          type_ctx = ((cur.mb_type == MBT_B_BI) | intra) ? 10'd31 : 10'd32;
        end
        6'd3: begin
          type_value = intra;
          type_ctx = 10'd32;
        end
        6'd4: begin
          type_value = 1'b0;
          type_ctx = 10'd32;
        end
        6'd5: begin
          type_value = intra;
          type_ctx = 10'd32;
        end
        default: begin
          type_value = 1'b0;
          type_ctx = 10'd32;
        end
      endcase
      if (intra) begin
        type_len = 3'd7;
      end else if (cur.mb_type == MBT_B_BI) begin
        type_len = 3'd6;
      end else begin
        type_len = 3'd3;
      end
    end
  end

  assign t8x8_a = left_ok & left_word[1];
  assign t8x8_b = above_ok & above_word[1];
  assign t8x8_ctx = 10'd399 + {9'd0, t8x8_a} + {9'd0, t8x8_b};

  always_comb begin
    cbp_a = 1'b0;
    cbp_b = 1'b0;
    cbp_value = 1'b0;
    cbp_ctx = 10'd73;
    case (index)
      6'd0: begin
        cbp_a = left_ok & ~left_word[3];
        cbp_b = above_ok & ~above_word[4];
        cbp_value = cbp_luma[0];
        cbp_ctx = 10'd73 + {8'd0, cbp_b, cbp_a};
      end
      6'd1: begin
        cbp_a = ~cbp_luma[0];
        cbp_b = above_ok & ~above_word[5];
        cbp_value = cbp_luma[1];
        cbp_ctx = 10'd73 + {8'd0, cbp_b, cbp_a};
      end
      6'd2: begin
        cbp_a = left_ok & ~left_word[5];
        cbp_b = ~cbp_luma[0];
        cbp_value = cbp_luma[2];
        cbp_ctx = 10'd73 + {8'd0, cbp_b, cbp_a};
      end
      6'd3: begin
        cbp_a = ~cbp_luma[2];
        cbp_b = ~cbp_luma[1];
        cbp_value = cbp_luma[3];
        cbp_ctx = 10'd73 + {8'd0, cbp_b, cbp_a};
      end
      6'd4: begin
        cbp_a = left_ok & (left_word[7:6] != 2'd0);
        cbp_b = above_ok & (above_word[7:6] != 2'd0);
        cbp_value = cbp_chroma != 2'd0;
        cbp_ctx = 10'd77 + {8'd0, cbp_b, cbp_a};
      end
      default: begin
        cbp_a = left_ok & (left_word[7:6] == 2'd2);
        cbp_b = above_ok & (above_word[7:6] == 2'd2);
        cbp_value = cbp_chroma == 2'd2;
        cbp_ctx = 10'd81 + {8'd0, cbp_b, cbp_a};
      end
    endcase
  end

  // --------------------------------------------------------------
  // Bin of the current step
  // --------------------------------------------------------------
  logic        eg_level;
  logic [15:0] start_u;
  logic        start_nonzero;
  logic        start_sign;
  logic [9:0]  mvd_base;
  logic [9:0]  prefix_ctx;
  logic        eg_value;
  logic [1:0]  eg_mode;
  logic [9:0]  eg_ctx;
  logic [15:0] level_abs;

  assign eg_level = phase == PH_BLOCK;
  assign level_abs = level_value[15] ? 16'(-level_value) : level_value;
  assign start_u = eg_level ? level_abs - 16'd1 : {2'd0, mvd_abs};
  assign start_nonzero = eg_level ? ((level_value != 16'd1) & (level_value != 16'hffff)) : mvd_nonzero;
  assign start_sign = eg_level ? level_value[15] : mvd_value[13];
  assign mvd_base = mvd_comp[0] ? 10'd47 : 10'd40;

  always_comb begin
    case (eg_i)
      4'd1: prefix_ctx = mvd_base + 10'd3;
      4'd2: prefix_ctx = mvd_base + 10'd4;
      4'd3: prefix_ctx = mvd_base + 10'd5;
      default: prefix_ctx = mvd_base + 10'd6;
    endcase
    if (eg_level) begin
      prefix_ctx = rest_ctx;
    end
  end

  always_comb begin
    eg_mode = BIN_BYPASS;
    eg_value = 1'b0;
    eg_ctx = 10'd0;
    case (eg_step)
      EG_START: begin
        eg_mode = BIN_REGULAR;
        eg_value = start_nonzero;
        eg_ctx = eg_level ? first_ctx : mvd_base + {8'd0, mvd_inc};
      end
      EG_PREFIX: begin
        eg_mode = BIN_REGULAR;
        eg_value = {12'd0, eg_i} < eg_u;
        eg_ctx = prefix_ctx;
      end
      EG_UNARY: begin
        eg_value = {1'b0, eg_j} < ({2'd0, eg_n} - {4'd0, eg_k});
      end
      EG_BITS: begin
        eg_value = eg_t[4'(eg_j - 5'd1)];
      end
      default: begin
        eg_value = eg_sign;
      end
    endcase
  end

  always_comb begin
    emit = 1'b0;
    emit_mode = BIN_REGULAR;
    emit_value = 1'b0;
    emit_ctx = 10'd0;
    emit_last = 1'b0;
    case (phase)
      PH_SKIP: begin
        emit = 1'b1;
        emit_value = skip;
        emit_ctx = ((slice_type == SLICE_P) ? 10'd11 : 10'd24) + {9'd0, left_ok & ~left_word[0]} +
                   {9'd0, above_ok & ~above_word[0]};
      end
      PH_TYPE: begin
        emit = 1'b1;
        emit_value = type_value;
        emit_ctx = type_ctx;
      end
      PH_INTRA: begin
        emit = 1'b1;
        emit_value = index != 6'd5;
        if (index == 6'd0) begin
          emit_ctx = t8x8_ctx;
        end else if (index == 6'd5) begin
          emit_ctx = 10'd64;
        end else begin
          emit_ctx = 10'd68;
        end
      end
      PH_MVD: begin
        emit = 1'b1;
        emit_mode = eg_mode;
        emit_value = eg_value;
        emit_ctx = eg_ctx;
      end
      PH_CBP: begin
        emit = 1'b1;
        emit_value = cbp_value;
        emit_ctx = cbp_ctx;
      end
      PH_T8X8: begin
        emit = 1'b1;
        emit_value = 1'b1;
        emit_ctx = t8x8_ctx;
      end
      PH_QPD: begin
        emit = 1'b1;
        emit_value = index < qpd_mapped;
        if (index == 6'd0) begin
          emit_ctx = 10'd60 + {9'd0, qpd_nonzero};
        end else if (index == 6'd1) begin
          emit_ctx = 10'd62;
        end else begin
          emit_ctx = 10'd63;
        end
      end
      PH_BLOCK: begin
        case (block_step)
          BK_FLAG: begin
            emit = 1'b1;
            emit_value = block_coded;
            emit_ctx = flag_ctx;
          end
          BK_SIG: begin
            emit = block_ready;
            emit_value = block_map[scan_q];
            emit_ctx = sig_ctx;
          end
          BK_LAST: begin
            emit = 1'b1;
            emit_value = scan_q == block_last;
            emit_ctx = last_ctx;
          end
          default: begin
            emit = 1'b1;
            emit_mode = eg_mode;
            emit_value = eg_value;
            emit_ctx = eg_ctx;
          end
        endcase
      end
      PH_END: begin
        emit = 1'b1;
        emit_mode = BIN_TERMINATE;
        emit_value = cur.pic_last;
        emit_ctx = 10'd276;
        emit_last = cur.pic_last;
      end
      default: begin
        emit = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------
  // Engine step and element end
  // --------------------------------------------------------------
  logic [2:0]  eg_next;
  logic        eg_done;

  always_comb begin
    eg_next = eg_step;
    eg_done = 1'b0;
    case (eg_step)
      EG_START: begin
        if (start_nonzero) begin
          eg_next = EG_PREFIX;
        end else if (eg_level) begin
          eg_next = EG_SIGN;
        end else begin
          eg_next = EG_START;
          eg_done = 1'b1;
        end
      end
      EG_PREFIX: begin
        if (!eg_value) begin
          eg_next = EG_SIGN;
        end else if (eg_i == eg_cut - 4'd1) begin
          eg_next = EG_UNARY;
        end
      end
      EG_UNARY: begin
        if (!eg_value) begin
          eg_next = (eg_n == 4'd0) ? EG_SIGN : EG_BITS;
        end
      end
      EG_BITS: begin
        if (eg_j == 5'd1) begin
          eg_next = EG_SIGN;
        end
      end
      default: begin
        eg_next = EG_START;
        eg_done = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance & emit & ((phase == PH_MVD) | ((phase == PH_BLOCK) & (block_step == BK_LEVEL)))) begin
      case (eg_step)
        EG_START: begin
          eg_u <= start_u;
          eg_cut <= eg_level ? 4'd14 : 4'd9;
          eg_k <= eg_level ? 2'd0 : 2'd3;
          eg_sign <= start_sign;
          eg_i <= 4'd1;
        end
        EG_PREFIX: begin
          if (eg_value) begin
            eg_i <= eg_i + 4'd1;
            eg_j <= 5'd0;
          end
        end
        EG_UNARY: begin
          if (eg_value) begin
            eg_j <= eg_j + 5'd1;
          end else begin
            eg_j <= {1'b0, eg_n};
          end
        end
        EG_BITS: begin
          eg_j <= eg_j - 5'd1;
        end
        default: begin
          eg_i <= 4'd0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------
  // Macroblock registers
  // --------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (take_mb) begin
      cur <= mbh;
      mvd_zero <= {mbh.mvd_l1_y == 14'sd0, mbh.mvd_l1_x == 14'sd0, mbh.mvd_l0_y == 14'sd0, mbh.mvd_l0_x == 14'sd0};
      cur_qp <= res.qp;
      if (mbh.residual) begin
        cbp_luma <= res.cbp_luma;
        cbp_chroma <= res.cbp_chroma;
        cbf_dc <= (res.cbp_chroma != 2'd0) ? res.cbf_chroma_dc : 2'd0;
        cbf_ac <= (res.cbp_chroma == 2'd2) ? res.cbf_chroma_ac : 8'd0;
      end else begin
        cbp_luma <= 4'd0;
        cbp_chroma <= 2'd0;
        cbf_dc <= 2'd0;
        cbf_ac <= 8'd0;
      end
    end
    if (phase == PH_LATCH) begin
      above_word <= syn_rdata[17:0];
      qpd_mapped <= (qp_wrap > 8'sd0) ? 6'(2 * qp_wrap - 8'sd1) : 6'(-2 * qp_wrap);
    end
    if ((phase == PH_BLOCK) & ((block_step == BK_SIG) | (block_step == BK_LAST) | (block_step == BK_FLAG))) begin
      remain     <= block_map & below(block_last);
      level_word <= block_last_word;
      level_lane <= block_last_lane;
    end else if (advance & emit & (phase == PH_BLOCK) & (block_step == BK_LEVEL) & (eg_step == EG_START)) begin
      remain     <= rest;
      level_word <= lower_word;
      level_lane <= lower_lane;
    end
  end

  // --------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------
  logic [13:0] walk_next;
  logic [3:0]  mvd_rest;

  assign walk_next = walk & ~(14'd1 << block_id);
  assign mvd_rest = mvd_left & ~(4'd1 << mvd_comp);
  assign block_consume = advance & emit & (phase == PH_BLOCK) & (block_step == BK_LEVEL) & eg_done & ~more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_RESET;
      slice_type <= SLICE_I;
      qp_prev <= 6'd0;
      qpd_nonzero <= 1'b0;
      qpd_coded <= 1'b0;
      left_word <= 18'd0;
      index <= 6'd0;
      mvd_left <= 4'd0;
      mvd_comp <= 2'd0;
      eg_step <= EG_START;
      walk <= 14'd0;
      block_id <= 4'd0;
      block_step <= BK_FLAG;
      position <= 6'd0;
      scan_q <= 7'd0;
      greater <= 3'd0;
      equal <= 3'd0;
      more <= 1'b0;
      bin_valid <= 1'b0;
      bin <= '0;
    end else begin
      if (advance) begin
        bin_valid <= emit;
        bin.mode <= emit_mode;
        bin.value <= emit_value;
        bin.ctx <= emit_ctx;
        bin.slice_last <= emit_last;
      end
      case (phase)
        PH_RESET: begin
          phase <= PH_SLICE;
        end
        PH_SLICE: begin
          if (sl_valid) begin
            slice_type <= slice.slice_type;
            qp_prev <= slice.slice_qp;
            qpd_nonzero <= 1'b0;
            phase <= PH_IDLE;
          end
        end
        PH_IDLE: begin
          if (take_mb) begin
            phase <= PH_READ;
            qpd_coded <= 1'b0;
          end
        end
        PH_READ: begin
          phase <= PH_WAIT;
        end
        PH_WAIT: begin
          phase <= PH_LATCH;
        end
        PH_LATCH: begin
          phase <= (slice_type == SLICE_I) ? PH_TYPE : PH_SKIP;
          index <= 6'd0;
        end
        default: begin
          if (advance & emit) begin
            case (phase)
              PH_SKIP: begin
                phase <= skip ? PH_END : PH_TYPE;
                index <= 6'd0;
              end
              PH_TYPE: begin
                if (index == {3'd0, type_len} - 6'd1) begin
                  index <= 6'd0;
                  if (intra) begin
                    phase <= PH_INTRA;
                  end else begin
                    phase <= PH_MVD;
                    mvd_left <= mvd_todo;
                    mvd_comp <= mvd_todo[0] ? 2'd0 : 2'd2;
                    eg_step <= EG_START;
                  end
                end else begin
                  index <= index + 6'd1;
                end
              end
              PH_INTRA: begin
                if (index == 6'd5) begin
                  phase <= PH_CBP;
                  index <= 6'd0;
                end else begin
                  index <= index + 6'd1;
                end
              end
              PH_MVD: begin
                eg_step <= eg_next;
                if (eg_done) begin
                  mvd_left <= mvd_rest;
                  if (mvd_rest != 4'd0) begin
                    mvd_comp <= mvd_comp + 2'd1;
                  end else begin
                    phase <= PH_CBP;
                    index <= 6'd0;
                  end
                end
              end
              PH_CBP: begin
                if ((index == 6'd5) | ((index == 6'd4) & (cbp_chroma == 2'd0))) begin
                  index <= 6'd0;
                  if (~intra & (cbp_luma != 4'd0)) begin
                    phase <= PH_T8X8;
                  end else if ((cbp_luma != 4'd0) | (cbp_chroma != 2'd0)) begin
                    phase <= PH_QPD;
                  end else begin
                    phase <= PH_END;
                  end
                end else begin
                  index <= index + 6'd1;
                end
              end
              PH_T8X8: begin
                phase <= PH_QPD;
                index <= 6'd0;
              end
              PH_QPD: begin
                if (!emit_value) begin
                  qp_prev <= cur_qp;
                  qpd_nonzero <= qpd_mapped != 6'd0;
                  qpd_coded <= 1'b1;
                  phase <= PH_BLOCK;
                  walk <= {{8{cbp_chroma == 2'd2}}, {2{cbp_chroma != 2'd0}}, cbp_luma};
                  block_id <= lowest_set({{8{cbp_chroma == 2'd2}}, {2{cbp_chroma != 2'd0}}, cbp_luma});
                  block_step <= (cbp_luma != 4'd0) ? BK_SIG : BK_FLAG;
                  position <= 6'd0;
                  scan_q <= first_q(lowest_set({{8{cbp_chroma == 2'd2}}, {2{cbp_chroma != 2'd0}}, cbp_luma}));
                  greater <= 3'd0;
                  equal <= 3'd0;
                  eg_step <= EG_START;
                end else begin
                  index <= index + 6'd1;
                end
              end
              PH_BLOCK: begin
                case (block_step)
                  BK_FLAG: begin
                    if (block_coded) begin
                      block_step <= BK_SIG;
                      position <= 6'd0;
                      scan_q <= first_q(block_id);
                      greater <= 3'd0;
                      equal <= 3'd0;
                    end else if (walk_next != 14'd0) begin
                      walk <= walk_next;
                      block_id <= lowest_set(walk_next);
                      block_step <= (lowest_set(walk_next) < 4'd4) ? BK_SIG : BK_FLAG;
                      scan_q <= first_q(lowest_set(walk_next));
                    end else begin
                      phase <= PH_END;
                    end
                  end
                  BK_SIG: begin
                    if (emit_value) begin
                      block_step <= BK_LAST;
                    end else if ({1'b0, position} == block_count - 7'd2) begin
                      block_step <= BK_LEVEL;
                      eg_step <= EG_START;
                    end else begin
                      position <= position + 6'd1;
                      scan_q <= scan_q + 7'd1;
                    end
                  end
                  BK_LAST: begin
                    if (emit_value | ({1'b0, position} == block_count - 7'd2)) begin
                      block_step <= BK_LEVEL;
                      eg_step <= EG_START;
                    end else begin
                      block_step <= BK_SIG;
                      position <= position + 6'd1;
                      scan_q <= scan_q + 7'd1;
                    end
                  end
                  default: begin
                    eg_step <= eg_next;
                    if (eg_step == EG_START) begin
                      more <= lower_any;
                    end
                    if (eg_done) begin
                      if (eg_u != 16'd0) begin
                        greater <= (greater == 3'd4) ? greater : greater + 3'd1;
                      end else begin
                        equal <= (equal == 3'd4) ? equal : equal + 3'd1;
                      end
                      if (!more) begin
                        if (walk_next != 14'd0) begin
                          walk <= walk_next;
                          block_id <= lowest_set(walk_next);
                          block_step <= (lowest_set(walk_next) < 4'd4) ? BK_SIG : BK_FLAG;
                          position <= 6'd0;
                          scan_q <= first_q(lowest_set(walk_next));
                          greater <= 3'd0;
                          equal <= 3'd0;
                        end else begin
                          phase <= PH_END;
                        end
                      end
                    end
                  end
                endcase
              end
              PH_END: begin
                left_word <= own_word;
                if (!qpd_coded) begin
                  qpd_nonzero <= 1'b0;
                end
                phase <= cur.pic_last ? PH_SLICE : PH_IDLE;
              end
              default: begin
                phase <= PH_IDLE;
              end
            endcase
          end
        end
      endcase
    end
  end

endmodule
