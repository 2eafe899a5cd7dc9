// ==============================================================
// xcd_remap_vectors.sv   MPEG-2 vector reconstruction and skip runs
// ==============================================================

module xcd_remap_vectors
  import xcd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  pic_t              pic,
  input  logic              restart,
  input  logic              fetch_idle,
  input  logic              mb_valid,
  output logic              mb_ready,
  input  mb_t               mb,
  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [6:0]        desc_x,
  output logic [6:0]        desc_y,
  output logic              desc_last,
  output logic              desc_skipped,
  output logic              desc_intra,
  output logic              desc_fetch_all,
  output logic [1:0]        desc_pred,
  output logic [1:0][27:0]  desc_mv
);

  localparam logic [1:0] ST_RUN   = 2'd0;
  localparam logic [1:0] ST_RECON = 2'd1;
  localparam logic [1:0] ST_EMIT  = 2'd2;
  localparam logic [1:0] ST_WAIT  = 2'd3;

  logic [1:0] state;
  logic [6:0] cur_x;
  logic [6:0] cur_y;
  logic [2:0] step;

  // PMV[r][s][t], MPEG-2 half-pel, vertical in frame lines
  logic signed [1:0][1:0][1:0][13:0] pmv;
  logic signed [1:0][1:0][1:0][13:0] vec;
  logic [1:0]                        last_lists;

  // Accepted macroblock
  mb_t        mb_q;
  logic       m_intra;
  logic [1:0] m_lists;
  logic [1:0] m_recon;
  logic       m_field;
  logic       m_dual;

  logic       is_p;
  logic       is_b;
  logic       behind;
  logic       at_last;
  logic       skip_emit;
  logic       coded_emit;

  // Acceptance of a coded macroblock
  logic       accept_intra;
  logic [1:0] accept_lists;
  logic [1:0] accept_recon;
  logic       accept_reset;

  assign is_p = (pic.coding_type == PIC_P);
  assign is_b = (pic.coding_type == PIC_B);

  // --------------------------------------------------------------
  // Position against the waiting macroblock
  // --------------------------------------------------------------
  assign behind  = (cur_y < mb.mb_y) || (cur_y == mb.mb_y && cur_x < mb.mb_x);
  assign at_last = (cur_x == pic.mb_width - 7'd1) && (cur_y == pic.mb_height - 7'd1);

  assign skip_emit  = (state == ST_RUN) && mb_valid && behind;
  assign coded_emit = (state == ST_EMIT);
  assign mb_ready   = (state == ST_RUN) && mb_valid && !behind && fetch_idle;
  assign desc_valid = skip_emit || coded_emit;

  // --------------------------------------------------------------
  // One vector component a step
  // --------------------------------------------------------------
  // The decoded difference of a step depends on the macroblock alone,
  // so it is formed one cycle ahead, from the waiting macroblock for
  // step 0 and from the next step after that.
  logic              st_r;
  logic              st_s;
  logic              st_t;
  logic              st_needed;
  logic              st_vfield;
  logic [2:0]        ahead_step;
  logic              ahead_load;
  logic [3:0]        f_code;
  logic [3:0]        ahead_size;
  logic signed [5:0] code;
  logic [4:0]        magnitude;
  logic [7:0]        residual;
  logic [7:0]        res_mask;
  logic [13:0]       delta_mag;
  logic signed [14:0] ahead_delta;
  logic [3:0]        r_size;
  logic signed [14:0] delta;
  logic signed [14:0] prediction;
  logic signed [14:0] raw;
  logic signed [14:0] low;
  logic signed [14:0] high;
  logic signed [14:0] span;
  logic signed [14:0] wrapped;
  logic signed [13:0] pmv_new;

  assign st_r = step[2];
  assign st_s = step[1];
  assign st_t = step[0];

  assign st_needed = m_recon[st_s] && (!st_r || m_field);
  assign st_vfield = (m_field || m_dual) && st_t;

  assign ahead_load = (state == ST_RECON) || mb_ready;
  assign ahead_step = (state == ST_RECON) ? step + 3'd1 : 3'd0;

  always_comb begin
    unique case (ahead_step[1:0])
      2'b00:   f_code = pic.f_code_fwd_h;
      2'b01:   f_code = pic.f_code_fwd_v;
      2'b10:   f_code = pic.f_code_bwd_h;
      default: f_code = pic.f_code_bwd_v;
    endcase
  end

  always_comb begin
    if (state == ST_RECON) begin
      code     = {mb_q.motion_code_msb[ahead_step], mb_q.motion_code[ahead_step]};
      residual = mb_q.motion_residual[ahead_step];
    end else begin
      code     = {mb.motion_code_msb[0], mb.motion_code[0]};
      residual = mb.motion_residual[0];
    end
  end

  assign ahead_size = f_code - 4'd1;
  assign magnitude  = code[5] ? 5'(-code) : 5'(code);
  assign res_mask   = 8'(9'((9'd1 << ahead_size) - 9'd1));
  assign delta_mag  = (14'(magnitude - 5'd1) << ahead_size) + {6'd0, residual & res_mask} + 14'd1;

  always_comb begin
    if (ahead_size == 4'd0 || code == 6'sd0)
      ahead_delta = 15'(code);
    else if (code[5])
      ahead_delta = -$signed({1'b0, delta_mag});
    else
      ahead_delta = $signed({1'b0, delta_mag});
  end

  // The prediction is taken a cycle ahead too. No step reads the vector
  // that the step before it writes, and a reset on acceptance clears it.
  logic              ahead_r;
  logic              ahead_vfield;
  logic signed [13:0] ahead_pmv;
  logic signed [14:0] ahead_prediction;

  assign ahead_r      = ahead_step[2];
  assign ahead_vfield = (m_field || m_dual) && ahead_step[0];
  assign ahead_pmv    = pmv[ahead_r][ahead_step[1]][ahead_step[0]];

  always_comb begin
    if (state != ST_RECON && accept_reset)
      ahead_prediction = 15'sd0;
    else if (state == ST_RECON && ahead_vfield)
      ahead_prediction = 15'(ahead_pmv >>> 1);
    else
      ahead_prediction = 15'(ahead_pmv);
  end

  always_ff @(posedge clk) begin
    if (ahead_load) begin
      delta      <= ahead_delta;
      r_size     <= ahead_size;
      prediction <= ahead_prediction;
    end
  end

  assign raw        = prediction + delta;
  assign low        = -$signed(15'(16'd16 << r_size));
  assign high       = $signed(15'(16'd16 << r_size)) - 15'sd1;
  assign span       = $signed(15'(16'd32 << r_size));

  always_comb begin
    if (raw < low)
      wrapped = raw + span;
    else if (raw > high)
      wrapped = raw - span;
    else
      wrapped = raw;
  end

  assign pmv_new = st_vfield ? 14'(wrapped <<< 1) : 14'(wrapped);

  // --------------------------------------------------------------
  // H.264 frame vectors, quarter-pel
  // --------------------------------------------------------------
  logic [1:0][27:0] coded_mv;
  logic [1:0][27:0] skip_mv;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic signed [13:0] mvx;
      logic signed [13:0] mvy;
      logic [1:0]         selects;
      selects = {mb_q.field_select[2 + s], mb_q.field_select[s]};
      if (m_field) begin
        mvx = $signed(vec[0][s][0]) + $signed(vec[1][s][0]);
        mvy = 14'(($signed(vec[0][s][1]) + $signed(vec[1][s][1]) + 14'(selects[0]) + 14'(selects[1]) - 14'sd1) <<< 1);
      end else if (m_dual) begin
        mvx = 14'($signed(vec[0][s][0]) <<< 1);
        mvy = 14'($signed(vec[0][s][1]) <<< 2);
      end else begin
        mvx = 14'($signed(vec[0][s][0]) <<< 1);
        mvy = 14'($signed(vec[0][s][1]) <<< 1);
      end
      coded_mv[s] = m_recon[s] ? {mvy, mvx} : 28'd0;
      skip_mv[s]  = (is_b && last_lists[s]) ? {14'(pmv[0][s][1] <<< 1), 14'(pmv[0][s][0] <<< 1)} : 28'd0;
    end
  end

  // --------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------
  assign desc_x         = cur_x;
  assign desc_y         = cur_y;
  assign desc_last      = at_last;
  assign desc_skipped   = skip_emit;
  assign desc_intra     = coded_emit && m_intra;
  assign desc_fetch_all = coded_emit
                          || (cur_y == mb.mb_y && cur_x + 7'd1 == mb.mb_x)
                          || (cur_x + 7'd3 == pic.mb_width);
  assign desc_pred      = coded_emit ? (m_intra ? 2'b00 : m_lists) : (is_b ? last_lists : 2'b01);
  assign desc_mv        = coded_emit ? coded_mv : skip_mv;

  // --------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------

  always_comb begin
    accept_intra = mb.intra || (pic.coding_type == PIC_I);
    accept_recon = 2'b00;
    accept_lists = 2'b01;
    if (accept_intra) begin
      accept_recon = {1'b0, pic.concealment_motion_vectors};
    end else begin
      if (is_b) begin
        accept_recon = {mb.motion_bwd, mb.motion_fwd};
        if (mb.motion_fwd || mb.motion_bwd)
          accept_lists = {mb.motion_bwd, mb.motion_fwd};
      end else begin
        accept_recon = {1'b0, mb.motion_fwd};
      end
    end
    accept_reset = mb.slice_first || (accept_intra && !pic.concealment_motion_vectors)
                   || (!accept_intra && is_p && !mb.motion_fwd);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= ST_RUN;
      cur_x      <= 7'd0;
      cur_y      <= 7'd0;
      step       <= 3'd0;
      pmv        <= '0;
      last_lists <= 2'b01;
      m_intra    <= 1'b0;
      m_lists    <= 2'b01;
      m_recon    <= 2'b00;
      m_field    <= 1'b0;
      m_dual     <= 1'b0;
    end else begin
      unique case (state)
        ST_RUN: begin
          if (skip_emit && desc_ready) begin
            if (is_p)
              pmv <= '0;
            if (cur_x == pic.mb_width - 7'd1) begin
              cur_x <= 7'd0;
              cur_y <= cur_y + 7'd1;
            end else begin
              cur_x <= cur_x + 7'd1;
            end
          end else if (mb_ready) begin
            state   <= ST_RECON;
            step    <= 3'd0;
            m_intra <= accept_intra;
            m_lists <= accept_lists;
            m_recon <= accept_recon;
            m_field <= !accept_intra && !pic.frame_pred_frame_dct && (mb.motion_type == 2'd1);
            m_dual  <= !accept_intra && !pic.frame_pred_frame_dct && (mb.motion_type == 2'd3);
            if (accept_reset)
              pmv <= '0;
            if (is_b && !accept_intra && (mb.motion_fwd || mb.motion_bwd))
              last_lists <= {mb.motion_bwd, mb.motion_fwd};
          end
        end
        ST_RECON: begin
          if (st_needed) begin
            pmv[st_r][st_s][st_t] <= pmv_new;
            if (!m_field)
              pmv[1][st_s][st_t] <= pmv_new;
          end
          step <= step + 3'd1;
          if (step == 3'd7)
            state <= ST_EMIT;
        end
        ST_EMIT: begin
          if (desc_ready) begin
            if (at_last) begin
              state <= ST_WAIT;
              cur_x <= 7'd0;
              cur_y <= 7'd0;
            end else begin
              state <= ST_RUN;
              if (cur_x == pic.mb_width - 7'd1) begin
                cur_x <= 7'd0;
                cur_y <= cur_y + 7'd1;
              end else begin
                cur_x <= cur_x + 7'd1;
              end
            end
          end
        end
        default: begin
          if (restart) begin
            state      <= ST_RUN;
            pmv        <= '0;
            last_lists <= 2'b01;
          end
        end
      endcase
    end
  end

  // Macroblock and decoded vectors, no reset
  always_ff @(posedge clk) begin
    if (mb_ready)
      mb_q <= mb;
    if (state == ST_RECON && st_needed)
      vec[st_r][st_s][st_t] <= 14'(wrapped);
  end

endmodule
