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

  // Canonical level index to buffer slot, DC flag and DC number
  function automatic logic [10:0] canon(input logic [8:0] index);
    logic [6:0] j, k;
    logic [1:0] q;
    logic [3:0] pos, r4;
    if (index < 9'd256) begin
      return {index[5:0] == 6'd0, zigzag8(index[5:0]), 2'd0, index[7:6]};
    end else if (index < 9'd264) begin
      return {1'b1, 6'd0, 4'(index - 9'd252)};
    end
    j = 7'(index - 9'd264);
    k = (j >= 7'd60) ? j - 7'd60 : j;
    q = (k >= 7'd45) ? 2'd3 : (k >= 7'd30) ? 2'd2 : (k >= 7'd15) ? 2'd1 : 2'd0;
    pos = 4'(k - 7'd15 * 7'(q)) + 4'd1;
    r4  = zigzag4(pos);
    return {1'b0, q[1], r4[3:2], q[0], r4[1:0], 4'd0};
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

  // Slots of the seven words that hold DC levels, folded at elaboration
  function automatic logic [6:0][2:0][10:0] build_dc_map();
    logic [6:0][2:0][10:0] map;
    for (int k = 0; k < 7; k++) begin
      for (int l = 0; l < 3; l++) begin
        map[k][l] = canon(9'(3 * dc_word(3'(k)) + l));
      end
    end
    return map;
  endfunction

  localparam logic [6:0][2:0][10:0] DC_MAP = build_dc_map();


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
  logic [2:0]       lane_busy;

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
          if (cv_valid && cv.mb_first && lane_busy[1:0] == 2'b00) begin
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
    if (in_state == S_IDLE && cv_valid && cv.mb_first && lane_busy[1:0] == 2'b00) begin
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
  logic [63:0] occ;

  assign ring_free = occ[{cv.row, 3'd0} +: 8] == 8'd0;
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
  logic [2:0][2:0]    meta_block;
  logic [2:0][2:0]    meta_row;
  logic [2:0][1:0]    meta_phase;
  logic [2:0]         meta_last;
  logic signed [17:0] meta_raw [3];
  logic               lv_valid;
  logic [22:0]        round_luma, round_chroma;
  logic [22:0]        lane_round;
  logic [4:0]         lane_shift;

  logic [4:0]         shift_luma, shift_chroma;

  assign lane_valid = row_go || phase != 2'd0;
  assign lane_round = cv.block[2] ? round_chroma : round_luma;
  assign lane_shift = meta_block[1][2] ? shift_chroma : shift_luma;

  assign round_luma   = 23'(mb_intra ? 15'h5555 : 15'h2AAA) << q6;
  assign round_chroma = 23'(mb_intra ? 15'h2AAA : 15'h1555) << qc6;

  // Shifts follow QP a cycle later, long before the first row of the
  // macroblock reaches the last lane stage.
  always_ff @(posedge clk) begin
    shift_luma   <= 5'd16 + 5'(q6);
    shift_chroma <= 5'd15 + 5'(qc6);
  end

  // Lane 2 also quantizes the DC values of the intra predictor, in cycles
  // where it has no column of its own.
  logic               dcq_req, dcq_grant, dcq_ret;
  logic signed [20:0] dcq_in;
  logic [14:0]        dcq_factor;
  logic [22:0]        dcq_round;
  logic [4:0]         dcq_shift;
  logic [2:0]         dcq_tag;

  assign dcq_grant = dcq_req && !(lane_valid && phase != 2'd2);
  assign dcq_ret   = dcq_tag[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcq_tag <= '0;
    end else begin
      dcq_tag <= {dcq_tag[1:0], dcq_grant};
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
        .shift(lane_shift), .level(level[l]));
    end else begin : g_shared
      xcd_requant_lane #(.IN_BITS(21), .MAG_BITS(18)) u_lane (
        .clk(clk), .coef(dcq_grant ? dcq_in : 21'($signed(cv.data[3'(3 * phase + l)]))), .wide(dcq_grant),
        .factor(dcq_grant ? dcq_factor : factor), .round(dcq_grant ? dcq_round : lane_round),
        .shift(dcq_tag[1] ? dcq_shift : lane_shift), .level(level[l]));
    end
  end

  // Metadata beside the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= '0;
    end else begin
      lane_busy <= {lane_busy[1:0], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    meta_block[0] <= cv.block;
    meta_row[0]   <= cv.row;
    meta_phase[0] <= phase;
    meta_last[0]  <= cv.mb_last && phase == 2'd2;
    meta_raw[0]   <= cv.data[(phase == 2'd1) ? 3'd4 : 3'd0];
    for (int s = 1; s < 3; s++) begin
      meta_block[s] <= meta_block[s-1];
      meta_row[s]   <= meta_row[s-1];
      meta_phase[s] <= meta_phase[s-1];
      meta_last[s]  <= meta_last[s-1];
      meta_raw[s]   <= meta_raw[s-1];
    end
  end

  assign lv_valid = lane_busy[2];

  // ------------------------------------------------------------
  // Level buffer, raster order of one 8x8 block
  // ------------------------------------------------------------
  logic signed [15:0] ring [64];
  logic [63:0]        occ_set, occ_clear;
  logic [3:0]         nz_luma, nz_luma_done;
  logic [7:0]         nz_ac, nz_ac_done;
  logic [5:0]         qp_done;

  always_comb begin
    occ_set = '0;
    for (int l = 0; l < 3; l++) begin
      logic [2:0] col;
      logic       is_dc;
      col   = 3'(3 * meta_phase[2] + l);
      is_dc = meta_block[2][2] ? (meta_row[2][1:0] == 2'd0 && col[1:0] == 2'd0) :
                                 (meta_row[2] == 3'd0 && col == 3'd0);
      if (lv_valid && !is_dc && !(meta_phase[2] == 2'd2 && l == 2)) begin
        occ_set[{meta_row[2], col}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (lv_valid && !(meta_phase[2] == 2'd2 && l == 2)) begin
        ring[{meta_row[2], 3'(3 * meta_phase[2] + l)}] <= level[l];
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
          col = 3'(3 * meta_phase[2] + l);
          if (occ_set[{meta_row[2], col}] && !(meta_phase[2] == 2'd2 && l == 2) && level[l] != 16'sd0) begin
            if (meta_block[2][2]) begin
              nz_ac_next[{meta_block[2][0], meta_row[2][2], col[2]}] = 1'b1;
            end else begin
              nz_luma_next[meta_block[2][1:0]] = 1'b1;
            end
          end
        end
        if (meta_last[2]) begin
          nz_luma_done <= nz_luma_next;
          nz_ac_done   <= nz_ac_next;
          qp_done      <= qp;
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
    .lv_valid(lv_valid), .lv_block(meta_block[2]), .lv_row(meta_row[2]), .lv_phase(meta_phase[2]),
    .lv_level(level), .lv_raw(meta_raw[2]),
    .mb_intra(mb_intra), .mb_x(mb_x), .mb_y(mb_y), .q6(q6), .qc6(qc6), .na8(na8), .v4(v4),
    .mf8_dc(mf8[0]), .mf4_dc(mf4[0]),
    .dcq_req(dcq_req), .dcq_in(dcq_in), .dcq_factor(dcq_factor), .dcq_round(dcq_round),
    .dcq_shift(dcq_shift), .dcq_grant(dcq_grant), .dcq_ret(dcq_ret), .dcq_level(level[2]),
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
  logic [2:0][10:0]   lane_map;
  logic [2:0]         lane_ok;
  logic               word_has_dc;
  logic signed [15:0] hold [7][3];
  logic [2:0][15:0]   word_levels;
  logic               word_go;

  assign word_now = (wr_state == W_DC) ? dc_word(wr_dc) : wr_word;

  // Scan position of each lane. Luma follows from three levels a word,
  // chroma AC from a 4x4 scan index and block stepped by three.
  logic [8:0]      scan_base;
  logic [2:0][3:0] chroma_k;
  logic [2:0][1:0] chroma_blk;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic [8:0] index;
      logic [3:0] r4;
      index = scan_base + 9'(l);
      r4    = zigzag4(chroma_k[l]);
      if (wr_state == W_DC) begin
        lane_map[l] = DC_MAP[wr_dc][l];
      end else if (index < 9'd256) begin
        lane_map[l] = {index[5:0] == 6'd0, zigzag8(index[5:0]), 2'd0, index[7:6]};
      end else if (index < 9'd264) begin
        lane_map[l] = {1'b1, 6'd0, 4'(index - 9'd252)};
      end else begin
        lane_map[l] = {1'b0, chroma_blk[l][1], r4[3:2], chroma_blk[l][0], r4[1:0], 4'd0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_base <= '0;
    end else if (wr_state == W_RESULT) begin
      scan_base <= '0;
    end else if (word_go) begin
      scan_base <= scan_base + 9'd3;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (word_go && wr_word == 7'd87) begin
        chroma_k[l]   <= 4'(l + 1);
        chroma_blk[l] <= 2'd0;
      end else if (word_go && chroma_k[l] >= 4'd13) begin
        chroma_k[l]   <= chroma_k[l] - 4'd12;
        chroma_blk[l] <= chroma_blk[l] + 2'd1;
      end else if (word_go) begin
        chroma_k[l] <= chroma_k[l] + 4'd3;
      end
    end
  end

  always_comb begin
    word_has_dc = 1'b0;
    for (int l = 0; l < 3; l++) begin
      lane_ok[l]  = lane_map[l][10] || occ[lane_map[l][9:4]];
      word_has_dc = word_has_dc | lane_map[l][10];
      if (wr_state == W_DC) begin
        word_levels[l] = lane_map[l][10] ? dc_level[lane_map[l][3:0]] : hold[wr_dc][l];
      end else begin
        word_levels[l] = ring[lane_map[l][9:4]];
      end
    end
  end

  assign word_go = (wr_state == W_AC) && (lane_ok == 3'b111) && (handed != 3'd4);

  always_comb begin
    occ_clear = '0;
    if (word_go) begin
      for (int l = 0; l < 3; l++) begin
        if (!lane_map[l][10]) begin
          occ_clear[lane_map[l][9:4]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_go && word_has_dc) begin
      for (int k = 0; k < 7; k++) begin
        if (dc_word(3'(k)) == wr_word) begin
          for (int l = 0; l < 3; l++) begin
            hold[k][l] <= word_levels[l];
          end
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
