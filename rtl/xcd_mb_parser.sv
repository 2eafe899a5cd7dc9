// ==============================================================
// xcd_mb_parser.sv   Table-driven macroblock syntax decoder
// ==============================================================

module xcd_mb_parser
  import xcd_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  pic_t            pic,
  input  logic [31:0]     bits_window,
  input  logic [5:0]      bits_avail,
  output logic            bits_take,
  output logic [5:0]      bits_count,
  input  logic            slice_go,
  output logic            slice_done,
  input  logic [6:0]      slice_mb_y,
  input  logic [4:0]      slice_qscale_code,
  output logic [2:0]      vlc_en,
  output logic [2:0][7:0] vlc_addr,
  input  logic [2:0][15:0] vlc_rdata,
  output logic            mb_valid,
  input  logic            mb_ready,
  output mb_t             mb,
  output logic            mbq_valid,
  input  logic            mbq_ready,
  output mbinfo_t         mbq,
  output logic            coef_valid,
  input  logic            coef_ready,
  output coef_t           coef
);

  // --------------------------------------------------------------
  // States and elements
  // --------------------------------------------------------------
  typedef enum logic [4:0] {
    S_IDLE, S_MB, S_LOOK, S_WAIT1, S_WAIT2, S_DATA, S_MTYPE, S_DCT, S_QUANT,
    S_MVSTART, S_MV, S_FSEL, S_RES, S_MVNEXT, S_MARKER, S_CBP, S_EMIT, S_EMPTY,
    S_BLK, S_DCDIFF, S_COEF, S_ERROR, S_ERROR_TOKEN, S_DONE, S_FILL_DC, S_FILL_EOB
  } state_t;

  typedef enum logic [3:0] {
    EL_ADDR, EL_MBTYPE_I, EL_MBTYPE_P, EL_MBTYPE_B, EL_CBP, EL_MOTION,
    EL_DC_LUMA, EL_DC_CHROMA, EL_COEF0, EL_COEF1
  } element_t;

  localparam logic [15:0] INVALID = {1'b0, 8'd255, 3'd0, 4'd0};

  // Filler macroblocks of a failed picture take this scale code
  localparam logic [4:0] FILL_QSCALE = 5'd8;

  state_t      state;
  element_t    elem;
  logic [31:0] win;
  logic        win_ok;
  logic        slot_free;

  assign win = bits_window;
  assign win_ok = bits_avail[5];
  assign slot_free = ~coef_valid | coef_ready;

  // --------------------------------------------------------------
  // Lookup address
  // --------------------------------------------------------------
  // Leading zeros, or leading ones where there are none, select a class
  // of the element; the bits after the prefix index into the class.
  logic [3:0]  lead_zeros;
  logic [3:0]  lead_ones;
  logic [15:0] cls;
  logic [31:0] shifted;
  logic [4:0]  index;
  logic [1:0]  lookup_table;

  always_comb begin
    lead_zeros = 4'd12;
    for (int i = 0; i < 12; i++) begin
      if (win[20 + i]) begin
        lead_zeros = 4'(11 - i);
      end
    end
    lead_ones = 4'd9;
    for (int i = 0; i < 9; i++) begin
      if (!win[23 + i]) begin
        lead_ones = 4'(8 - i);
      end
    end
  end

  always_comb begin
    cls = INVALID;
    case (elem)
      EL_ADDR: begin
        case (lead_zeros)
          4'd0: cls = {1'b1, 8'd0, 3'd0, 4'd1};
          4'd1: cls = {1'b1, 8'd1, 3'd1, 4'd2};
          4'd2: cls = {1'b1, 8'd3, 3'd1, 4'd3};
          4'd3: cls = {1'b1, 8'd5, 3'd1, 4'd4};
          4'd4: cls = {1'b1, 8'd7, 3'd3, 4'd5};
          4'd5: cls = {1'b1, 8'd15, 3'd5, 4'd6};
          4'd6: cls = {1'b1, 8'd47, 3'd4, 4'd7};
          4'd7: cls = {1'b1, 8'd63, 3'd3, 4'd8};
          default: cls = INVALID;
        endcase
      end
      EL_MBTYPE_I: begin
        case (lead_zeros)
          4'd0: cls = {1'b1, 8'd71, 3'd0, 4'd1};
          4'd1: cls = {1'b1, 8'd72, 3'd0, 4'd2};
          default: cls = INVALID;
        endcase
      end
      EL_MBTYPE_P: begin
        case (lead_zeros)
          4'd0: cls = {1'b1, 8'd73, 3'd0, 4'd1};
          4'd1: cls = {1'b1, 8'd74, 3'd0, 4'd2};
          4'd2: cls = {1'b1, 8'd75, 3'd0, 4'd3};
          4'd3: cls = {1'b1, 8'd76, 3'd1, 4'd4};
          4'd4: cls = {1'b1, 8'd78, 3'd0, 4'd5};
          4'd5: cls = {1'b1, 8'd79, 3'd0, 4'd6};
          default: cls = INVALID;
        endcase
      end
      EL_MBTYPE_B: begin
        case (lead_zeros)
          4'd0: cls = {1'b1, 8'd80, 3'd1, 4'd1};
          4'd1: cls = {1'b1, 8'd82, 3'd1, 4'd2};
          4'd2: cls = {1'b1, 8'd84, 3'd1, 4'd3};
          4'd3: cls = {1'b1, 8'd86, 3'd1, 4'd4};
          4'd4: cls = {1'b1, 8'd88, 3'd1, 4'd5};
          4'd5: cls = {1'b1, 8'd90, 3'd0, 4'd6};
          default: cls = INVALID;
        endcase
      end
      EL_CBP: begin
        case (lead_zeros)
          4'd0: cls = {1'b1, 8'd91, 3'd4, 4'd1};
          4'd1: cls = {1'b1, 8'd107, 3'd3, 4'd2};
          4'd2: cls = {1'b1, 8'd115, 3'd4, 4'd3};
          4'd3: cls = {1'b1, 8'd131, 3'd4, 4'd4};
          4'd4: cls = {1'b1, 8'd147, 3'd3, 4'd5};
          4'd5: cls = {1'b1, 8'd155, 3'd2, 4'd6};
          4'd6: cls = {1'b1, 8'd159, 3'd2, 4'd7};
          4'd7: cls = {1'b1, 8'd163, 3'd1, 4'd8};
          default: cls = {1'b1, 8'd165, 3'd1, 4'd8};
        endcase
      end
      EL_MOTION: begin
        case (lead_zeros)
          4'd0: cls = {1'b1, 8'd167, 3'd0, 4'd1};
          4'd1: cls = {1'b1, 8'd168, 3'd0, 4'd2};
          4'd2: cls = {1'b1, 8'd169, 3'd0, 4'd3};
          4'd3: cls = {1'b1, 8'd170, 3'd0, 4'd4};
          4'd4: cls = {1'b1, 8'd171, 3'd2, 4'd5};
          4'd5: cls = {1'b1, 8'd175, 3'd4, 4'd6};
          4'd6: cls = {1'b1, 8'd191, 3'd3, 4'd7};
          default: cls = INVALID;
        endcase
      end
      EL_DC_LUMA: begin
        if (lead_zeros == 4'd0) begin
          case (lead_ones)
            4'd1: cls = {1'b1, 8'd199, 3'd1, 4'd2};
            4'd2: cls = {1'b1, 8'd201, 3'd0, 4'd3};
            4'd3: cls = {1'b1, 8'd202, 3'd0, 4'd4};
            4'd4: cls = {1'b1, 8'd203, 3'd0, 4'd5};
            4'd5: cls = {1'b1, 8'd204, 3'd0, 4'd6};
            4'd6: cls = {1'b1, 8'd205, 3'd0, 4'd7};
            4'd7: cls = {1'b1, 8'd206, 3'd0, 4'd8};
            default: cls = {1'b1, 8'd207, 3'd1, 4'd8};
          endcase
        end else begin
          case (lead_zeros)
            default: cls = {1'b1, 8'd209, 3'd1, 4'd1};
          endcase
        end
      end
      EL_DC_CHROMA: begin
        if (lead_zeros == 4'd0) begin
          case (lead_ones)
            4'd1: cls = {1'b1, 8'd211, 3'd0, 4'd2};
            4'd2: cls = {1'b1, 8'd212, 3'd0, 4'd3};
            4'd3: cls = {1'b1, 8'd213, 3'd0, 4'd4};
            4'd4: cls = {1'b1, 8'd214, 3'd0, 4'd5};
            4'd5: cls = {1'b1, 8'd215, 3'd0, 4'd6};
            4'd6: cls = {1'b1, 8'd216, 3'd0, 4'd7};
            4'd7: cls = {1'b1, 8'd217, 3'd0, 4'd8};
            4'd8: cls = {1'b1, 8'd218, 3'd0, 4'd9};
            default: cls = {1'b1, 8'd219, 3'd1, 4'd9};
          endcase
        end else begin
          case (lead_zeros)
            default: cls = {1'b1, 8'd221, 3'd1, 4'd1};
          endcase
        end
      end
      EL_COEF0: begin
        case (lead_zeros)
          4'd0: cls = {1'b1, 8'd0, 3'd1, 4'd1};
          4'd1: cls = {1'b1, 8'd2, 3'd2, 4'd2};
          4'd2: cls = {1'b1, 8'd6, 3'd5, 4'd3};
          4'd3: cls = {1'b1, 8'd38, 3'd2, 4'd4};
          4'd4: cls = {1'b1, 8'd42, 3'd2, 4'd5};
          4'd5: cls = {1'b1, 8'd46, 3'd0, 4'd6};
          4'd6: cls = {1'b1, 8'd47, 3'd3, 4'd7};
          4'd7: cls = {1'b1, 8'd55, 3'd4, 4'd8};
          4'd8: cls = {1'b1, 8'd71, 3'd4, 4'd9};
          4'd9: cls = {1'b1, 8'd87, 3'd4, 4'd10};
          4'd10: cls = {1'b1, 8'd103, 3'd4, 4'd11};
          4'd11: cls = {1'b1, 8'd119, 3'd4, 4'd12};
          default: cls = INVALID;
        endcase
      end
      EL_COEF1: begin
        if (lead_zeros == 4'd0) begin
          case (lead_ones)
            4'd1: cls = {1'b1, 8'd0, 3'd0, 4'd2};
            4'd2: cls = {1'b1, 8'd1, 3'd0, 4'd3};
            4'd3: cls = {1'b1, 8'd2, 3'd1, 4'd4};
            4'd4: cls = {1'b1, 8'd4, 3'd2, 4'd5};
            4'd5: cls = {1'b1, 8'd8, 3'd2, 4'd6};
            4'd6: cls = {1'b1, 8'd12, 3'd1, 4'd7};
            default: cls = {1'b1, 8'd14, 3'd1, 4'd7};
          endcase
        end else begin
          case (lead_zeros)
            4'd1: cls = {1'b1, 8'd16, 3'd2, 4'd2};
            4'd2: cls = {1'b1, 8'd20, 3'd5, 4'd3};
            4'd3: cls = {1'b1, 8'd52, 3'd2, 4'd4};
            4'd4: cls = {1'b1, 8'd56, 3'd2, 4'd5};
            4'd5: cls = {1'b1, 8'd60, 3'd0, 4'd6};
            4'd6: cls = {1'b1, 8'd61, 3'd3, 4'd7};
            4'd7: cls = {1'b1, 8'd69, 3'd4, 4'd8};
            4'd8: cls = {1'b1, 8'd85, 3'd4, 4'd9};
            4'd9: cls = {1'b1, 8'd101, 3'd4, 4'd10};
            4'd10: cls = {1'b1, 8'd117, 3'd4, 4'd11};
            4'd11: cls = {1'b1, 8'd133, 3'd4, 4'd12};
            default: cls = INVALID;
          endcase
        end
      end
      default: cls = INVALID;
    endcase
  end

  assign shifted = win << cls[3:0];
  assign index = shifted[31:27];

  always_comb begin
    case (elem)
      EL_COEF0: lookup_table = 2'd1;
      EL_COEF1: lookup_table = 2'd2;
      default:  lookup_table = 2'd0;
    endcase
  end

  // --------------------------------------------------------------
  // Table request, data two cycles later
  // --------------------------------------------------------------
  logic [2:0]  table_q;
  logic        class_q;
  logic [7:0]  base_q;
  logic [2:0]  count_q;
  logic [4:0]  index_q;
  logic [15:0] word;
  logic        word_valid;
  logic [4:0]  word_length;
  logic [9:0]  word_value;
  logic [4:0]  coef_length;
  logic [4:0]  coef_run;
  logic [5:0]  coef_level;
  logic        request;

  assign request = (state == S_LOOK) & win_ok & (((elem != EL_COEF0) & (elem != EL_COEF1)) | slot_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlc_en <= '0;
      table_q <= 3'b001;
      class_q <= 1'b0;
      base_q <= '0;
      count_q <= '0;
      index_q <= '0;
    end else begin
      vlc_en <= '0;
      if (request) begin
        vlc_en[lookup_table] <= 1'b1;
        table_q <= 3'b001 << lookup_table;
        class_q <= cls[15];
        base_q <= cls[14:7];
        count_q <= cls[6:4];
        index_q <= index;
      end
    end
  end

  // The class offset is added after the register, because the table
  // address has most of a cycle before the early SRAM clock.
  logic [7:0] addr;

  assign addr = class_q ? base_q + {3'd0, index_q >> (3'd5 - count_q)} : 8'd255;
  assign vlc_addr = {addr, addr, addr};
  assign word = ({16{table_q[0]}} & vlc_rdata[0]) | ({16{table_q[1]}} & vlc_rdata[1]) | ({16{table_q[2]}} & vlc_rdata[2]);
  assign word_valid = word[15];
  assign word_length = word[14:10];
  assign word_value = word[9:0];
  assign coef_length = word[15:11];
  assign coef_run = word[10:6];
  assign coef_level = word[5:0];

  // --------------------------------------------------------------
  // Macroblock registers
  // --------------------------------------------------------------
  logic [6:0]       mb_x;
  logic             first;
  logic [7:0]       inc_acc;
  logic [6:0]       skip_run;
  logic             intra;
  logic             fwd;
  logic             bwd;
  logic             pattern;
  logic             quant;
  logic [1:0]       motion_type;
  logic             dct_type;
  logic [4:0]       qscale;
  logic [5:0]       cbp;
  logic [3:0]       field_select;
  logic [5:0]       motion_code [7:0];
  logic [7:0]       motion_residual [7:0];
  logic             mv_s;
  logic             mv_r;
  logic             mv_t;
  logic [6:0]       mb_y;
  logic [2:0][10:0] pred;
  logic [5:0]       pending;
  logic [2:0]       blk;
  logic             blk_last;
  logic [6:0]       coef_index;
  logic             coef_first;
  logic             in_blocks;
  logic             tokens_sent;
  logic [1:0]       status;
  logic [3:0]       dc_size;

  // Position after the last record of the picture
  logic [6:0]       pos_x;
  logic [6:0]       pos_y;
  logic             pos_end;
  logic             filling;
  logic             fill_req;
  logic             at_row_end;
  logic             at_pic_end;

  assign fill_req = slice_go & (slice_qscale_code == 5'd0);
  assign at_row_end = (mb_x == pic.mb_width - 7'd1);
  assign at_pic_end = at_row_end & (mb_y == pic.mb_height - 7'd1);

  // --------------------------------------------------------------
  // Decode helpers
  // --------------------------------------------------------------
  logic [7:0]  inc_total;
  logic [8:0]  new_x;
  logic        field;
  logic        concealment;
  logic [3:0]  f_code;
  logic [2:0]  mv_index;
  logic [4:0]  motion_magnitude;
  logic        motion_sign;
  logic [10:0] dc_reset;
  logic [10:0] dc_max;
  logic [10:0] dc_bits;
  logic signed [12:0] dc_diff;
  logic signed [12:0] dc_value;
  logic [1:0]  dc_cc;
  logic [2:0]  next_blk;
  logic [5:0]  next_pending;
  logic        esc_bad;
  logic [5:0]  esc_run;
  logic signed [11:0] esc_level;
  logic        coef_sign;
  logic [6:0]  run_now;
  logic [7:0]  index_end;

  assign inc_total = inc_acc + {1'b0, word_value[6:0]};
  assign new_x = first ? {1'b0, inc_total} - 9'd1 : {2'b00, mb_x} + {1'b0, inc_total};
  assign field = (motion_type == 2'd1);
  assign concealment = intra & pic.concealment_motion_vectors;
  assign mv_index = {mv_r, mv_s, mv_t};
  assign motion_magnitude = word_value[4:0];
  assign motion_sign = win[5'd31 - word_length];
  assign dc_reset = 11'd128 << pic.intra_dc_precision;
  assign dc_max = 11'((12'd256 << pic.intra_dc_precision) - 12'd1);
  assign dc_cc = (blk < 3'd4) ? 2'd0 : 2'(blk - 3'd3);
  assign dc_bits = win[31:21] >> (4'd11 - dc_size);

  always_comb begin
    case ({mv_s, mv_t})
      2'b00: f_code = pic.f_code_fwd_h;
      2'b01: f_code = pic.f_code_fwd_v;
      2'b10: f_code = pic.f_code_bwd_h;
      default: f_code = pic.f_code_bwd_v;
    endcase
  end

  // Differential: a leading one gives the value, a leading zero the negative range
  always_comb begin
    if (dc_size == 4'd0) begin
      dc_diff = 13'sd0;
    end else if (dc_bits[dc_size - 4'd1]) begin
      dc_diff = $signed({2'b00, dc_bits});
    end else begin
      dc_diff = $signed({2'b00, dc_bits}) - $signed(13'd1 << dc_size) + 13'sd1;
    end
    dc_value = $signed({2'b00, pred[dc_cc]}) + dc_diff;
  end

  always_comb begin
    next_blk = 3'd0;
    for (int i = 5; i >= 0; i--) begin
      if (pending[i]) begin
        next_blk = 3'(i);
      end
    end
    next_pending = pending & ~(6'd1 << next_blk);
  end

  assign esc_run = win[25:20];
  assign esc_level = $signed(win[19:8]);
  assign esc_bad = (win[19:8] == 12'h000) | (win[19:8] == 12'h800);
  assign coef_sign = win[5'd31 - coef_length];
  assign run_now = ((coef_level == 6'd0) & (coef_run == 5'd2)) ? {1'b0, esc_run} : {2'b00, coef_run};
  assign index_end = {1'b0, coef_index} + {1'b0, run_now};

  // --------------------------------------------------------------
  // Bit consumption
  // --------------------------------------------------------------
  always_comb begin
    bits_take = 1'b0;
    bits_count = 6'd0;
    case (state)
      S_DATA: begin
        bits_take = 1'b1;
        case (elem)
          EL_MOTION: bits_count = 6'(word_length) + ((motion_magnitude != 5'd0) ? 6'd1 : 6'd0);
          EL_COEF0, EL_COEF1: begin
            if (coef_level != 6'd0) begin
              bits_count = 6'(coef_length) + 6'd1;
            end else if (coef_run == 5'd2) begin
              bits_count = 6'd24;
            end else if (coef_run == 5'd1) begin
              bits_count = 6'(coef_length);
            end
          end
          default: bits_count = word_valid ? 6'(word_length) : 6'd0;
        endcase
      end
      S_MTYPE: begin
        if ((fwd | bwd) & ~pic.frame_pred_frame_dct & win_ok) begin
          bits_take = 1'b1;
          bits_count = 6'd2;
        end
      end
      S_DCT: begin
        if (~pic.frame_pred_frame_dct & (intra | pattern) & win_ok) begin
          bits_take = 1'b1;
          bits_count = 6'd1;
        end
      end
      S_QUANT: begin
        if (quant & win_ok) begin
          bits_take = 1'b1;
          bits_count = 6'd5;
        end
      end
      S_FSEL, S_MARKER: begin
        if (win_ok) begin
          bits_take = 1'b1;
          bits_count = 6'd1;
        end
      end
      S_RES: begin
        if (win_ok) begin
          bits_take = 1'b1;
          bits_count = 6'(f_code) - 6'd1;
        end
      end
      S_DCDIFF: begin
        if (win_ok & slot_free) begin
          bits_take = 1'b1;
          bits_count = 6'(dc_size);
        end
      end
      S_COEF: begin
        if (coef_first & win_ok & win[31] & slot_free) begin
          bits_take = 1'b1;
          bits_count = 6'd2;
        end
      end
      // The slice status travels on bits_count while slice_done is high
      S_DONE: bits_count = {4'd0, status};
      default: ;
    endcase
  end

  assign slice_done = (state == S_DONE);

  // --------------------------------------------------------------
  // Parser state machine
  // --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      elem <= EL_ADDR;
      mb_x <= '0;
      mb_y <= '0;
      first <= 1'b0;
      inc_acc <= '0;
      skip_run <= '0;
      intra <= 1'b0;
      fwd <= 1'b0;
      bwd <= 1'b0;
      pattern <= 1'b0;
      quant <= 1'b0;
      motion_type <= 2'd2;
      dct_type <= 1'b0;
      qscale <= '0;
      cbp <= '0;
      field_select <= '0;
      mv_s <= 1'b0;
      mv_r <= 1'b0;
      mv_t <= 1'b0;
      pending <= '0;
      blk <= '0;
      blk_last <= 1'b0;
      coef_index <= '0;
      coef_first <= 1'b0;
      in_blocks <= 1'b0;
      tokens_sent <= 1'b0;
      status <= '0;
      dc_size <= '0;
      pos_x <= '0;
      pos_y <= '0;
      pos_end <= 1'b0;
      filling <= 1'b0;
      mb_valid <= 1'b0;
      mbq_valid <= 1'b0;
      coef_valid <= 1'b0;
      mb <= '0;
      mbq <= '0;
      coef <= '0;
      for (int i = 0; i < 8; i++) begin
        motion_code[i] <= '0;
        motion_residual[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        pred[i] <= '0;
      end
    end else begin
      if (mb_ready) begin
        mb_valid <= 1'b0;
      end
      if (mbq_ready) begin
        mbq_valid <= 1'b0;
      end
      if (coef_ready) begin
        coef_valid <= 1'b0;
      end

      case (state)
        // A fill request carries scale code 0, which no slice can have.
        // Row 0 asks for a whole picture, row 1 for the rest of it.
        S_IDLE: begin
          if (fill_req) begin
            intra <= 1'b1;
            pattern <= 1'b0;
            fwd <= 1'b0;
            bwd <= 1'b0;
            quant <= 1'b0;
            motion_type <= 2'd2;
            dct_type <= 1'b0;
            field_select <= '0;
            for (int i = 0; i < 8; i++) begin
              motion_code[i] <= '0;
              motion_residual[i] <= '0;
            end
            cbp <= 6'd63;
            qscale <= FILL_QSCALE;
            skip_run <= '0;
            first <= 1'b1;
            status <= 2'd2;
            if (slice_mb_y[0]) begin
              mb_x <= pos_x;
              mb_y <= pos_y;
              filling <= ~pos_end;
              state <= pos_end ? S_DONE : S_EMIT;
            end else begin
              mb_x <= '0;
              mb_y <= '0;
              filling <= 1'b1;
              state <= S_EMIT;
            end
          end else if (slice_go) begin
            pos_end <= 1'b0;
            mb_y <= slice_mb_y;
            qscale <= slice_qscale_code;
            first <= 1'b1;
            mb_x <= '0;
            for (int i = 0; i < 3; i++) begin
              pred[i] <= dc_reset;
            end
            state <= S_MB;
          end
        end

        // Slice data ends where 23 zero bits stand at a macroblock boundary
        S_MB: begin
          if (win_ok) begin
            if (!first & (win[31:9] == 23'd0)) begin
              status <= (mb_x == pic.mb_width - 7'd1) ? 2'd0 : 2'd1;
              state <= S_DONE;
            end else begin
              inc_acc <= '0;
              elem <= EL_ADDR;
              state <= S_LOOK;
            end
          end
        end

        S_LOOK: begin
          if (request) begin
            state <= S_WAIT1;
          end
        end

        S_WAIT1: state <= S_WAIT2;

        S_WAIT2: state <= S_DATA;

        S_DATA: begin
          case (elem)
            EL_ADDR: begin
              if (!word_valid) begin
                state <= S_ERROR;
              end else if (word_value == 10'd0) begin
                // Any address of 128 or more lies beyond the widest row
                inc_acc <= inc_acc + 8'd33;
                state <= (inc_acc > 8'd94) ? S_ERROR : S_LOOK;
              end else if (new_x >= {2'b00, pic.mb_width}) begin
                state <= S_ERROR;
              end else if ((pic.coding_type == PIC_I) & !first & (inc_total != 8'd1)) begin
                // An H.264 I slice has no way to code a skipped macroblock
                state <= S_ERROR;
              end else begin
                mb_x <= new_x[6:0];
                skip_run <= first ? 7'd0 : 7'(inc_total - 8'd1);
                if (!first & (inc_total != 8'd1)) begin
                  for (int i = 0; i < 3; i++) begin
                    pred[i] <= dc_reset;
                  end
                end
                case (pic.coding_type)
                  PIC_I: elem <= EL_MBTYPE_I;
                  PIC_P: elem <= EL_MBTYPE_P;
                  default: elem <= EL_MBTYPE_B;
                endcase
                state <= S_LOOK;
              end
            end

            EL_MBTYPE_I, EL_MBTYPE_P, EL_MBTYPE_B: begin
              if (!word_valid) begin
                state <= S_ERROR;
              end else begin
                intra <= word_value[4];
                pattern <= word_value[3];
                bwd <= word_value[2];
                fwd <= word_value[1];
                quant <= word_value[0];
                motion_type <= 2'd2;
                dct_type <= 1'b0;
                field_select <= '0;
                for (int i = 0; i < 8; i++) begin
                  motion_code[i] <= '0;
                  motion_residual[i] <= '0;
                end
                state <= S_MTYPE;
              end
            end

            EL_MOTION: begin
              if (!word_valid) begin
                state <= S_ERROR;
              end else begin
                motion_code[mv_index] <= motion_sign ? -{1'b0, motion_magnitude} : {1'b0, motion_magnitude};
                state <= ((motion_magnitude != 5'd0) & (f_code > 4'd1)) ? S_RES : S_MVNEXT;
              end
            end

            EL_CBP: begin
              if (!word_valid) begin
                state <= S_ERROR;
              end else begin
                cbp <= word_value[5:0];
                state <= S_EMIT;
              end
            end

            EL_DC_LUMA, EL_DC_CHROMA: begin
              if (!word_valid) begin
                state <= S_ERROR;
              end else begin
                dc_size <= word_value[3:0];
                state <= S_DCDIFF;
              end
            end

            default: begin
              if ((coef_level == 6'd0) & (coef_run == 5'd1)) begin
                coef_valid <= 1'b1;
                coef <= '{mb_start: ~tokens_sent, mb_last: blk_last, block: blk, dc: 1'b0,
                          eob: 1'b1, run: 6'd0, level: 12'sd0};
                tokens_sent <= 1'b1;
                state <= S_BLK;
              end else if ((coef_level == 6'd0) & (coef_run != 5'd2)) begin
                state <= S_ERROR;
              end else if (((coef_level == 6'd0) & esc_bad) | (index_end > 8'd63)) begin
                state <= S_ERROR;
              end else begin
                coef_valid <= 1'b1;
                coef.mb_start <= ~tokens_sent;
                coef.mb_last <= 1'b0;
                coef.block <= blk;
                coef.dc <= 1'b0;
                coef.eob <= 1'b0;
                coef.run <= run_now[5:0];
                if (coef_level == 6'd0) begin
                  coef.level <= esc_level;
                end else begin
                  coef.level <= coef_sign ? -$signed({6'd0, coef_level}) : $signed({6'd0, coef_level});
                end
                tokens_sent <= 1'b1;
                coef_index <= 7'(index_end + 8'd1);
                coef_first <= 1'b0;
                state <= S_LOOK;
              end
            end
          endcase
        end

        S_MTYPE: begin
          if ((fwd | bwd) & ~pic.frame_pred_frame_dct) begin
            if (win_ok) begin
              motion_type <= win[31:30];
              state <= ((win[31:30] == 2'd0) | (win[31:30] == 2'd3)) ? S_ERROR : S_DCT;
            end
          end else begin
            state <= S_DCT;
          end
        end

        S_DCT: begin
          if (~pic.frame_pred_frame_dct & (intra | pattern)) begin
            if (win_ok) begin
              dct_type <= win[31];
              state <= S_QUANT;
            end
          end else begin
            state <= S_QUANT;
          end
        end

        S_QUANT: begin
          if (quant) begin
            if (win_ok) begin
              qscale <= win[31:27];
              state <= (win[31:27] == 5'd0) ? S_ERROR : S_MVSTART;
            end
          end else begin
            state <= S_MVSTART;
          end
        end

        S_MVSTART: begin
          mv_r <= 1'b0;
          mv_t <= 1'b0;
          if (fwd | concealment) begin
            mv_s <= 1'b0;
            state <= S_MV;
          end else if (bwd) begin
            mv_s <= 1'b1;
            state <= S_MV;
          end else begin
            state <= S_CBP;
          end
        end

        S_MV: begin
          elem <= EL_MOTION;
          state <= (field & ~mv_t) ? S_FSEL : S_LOOK;
        end

        S_FSEL: begin
          if (win_ok) begin
            field_select[{mv_r, mv_s}] <= win[31];
            state <= S_LOOK;
          end
        end

        S_RES: begin
          if (win_ok) begin
            motion_residual[mv_index] <= 8'(win[31:24] >> (4'd9 - f_code));
            state <= S_MVNEXT;
          end
        end

        S_MVNEXT: begin
          if (!mv_t) begin
            mv_t <= 1'b1;
            state <= S_MV;
          end else if (field & ~mv_r) begin
            mv_t <= 1'b0;
            mv_r <= 1'b1;
            state <= S_MV;
          end else if (!mv_s & concealment) begin
            state <= S_MARKER;
          end else if (!mv_s & bwd) begin
            mv_s <= 1'b1;
            mv_r <= 1'b0;
            mv_t <= 1'b0;
            state <= S_MV;
          end else begin
            state <= S_CBP;
          end
        end

        S_MARKER: begin
          if (win_ok) begin
            state <= S_CBP;
          end
        end

        S_CBP: begin
          if (intra) begin
            cbp <= 6'd63;
            state <= S_EMIT;
          end else if (pattern) begin
            elem <= EL_CBP;
            state <= S_LOOK;
          end else begin
            cbp <= 6'd0;
            state <= S_EMIT;
          end
        end

        // Records leave before the blocks are parsed. A slice that starts
        // at or before a column already coded in its row is an error, so
        // that a picture never carries more records than addresses. In an
        // I picture a slice must start at the next column, since a gap
        // would need skipped macroblocks in an H.264 I slice.
        S_EMIT: begin
          if (first & ~filling & ((mb_x < pos_x) | ((pic.coding_type == PIC_I) & (mb_x != pos_x)))) begin
            state <= S_ERROR;
          end else if ((!mb_valid | mb_ready) & (!mbq_valid | mbq_ready)) begin
            mb_valid <= 1'b1;
            mb.mb_x <= mb_x;
            mb.mb_y <= mb_y;
            mb.slice_first <= first;
            mb.skip_run <= skip_run;
            mb.intra <= intra;
            mb.motion_fwd <= fwd;
            mb.motion_bwd <= bwd;
            mb.pattern <= pattern;
            mb.motion_type <= motion_type;
            mb.dct_type <= dct_type;
            mb.qscale_code <= qscale;
            mb.cbp <= cbp;
            mb.field_select <= field_select;
            for (int i = 0; i < 8; i++) begin
              mb.motion_code[i] <= motion_code[i][4:0];
              mb.motion_code_msb[i] <= motion_code[i][5];
              mb.motion_residual[i] <= motion_residual[i];
            end
            mbq_valid <= 1'b1;
            mbq.chan <= pic.chan;
            mbq.mb_x <= mb_x;
            mbq.mb_y <= mb_y;
            mbq.intra <= intra;
            mbq.dct_type <= dct_type;
            mbq.cbp <= cbp;
            mbq.qscale_code <= qscale;
            mbq.slice_first <= first;
            first <= 1'b0;
            pos_end <= at_pic_end;
            if (at_row_end) begin
              pos_x <= '0;
              pos_y <= at_pic_end ? 7'd0 : mb_y + 7'd1;
            end else begin
              pos_x <= mb_x + 7'd1;
              pos_y <= mb_y;
            end
            if (!intra) begin
              for (int i = 0; i < 3; i++) begin
                pred[i] <= dc_reset;
              end
            end
            pending <= {cbp[0], cbp[1], cbp[2], cbp[3], cbp[4], cbp[5]};
            tokens_sent <= 1'b0;
            in_blocks <= 1'b1;
            state <= (cbp == 6'd0) ? S_EMPTY : S_BLK;
          end
        end

        // A macroblock without coded blocks sends one marker token
        S_EMPTY: begin
          if (slot_free) begin
            coef_valid <= 1'b1;
            coef <= '{mb_start: 1'b1, mb_last: 1'b1, block: 3'd0, dc: 1'b1,
                      eob: 1'b1, run: 6'd0, level: 12'sd0};
            in_blocks <= 1'b0;
            state <= S_MB;
          end
        end

        S_BLK: begin
          if (pending == 6'd0) begin
            in_blocks <= 1'b0;
            if (!filling) begin
              state <= S_MB;
            end else if (pos_end) begin
              filling <= 1'b0;
              state <= S_DONE;
            end else begin
              mb_x <= pos_x;
              mb_y <= pos_y;
              state <= S_EMIT;
            end
          end else begin
            blk <= next_blk;
            blk_last <= (next_pending == 6'd0);
            pending <= next_pending;
            coef_index <= intra ? 7'd1 : 7'd0;
            coef_first <= ~intra;
            if (filling) begin
              state <= S_FILL_DC;
            end else if (intra) begin
              elem <= (next_blk < 3'd4) ? EL_DC_LUMA : EL_DC_CHROMA;
              state <= S_LOOK;
            end else begin
              state <= S_COEF;
            end
          end
        end

        S_DCDIFF: begin
          if (win_ok & slot_free) begin
            if ((dc_value < 13'sd0) | (dc_value > $signed({2'b00, dc_max}))) begin
              state <= S_ERROR;
            end else begin
              if (dc_cc != 2'd3) begin
                pred[dc_cc] <= dc_value[10:0];
              end
              coef_valid <= 1'b1;
              coef <= '{mb_start: ~tokens_sent, mb_last: 1'b0, block: blk, dc: 1'b1,
                        eob: 1'b0, run: 6'd0, level: dc_value[11:0]};
              tokens_sent <= 1'b1;
              elem <= pic.intra_vlc_format ? EL_COEF1 : EL_COEF0;
              state <= S_LOOK;
            end
          end
        end

        // The first coefficient of a non-intra block codes 1s for run 0, level 1
        S_COEF: begin
          if (coef_first & win[31]) begin
            if (win_ok & slot_free) begin
              coef_valid <= 1'b1;
              coef <= '{mb_start: ~tokens_sent, mb_last: 1'b0, block: blk, dc: 1'b0,
                        eob: 1'b0, run: 6'd0, level: win[30] ? -12'sd1 : 12'sd1};
              tokens_sent <= 1'b1;
              coef_index <= 7'd1;
              coef_first <= 1'b0;
            end
          end else begin
            elem <= (intra & pic.intra_vlc_format) ? EL_COEF1 : EL_COEF0;
            state <= S_LOOK;
          end
        end

        S_ERROR: begin
          status <= 2'd2;
          state <= in_blocks ? S_ERROR_TOKEN : S_DONE;
        end

        // Close the macroblock so that the coefficient path stays aligned
        S_ERROR_TOKEN: begin
          if (slot_free) begin
            coef_valid <= 1'b1;
            coef <= '{mb_start: ~tokens_sent, mb_last: 1'b1, block: blk, dc: 1'b0,
                      eob: 1'b1, run: 6'd0, level: 12'sd0};
            in_blocks <= 1'b0;
            state <= S_DONE;
          end
        end

        // Filler blocks carry the reset DC alone, a mid-grey block
        S_FILL_DC: begin
          if (slot_free) begin
            coef_valid <= 1'b1;
            coef <= '{mb_start: ~tokens_sent, mb_last: 1'b0, block: blk, dc: 1'b1,
                      eob: 1'b0, run: 6'd0, level: {1'b0, dc_reset}};
            tokens_sent <= 1'b1;
            state <= S_FILL_EOB;
          end
        end

        S_FILL_EOB: begin
          if (slot_free) begin
            coef_valid <= 1'b1;
            coef <= '{mb_start: 1'b0, mb_last: blk_last, block: blk, dc: 1'b0,
                      eob: 1'b1, run: 6'd0, level: 12'sd0};
            state <= S_BLK;
          end
        end

        S_DONE: state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
