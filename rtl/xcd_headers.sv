// ==============================================================
// xcd_headers.sv   Bit reader and MPEG-2 header parser
// ==============================================================

module xcd_headers
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  cfg_t        cfg,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic [3:0]  word_keep,
  input  logic        word_last,
  input  logic [1:0]  word_chan,
  output logic [31:0] bits_window,
  output logic [5:0]  bits_avail,
  input  logic        bits_take,
  input  logic [5:0]  bits_count,
  output logic        slice_go,
  input  logic        slice_done,
  output logic [6:0]  slice_mb_y,
  output logic [4:0]  slice_qscale_code,
  output pic_t        pic,
  output logic        pic_valid,
  input  logic        pic_ready,
  output logic        pic_end,
  output logic        qin_we,
  output logic [7:0]  qin_addr,
  output logic [15:0] qin_wdata,
  output logic        stream_error,
  output logic        idle
);

  // --------------------------------------------------------------
  // States
  // --------------------------------------------------------------
  typedef enum logic [4:0] {
    ST_IDLE, ST_SEARCH, ST_CODE, ST_AU_END, ST_SEQ_WAIT, ST_SEQ_A, ST_SEQ_B,
    ST_QFLAG, ST_QLOAD, ST_QDEFAULT, ST_EXT, ST_SEQEXT, ST_SEQCHK, ST_GOP,
    ST_PIC, ST_PICEXT, ST_PICCHK, ST_OFFER, ST_OFFER_WAIT, ST_SLICE, ST_SLICE_B,
    ST_SLICE_C, ST_GO, ST_WAIT_SLICE, ST_ERROR, ST_FILL, ST_DISCARD, ST_RELEASE
  } state_t;

  typedef enum logic [1:0] {
    EXPECT_NONE, EXPECT_SEQ_EXT, EXPECT_PIC_EXT
  } expect_t;

  state_t      state;
  expect_t     expect_ext;
  logic [5:0]  take;

  // --------------------------------------------------------------
  // Bit buffer
  // --------------------------------------------------------------
  // The window is buffer[63:32]; fill counts the valid bits from the
  // top, and every bit below them is zero, so an ended access unit
  // reads as zero padding.
  logic [63:0] buffer;
  logic [6:0]  fill;
  logic        ended;
  logic        au_active;
  logic [1:0]  au_chan;
  logic [2:0]  bit_phase;
  logic        chan_match;
  logic        cut;
  logic        enable_q;
  logic        load;
  logic        drop;
  logic [5:0]  load_bits;
  logic [31:0] load_data;
  logic [63:0] merged;
  logic [7:0]  fill_sum;
  logic        win_ok;
  logic [31:0] win;

  assign win = buffer[63:32];
  assign win_ok = (fill >= 7'd32) | ended;
  assign chan_match = ~au_active | (word_chan == au_chan);
  assign cut = word_valid & au_active & ~chan_match & ~ended;

  // ENABLE stops the reader only between pictures. A picture that has
  // started is read to its end, because it must finish as it began. The
  // register keeps the wire from the shadows out of the load path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable_q <= 1'b0;
    else
      enable_q <= cfg.enable;
  end

  assign load = word_valid & (enable_q | pic_started) & ~ended & chan_match & (fill <= 7'd32)
              & (state != ST_DISCARD) & (state != ST_RELEASE);
  assign drop = word_valid & enable_q & ~ended & chan_match & (state == ST_DISCARD);
  assign word_ready = load | drop;

  always_comb begin
    load_bits = 6'd32;
    load_data = word_data;
    if (word_last) begin
      case (word_keep)
        4'b1000: begin
          load_bits = 6'd8;
          load_data = {word_data[31:24], 24'd0};
        end
        4'b1100: begin
          load_bits = 6'd16;
          load_data = {word_data[31:16], 16'd0};
        end
        4'b1110: begin
          load_bits = 6'd24;
          load_data = {word_data[31:8], 8'd0};
        end
        4'b1111: begin
          load_bits = 6'd32;
        end
        default: begin
          load_bits = 6'd0;
          load_data = 32'd0;
        end
      endcase
    end
  end

  assign merged = load ? (buffer | ({load_data, 32'd0} >> fill)) : buffer;
  assign fill_sum = {1'b0, fill} + (load ? {2'b00, load_bits} : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      fill <= '0;
      ended <= 1'b0;
      au_active <= 1'b0;
      au_chan <= '0;
      bit_phase <= '0;
    end else if (state == ST_RELEASE) begin
      buffer <= '0;
      fill <= '0;
      ended <= 1'b0;
      au_active <= 1'b0;
      bit_phase <= '0;
    end else if (state == ST_DISCARD) begin
      buffer <= '0;
      fill <= '0;
      if ((drop & word_last) | cut) begin
        ended <= 1'b1;
      end
    end else begin
      buffer <= merged << take;
      fill <= (fill_sum > {2'b00, take}) ? 7'(fill_sum - {2'b00, take}) : 7'd0;
      bit_phase <= bit_phase + take[2:0];
      if (load) begin
        au_active <= 1'b1;
        au_chan <= word_chan;
      end
      if ((load & word_last) | cut) begin
        ended <= 1'b1;
      end
    end
  end

  assign bits_window = win;
  assign bits_avail = (fill >= 7'd32) ? 6'd32 : (ended ? 6'd63 : fill[5:0]);

  // --------------------------------------------------------------
  // Per-channel state
  // --------------------------------------------------------------
  logic [6:0] ch_mb_width  [2:0];
  logic [6:0] ch_mb_height [2:0];
  logic       ch_seq_valid [2:0];
  logic [1:0] ch_anchors   [2:0];
  logic       ch_idr       [2:0];
  logic       ch_closed    [2:0];
  logic [7:0] ch_frame_num [2:0];
  logic       ch_gop_start [2:0];
  logic       ch_seq_end   [2:0];
  logic [1:0] ch;

  assign ch = (au_chan == 2'd3) ? 2'd0 : au_chan;

  // --------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------
  logic [7:0]  code_q;
  logic        code_slice;
  logic [11:0] hsize;
  logic [11:0] vsize;
  logic        progressive;
  logic [1:0]  chroma;
  logic [13:0] h_full;
  logic [13:0] v_full;
  logic [9:0]  mbw_calc;
  logic [9:0]  mbh_calc;
  logic        matrix;
  logic [5:0]  qindex;
  logic [7:0]  qhold;
  logic [9:0]  temporal_reference;
  logic [2:0]  coding_type;
  logic [3:0]  f_code [3:0];
  logic [1:0]  dc_precision;
  logic [1:0]  structure;
  logic        fpfd;
  logic        concealment;
  logic        qst;
  logic        ivf;
  logic        alt;
  logic        hdr_pending;
  logic        pic_started;
  logic        pic_sliced;
  logic [6:0]  expected_row;
  logic        pic_complete;
  logic        f_code_bad;
  logic        new_size;
  logic [15:0] default_word;

  assign code_slice = (code_q >= 8'h01) & (code_q <= 8'hAF);
  assign pic_complete = (expected_row == pic.mb_height);

  always_comb begin
    f_code_bad = 1'b0;
    if ((coding_type != 3'(PIC_I)) | concealment) begin
      for (int i = 0; i < 2; i++) begin
        if ((f_code[i] == 4'd0) | (f_code[i] > 4'd9)) begin
          f_code_bad = 1'b1;
        end
      end
    end
    if (coding_type == 3'(PIC_B)) begin
      for (int i = 2; i < 4; i++) begin
        if ((f_code[i] == 4'd0) | (f_code[i] > 4'd9)) begin
          f_code_bad = 1'b1;
        end
      end
    end
  end

  // Size in macroblocks, two-field height for interlaced sequences
  assign mbw_calc = 10'((h_full + 14'd15) >> 4);
  assign mbh_calc = progressive ? 10'((v_full + 14'd15) >> 4) : 10'(((v_full + 14'd31) >> 5) << 1);
  assign new_size = (mbw_calc[6:0] != ch_mb_width[ch]) | (mbh_calc[6:0] != ch_mb_height[ch]);

  // Default intra matrix in zig-zag order, two weights a word
  always_comb begin
    case (qindex[4:0])
      5'd0:  default_word = 16'h1008;
      5'd1:  default_word = 16'h1310;
      5'd2:  default_word = 16'h1310;
      5'd3:  default_word = 16'h1616;
      5'd4:  default_word = 16'h1616;
      5'd5:  default_word = 16'h1616;
      5'd6:  default_word = 16'h181a;
      5'd7:  default_word = 16'h1b1a;
      5'd8:  default_word = 16'h1b1b;
      5'd9:  default_word = 16'h1a1a;
      5'd10: default_word = 16'h1a1a;
      5'd11: default_word = 16'h1b1b;
      5'd12: default_word = 16'h1d1b;
      5'd13: default_word = 16'h1d1d;
      5'd14: default_word = 16'h2222;
      5'd15: default_word = 16'h1d22;
      5'd16: default_word = 16'h1d1d;
      5'd17: default_word = 16'h1b1b;
      5'd18: default_word = 16'h1d1d;
      5'd19: default_word = 16'h2020;
      5'd20: default_word = 16'h2222;
      5'd21: default_word = 16'h2625;
      5'd22: default_word = 16'h2325;
      5'd23: default_word = 16'h2223;
      5'd24: default_word = 16'h2623;
      5'd25: default_word = 16'h2826;
      5'd26: default_word = 16'h2828;
      5'd27: default_word = 16'h3030;
      5'd28: default_word = 16'h2e2e;
      5'd29: default_word = 16'h3838;
      5'd30: default_word = 16'h453a;
      default: default_word = 16'h5345;
    endcase
    if (matrix) begin
      default_word = 16'h1010;
    end
  end

  assign idle = (state == ST_IDLE) & ~au_active;

  // --------------------------------------------------------------
  // Take count
  // --------------------------------------------------------------
  always_comb begin
    take = 6'd0;
    case (state)
      ST_SEARCH: begin
        if (bit_phase != 3'd0) begin
          if (win_ok) begin
            take = {3'd0, 3'd0 - bit_phase};
          end
        end else if (fill >= 7'd32) begin
          take = (win[31:8] == 24'h000001) ? 6'd32 : 6'd8;
        end
      end
      ST_SEQ_A: take = win_ok ? 6'd32 : 6'd0;
      ST_SEQ_B: take = win_ok ? 6'd30 : 6'd0;
      ST_QFLAG: take = win_ok ? 6'd1 : 6'd0;
      ST_QLOAD: take = win_ok ? 6'd8 : 6'd0;
      ST_EXT: take = win_ok ? 6'd4 : 6'd0;
      ST_SEQEXT: take = win_ok ? 6'd15 : 6'd0;
      ST_GOP: take = win_ok ? 6'd27 : 6'd0;
      ST_PIC: take = win_ok ? 6'd29 : 6'd0;
      ST_PICEXT: take = win_ok ? 6'd26 : 6'd0;
      ST_SLICE: take = (win_ok & (code_q - 8'd1 == {1'b0, expected_row})) ? 6'd5 : 6'd0;
      ST_SLICE_B: take = win_ok ? (win[31] ? 6'd9 : 6'd1) : 6'd0;
      ST_SLICE_C: take = win_ok ? (win[31] ? 6'd9 : 6'd1) : 6'd0;
      ST_WAIT_SLICE: take = bits_take ? bits_count : 6'd0;
      default: take = 6'd0;
    endcase
  end

  // --------------------------------------------------------------
  // Header state machine
  // --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      expect_ext <= EXPECT_NONE;
      code_q <= '0;
      hdr_pending <= 1'b0;
      pic_started <= 1'b0;
      pic_sliced <= 1'b0;
      expected_row <= '0;
      pic_valid <= 1'b0;
      pic_end <= 1'b0;
      stream_error <= 1'b0;
      slice_go <= 1'b0;
      qin_we <= 1'b0;
      qin_addr <= '0;
      qin_wdata <= '0;
      pic <= '0;
      slice_mb_y <= '0;
      slice_qscale_code <= '0;
      hsize <= '0;
      vsize <= '0;
      progressive <= 1'b0;
      chroma <= '0;
      h_full <= '0;
      v_full <= '0;
      matrix <= 1'b0;
      qindex <= '0;
      qhold <= '0;
      temporal_reference <= '0;
      coding_type <= '0;
      dc_precision <= '0;
      structure <= '0;
      fpfd <= 1'b0;
      concealment <= 1'b0;
      qst <= 1'b0;
      ivf <= 1'b0;
      alt <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        f_code[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        ch_seq_valid[i] <= 1'b0;
        ch_anchors[i] <= 2'd0;
        ch_idr[i] <= 1'b1;
        ch_closed[i] <= 1'b0;
        ch_frame_num[i] <= 8'd0;
        ch_gop_start[i] <= 1'b0;
        ch_seq_end[i] <= 1'b0;
        ch_mb_width[i] <= 7'd0;
        ch_mb_height[i] <= 7'd0;
      end
    end else begin
      pic_end <= 1'b0;
      stream_error <= 1'b0;
      slice_go <= 1'b0;
      qin_we <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (au_active) begin
            if (au_chan == 2'd3) begin
              state <= ST_ERROR;
            end else if (!cfg.chan_enable[au_chan]) begin
              state <= ST_DISCARD;
            end else begin
              state <= ST_SEARCH;
            end
          end
        end

        ST_SEARCH: begin
          if ((bit_phase == 3'd0) & (fill >= 7'd32) & (win[31:8] == 24'h000001)) begin
            code_q <= win[7:0];
            state <= ST_CODE;
          end else if ((bit_phase == 3'd0) & (fill < 7'd32) & ended) begin
            state <= ST_AU_END;
          end
        end

        // A picture ends at the first start code that is not a slice
        ST_CODE: begin
          if (pic_started & ~code_slice) begin
            if (pic_complete) begin
              pic_end <= 1'b1;
              pic_started <= 1'b0;
            end else begin
              state <= ST_ERROR;
            end
          end else if (hdr_pending & (expect_ext == EXPECT_NONE) & ~code_slice
                       & (code_q != 8'hB2) & (code_q != 8'hB5)) begin
            state <= ST_ERROR;
          end else if ((expect_ext != EXPECT_NONE) & (code_q != 8'hB5)) begin
            state <= ST_ERROR;
          end else begin
            case (code_q)
              8'hB3: state <= ST_SEQ_WAIT;
              8'hB5: state <= ST_EXT;
              8'hB8: state <= ST_GOP;
              8'h00: state <= ch_seq_valid[ch] ? ST_PIC : ST_ERROR;
              8'hB2: state <= ST_SEARCH;
              8'hB7: begin
                ch_seq_valid[ch] <= 1'b0;
                ch_seq_end[ch] <= 1'b1;
                state <= ST_SEARCH;
              end
              default: begin
                if (!code_slice) begin
                  state <= ST_ERROR;
                end else if (pic_started) begin
                  state <= ST_SLICE;
                end else if (hdr_pending) begin
                  state <= ST_OFFER;
                end else begin
                  state <= ST_ERROR;
                end
              end
            endcase
          end
        end

        ST_AU_END: begin
          if (pic_started) begin
            if (pic_complete) begin
              pic_end <= 1'b1;
              pic_started <= 1'b0;
              state <= ST_RELEASE;
            end else begin
              state <= ST_ERROR;
            end
          end else if (hdr_pending | (expect_ext != EXPECT_NONE)) begin
            state <= ST_ERROR;
          end else begin
            state <= ST_RELEASE;
          end
        end

        // The matrices are written only while no picture is in flight,
        // because the inverse quantizer reads the same words.
        ST_SEQ_WAIT: begin
          if (pic_ready) begin
            state <= ST_SEQ_A;
          end
        end

        ST_SEQ_A: begin
          if (win_ok) begin
            hsize <= win[31:20];
            vsize <= win[19:8];
            state <= ST_SEQ_B;
          end
        end

        ST_SEQ_B: begin
          if (win_ok) begin
            matrix <= 1'b0;
            state <= ST_QFLAG;
          end
        end

        ST_QFLAG: begin
          if (win_ok) begin
            qindex <= 6'd0;
            state <= win[31] ? ST_QLOAD : ST_QDEFAULT;
          end
        end

        ST_QLOAD: begin
          if (win_ok) begin
            qhold <= win[31:24];
            if (qindex[0]) begin
              qin_we <= 1'b1;
              qin_addr <= {ch, matrix, qindex[5:1]};
              qin_wdata <= {win[31:24], qhold};
            end
            qindex <= qindex + 6'd1;
            if (qindex == 6'd63) begin
              state <= matrix ? ST_SEARCH : ST_QFLAG;
              matrix <= 1'b1;
              if (matrix) begin
                ch_seq_valid[ch] <= 1'b0;
                expect_ext <= EXPECT_SEQ_EXT;
              end
            end
          end
        end

        ST_QDEFAULT: begin
          qin_we <= 1'b1;
          qin_addr <= {ch, matrix, qindex[4:0]};
          qin_wdata <= default_word;
          qindex <= qindex + 6'd1;
          if (qindex[4:0] == 5'd31) begin
            state <= matrix ? ST_SEARCH : ST_QFLAG;
            matrix <= 1'b1;
            if (matrix) begin
              ch_seq_valid[ch] <= 1'b0;
              expect_ext <= EXPECT_SEQ_EXT;
            end
          end
        end

        ST_EXT: begin
          if (win_ok) begin
            case (expect_ext)
              EXPECT_SEQ_EXT: state <= (win[31:28] == 4'd1) ? ST_SEQEXT : ST_ERROR;
              EXPECT_PIC_EXT: state <= (win[31:28] == 4'd8) ? ST_PICEXT : ST_ERROR;
              default: begin
                if ((win[31:28] == 4'd2) | (win[31:28] == 4'd4) | (win[31:28] == 4'd7)) begin
                  state <= ST_SEARCH;
                end else begin
                  state <= ST_ERROR;
                end
              end
            endcase
          end
        end

        ST_SEQEXT: begin
          if (win_ok) begin
            progressive <= win[23];
            chroma <= win[22:21];
            h_full <= {win[20:19], hsize};
            v_full <= {win[18:17], vsize};
            state <= ST_SEQCHK;
          end
        end

        ST_SEQCHK: begin
          if ((chroma == 2'd1) & (mbw_calc != 10'd0) & (mbw_calc <= 10'(MB_WIDTH_MAX))
              & (mbh_calc != 10'd0) & (mbh_calc <= 10'(MB_ROWS_MAX))) begin
            ch_mb_width[ch] <= mbw_calc[6:0];
            ch_mb_height[ch] <= mbh_calc[6:0];
            ch_seq_valid[ch] <= 1'b1;
            ch_seq_end[ch] <= 1'b0;
            expect_ext <= EXPECT_NONE;
            state <= ST_SEARCH;

            // A new SPS takes effect only at an IDR picture
            if (new_size | ch_seq_end[ch]) begin
              ch_anchors[ch] <= 2'd0;
              ch_idr[ch] <= 1'b1;
            end
          end else begin
            state <= ST_ERROR;
          end
        end

        ST_GOP: begin
          if (win_ok) begin
            ch_closed[ch] <= win[6];
            ch_gop_start[ch] <= 1'b1;
            if (win[6]) begin
              ch_idr[ch] <= 1'b1;
            end
            state <= ST_SEARCH;
          end
        end

        ST_PIC: begin
          if (win_ok) begin
            temporal_reference <= win[31:22];
            coding_type <= win[21:19];
            if ((win[21:19] == 3'd0) | (win[21:19] > 3'd3)) begin
              state <= ST_ERROR;
            end else begin
              hdr_pending <= 1'b1;
              expect_ext <= EXPECT_PIC_EXT;
              state <= ST_SEARCH;
            end
          end
        end

        ST_PICEXT: begin
          if (win_ok) begin
            f_code[0] <= win[31:28];
            f_code[1] <= win[27:24];
            f_code[2] <= win[23:20];
            f_code[3] <= win[19:16];
            dc_precision <= win[15:14];
            structure <= win[13:12];
            fpfd <= win[10];
            concealment <= win[9];
            qst <= win[8];
            ivf <= win[7];
            alt <= win[6];
            state <= ST_PICCHK;
          end
        end

        // Inter pictures wait for their anchors after a reset or an error
        ST_PICCHK: begin
          expect_ext <= EXPECT_NONE;
          if ((structure != 2'd3) | f_code_bad) begin
            state <= ST_ERROR;
          end else if (((coding_type == 3'(PIC_P)) & (ch_anchors[ch] == 2'd0))
                       | ((coding_type == 3'(PIC_B)) & (ch_anchors[ch] != 2'd2))) begin
            hdr_pending <= 1'b0;
            state <= ST_DISCARD;
          end else begin
            state <= ST_SEARCH;
          end
        end

        // The picture record changes only while the pipeline is empty
        ST_OFFER: begin
          if (pic_ready) begin
            pic.chan <= ch;
            pic.coding_type <= coding_type[1:0];
            pic.mb_width <= ch_mb_width[ch];
            pic.mb_height <= ch_mb_height[ch];
            pic.f_code_fwd_h <= f_code[0];
            pic.f_code_fwd_v <= f_code[1];
            pic.f_code_bwd_h <= f_code[2];
            pic.f_code_bwd_v <= f_code[3];
            pic.intra_dc_precision <= dc_precision;
            pic.frame_pred_frame_dct <= fpfd;
            pic.q_scale_type <= qst;
            pic.intra_vlc_format <= ivf;
            pic.alternate_scan <= alt;
            pic.temporal_reference <= temporal_reference;
            pic.concealment_motion_vectors <= concealment;
            pic.gop_start <= ch_gop_start[ch];
            ch_gop_start[ch] <= 1'b0;
            if ((coding_type == 3'(PIC_I)) & ch_idr[ch]) begin
              pic.idr <= 1'b1;
              pic.frame_num <= 8'd0;
              ch_frame_num[ch] <= 8'd1;
              ch_anchors[ch] <= ch_closed[ch] ? 2'd2 : 2'd1;
              ch_idr[ch] <= 1'b0;
            end else begin
              pic.idr <= 1'b0;
              pic.frame_num <= ch_frame_num[ch];
              if (coding_type != 3'(PIC_B)) begin
                ch_frame_num[ch] <= ch_frame_num[ch] + 8'd1;
                ch_anchors[ch] <= (ch_anchors[ch] == 2'd2) ? 2'd2 : ch_anchors[ch] + 2'd1;
              end
            end
            pic_valid <= 1'b1;
            state <= ST_OFFER_WAIT;
          end
        end

        ST_OFFER_WAIT: begin
          if (pic_ready) begin
            pic_valid <= 1'b0;
            pic_started <= 1'b1;
            pic_sliced <= 1'b0;
            hdr_pending <= 1'b0;
            expected_row <= 7'd0;
            state <= ST_SLICE;
          end
        end

        ST_SLICE: begin
          if (code_q - 8'd1 != {1'b0, expected_row}) begin
            state <= ST_ERROR;
          end else if (win_ok) begin
            slice_mb_y <= expected_row;
            slice_qscale_code <= win[31:27];
            state <= (win[31:27] == 5'd0) ? ST_ERROR : ST_SLICE_B;
          end
        end

        ST_SLICE_B: begin
          if (win_ok) begin
            state <= win[31] ? ST_SLICE_C : ST_GO;
          end
        end

        ST_SLICE_C: begin
          if (win_ok & ~win[31]) begin
            state <= ST_GO;
          end
        end

        ST_GO: begin
          slice_go <= 1'b1;
          pic_sliced <= 1'b1;
          state <= ST_WAIT_SLICE;
        end

        // The parser reports the slice status on bits_count
        ST_WAIT_SLICE: begin
          if (slice_done) begin
            case (bits_count[1:0])
              2'd0: begin
                expected_row <= expected_row + 7'd1;
                state <= ST_SEARCH;
              end
              2'd1: state <= ST_SEARCH;
              default: state <= ST_ERROR;
            endcase
          end
        end

        // An offered picture is completed by the parser before it ends,
        // so that the pipeline behind it sees every macroblock.
        ST_ERROR: begin
          hdr_pending <= 1'b0;
          expect_ext <= EXPECT_NONE;
          if (au_chan != 2'd3) begin
            ch_anchors[ch] <= 2'd0;
            ch_idr[ch] <= 1'b1;
          end
          if (pic_started) begin
            slice_go <= 1'b1;
            slice_mb_y <= {6'd0, pic_sliced};
            slice_qscale_code <= 5'd0;
            state <= ST_FILL;
          end else begin
            stream_error <= 1'b1;
            state <= ST_DISCARD;
          end
        end

        ST_FILL: begin
          if (slice_done) begin
            stream_error <= 1'b1;
            pic_end <= 1'b1;
            pic_started <= 1'b0;
            state <= ST_DISCARD;
          end
        end

        ST_DISCARD: begin
          if (ended) begin
            state <= ST_RELEASE;
          end
        end

        ST_RELEASE: begin
          state <= ST_IDLE;
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

endmodule
