// ==============================================================
// xcd_remap.sv   Vector reconstruction, median prediction and skips
// ==============================================================

module xcd_remap
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  pic_t        pic,
  input  logic        mb_valid,
  output logic        mb_ready,
  input  mb_t         mb,
  output logic        am_en,
  output logic        am_we,
  output logic [7:0]  am_addr,
  output logic [63:0] am_wdata,
  input  logic        am_gnt,
  input  logic [63:0] am_rdata,
  output logic [7:0]  am_intra_fetched,
  output logic        mbh_valid,
  input  logic        mbh_ready,
  output mbh_t        mbh
);

  localparam int DQ_DEPTH = 8;
  localparam int CF_DEPTH = 6;

  // Column states kept in flip-flops, one a column
  localparam logic [2:0] COL_INTRA = 3'b000;
  localparam logic [2:0] COL_PSKIP = 3'b001;

  logic [6:0] width;
  logic       is_p;
  logic       restart;
  logic       fetch_idle;

  assign width = pic.mb_width;
  assign is_p  = (pic.coding_type == PIC_P);

  // --------------------------------------------------------------
  // Vector reconstruction and skip runs
  // --------------------------------------------------------------
  logic             v_valid;
  logic             v_ready;
  logic [6:0]       v_x;
  logic [6:0]       v_y;
  logic             v_last;
  logic             v_skipped;
  logic             v_intra;
  logic             v_fetch_all;
  logic [1:0]       v_pred;
  logic [1:0][27:0] v_mv;

  xcd_remap_vectors u_vectors (
    .clk(clk), .rst_n(rst_n), .pic(pic), .restart(restart), .fetch_idle(fetch_idle),
    .mb_valid(mb_valid), .mb_ready(mb_ready), .mb(mb),
    .desc_valid(v_valid), .desc_ready(v_ready),
    .desc_x(v_x), .desc_y(v_y), .desc_last(v_last), .desc_skipped(v_skipped),
    .desc_intra(v_intra), .desc_fetch_all(v_fetch_all), .desc_pred(v_pred), .desc_mv(v_mv));

  // --------------------------------------------------------------
  // Descriptor queue, read by the fetch and by prediction
  // --------------------------------------------------------------
  logic [DQ_DEPTH-1:0][6:0]       dq_x;
  logic [DQ_DEPTH-1:0][6:0]       dq_y;
  logic [DQ_DEPTH-1:0][13:0]      dq_above;   // row above and column of C
  logic [DQ_DEPTH-1:0]            dq_last;
  logic [DQ_DEPTH-1:0]            dq_skipped;
  logic [DQ_DEPTH-1:0]            dq_intra;
  logic [DQ_DEPTH-1:0]            dq_fetch_all;
  logic [DQ_DEPTH-1:0][1:0]       dq_pred;
  logic [DQ_DEPTH-1:0][1:0][27:0] dq_mv;
  logic [3:0]                     dq_wr;
  logic [3:0]                     dq_fp;
  logic [3:0]                     dq_rd;
  logic                           dq_pop;

  assign v_ready = (dq_wr - dq_rd) != 4'(DQ_DEPTH);

  // The free entry at dq_wr is written whenever there is one, valid or
  // not, so that the late skip decision drives no write enables. Readers
  // look only at entries between dq_rd and dq_wr.
  always_ff @(posedge clk) begin
    if (v_ready) begin
      dq_x[dq_wr[2:0]]         <= v_x;
      dq_y[dq_wr[2:0]]         <= v_y;
      dq_above[dq_wr[2:0]]     <= {v_y - 7'd1, v_x + 7'd1};
      dq_last[dq_wr[2:0]]      <= v_last;
      dq_skipped[dq_wr[2:0]]   <= v_skipped;
      dq_intra[dq_wr[2:0]]     <= v_intra;
      dq_fetch_all[dq_wr[2:0]] <= v_fetch_all;
      dq_pred[dq_wr[2:0]]      <= v_pred;
      dq_mv[dq_wr[2:0]]        <= v_mv;
    end
  end

  // --------------------------------------------------------------
  // Column states and write tracking
  // --------------------------------------------------------------
  logic [127:0][2:0] col_state;
  logic [13:0]       entered_pos;
  logic              entered_any;
  logic              pend_v;
  logic [13:0]       pend_pos;
  logic              push_v;
  logic              push_free;
  logic [13:0]       push_pos;
  logic              outstanding;
  logic [13:0]       oldest;

  assign outstanding = pend_v || push_v;
  assign oldest      = push_v ? push_pos : pend_pos;

  // --------------------------------------------------------------
  // Above-row fetch
  // --------------------------------------------------------------
  logic       f_phase;
  logic [1:0] f_issued;
  logic       f_avail;
  logic [6:0] f_x;
  logic [6:0] f_y;
  logic [13:0] f_above;
  logic       two_jobs;
  logic       job_first;
  logic [6:0] job_col;
  logic       job_has_col;
  logic [1:0] job_need;
  logic [2:0] job_state;
  logic [1:0] job_words;
  logic [1:0] job_todo;
  logic       job_list;
  logic       job_read;
  logic       job_end;
  logic       job_desc;
  logic [13:0] required;
  logic       order_ok;
  logic       credit_ok;
  logic       place;

  // Request register and the two cycles of read latency
  logic       rq_v;
  logic       rq_read;
  logic       rq_list;
  logic [7:0] rq_addr;
  logic       rq_end;
  logic       rq_desc;
  logic       rq_col;
  logic       rq_intra;
  logic [2:0] rq_state;
  logic       rq_adv;
  logic       rq_free;

  logic [1:0]      pp_v;
  logic [1:0]      pp_read;
  logic [1:0]      pp_list;
  logic [1:0]      pp_end;
  logic [1:0]      pp_desc;
  logic [1:0]      pp_col;
  logic [1:0][2:0] pp_state;
  logic [2:0]      jobs_flying;

  logic [3:0] cf_count;

  assign f_avail   = (dq_fp != dq_wr);
  assign f_x       = dq_x[dq_fp[2:0]];
  assign f_y       = dq_y[dq_fp[2:0]];
  assign f_above   = dq_above[dq_fp[2:0]];
  assign two_jobs  = (f_y != 7'd0) && (f_x == 7'd0);
  assign job_first = two_jobs && !f_phase;
  assign job_col   = job_first ? 7'd0 : f_above[6:0];
  assign job_desc  = !job_first;

  always_comb begin
    if (f_y == 7'd0)
      job_has_col = 1'b0;
    else if (job_first)
      job_has_col = 1'b1;
    else
      job_has_col = f_above[6:0] < width;
  end

  assign job_need  = (job_first || dq_fetch_all[dq_fp[2:0]]) ? 2'b11 : dq_pred[dq_fp[2:0]];
  assign job_state = col_state[job_col];
  assign job_words = job_has_col ? (job_state[2:1] & job_need) : 2'b00;
  assign job_todo  = job_words & ~f_issued;
  assign job_list  = !job_todo[0];
  assign job_read  = (job_todo != 2'b00);
  assign job_end   = (job_todo != 2'b11);

  // A column of the row above is read only after the macroblock that last
  // wrote it has left the write path, because that write may still be pending.
  assign required = {f_above[13:7], job_col};

  always_comb begin
    if (!job_has_col)
      order_ok = 1'b1;
    else if (!entered_any)
      order_ok = 1'b0;
    else if (outstanding)
      order_ok = required < oldest;
    else
      order_ok = required <= entered_pos;
  end

  assign jobs_flying = {2'd0, rq_v && rq_end} + {2'd0, pp_v[0] && pp_end[0]} + {2'd0, pp_v[1] && pp_end[1]};
  assign credit_ok   = (cf_count + {1'b0, jobs_flying}) < 4'(CF_DEPTH);

  // A coded macroblock is taken only once every earlier macroblock has read
  // the row above. The edge writes of an intra macroblock wait in the store
  // until its own last fetch request has left (am_intra_fetched).
  assign fetch_idle = (dq_fp == dq_wr) && !rq_v;

  assign rq_adv  = rq_v && (!rq_read || am_gnt);
  assign rq_free = !rq_v || rq_adv;
  assign place   = f_avail && order_ok && credit_ok && rq_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_wr    <= 4'd0;
      dq_fp    <= 4'd0;
      dq_rd    <= 4'd0;
      f_phase  <= 1'b0;
      f_issued <= 2'b00;
      rq_v     <= 1'b0;
      pp_v     <= 2'b00;
      am_intra_fetched <= 8'd0;
    end else begin
      if (v_valid && v_ready)
        dq_wr <= dq_wr + 4'd1;
      if (dq_pop)
        dq_rd <= dq_rd + 4'd1;
      if (place) begin
        if (job_end) begin
          f_issued <= 2'b00;
          f_phase  <= job_first;
          if (job_desc)
            dq_fp <= dq_fp + 4'd1;
        end else begin
          f_issued[job_list] <= 1'b1;
        end
      end
      if (place)
        rq_v <= 1'b1;
      else if (rq_adv)
        rq_v <= 1'b0;
      pp_v <= {pp_v[0], rq_adv};
      if (rq_adv && rq_end && rq_desc && rq_intra)
        am_intra_fetched <= am_intra_fetched + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (place) begin
      rq_read  <= job_read;
      rq_list  <= job_list;
      rq_addr  <= {job_col, job_list};
      rq_end   <= job_end;
      rq_desc  <= job_desc;
      rq_col   <= job_has_col;
      rq_intra <= dq_intra[dq_fp[2:0]];
      rq_state <= job_state;
    end
    pp_read  <= {pp_read[0], rq_read};
    pp_list  <= {pp_list[0], rq_list};
    pp_end   <= {pp_end[0], rq_end};
    pp_desc  <= {pp_desc[0], rq_desc};
    pp_col   <= {pp_col[0], rq_col};
    pp_state <= {pp_state[0], rq_state};
  end

  // --------------------------------------------------------------
  // Column FIFO
  // --------------------------------------------------------------
  logic [39:0] asm0;
  logic [39:0] asm1;
  logic [39:0] word0;
  logic [39:0] word1;
  logic        cf_push;
  logic        cf_pop;
  logic [2:0]  cf_wr;
  logic [2:0]  cf_rd;

  logic [CF_DEPTH-1:0]        cf_desc;
  logic [CF_DEPTH-1:0]        cf_col;
  logic [CF_DEPTH-1:0][2:0]   cf_state;
  logic [CF_DEPTH-1:0][39:0]  cf_w0;
  logic [CF_DEPTH-1:0][39:0]  cf_w1;

  assign word0   = (pp_read[1] && !pp_list[1]) ? am_rdata[39:0] : asm0;
  assign word1   = (pp_read[1] && pp_list[1]) ? am_rdata[39:0] : asm1;
  assign cf_push = pp_v[1] && pp_end[1];

  always_ff @(posedge clk) begin
    if (pp_v[1] && pp_read[1] && !pp_list[1])
      asm0 <= am_rdata[39:0];
    if (pp_v[1] && pp_read[1] && pp_list[1])
      asm1 <= am_rdata[39:0];
    if (cf_push) begin
      cf_desc[cf_wr]  <= pp_desc[1];
      cf_col[cf_wr]   <= pp_col[1];
      cf_state[cf_wr] <= pp_state[1];
      cf_w0[cf_wr]    <= word0;
      cf_w1[cf_wr]    <= word1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cf_wr    <= 3'd0;
      cf_rd    <= 3'd0;
      cf_count <= 4'd0;
    end else begin
      if (cf_push)
        cf_wr <= (cf_wr == 3'(CF_DEPTH - 1)) ? 3'd0 : cf_wr + 3'd1;
      if (cf_pop)
        cf_rd <= (cf_rd == 3'(CF_DEPTH - 1)) ? 3'd0 : cf_rd + 3'd1;
      cf_count <= cf_count + {3'd0, cf_push} - {3'd0, cf_pop};
    end
  end

  // --------------------------------------------------------------
  // Prediction pipeline: window and R1
  // --------------------------------------------------------------
  logic       advance;
  logic       r1_v;
  logic       r1b_v;
  logic       r2_v;

  // Window over the row above: B and C of the macroblock in R1. D is
  // needed only in place of C, so it is picked when R1 loads.
  logic [2:0]  win_state_b;
  logic [2:0]  win_state_c;
  logic [1:0][39:0] win_b;
  logic [1:0][39:0] win_c;

  // Sign and zero flags of the list 0 vectors, {y < 0, y == 0, x < 0, x == 0}
  logic [3:0] win_flag_b;
  logic [3:0] win_flag_c;

  // Column C of the loaded macroblock, or D where C is unavailable
  logic [2:0]       pick_state_c;
  logic [1:0][27:0] pick_c;
  logic [3:0]       pick_flag_c;

  logic [6:0]       r1_x;
  logic [6:0]       r1_y;
  logic             r1_last;
  logic             r1_skipped;
  logic             r1_intra;
  logic [1:0]       r1_pred;
  logic [1:0][27:0] r1_mv;

  // Neighbour availability, found when R1 loads
  logic             r1_avail_a;
  logic             r1_avail_b;
  logic             r1_avail_cd;

  // Left neighbour as seen by R1
  logic [1:0]       left_pred;
  logic [1:0][27:0] left_mv;
  logic [3:0]       left_flag;

  function automatic logic [3:0] mv_flags(logic [27:0] mv);
    return {mv[27], mv[27:14] == 14'd0, mv[13], mv[13:0] == 14'd0};
  endfunction

  logic [2:0]       next_state_c;
  logic [1:0][39:0] next_c;
  logic [3:0]       next_flag_c;
  logic [6:0]       next_x;
  logic [6:0]       next_y;
  logic             next_avail_a;
  logic             next_avail_b;
  logic             next_avail_c;

  assign next_state_c = cf_col[cf_rd] ? cf_state[cf_rd] : COL_INTRA;
  assign next_c       = {cf_w1[cf_rd], cf_w0[cf_rd]};
  assign next_flag_c  = mv_flags(cf_w0[cf_rd][27:0]);
  assign next_x       = dq_x[dq_rd[2:0]];
  assign next_y       = dq_y[dq_rd[2:0]];
  assign next_avail_a = (next_x != 7'd0);
  assign next_avail_b = (next_y != 7'd0);
  assign next_avail_c = next_avail_b && (next_x + 7'd1 < width);

  assign advance = (!r2_v || mbh_ready) && (!(r1b_v && pend_v) || push_free);
  assign cf_pop  = advance && (cf_count != 4'd0);
  assign dq_pop  = cf_pop && cf_desc[cf_rd];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      r1_v <= 1'b0;
    else if (advance)
      r1_v <= dq_pop;
  end

  always_ff @(posedge clk) begin
    if (cf_pop) begin
      win_state_b <= win_state_c;
      win_state_c <= next_state_c;
      win_b       <= win_c;
      win_c       <= next_c;
      win_flag_b  <= win_flag_c;
      win_flag_c  <= next_flag_c;
    end
    if (dq_pop) begin
      pick_state_c <= next_avail_c ? next_state_c : win_state_b;
      pick_c[0]    <= next_avail_c ? next_c[0][27:0] : win_b[0][27:0];
      pick_c[1]    <= next_avail_c ? next_c[1][27:0] : win_b[1][27:0];
      pick_flag_c  <= next_avail_c ? next_flag_c : win_flag_b;
      r1_avail_a   <= next_avail_a;
      r1_avail_b   <= next_avail_b;
      r1_avail_cd  <= next_avail_c || (next_avail_b && next_avail_a);
      r1_x       <= next_x;
      r1_y       <= next_y;
      r1_last    <= dq_last[dq_rd[2:0]];
      r1_skipped <= dq_skipped[dq_rd[2:0]];
      r1_intra   <= dq_intra[dq_rd[2:0]];
      r1_pred    <= dq_pred[dq_rd[2:0]];
      r1_mv      <= dq_mv[dq_rd[2:0]];
    end
    if (advance && r1_v) begin
      left_pred <= r1_pred;
      left_mv   <= r1_mv;
      left_flag <= mv_flags(r1_mv[0]);
    end
  end

  // --------------------------------------------------------------
  // Median prediction and the P skip test
  // --------------------------------------------------------------
  logic avail_a;
  logic avail_b;
  logic avail_cd;

  assign avail_a  = r1_avail_a;
  assign avail_b  = r1_avail_b;
  assign avail_cd = r1_avail_cd;

  // The three compares run side by side, then one select
  function automatic logic signed [13:0] median3(logic signed [13:0] a, logic signed [13:0] b,
                                                 logic signed [13:0] c);
    logic a_below_b;
    logic a_below_c;
    logic b_below_c;
    a_below_b = a < b;
    a_below_c = a < c;
    b_below_c = b < c;
    if (a_below_b != a_below_c)
      return a;
    else if (a_below_b == b_below_c)
      return b;
    else
      return c;
  endfunction

  // The median of three components is zero when at most one of them is
  // below zero and at most one above, so the skip test needs no compare.
  function automatic logic median_zero(logic [2:0] zero, logic [2:0] neg);
    logic [2:0] pos;
    pos = ~zero & ~neg;
    return (neg & (neg - 3'd1)) == 3'd0 && (pos & (pos - 3'd1)) == 3'd0;
  endfunction

  // Reference index 0 and vector of a neighbour column for one list
  function automatic logic col_ref(logic [2:0] state, logic lst);
    if (state == COL_PSKIP)
      return !lst;
    else
      return state[1 + lst];
  endfunction

  logic [1:0]       ref_a;
  logic [1:0]       ref_b;
  logic [1:0]       ref_c;
  logic [1:0][27:0] mv_a;
  logic [1:0][27:0] mv_b;
  logic [1:0][27:0] mv_c;
  logic [1:0][27:0] mvp;
  logic             forced_zero;
  logic             pskip;
  logic [1:0][11:0] abs_b;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [2:0] pick;
      logic [1:0] sel_ref;
      logic [1:0][27:0] sel_mv;

      ref_a[l] = avail_a && left_pred[l];
      mv_a[l]  = ref_a[l] ? left_mv[l] : 28'd0;
      ref_b[l] = avail_b && col_ref(win_state_b, 1'(l));
      mv_b[l]  = (ref_b[l] && win_state_b != COL_PSKIP) ? win_b[l][27:0] : 28'd0;
      ref_c[l] = avail_cd && col_ref(pick_state_c, 1'(l));
      mv_c[l]  = (ref_c[l] && pick_state_c != COL_PSKIP) ? pick_c[l] : 28'd0;

      sel_ref = {ref_c[l], ref_b[l]};
      sel_mv  = {mv_c[l], mv_b[l]};
      if (!avail_b && !avail_cd && avail_a) begin
        sel_ref = {ref_a[l], ref_a[l]};
        sel_mv  = {mv_a[l], mv_a[l]};
      end

      pick = {sel_ref[1], sel_ref[0], ref_a[l]};
      unique case (pick)
        3'b001:  mvp[l] = mv_a[l];
        3'b010:  mvp[l] = sel_mv[0];
        3'b100:  mvp[l] = sel_mv[1];
        default: begin
          mvp[l][13:0]  = median3(mv_a[l][13:0], sel_mv[0][13:0], sel_mv[1][13:0]);
          mvp[l][27:14] = median3(mv_a[l][27:14], sel_mv[0][27:14], sel_mv[1][27:14]);
        end
      endcase

      abs_b[l] = (avail_b && win_state_b[1 + l]) ? win_b[l][39:28] : 12'd0;
    end
  end

  // Skip test from the flags alone, the same selection as mvp of list 0
  logic [3:0] flag_a;
  logic [3:0] flag_b;
  logic [3:0] flag_c;
  logic [1:0] sel_ref0;
  logic [3:0] sel_flag0;
  logic [3:0] sel_flag1;
  logic       zero_a;
  logic       zero_b;
  logic       mvp_zero;

  always_comb begin
    flag_a = 4'b0101;
    if (ref_a[0])
      flag_a = left_flag;
    flag_b = 4'b0101;
    if (ref_b[0] && win_state_b != COL_PSKIP)
      flag_b = win_flag_b;
    flag_c = 4'b0101;
    if (ref_c[0] && pick_state_c != COL_PSKIP)
      flag_c = pick_flag_c;

    sel_ref0  = {ref_c[0], ref_b[0]};
    sel_flag0 = flag_b;
    sel_flag1 = flag_c;
    if (!avail_b && !avail_cd && avail_a) begin
      sel_ref0  = {ref_a[0], ref_a[0]};
      sel_flag0 = flag_a;
      sel_flag1 = flag_a;
    end

    unique case ({sel_ref0, ref_a[0]})
      3'b001:  mvp_zero = flag_a[2] && flag_a[0];
      3'b010:  mvp_zero = sel_flag0[2] && sel_flag0[0];
      3'b100:  mvp_zero = sel_flag1[2] && sel_flag1[0];
      default: mvp_zero = median_zero({sel_flag1[0], sel_flag0[0], flag_a[0]}, {sel_flag1[1], sel_flag0[1], flag_a[1]})
                          && median_zero({sel_flag1[2], sel_flag0[2], flag_a[2]}, {sel_flag1[3], sel_flag0[3], flag_a[3]});
    endcase
  end

  assign zero_a      = flag_a[2] && flag_a[0];
  assign zero_b      = flag_b[2] && flag_b[0];
  assign forced_zero = !avail_a || !avail_b || (ref_a[0] && zero_a) || (ref_b[0] && zero_b);
  assign pskip       = r1_skipped && is_p && (forced_zero || mvp_zero);

  // --------------------------------------------------------------
  // R1b: vector differences and their context increments
  // --------------------------------------------------------------
  logic [6:0]       r1b_x;
  logic [6:0]       r1b_y;
  logic             r1b_avail_a;
  logic             r1b_last;
  logic             r1b_skipped;
  logic             r1b_intra;
  logic             r1b_pskip;
  logic [1:0]       r1b_pred;
  logic [1:0][27:0] r1b_mv;
  logic [1:0][27:0] r1b_mvp;
  logic [1:0][11:0] r1b_abs_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1b_v <= 1'b0;
      r2_v  <= 1'b0;
    end else if (advance) begin
      r1b_v <= r1_v;
      r2_v  <= r1b_v;
    end else if (mbh_ready) begin
      r2_v <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && r1_v) begin
      r1b_x       <= r1_x;
      r1b_y       <= r1_y;
      r1b_avail_a <= r1_avail_a;
      r1b_last    <= r1_last;
      r1b_skipped <= r1_skipped;
      r1b_intra   <= r1_intra;
      r1b_pskip   <= pskip;
      r1b_pred    <= r1_pred;
      r1b_mv      <= r1_mv;
      r1b_mvp     <= mvp;
      r1b_abs_b   <= abs_b;
    end
  end

  logic [1:0]            used;
  logic [1:0][1:0][13:0] mvd;
  logic [1:0][11:0]      abs_m;
  logic [1:0][11:0]      left_abs;
  logic [1:0][1:0][1:0]  inc;
  logic                  writes;
  logic [2:0]            new_state;
  logic [2:0]            mb_type;

  always_comb begin
    used = (r1b_intra || r1b_pskip) ? 2'b00 : r1b_pred;
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        logic [13:0] diff;
        logic [5:0]  magnitude;
        logic [6:0]  total;
        logic [5:0]  left_part;
        diff = r1b_mv[l][14 * c +: 14] - r1b_mvp[l][14 * c +: 14];
        mvd[l][c] = used[l] ? diff : 14'd0;

        // Only six bits of the magnitude survive the clip at 33
        magnitude = mvd[l][c][13] ? 6'(-mvd[l][c][5:0]) : mvd[l][c][5:0];
        if (mvd[l][c][13] ? ($signed(mvd[l][c]) < -14'sd33) : (mvd[l][c] > 14'd33))
          abs_m[l][6 * c +: 6] = 6'd33;
        else
          abs_m[l][6 * c +: 6] = magnitude;
        left_part = r1b_avail_a ? left_abs[l][6 * c +: 6] : 6'd0;
        total = {1'b0, left_part} + {1'b0, r1b_abs_b[l][6 * c +: 6]};
        if (!used[l] || total < 7'd3)
          inc[l][c] = 2'd0;
        else if (total > 7'd32)
          inc[l][c] = 2'd2;
        else
          inc[l][c] = 2'd1;
      end
    end
  end

  always_comb begin
    if (r1b_intra)
      mb_type = MBT_I_NXN;
    else if (is_p)
      mb_type = r1b_pskip ? MBT_P_SKIP : MBT_P_L0;
    else if (r1b_pred == 2'b11)
      mb_type = MBT_B_BI;
    else if (r1b_pred == 2'b10)
      mb_type = MBT_B_L1;
    else
      mb_type = MBT_B_L0;
  end

  assign writes = !r1b_intra && !r1b_pskip;

  always_comb begin
    if (r1b_intra)
      new_state = COL_INTRA;
    else if (r1b_pskip)
      new_state = COL_PSKIP;
    else
      new_state = {r1b_pred, 1'b0};
  end

  // --------------------------------------------------------------
  // R2: macroblock header out
  // --------------------------------------------------------------
  logic load2;

  assign load2     = advance && r1b_v;
  assign mbh_valid = r2_v;

  always_ff @(posedge clk) begin
    if (load2) begin
      mbh.mb_x         <= r1b_x;
      mbh.mb_y         <= r1b_y;
      mbh.mb_type      <= mb_type;
      mbh.residual     <= !r1b_skipped;
      mbh.mvd_l0_x     <= mvd[0][0];
      mbh.mvd_l0_y     <= mvd[0][1];
      mbh.mvd_l1_x     <= mvd[1][0];
      mbh.mvd_l1_y     <= mvd[1][1];
      mbh.mvd_inc_l0_x <= inc[0][0];
      mbh.mvd_inc_l0_y <= inc[0][1];
      mbh.mvd_inc_l1_x <= inc[1][0];
      mbh.mvd_inc_l1_y <= inc[1][1];
      mbh.pic_last     <= r1b_last;
      left_abs         <= {used[1] ? abs_m[1] : 12'd0, used[0] ? abs_m[0] : 12'd0};
    end
  end

  assign restart = mbh_valid && mbh_ready && mbh.pic_last;

  // --------------------------------------------------------------
  // Above-row writes
  // --------------------------------------------------------------
  // Every write waits in the store until the intra predictor has finished
  // all intra macroblocks before it, and also its right neighbour when that
  // one is intra and the column still holds pixels it reads. The pending
  // write learns its right neighbour one macroblock later.
  logic [7:0]       intra_count;
  logic [1:0]       pend_lists;
  logic [1:0][39:0] pend_words;
  logic             pend_fin;
  logic             pend_pix;
  logic [7:0]       pend_left_ord;
  logic [1:0]       push_lists;
  logic [1:0][39:0] push_words;
  logic [7:0]       push_ord;
  logic             right_of_pend;
  logic             push_gnt;
  logic             move;
  logic             push_list;
  logic             push_done;

  assign right_of_pend = load2 && pend_v && !pend_fin;
  assign push_list     = !push_lists[0];
  assign push_gnt      = push_v && !(rq_v && rq_read) && am_gnt;
  assign push_done     = push_gnt && (push_lists != 2'b11);
  assign push_free     = !push_v || push_done;
  assign move          = pend_v && push_free && (pend_fin || right_of_pend);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_state   <= '0;
      entered_pos <= 14'd0;
      entered_any <= 1'b0;
      intra_count <= 8'd0;
      pend_v      <= 1'b0;
      pend_fin    <= 1'b0;
      push_v      <= 1'b0;
      push_lists  <= 2'b00;
    end else begin
      if (restart)
        entered_any <= 1'b0;
      if (load2) begin
        col_state[r1b_x] <= new_state;
        entered_pos      <= {r1b_y, r1b_x};
        entered_any      <= 1'b1;
        if (r1b_intra)
          intra_count <= intra_count + 8'd1;
      end

      // Pending write of the previous macroblock
      if (move)
        pend_v <= 1'b0;
      if (load2 && writes) begin
        pend_v   <= 1'b1;
        pend_fin <= (r1b_x == width - 7'd1);
      end else if (right_of_pend) begin
        pend_fin <= 1'b1;
      end

      // Pushes into the store, one word a grant
      if (push_gnt) begin
        push_lists[push_list] <= 1'b0;
        if (push_done)
          push_v <= 1'b0;
      end
      if (move) begin
        push_v     <= 1'b1;
        push_lists <= pend_lists;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load2 && writes) begin
      pend_pos        <= {r1b_y, r1b_x};
      pend_lists      <= r1b_pred;
      pend_words[0]   <= {abs_m[0], r1b_mv[0]};
      pend_words[1]   <= {abs_m[1], r1b_mv[1]};
      pend_pix        <= (r1b_y != 7'd0) && (col_state[r1b_x] == COL_INTRA);
      pend_left_ord   <= intra_count;
    end
    if (move) begin
      push_pos   <= pend_pos;
      push_words <= pend_words;
      if (right_of_pend && pend_pix && r1b_intra)
        push_ord <= intra_count + 8'd1;
      else
        push_ord <= pend_left_ord;
    end
  end

  // --------------------------------------------------------------
  // Store port: fetch reads first, then pushes
  // --------------------------------------------------------------
  // Reads keep a skip run going. A waiting push holds back only the next
  // macroblock that must write, and the fetch stops when the column FIFO
  // is full, so the push always gets a cycle.
  always_comb begin
    if (rq_v && rq_read) begin
      am_en    = 1'b1;
      am_we    = 1'b0;
      am_addr  = rq_addr;
      am_wdata = 64'd0;
    end else begin
      am_en    = push_v;
      am_we    = 1'b1;
      am_addr  = {push_pos[6:0], push_list};
      am_wdata = {1'b1, push_ord, 15'd0, push_words[push_list]};
    end
  end

endmodule
