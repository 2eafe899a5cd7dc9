// ==============================================================
// xcd_requant.sv   H.264 forward quantizer and level store
// ==============================================================

module xcd_requant
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  pic_t        pic,
  input  cfg_t        cfg,
  input  logic        cv_valid,
  output logic        cv_ready,
  input  cvrow_t      cv,
  input  mbinfo_t     cv_info,
  output logic        qout_en,
  output logic [7:0]  qout_addr,
  input  logic [31:0] qout_rdata,
  output logic        am_en,
  output logic        am_we,
  output logic [7:0]  am_addr,
  output logic [63:0] am_wdata,
  input  logic        am_gnt,
  input  logic [63:0] am_rdata,
  output logic        res_valid,
  input  logic        res_ready,
  output mbres_t      res,
  input  logic        lv_rd_en,
  input  logic [1:0]  lv_rd_slot,
  input  logic [6:0]  lv_rd_addr,
  output logic [47:0] lv_rd_data,
  input  logic        lv_release
);

  // ------------------------------------------------------------
  // Scan tables
  // ------------------------------------------------------------
  function automatic logic [5:0] zigzag8(input logic [5:0] index);
    case (index)
      6'd0 : return 6'd0;
      6'd1 : return 6'd1;
      6'd2 : return 6'd8;
      6'd3 : return 6'd16;
      6'd4 : return 6'd9;
      6'd5 : return 6'd2;
      6'd6 : return 6'd3;
      6'd7 : return 6'd10;
      6'd8 : return 6'd17;
      6'd9 : return 6'd24;
      6'd10: return 6'd32;
      6'd11: return 6'd25;
      6'd12: return 6'd18;
      6'd13: return 6'd11;
      6'd14: return 6'd4;
      6'd15: return 6'd5;
      6'd16: return 6'd12;
      6'd17: return 6'd19;
      6'd18: return 6'd26;
      6'd19: return 6'd33;
      6'd20: return 6'd40;
      6'd21: return 6'd48;
      6'd22: return 6'd41;
      6'd23: return 6'd34;
      6'd24: return 6'd27;
      6'd25: return 6'd20;
      6'd26: return 6'd13;
      6'd27: return 6'd6;
      6'd28: return 6'd7;
      6'd29: return 6'd14;
      6'd30: return 6'd21;
      6'd31: return 6'd28;
      6'd32: return 6'd35;
      6'd33: return 6'd42;
      6'd34: return 6'd49;
      6'd35: return 6'd56;
      6'd36: return 6'd57;
      6'd37: return 6'd50;
      6'd38: return 6'd43;
      6'd39: return 6'd36;
      6'd40: return 6'd29;
      6'd41: return 6'd22;
      6'd42: return 6'd15;
      6'd43: return 6'd23;
      6'd44: return 6'd30;
      6'd45: return 6'd37;
      6'd46: return 6'd44;
      6'd47: return 6'd51;
      6'd48: return 6'd58;
      6'd49: return 6'd59;
      6'd50: return 6'd52;
      6'd51: return 6'd45;
      6'd52: return 6'd38;
      6'd53: return 6'd31;
      6'd54: return 6'd39;
      6'd55: return 6'd46;
      6'd56: return 6'd53;
      6'd57: return 6'd60;
      6'd58: return 6'd61;
      6'd59: return 6'd54;
      6'd60: return 6'd47;
      6'd61: return 6'd55;
      6'd62: return 6'd62;
      6'd63: return 6'd63;      default: return 6'd63;
    endcase
  endfunction

  function automatic logic [3:0] zigzag4(input logic [3:0] index);
    case (index)
      4'd0 : return 4'd0;
      4'd1 : return 4'd1;
      4'd2 : return 4'd4;
      4'd3 : return 4'd8;
      4'd4 : return 4'd5;
      4'd5 : return 4'd2;
      4'd6 : return 4'd3;
      4'd7 : return 4'd6;
      4'd8 : return 4'd9;
      4'd9 : return 4'd12;
      4'd10: return 4'd13;
      4'd11: return 4'd10;
      4'd12: return 4'd7;
      4'd13: return 4'd11;
      4'd14: return 4'd14;
      4'd15: return 4'd15;      default: return 4'd15;
    endcase
  endfunction

  function automatic logic [6:0] dc_word(input logic [2:0] k);
    case (k)
      3'd0:    return 7'd0;
      3'd1:    return 7'd21;
      3'd2:    return 7'd42;
      3'd3:    return 7'd64;
      3'd4:    return 7'd85;
      3'd5:    return 7'd86;
      default: return 7'd87;
    endcase
  endfunction

  // ------------------------------------------------------------
  // Level buffer slots
  // ------------------------------------------------------------
  // The buffer has three banks of 21 entries. Scan position k of a luma
  // block and AC index j of a chroma component (15 x block + scan - 1) go
  // to bank k % 3 and j % 3, so the three levels of a word come from three
  // different banks. Within a bank a luma and a chroma position share an
  // entry, paired where one lane produces both. A slot entry holds the
  // raster position of its luma level and of its chroma level, each with
  // a valid bit.
  function automatic logic [1:0] lane_of(input logic [2:0] col);
    return (col >= 3'd6) ? 2'(col - 3'd6) : (col >= 3'd3) ? 2'(col - 3'd3) : col[1:0];
  endfunction

  function automatic logic [1:0] phase_of(input logic [2:0] col);
    return (col >= 3'd6) ? 2'd2 : (col >= 3'd3) ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [5:0] chroma_pos(input int j);
    logic [3:0] p;
    int         q;
    q = j / 15;
    p = zigzag4(4'(j % 15 + 1));
    return {1'(q >> 1), p[3:2], 1'(q & 1), p[1:0]};
  endfunction

  // Rows whose levels may still be in the lanes when the other row is
  // admitted: luma rows 6 and 7 before chroma rows 0 and 1 (block 3, Cb)
  // and chroma rows 6 and 7 before luma rows 0 and 1 (Cr, block 0). Such
  // rows must not share an entry, because the admission check sees only
  // the levels that have arrived.
  function automatic logic rows_clash(input logic [2:0] luma_row, input logic [2:0] chroma_row);
    return (luma_row == 3'd7 && chroma_row <= 3'd1) || (luma_row == 3'd6 && chroma_row == 3'd0) ||
           (chroma_row == 3'd7 && luma_row <= 3'd1) || (chroma_row == 3'd6 && luma_row == 3'd0);
  endfunction

  // Free chroma position of bank m with the lowest row for a luma
  // position, optionally from the same lane
  function automatic int nearest_chroma(input int m, input logic [5:0] lp, input logic [63:0] used,
                                        input logic same_lane);
    logic [5:0] cp;
    int         best, cost, best_cost;
    best      = -1;
    best_cost = 99;
    for (int j = 0; j < 60; j++) begin
      cp   = chroma_pos(j);
      cost = int'(cp[5:3]);
      if (j % 3 == m && !used[j] && (!same_lane || lane_of(lp[2:0]) == lane_of(cp[2:0])) &&
          !rows_clash(lp[5:3], cp[5:3]) && cost < best_cost) begin
        best      = j;
        best_cost = cost;
      end
    end
    return best;
  endfunction

  function automatic logic [2:0][20:0][13:0] pair_slots();
    logic [2:0][20:0][13:0] slot;
    logic [63:0]            luma_used, chroma_used;
    logic [5:0]             lp;
    int                     n, j;
    slot        = '0;
    luma_used   = '0;
    chroma_used = '0;
    for (int m = 0; m < 3; m++) begin
      n = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 1; k < 64; k++) begin
          lp = zigzag8(6'(k));
          if (k % 3 == m && !luma_used[k]) begin
            j = nearest_chroma(m, lp, chroma_used, pass == 0);
            if (j >= 0) begin
              slot[m][n]     = {1'b1, lp, 1'b1, chroma_pos(j)};
              chroma_used[j] = 1'b1;
            end else begin
              slot[m][n] = {1'b1, lp, 7'd0};
            end
            if (j >= 0 || pass == 1) begin
              luma_used[k] = 1'b1;
              n++;
            end
          end
        end
      end
    end
    return slot;
  endfunction

  localparam logic [2:0][20:0][13:0] SLOT = pair_slots();

  // Entry of luma scan position k and of chroma AC index j in its bank
  function automatic logic [63:0][4:0] luma_entries();
    logic [63:0][4:0] entry;
    entry = '0;
    for (int k = 1; k < 64; k++) begin
      for (int a = 0; a < 21; a++) begin
        if (SLOT[k % 3][a][13] && SLOT[k % 3][a][12:7] == zigzag8(6'(k))) begin
          entry[k] = 5'(a);
        end
      end
    end
    return entry;
  endfunction

  function automatic logic [59:0][4:0] chroma_entries();
    logic [59:0][4:0] entry;
    entry = '0;
    for (int j = 0; j < 60; j++) begin
      for (int a = 0; a < 21; a++) begin
        if (SLOT[j % 3][a][6] && SLOT[j % 3][a][5:0] == chroma_pos(j)) begin
          entry[j] = 5'(a);
        end
      end
    end
    return entry;
  endfunction

  localparam logic [63:0][4:0] LUMA_ENTRY   = luma_entries();
  localparam logic [59:0][4:0] CHROMA_ENTRY = chroma_entries();

  // Source of one level of a word: hold, DC, bank and DC number
  function automatic logic [7:0] lane_source(input logic [8:0] index, input logic [1:0] lane);
    if (index < 9'd256) begin
      return {1'b0, index[5:0] == 6'd0, 2'(index[5:0] % 6'd3), 2'd0, index[7:6]};
    end else if (index < 9'd264) begin
      return {2'b01, 2'd0, 4'(index - 9'd252)};
    end
    return {2'b00, lane, 4'd0};
  endfunction

  // Slots of the seven words that hold DC levels, folded at elaboration,
  // with the AC levels marked as held
  function automatic logic [6:0][2:0][7:0] build_dc_map();
    logic [6:0][2:0][7:0] map;
    logic [7:0]           source;
    for (int k = 0; k < 7; k++) begin
      for (int l = 0; l < 3; l++) begin
        source    = lane_source(9'(3 * dc_word(3'(k)) + l), 2'(l));
        map[k][l] = source[6] ? source : 8'h80;
      end
    end
    return map;
  endfunction

  localparam logic [6:0][2:0][7:0] DC_MAP = build_dc_map();

  function automatic logic [3:0] div6(input logic [5:0] qp);
    return (qp >= 6'd48) ? 4'd8 : (qp >= 6'd42) ? 4'd7 : (qp >= 6'd36) ? 4'd6 :
           (qp >= 6'd30) ? 4'd5 : (qp >= 6'd24) ? 4'd4 : (qp >= 6'd18) ? 4'd3 :
           (qp >= 6'd12) ? 4'd2 : (qp >= 6'd6) ? 4'd1 : 4'd0;
  endfunction

  // ------------------------------------------------------------
  // Macroblock setup from tbl_qmat_out
  // ------------------------------------------------------------
  typedef enum logic [1:0] {S_IDLE, S_SETUP, S_RUN} input_t;

  input_t           in_state;
  logic [3:0]       step;
  logic [5:0]       qp;
  logic [3:0]       q6, qc6;
  logic [2:0]       qm, qcm;
  logic [5:0][14:0] mf8;
  logic [5:0][5:0]  na8;
  logic [2:0][14:0] mf4;
  logic [2:0][4:0]  v4;
  logic             mb_intra;
  logic [6:0]       mb_x, mb_y;
  logic signed [7:0] qp_sum;
  logic [5:0]       qp_next;
  logic [7:0]       lane_busy;

  assign qp_sum  = 8'(qout_rdata[5:0]) + 8'(cfg.qp_offset);
  assign qp_next = (qp_sum < 0) ? 6'd0 : (qp_sum > 8'sd51) ? 6'd51 : qp_sum[5:0];

  // The factors stay loaded while QP does not change. The first macroblock
  // of a picture reads them again, so that a table written between
  // pictures takes effect.
  logic        factor_valid;
  logic [11:0] factor_key;
  logic [11:0] setup_key;
  logic        factor_hit;

  assign setup_key  = {pic.q_scale_type, cv_info.qscale_code, cfg.qp_offset};
  assign factor_hit = factor_valid && factor_key == setup_key && !(cv_info.mb_x == 7'd0 && cv_info.mb_y == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_state     <= S_IDLE;
      step         <= '0;
      qout_en      <= 1'b0;
      qout_addr    <= '0;
      factor_valid <= 1'b0;
    end else begin
      qout_en <= 1'b0;
      case (in_state)
        S_IDLE: begin
          if (cv_valid && cv.mb_first && lane_busy[2:0] == 3'b000) begin
            factor_key   <= setup_key;
            factor_valid <= 1'b1;
            if (factor_hit) begin
              in_state <= S_RUN;
              step     <= 4'd15;
            end else begin
              in_state  <= S_SETUP;
              step      <= '0;
              qout_en   <= 1'b1;
              qout_addr <= {2'b00, pic.q_scale_type, cv_info.qscale_code};
            end
          end
        end
        S_SETUP: begin
          step <= step + 4'd1;
          if (step == 4'd2) begin
            qout_en   <= 1'b1;
            qout_addr <= 8'd128 + 8'(qp_next);
          end else if (step >= 4'd3 && step <= 4'd8) begin
            qout_en   <= 1'b1;
            qout_addr <= 8'd64 + 8'd6 * 8'(qm) + 8'(step - 4'd3);
          end else if (step >= 4'd9 && step <= 4'd11) begin
            qout_en   <= 1'b1;
            qout_addr <= 8'd100 + 8'd3 * 8'(qcm) + 8'(step - 4'd9);
          end
          if (step == 4'd11) begin
            in_state <= S_RUN;
          end
        end
        default: begin
          if (step != 4'd15) begin
            step <= step + 4'd1;
          end
          if (cv_valid && cv_ready && cv.mb_last) begin
            in_state <= S_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (in_state == S_IDLE && cv_valid && cv.mb_first && lane_busy[2:0] == 3'b000) begin
      mb_intra <= cv_info.intra;
      mb_x     <= cv_info.mb_x;
      mb_y     <= cv_info.mb_y;
    end
    // Chroma factors arrive after the first luma rows have started
    if (in_state != S_IDLE) begin
      if (step == 4'd2) begin
        qp <= qp_next;
        q6 <= div6(qp_next);
        qm <= 3'(qp_next - 6'd6 * 6'(div6(qp_next)));
      end
      if (step == 4'd5) begin
        qc6 <= div6(qout_rdata[5:0]);
        qcm <= 3'(qout_rdata[5:0] - 6'd6 * 6'(div6(qout_rdata[5:0])));
      end
      if (step >= 4'd6 && step <= 4'd11) begin
        mf8[step - 4'd6] <= qout_rdata[14:0];
        na8[step - 4'd6] <= qout_rdata[21:16];
      end
      if (step >= 4'd12 && step <= 4'd14) begin
        mf4[step - 4'd12] <= qout_rdata[14:0];
        v4[step - 4'd12]  <= qout_rdata[20:16];
      end
    end
  end

  // ------------------------------------------------------------
  // Row admission, three column groups a row
  // ------------------------------------------------------------
  logic [1:0]  phase;
  logic        row_go;
  logic        ring_free;
  logic        ip_row_open;
  logic [2:0][20:0] occ;

  // A row enters when every entry it writes is free
  always_comb begin
    ring_free = 1'b1;
    for (int m = 0; m < 3; m++) begin
      for (int a = 0; a < 21; a++) begin
        if (occ[m][a] && ((SLOT[m][a][13] && !cv.block[2] && SLOT[m][a][12:10] == cv.row) ||
                          (SLOT[m][a][6] && cv.block[2] && SLOT[m][a][5:3] == cv.row))) begin
          ring_free = 1'b0;
        end
      end
    end
  end
  assign row_go    = (in_state == S_RUN) && cv_valid && phase == 2'd0 && ring_free && ip_row_open;
  assign cv_ready  = phase == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (phase != 2'd0) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end else if (row_go) begin
      phase <= 2'd1;
    end
  end

  // ------------------------------------------------------------
  // Quantizer lanes
  // ------------------------------------------------------------
  // Lane l takes column 3 phase + l, and lane 2 idles in the last phase.
  function automatic logic [2:0] class8(input logic [2:0] row, input logic [2:0] col);
    if (row[1:0] == 2'd0 && col[1:0] == 2'd0) return 3'd0;
    if (row[0] && col[0]) return 3'd1;
    if (row[1:0] == 2'd2 && col[1:0] == 2'd2) return 3'd2;
    if ((row[1:0] == 2'd0 && col[0]) || (row[0] && col[1:0] == 2'd0)) return 3'd3;
    if ((row[1:0] == 2'd0 && col[1:0] == 2'd2) || (row[1:0] == 2'd2 && col[1:0] == 2'd0)) return 3'd4;
    return 3'd5;
  endfunction

  function automatic logic [1:0] class4(input logic [2:0] row, input logic [2:0] col);
    if (!row[0] && !col[0]) return 2'd0;
    if (row[0] && col[0]) return 2'd1;
    return 2'd2;
  endfunction

  logic               lane_valid;
  logic signed [15:0] level [3];
  logic [7:0][2:0]    meta_block;
  logic [7:0][2:0]    meta_row;
  logic [7:0][1:0]    meta_phase;
  logic [7:0]         meta_last;
  logic [7:0]         meta_intra;
  logic signed [17:0] meta_raw [8];
  logic               lv_valid;
  logic signed [15:0] lv_level [3];
  logic [22:0]        round_luma, round_chroma;
  logic [22:0]        lane_round;
  logic [3:0]         lane_shift;
  logic [3:0]         shift_luma, shift_chroma;

  assign lane_valid = row_go || phase != 2'd0;
  assign lane_round = meta_block[0][2] ? round_chroma : round_luma;
  assign lane_shift = meta_block[2][2] ? shift_chroma : shift_luma;

  // Rounding offsets enter at the second lane stage, where a new
  // macroblock's values arrive only after the last row of the previous one.
  always_ff @(posedge clk) begin
    round_luma   <= 23'(mb_intra ? 15'h5555 : 15'h2AAA) << q6;
    round_chroma <= 23'(mb_intra ? 15'h2AAA : 15'h1555) << qc6;
  end

  // Shifts beyond 15 follow QP a cycle later, long before the first row
  // of the macroblock reaches the fourth lane stage.
  always_ff @(posedge clk) begin
    shift_luma   <= 4'd1 + q6;
    shift_chroma <= qc6;
  end

  // Lane 2 also quantizes the DC values of the intra predictor, in cycles
  // where it has no column of its own.
  logic               dcq_req, dcq_grant, dcq_ret;
  logic signed [20:0] dcq_in;
  logic [14:0]        dcq_factor;
  logic [22:0]        dcq_round;
  logic [3:0]         dcq_shift;
  logic [4:0]         dcq_tag;
  logic [5:0]         dcq_cost_factor;
  logic [3:0]         dcq_cost_shift;
  logic [1:0]         dcq_cost_bias;

  assign dcq_grant = dcq_req && !(lane_valid && phase != 2'd2);
  assign dcq_ret   = dcq_tag[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcq_tag <= '0;
    end else begin
      dcq_tag <= {dcq_tag[3:0], dcq_grant};
    end
  end

  // Cost terms of the value in the last lane stage, registered a stage
  // ahead. The weight codes 4, 6 and 9 for luma rows and columns both
  // even, one odd, both odd.
  logic [3:0]      cost_shift_luma, cost_shift_chroma;
  logic [1:0]      cost_bias_luma;
  logic [2:0][5:0] cost_factor;
  logic [2:0][1:0] cost_weight;
  logic [2:0][3:0] cost_shift;
  logic [2:0][1:0] cost_bias;
  logic [29:0]     cost_high [3];
  logic [27:0]     cost_low [3];

  always_ff @(posedge clk) begin
    cost_shift_luma   <= q6;
    cost_bias_luma    <= (q6 == 4'd0) ? 2'd2 : (q6 == 4'd1) ? 2'd1 : 2'd0;
    cost_shift_chroma <= qc6 + 4'd2;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      logic [2:0] col;
      col = 3'(3 * meta_phase[2] + l);
      if (l == 2 && dcq_tag[2]) begin
        cost_factor[l] <= dcq_cost_factor;
        cost_weight[l] <= 2'd0;
        cost_shift[l]  <= dcq_cost_shift;
        cost_bias[l]   <= dcq_cost_bias;
      end else if (meta_block[2][2]) begin
        cost_factor[l] <= 6'(v4[class4(meta_row[2], col)]);
        cost_weight[l] <= 2'd0;
        cost_shift[l]  <= cost_shift_chroma;
        cost_bias[l]   <= 2'd0;
      end else begin
        cost_factor[l] <= na8[class8(meta_row[2], col)];
        cost_weight[l] <= {meta_row[2][0] & col[0], meta_row[2][0] ^ col[0]};
        cost_shift[l]  <= cost_shift_luma;
        cost_bias[l]   <= cost_bias_luma;
      end
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_lane
    logic [2:0]  col;
    logic [14:0] factor;

    assign col    = 3'(3 * phase + l);
    assign factor = cv.block[2] ? mf4[class4(cv.row, col)] : mf8[class8(cv.row, col)];

    if (l < 2) begin : g_ac
      xcd_requant_lane #(.IN_BITS(18), .MAG_BITS(17)) u_lane (
        .clk(clk), .coef(cv.data[3'(3 * phase + l)]), .wide(1'b1), .factor(factor), .round(lane_round),
        .shift(lane_shift), .cost_factor(cost_factor[l]), .cost_weight(cost_weight[l]),
        .cost_shift(cost_shift[l]), .cost_bias(cost_bias[l]), .level(level[l]),
        .cost_high(cost_high[l]), .cost_low(cost_low[l]));
    end else begin : g_shared
      xcd_requant_lane #(.IN_BITS(21), .MAG_BITS(18)) u_lane (
        .clk(clk), .coef(dcq_grant ? dcq_in : 21'($signed(cv.data[3'(3 * phase + l)]))), .wide(dcq_grant),
        .factor(dcq_grant ? dcq_factor : factor), .round(dcq_tag[0] ? dcq_round : lane_round),
        .shift(dcq_tag[2] ? dcq_shift : lane_shift), .cost_factor(cost_factor[l]), .cost_weight(cost_weight[l]),
        .cost_shift(cost_shift[l]), .cost_bias(cost_bias[l]), .level(level[l]),
        .cost_high(cost_high[l]), .cost_low(cost_low[l]));
    end
  end

  // Metadata beside the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= '0;
    end else begin
      lane_busy <= {lane_busy[6:0], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    meta_block[0] <= cv.block;
    meta_row[0]   <= cv.row;
    meta_phase[0] <= phase;
    meta_last[0]  <= cv.mb_last && phase == 2'd2;
    meta_intra[0] <= mb_intra;
    meta_raw[0]   <= cv.data[(phase == 2'd1) ? 3'd4 : 3'd0];
    for (int s = 1; s < 8; s++) begin
      meta_block[s] <= meta_block[s-1];
      meta_row[s]   <= meta_row[s-1];
      meta_phase[s] <= meta_phase[s-1];
      meta_last[s]  <= meta_last[s-1];
      meta_intra[s] <= meta_intra[s-1];
      meta_raw[s]   <= meta_raw[s-1];
    end
  end

  assign lv_valid = lane_busy[7];

  // ------------------------------------------------------------
  // Block budget
  // ------------------------------------------------------------
  // A group is judged against the room left in its block's budget. The
  // smallest shift s whose summed cost C >> s still fits is applied to
  // every level of the group and taken from the room, and a group that
  // fits at no shift up to 15 becomes 0. Room counts down from
  // 4 (32767 - 512 - 4096).
  localparam logic [16:0] AC_ROOM = 17'd112636;

  typedef struct packed {
    logic [16:0] room;
    logic [15:0] pick;
  } judged_t;

  typedef logic [15:0][15:0] shifted_t;

  function automatic judged_t judge(input logic [16:0] room, input logic [32:0] charge);
    logic [15:0] fits;
    logic [16:0] left [16];
    judged_t     judged;
    for (int s = 0; s < 16; s++) begin
      logic [17:0] difference;
      difference = {1'b0, room} - {1'b0, 17'(charge >> s)};
      fits[s]    = (charge >> (17 + s)) == 33'd0 && !difference[17];
      left[s]    = difference[16:0];
    end

    // The fit only improves with the shift, so the first one is one-hot
    judged.pick = fits & ~{fits[14:0], 1'b0};
    judged.room = fits[15] ? 17'd0 : room;
    for (int s = 0; s < 16; s++) begin
      judged.room = judged.room | (judged.pick[s] ? left[s] : 17'd0);
    end
    return judged;
  endfunction

  // A level shifted by the picked shift with its sign, 0 if none was picked
  function automatic logic [15:0] picked(input logic [15:0] pick, input shifted_t shifted);
    logic [15:0] kept;
    kept = '0;
    for (int s = 0; s < 16; s++) begin
      kept = kept | (pick[s] ? shifted[s] : 16'd0);
    end
    return kept;
  endfunction

  function automatic shifted_t shift_all(input logic signed [15:0] value);
    logic [14:0] magnitude;
    shifted_t    shifted;
    magnitude = value[15] ? 15'(16'd0 - value) : value[14:0];
    for (int s = 0; s < 16; s++) begin
      shifted[s] = value[15] ? 16'(16'd0 - {1'b0, magnitude >> s}) : {1'b0, magnitude >> s};
    end
    return shifted;
  endfunction

  // The picked shift of a magnitude, 0 if none was picked
  function automatic logic [14:0] picked_magnitude(input logic [15:0] pick, input logic [14:0] magnitude);
    logic [14:0] kept;
    kept = '0;
    for (int s = 0; s < 16; s++) begin
      kept = kept | (pick[s] ? magnitude >> s : 15'd0);
    end
    return kept;
  endfunction

  logic signed [15:0] level6 [3];
  logic [2:0]         sign7;
  logic [14:0]        magnitude7 [3];

  // The AC levels of a block that leave the lanes in one cycle form a
  // group. A chroma row holds two 4x4 blocks, the left one (columns 0 to
  // 3) judged against room_a and the right one against room_b, so the
  // second cycle judges lane 0 for the left block and lanes 1 and 2 for
  // the right one. Members and rooms are picked two stages ahead, and
  // each group's cost is summed in the stage before its judge. The judges
  // register the picked shift, and the levels are shifted a stage later.
  logic [16:0]      room_a, room_b, room_low;
  logic [16:0]      room_a7, band7;
  logic [16:0]      room_in_a, room_in_b;
  logic [2:0]       member_a, member_b, member_a6, member_b6, member_a7, member_b7;
  logic             right_a, fresh_a, fresh_b, right_a6, fresh_a6, fresh_b6;
  logic [32:0]      charge_a, charge_b;
  logic [15:0]      pick_a7, pick_b7;
  judged_t          judged_a, judged_b;

  always_ff @(posedge clk) begin
    logic chroma;
    logic top;
    chroma = meta_block[3][2];
    top    = chroma ? meta_row[3][1:0] == 2'd0 : meta_row[3] == 3'd0;
    for (int l = 0; l < 3; l++) begin
      logic [2:0] col;
      logic       is_ac;
      col   = 3'(3 * meta_phase[3] + l);
      is_ac = lane_busy[3] && !(top && (chroma ? col[1:0] == 2'd0 : col == 3'd0)) &&
              !(meta_phase[3] == 2'd2 && l == 2);
      member_b[l] <= is_ac && chroma && meta_phase[3] == 2'd1 && l != 0;
      member_a[l] <= is_ac && !(chroma && meta_phase[3] == 2'd1 && l != 0);
    end
    right_a <= chroma && meta_phase[3] == 2'd2;
    fresh_a <= top && meta_phase[3] == 2'd0;
    fresh_b <= top;
  end

  // Cost stage: each lane gives its cost as two terms, and a group's six
  // (or four) are reduced in carry-save to two rows and summed. Both sums
  // are registered beside the levels, so that the judge starts from a
  // registered charge.
  typedef logic [32:0] charge_t;

  function automatic charge_t csa_sum(input charge_t a, input charge_t b, input charge_t c);
    return a ^ b ^ c;
  endfunction

  function automatic charge_t csa_carry(input charge_t a, input charge_t b, input charge_t c);
    return {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
  endfunction

  charge_t term_a [6];
  charge_t term_b [4];
  charge_t save_a1, carry_a1, save_a2, carry_a2, save_a3, carry_a3, save_a4, carry_a4;
  charge_t save_b1, carry_b1, save_b2, carry_b2;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      term_a[2 * l]     = member_a[l] ? 33'(cost_high[l]) : 33'd0;
      term_a[2 * l + 1] = member_a[l] ? 33'(cost_low[l]) : 33'd0;
    end
    for (int l = 1; l < 3; l++) begin
      term_b[2 * l - 2] = member_b[l] ? 33'(cost_high[l]) : 33'd0;
      term_b[2 * l - 1] = member_b[l] ? 33'(cost_low[l]) : 33'd0;
    end
    save_a1  = csa_sum(term_a[0], term_a[1], term_a[2]);
    carry_a1 = csa_carry(term_a[0], term_a[1], term_a[2]);
    save_a2  = csa_sum(term_a[3], term_a[4], term_a[5]);
    carry_a2 = csa_carry(term_a[3], term_a[4], term_a[5]);
    save_a3  = csa_sum(save_a1, carry_a1, save_a2);
    carry_a3 = csa_carry(save_a1, carry_a1, save_a2);
    save_a4  = csa_sum(save_a3, carry_a3, carry_a2);
    carry_a4 = csa_carry(save_a3, carry_a3, carry_a2);
    save_b1  = csa_sum(term_b[0], term_b[1], term_b[2]);
    carry_b1 = csa_carry(term_b[0], term_b[1], term_b[2]);
    save_b2  = csa_sum(save_b1, carry_b1, term_b[3]);
    carry_b2 = csa_carry(save_b1, carry_b1, term_b[3]);
  end

  always_ff @(posedge clk) begin
    charge_a  <= save_a4 + carry_a4;
    charge_b  <= save_b2 + carry_b2;
    for (int l = 0; l < 3; l++) begin
      level6[l] <= level[l];
    end
    member_a6 <= member_a;
    member_b6 <= member_b;
    right_a6  <= right_a;
    fresh_a6  <= fresh_a;
    fresh_b6  <= fresh_b;
  end

  // Judge stage
  always_comb begin
    room_in_a = right_a6 ? room_b : fresh_a6 ? AC_ROOM : room_a;
    room_in_b = fresh_b6 ? AC_ROOM : room_b;
    judged_a  = judge(room_in_a, charge_a);
    judged_b  = judge(room_in_b, charge_b);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_a <= AC_ROOM;
      room_b <= AC_ROOM;
    end else if (lane_busy[5]) begin
      if (right_a6) begin
        room_b <= judged_a.room;
      end else begin
        room_a <= judged_a.room;
      end
      if (member_b6 != 3'b000) begin
        room_b <= judged_b.room;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_a7   <= judged_a.pick;
    pick_b7   <= judged_b.pick;
    member_a7 <= member_a6;
    member_b7 <= member_b6;
    room_a7   <= room_a;
    band7     <= (room_a < room_b) ? room_a : room_b;
    for (int l = 0; l < 3; l++) begin
      sign7[l]      <= level6[l][15];
      magnitude7[l] <= level6[l][15] ? 15'(16'd0 - level6[l]) : level6[l][14:0];
    end
  end

  // Level stage: the lanes' levels keep their magnitude below 32768, so
  // sign and magnitude give them back whole
  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      logic [14:0] kept;
      if (member_b7[l]) begin
        kept = picked_magnitude(pick_b7, magnitude7[l]);
      end else if (member_a7[l]) begin
        kept = picked_magnitude(pick_a7, magnitude7[l]);
      end else begin
        kept = magnitude7[l];
      end
      lv_level[l] <= sign7[l] ? 16'(16'd0 - {1'b0, kept}) : {1'b0, kept};
    end
  end

  // Room left for the DC with the block's last levels: the luma block's,
  // or the least of the four chroma blocks of a component. The rooms are
  // a stage older here than the judges' own.
  logic [16:0] lv_room;

  assign lv_room = !meta_block[7][2] ? room_a7 : (band7 < room_low) ? band7 : room_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_low <= AC_ROOM;
    end else if (lv_valid && meta_block[7][2] && meta_row[7] == 3'd3 && meta_phase[7] == 2'd2) begin
      room_low <= band7;
    end
  end

  // A DC level is judged as it returns from lane 2, a stage before the AC
  // judges, against the room that the intra predictor keeps for its block
  // or component. Its weight is 4, so its cost is the high term alone.
  logic [16:0] dc_room;
  logic [15:0] dc_judged_level;
  judged_t     dc_judged;

  assign dc_judged = judge(dc_room, 33'(cost_high[2]));
  assign dc_judged_level = picked(dc_judged.pick, shift_all(level[2]));

  // ------------------------------------------------------------
  // Level buffer
  // ------------------------------------------------------------
  logic signed [15:0] ring [3][21];
  logic [2:0][20:0]   occ_set, occ_clear;
  logic [2:0]         lane_store;
  logic [3:0]         nz_luma, nz_luma_done;
  logic [7:0]         nz_ac, nz_ac_done;
  logic [5:0]         qp_done;
  logic [5:0]         qp_last;

  // The macroblock's QP is taken as its last row leaves the lanes, since
  // the next macroblock's setup can change it before the row reaches the
  // level register.
  always_ff @(posedge clk) begin
    if (meta_last[4]) begin
      qp_last <= qp;
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic [2:0] col;
      logic       is_dc;
      col   = 3'(3 * meta_phase[7] + l);
      is_dc = meta_block[7][2] ? (meta_row[7][1:0] == 2'd0 && col[1:0] == 2'd0) :
                                 (meta_row[7] == 3'd0 && col == 3'd0);
      lane_store[l] = lv_valid && !is_dc && !(meta_phase[7] == 2'd2 && l == 2);
    end
  end

  // Each entry takes its level from a fixed lane in a fixed phase and row
  function automatic logic [1:0] slot_hit(input logic [13:0] slot, input logic [2:0] block,
                                          input logic [2:0] row, input logic [1:0] phase);
    logic [1:0] hit;
    hit[0] = slot[13] && !block[2] && row == slot[12:10] && phase == phase_of(slot[9:7]);
    hit[1] = slot[6] && block[2] && row == slot[5:3] && phase == phase_of(slot[2:0]);
    return hit;
  endfunction

  // The flags are set while the levels are shifted, and each entry is
  // written a cycle later from lv_level. A read in that cycle takes the
  // level from lv_level, so the ring turns over as in release 1.0. The
  // write enables are the flags' hits registered, off the read path.
  logic [2:0][20:0]   ring_we;
  logic [2:0][20:0]   ring_luma;
  logic [2:0][20:0]   luma_set;
  logic signed [15:0] ring_in [3][21];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      for (int a = 0; a < 21; a++) begin
        logic [1:0] ahead;
        ahead           = slot_hit(SLOT[m][a], meta_block[6], meta_row[6], meta_phase[6]);
        occ_set[m][a]   = lane_busy[6] && ahead != 2'b00;
        luma_set[m][a]  = ahead[0];
        ring_in[m][a]   = ring_luma[m][a] ? lv_level[lane_of(SLOT[m][a][9:7])] : lv_level[lane_of(SLOT[m][a][2:0])];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_we <= '0;
    end else begin
      ring_we <= occ_set;
    end
  end

  always_ff @(posedge clk) begin
    ring_luma <= luma_set;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      for (int a = 0; a < 21; a++) begin
        if (ring_we[m][a]) begin
          ring[m][a] <= ring_in[m][a];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ          <= '0;
      nz_luma      <= '0;
      nz_ac        <= '0;
      nz_luma_done <= '0;
      nz_ac_done   <= '0;
      qp_done      <= '0;
    end else begin
      occ <= (occ & ~occ_clear) | occ_set;
      if (lv_valid) begin
        logic [3:0] nz_luma_next;
        logic [7:0] nz_ac_next;
        nz_luma_next = nz_luma;
        nz_ac_next   = nz_ac;
        for (int l = 0; l < 3; l++) begin
          logic [2:0] col;
          col = 3'(3 * meta_phase[7] + l);
          if (lane_store[l] && lv_level[l] != 16'sd0) begin
            if (meta_block[7][2]) begin
              nz_ac_next[{meta_block[7][0], meta_row[7][2], col[2]}] = 1'b1;
            end else begin
              nz_luma_next[meta_block[7][1:0]] = 1'b1;
            end
          end
        end
        if (meta_last[7]) begin
          nz_luma_done <= nz_luma_next;
          nz_ac_done   <= nz_ac_next;
          qp_done      <= qp_last;
          nz_luma      <= '0;
          nz_ac        <= '0;
        end else begin
          nz_luma <= nz_luma_next;
          nz_ac   <= nz_ac_next;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Intra predictor and DC quantizer
  // ------------------------------------------------------------
  logic               dc_valid, dc_taken;
  logic signed [15:0] dc_level [12];

  xcd_intra_pred u_intra_pred (
    .clk(clk), .rst_n(rst_n), .mb_width(pic.mb_width),
    .cand_row(cv.row), .cand_chroma(cv.block[2]), .row_open(ip_row_open),
    .row_take(phase == 2'd2), .row_block(cv.block), .row_row(cv.row), .row_intra(mb_intra),
    .lv_valid(lv_valid), .lv_block(meta_block[7]), .lv_row(meta_row[7]), .lv_phase(meta_phase[7]),
    .lv_level(lv_level), .lv_raw(meta_raw[7]), .lv_room(lv_room),
    .pre_block(meta_block[6]), .pre_row(meta_row[6]), .pre_phase(meta_phase[6]),
    .mb_intra(meta_intra[7]), .mb_x(mb_x), .mb_y(mb_y), .q6(q6), .qc6(qc6), .na8(na8), .v4(v4),
    .mf8_dc(mf8[0]), .mf4_dc(mf4[0]),
    .dcq_req(dcq_req), .dcq_in(dcq_in), .dcq_factor(dcq_factor), .dcq_round(dcq_round),
    .dcq_shift(dcq_shift), .dcq_grant(dcq_grant), .dcq_ret(dcq_ret), .dcq_level(dc_judged_level),
    .dcq_room(dc_judged.room), .dc_room(dc_room), .dcq_cost_factor(dcq_cost_factor),
    .dcq_cost_shift(dcq_cost_shift), .dcq_cost_bias(dcq_cost_bias),
    .dc_valid(dc_valid), .dc_level(dc_level), .dc_taken(dc_taken),
    .am_en(am_en), .am_we(am_we), .am_addr(am_addr), .am_wdata(am_wdata),
    .am_gnt(am_gnt), .am_rdata(am_rdata));

  // ------------------------------------------------------------
  // Level writer, canonical order
  // ------------------------------------------------------------
  typedef enum logic [1:0] {W_AC, W_WAIT_DC, W_DC, W_RESULT} writer_t;

  writer_t            wr_state;
  logic [6:0]         wr_word;
  logic [2:0]         wr_dc;
  logic [1:0]         wr_slot;
  logic [2:0]         handed;
  logic               wr_en;
  logic [7:0]         wr_addr;
  logic [47:0]        wr_data;
  logic [6:0]         word_now;
  logic [2:0][7:0]    lane_map;
  logic [2:0][5:0]    bank_map;
  logic [2:0]         lane_ok;
  logic               word_has_dc;
  logic signed [15:0] hold [7][3];
  logic [2:0][15:0]   word_levels;
  logic               word_go;

  assign word_now = (wr_state == W_DC) ? dc_word(wr_dc) : wr_word;

  // Sources of the next word, one word ahead. Each lane has a hold, DC,
  // bank and DC number field (lane_map), and each bank an enable and entry
  // (bank_map). Luma entries follow from the scan position, chroma entries
  // from the word count within the component, where lane l reads bank l.
  // Both are registered, so the bank reads start from flip-flops.
  logic [8:0]       ahead_base;
  logic [4:0]       ahead_chroma;
  logic [2:0][7:0]  ahead_lane;
  logic [2:0][5:0]  ahead_bank;
  logic             map_first;

  localparam logic [2:0][7:0] FIRST_LANE = {lane_source(9'd2, 2'd2), lane_source(9'd1, 2'd1), lane_source(9'd0, 2'd0)};
  localparam logic [2:0][5:0] FIRST_BANK = {1'b1, LUMA_ENTRY[2], 1'b1, LUMA_ENTRY[1], 6'd0};

  always_comb begin
    ahead_bank = '0;
    for (int l = 0; l < 3; l++) begin
      logic [8:0] index;
      logic [4:0] entry;
      index         = ahead_base + 9'(l);
      ahead_lane[l] = lane_source(index, 2'(l));
      entry         = (index < 9'd256) ? LUMA_ENTRY[index[5:0]] : CHROMA_ENTRY[6'(3 * ahead_chroma + 5'(l))];
      if (!ahead_lane[l][6]) begin
        ahead_bank[ahead_lane[l][5:4]] = {1'b1, entry};
      end
    end
  end

  assign map_first = wr_state == W_RESULT && !res_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_base <= 9'd3;
      lane_map   <= FIRST_LANE;
      bank_map   <= FIRST_BANK;
    end else if (map_first) begin
      ahead_base <= 9'd3;
      lane_map   <= FIRST_LANE;
      bank_map   <= FIRST_BANK;
    end else if (word_go) begin
      ahead_base <= ahead_base + 9'd3;
      lane_map   <= ahead_lane;
      bank_map   <= ahead_bank;
    end else if (wr_state == W_WAIT_DC) begin
      lane_map   <= DC_MAP[0];
      bank_map   <= '0;
    end else if (wr_state == W_DC && wr_dc != 3'd6) begin
      lane_map   <= DC_MAP[wr_dc + 3'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (word_go && (ahead_base == 9'd261 || ahead_chroma == 5'd19)) begin
      ahead_chroma <= '0;
    end else if (word_go) begin
      ahead_chroma <= ahead_chroma + 5'd1;
    end
  end

  // Bank reads, then a rotation to the word lanes
  logic signed [15:0] bank_level [3];
  logic [2:0]         bank_full;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      bank_level[m] = ring_we[m][bank_map[m][4:0]] ? ring_in[m][bank_map[m][4:0]] : ring[m][bank_map[m][4:0]];
      bank_full[m]  = occ[m][bank_map[m][4:0]];
    end
  end

  always_comb begin
    word_has_dc = 1'b0;
    for (int l = 0; l < 3; l++) begin
      lane_ok[l]  = lane_map[l][6] || bank_full[lane_map[l][5:4]];
      word_has_dc = word_has_dc | lane_map[l][6];
      if (lane_map[l][6]) begin
        word_levels[l] = dc_level[lane_map[l][3:0]];
      end else if (lane_map[l][7]) begin
        word_levels[l] = hold[wr_dc][l];
      end else begin
        word_levels[l] = bank_level[lane_map[l][5:4]];
      end
    end
  end

  assign word_go = (wr_state == W_AC) && (lane_ok == 3'b111) && (handed != 3'd4);

  always_comb begin
    occ_clear = '0;
    for (int m = 0; m < 3; m++) begin
      if (word_go && bank_map[m][5]) begin
        occ_clear[m][bank_map[m][4:0]] = 1'b1;
      end
    end
  end

  // The AC levels of a DC word are held from the registered word a cycle
  // later, which keeps the buffer read off the hold enables.
  logic [6:0] hold_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_we <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        hold_we[k] <= word_go && word_has_dc && dc_word(3'(k)) == wr_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      if (hold_we[k]) begin
        for (int l = 0; l < 3; l++) begin
          hold[k][l] <= wr_data[16 * l +: 16];
        end
      end
    end
    wr_addr <= {1'b0, word_now};
    wr_data <= word_levels;
  end

  // Result fields
  logic [3:0] cbp_luma;
  logic [1:0] cbf_dc;
  logic [1:0] cbp_chroma;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cbp_luma[b] = nz_luma_done[b] || dc_level[b] != 16'sd0;
    end
    for (int c = 0; c < 2; c++) begin
      cbf_dc[c] = dc_level[4 + 4 * c] != 16'sd0 || dc_level[5 + 4 * c] != 16'sd0 ||
                  dc_level[6 + 4 * c] != 16'sd0 || dc_level[7 + 4 * c] != 16'sd0;
    end
    cbp_chroma = (nz_ac_done != 8'd0) ? 2'd2 : (cbf_dc != 2'd0) ? 2'd1 : 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_state  <= W_AC;
      wr_word   <= '0;
      wr_dc     <= '0;
      wr_slot   <= '0;
      wr_en     <= 1'b0;
      handed    <= '0;
      res_valid <= 1'b0;
      res       <= '0;
      dc_taken  <= 1'b0;
    end else begin
      wr_en    <= 1'b0;
      dc_taken <= 1'b0;
      if (res_valid && res_ready) begin
        res_valid <= 1'b0;
      end
      handed <= handed + ((wr_state == W_RESULT && !res_valid) ? 3'd1 : 3'd0) - (lv_release ? 3'd1 : 3'd0);
      case (wr_state)
        W_AC: begin
          if (word_go) begin
            wr_en   <= !word_has_dc;
            wr_word <= wr_word + 7'd1;
            if (wr_word == 7'd127) begin
              wr_state <= W_WAIT_DC;
            end
          end
        end
        W_WAIT_DC: begin
          if (dc_valid) begin
            wr_dc    <= '0;
            wr_state <= W_DC;
          end
        end
        W_DC: begin
          wr_en <= 1'b1;
          wr_dc <= wr_dc + 3'd1;
          if (wr_dc == 3'd6) begin
            wr_state <= W_RESULT;
          end
        end
        default: begin
          if (!res_valid) begin
            res_valid          <= 1'b1;
            res.slot           <= wr_slot;
            res.qp             <= qp_done;
            res.cbp_luma       <= cbp_luma;
            res.cbp_chroma     <= cbp_chroma;
            res.cbf_chroma_dc  <= cbf_dc;
            res.cbf_chroma_ac  <= nz_ac_done;
            dc_taken           <= 1'b1;
            wr_slot            <= wr_slot + 2'd1;
            wr_word            <= '0;
            wr_state           <= W_AC;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Level SRAMs, one macroblock slot each
  // ------------------------------------------------------------
  logic [3:0]        sram_en, sram_we;
  logic [3:0][7:0]   sram_addr;
  logic [3:0][47:0]  sram_rdata;
  logic [1:0]        rd_slot_d1, rd_slot_d2;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      sram_we[n]   = wr_en && wr_slot == 2'(n);
      sram_en[n]   = sram_we[n] || (lv_rd_en && lv_rd_slot == 2'(n));
      sram_addr[n] = sram_we[n] ? wr_addr : {1'b0, lv_rd_addr};
    end
  end

  xcd_sram_1p #(.BITS(48)) u_level0 (.clk(clk), .en(sram_en[0]), .we(sram_we[0]), .addr(sram_addr[0]), .wdata(wr_data), .rdata(sram_rdata[0]));
  xcd_sram_1p #(.BITS(48)) u_level1 (.clk(clk), .en(sram_en[1]), .we(sram_we[1]), .addr(sram_addr[1]), .wdata(wr_data), .rdata(sram_rdata[1]));
  xcd_sram_1p #(.BITS(48)) u_level2 (.clk(clk), .en(sram_en[2]), .we(sram_we[2]), .addr(sram_addr[2]), .wdata(wr_data), .rdata(sram_rdata[2]));
  xcd_sram_1p #(.BITS(48)) u_level3 (.clk(clk), .en(sram_en[3]), .we(sram_we[3]), .addr(sram_addr[3]), .wdata(wr_data), .rdata(sram_rdata[3]));

  always_ff @(posedge clk) begin
    rd_slot_d1 <= lv_rd_slot;
    rd_slot_d2 <= rd_slot_d1;
  end

  assign lv_rd_data = sram_rdata[rd_slot_d2];

endmodule
