--- a/rtl/xcd_headers.sv
+++ b/rtl/xcd_headers.sv
@@ -154,14 +154,14 @@
   // --------------------------------------------------------------
   // Per-channel state
   // --------------------------------------------------------------
-  logic [6:0] ch_mb_width  [3];
-  logic [6:0] ch_mb_height [3];
-  logic       ch_seq_valid [3];
-  logic [1:0] ch_anchors   [3];
-  logic       ch_idr       [3];
-  logic       ch_closed    [3];
-  logic [7:0] ch_frame_num [3];
-  logic       ch_seq_start [3];
+  logic [6:0] ch_mb_width  [2:0];
+  logic [6:0] ch_mb_height [2:0];
+  logic       ch_seq_valid [2:0];
+  logic [1:0] ch_anchors   [2:0];
+  logic       ch_idr       [2:0];
+  logic       ch_closed    [2:0];
+  logic [7:0] ch_frame_num [2:0];
+  logic       ch_seq_start [2:0];
   logic [1:0] ch;
 
   assign ch = (au_chan == 2'd3) ? 2'd0 : au_chan;
@@ -184,7 +184,7 @@
   logic [7:0]  qhold;
   logic [9:0]  temporal_reference;
   logic [2:0]  coding_type;
-  logic [3:0]  f_code [4];
+  logic [3:0]  f_code [3:0];
   logic [1:0]  dc_precision;
   logic [1:0]  structure;
   logic        fpfd;
--- a/rtl/xcd_intra_pred.sv
+++ b/rtl/xcd_intra_pred.sv
@@ -23,6 +23,7 @@
   input  logic [1:0]               lv_phase,
   input  logic signed [15:0]       lv_level [3],
   input  logic signed [17:0]       lv_raw,
+  input  logic [16:0]              lv_room,
   input  logic [2:0]               pre_block,
   input  logic [2:0]               pre_row,
   input  logic [1:0]               pre_phase,
@@ -47,6 +48,11 @@
   input  logic                     dcq_grant,
   input  logic                     dcq_ret,
   input  logic signed [15:0]       dcq_level,
+  input  logic [16:0]              dcq_room,
+  output logic [16:0]              dc_room,
+  output logic [5:0]               dcq_cost_factor,
+  output logic [3:0]               dcq_cost_shift,
+  output logic [1:0]               dcq_cost_bias,
 
   // DC levels
   output logic                     dc_valid,
@@ -211,7 +217,7 @@
     for (int l = 0; l < 3; l++) begin
       dq[l] <= dq_skip[l] ? 16'sd0 : dequant(18'(lv_level[l]), dq_factor[l], dq_shift, dq_bias);
     end
-    if (dq_valid && dq_phase != 2'd2) begin
+    if (dq_valid && dq_phase < 2'd2) begin
       for (int l = 0; l < 3; l++) begin
         dq_hold[3 * dq_phase + l] <= dq[l];
       end
@@ -518,6 +524,7 @@
   logic [2:0]              bld_block;
 
   logic signed [17:0]      rec_dc [4];
+  logic [16:0]             rec_room;
   logic                    rec_intra;
   logic [2:0]              rec_block;
   logic                    rec_take;
@@ -535,9 +542,9 @@
     end
   end
 
-  // An intra record is loaded after its last row pass, and the chain waits
-  // for the edges before it rebuilds pixels.
-  assign rec_load = bld_intra ? last_row_done : (lv_valid && lv_phase == 2'd2 && lv_row == 3'd7);
+  // A record is loaded with the block's last levels, and an intra chain
+  // waits for the edges before it rebuilds pixels.
+  assign rec_load = lv_valid && lv_phase == 2'd2 && lv_row == 3'd7;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -552,6 +559,7 @@
   always_ff @(posedge clk) begin
     if (rec_load) begin
       rec_dc    <= bld_dc;
+      rec_room  <= lv_room;
       rec_block <= bld_block;
       rec_intra <= bld_intra;
     end
@@ -580,6 +588,7 @@
   logic [14:0]       m_mf8, m_mf4;
   logic [2:0]        c_block;
   logic signed [18:0]      c_dc [4];
+  logic [16:0]             c_room;
   logic                    c_cr;
 
   // Neighbours
@@ -704,6 +713,7 @@
   logic signed [20:0] chroma_dc [4];
 
   assign comp_base = c_cr ? 2'd2 : 2'd1;
+  assign dc_room   = c_room;
 
   // The residual DCs replace the chroma DCs before the forward Hadamard
   // transform, and the levels of the component feed the inverse one.
@@ -750,6 +760,9 @@
       dcq_factor <= (state == C_CQUANT) ? m_mf4 : m_mf8;
       dcq_round  <= 23'(dcq_offset) << dcq_q6;
       dcq_shift  <= 4'd1 + dcq_q6;
+      dcq_cost_factor <= (state == C_CQUANT) ? 6'(m_v) : m_na;
+      dcq_cost_shift  <= (state == C_CQUANT) ? m_qc6 + 4'd1 : m_q6;
+      dcq_cost_bias   <= (state == C_CQUANT) ? 2'd0 : round_bias(1'b1, m_q6);
     end
   end
 
@@ -982,6 +995,7 @@
       dcq_sent      <= 1'b0;
       rec_step      <= '0;
       line_right    <= 1'b0;
+      c_room        <= '0;
     end else begin
       ret_valid1 <= ret_valid0;
       ret_kind1  <= ret_kind0;
@@ -1019,6 +1033,7 @@
             for (int q = 0; q < 4; q++) begin
               c_dc[q] <= 19'(rec_dc[q]);
             end
+            c_room  <= rec_room + 17'd16384;
             c_cr    <= rec_block == 3'd5;
             c_block <= rec_block;
             if (rec_block == 3'd0) begin
@@ -1197,6 +1212,7 @@
           end
           if (dcq_ret) begin
             dc_level[{comp_base, dcq_out_count}] <= dcq_level;
+            c_room        <= dcq_room;
             dcq_out_count <= dcq_out_count + 2'd1;
             if (dcq_out_count == 2'd3) begin
               state <= m_intra ? C_CINV : C_NEXT;
--- a/rtl/xcd_mb_parser.sv
+++ b/rtl/xcd_mb_parser.sv
@@ -324,13 +324,13 @@
   logic [4:0]       qscale;
   logic [5:0]       cbp;
   logic [3:0]       field_select;
-  logic [5:0]       motion_code [8];
-  logic [7:0]       motion_residual [8];
+  logic [5:0]       motion_code [7:0];
+  logic [7:0]       motion_residual [7:0];
   logic             mv_s;
   logic             mv_r;
   logic             mv_t;
   logic [6:0]       mb_y;
-  logic [10:0]      pred [3];
+  logic [2:0][10:0] pred;
   logic [5:0]       pending;
   logic [2:0]       blk;
   logic             blk_last;
@@ -946,7 +946,9 @@
             if ((dc_value < 13'sd0) | (dc_value > $signed({2'b00, dc_max}))) begin
               state <= S_ERROR;
             end else begin
-              pred[dc_cc] <= dc_value[10:0];
+              if (dc_cc != 2'd3) begin
+                pred[dc_cc] <= dc_value[10:0];
+              end
               coef_valid <= 1'b1;
               coef <= '{mb_start: ~tokens_sent, mb_last: 1'b0, block: blk, dc: 1'b1,
                         eob: 1'b0, run: 6'd0, level: dc_value[11:0]};
--- a/rtl/xcd_requant.sv
+++ b/rtl/xcd_requant.sv
@@ -307,7 +307,7 @@
   logic [6:0]       mb_x, mb_y;
   logic signed [7:0] qp_sum;
   logic [5:0]       qp_next;
-  logic [3:0]       lane_busy;
+  logic [7:0]       lane_busy;
 
   assign qp_sum  = 8'(qout_rdata[5:0]) + 8'(cfg.qp_offset);
   assign qp_next = (qp_sum < 0) ? 6'd0 : (qp_sum > 8'sd51) ? 6'd51 : qp_sum[5:0];
@@ -334,7 +334,7 @@
       qout_en <= 1'b0;
       case (in_state)
         S_IDLE: begin
-          if (cv_valid && cv.mb_first && lane_busy[1:0] == 2'b00) begin
+          if (cv_valid && cv.mb_first && lane_busy[2:0] == 3'b000) begin
             factor_key   <= setup_key;
             factor_valid <= 1'b1;
             if (factor_hit) begin
@@ -377,7 +377,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (in_state == S_IDLE && cv_valid && cv.mb_first && lane_busy[1:0] == 2'b00) begin
+    if (in_state == S_IDLE && cv_valid && cv.mb_first && lane_busy[2:0] == 3'b000) begin
       mb_intra <= cv_info.intra;
       mb_x     <= cv_info.mb_x;
       mb_y     <= cv_info.mb_y;
@@ -459,13 +459,14 @@
 
   logic               lane_valid;
   logic signed [15:0] level [3];
-  logic [3:0][2:0]    meta_block;
-  logic [3:0][2:0]    meta_row;
-  logic [3:0][1:0]    meta_phase;
-  logic [3:0]         meta_last;
-  logic [3:0]         meta_intra;
-  logic signed [17:0] meta_raw [4];
+  logic [7:0][2:0]    meta_block;
+  logic [7:0][2:0]    meta_row;
+  logic [7:0][1:0]    meta_phase;
+  logic [7:0]         meta_last;
+  logic [7:0]         meta_intra;
+  logic signed [17:0] meta_raw [8];
   logic               lv_valid;
+  logic signed [15:0] lv_level [3];
   logic [22:0]        round_luma, round_chroma;
   logic [22:0]        lane_round;
   logic [3:0]         lane_shift;
@@ -483,7 +484,7 @@
   end
 
   // Shifts beyond 15 follow QP a cycle later, long before the first row
-  // of the macroblock reaches the last lane stage.
+  // of the macroblock reaches the fourth lane stage.
   always_ff @(posedge clk) begin
     shift_luma   <= 4'd1 + q6;
     shift_chroma <= qc6;
@@ -496,16 +497,60 @@
   logic [14:0]        dcq_factor;
   logic [22:0]        dcq_round;
   logic [3:0]         dcq_shift;
-  logic [3:0]         dcq_tag;
+  logic [4:0]         dcq_tag;
+  logic [5:0]         dcq_cost_factor;
+  logic [3:0]         dcq_cost_shift;
+  logic [1:0]         dcq_cost_bias;
 
   assign dcq_grant = dcq_req && !(lane_valid && phase != 2'd2);
-  assign dcq_ret   = dcq_tag[3];
+  assign dcq_ret   = dcq_tag[4];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dcq_tag <= '0;
     end else begin
-      dcq_tag <= {dcq_tag[2:0], dcq_grant};
+      dcq_tag <= {dcq_tag[3:0], dcq_grant};
+    end
+  end
+
+  // Cost terms of the value in the last lane stage, registered a stage
+  // ahead. The weight codes 4, 6 and 9 for luma rows and columns both
+  // even, one odd, both odd.
+  logic [3:0]      cost_shift_luma, cost_shift_chroma;
+  logic [1:0]      cost_bias_luma;
+  logic [2:0][5:0] cost_factor;
+  logic [2:0][1:0] cost_weight;
+  logic [2:0][3:0] cost_shift;
+  logic [2:0][1:0] cost_bias;
+  logic [29:0]     cost_high [3];
+  logic [27:0]     cost_low [3];
+
+  always_ff @(posedge clk) begin
+    cost_shift_luma   <= q6;
+    cost_bias_luma    <= (q6 == 4'd0) ? 2'd2 : (q6 == 4'd1) ? 2'd1 : 2'd0;
+    cost_shift_chroma <= qc6 + 4'd2;
+  end
+
+  always_ff @(posedge clk) begin
+    for (int l = 0; l < 3; l++) begin
+      logic [2:0] col;
+      col = 3'(3 * meta_phase[2] + l);
+      if (l == 2 && dcq_tag[2]) begin
+        cost_factor[l] <= dcq_cost_factor;
+        cost_weight[l] <= 2'd0;
+        cost_shift[l]  <= dcq_cost_shift;
+        cost_bias[l]   <= dcq_cost_bias;
+      end else if (meta_block[2][2]) begin
+        cost_factor[l] <= 6'(v4[class4(meta_row[2], col)]);
+        cost_weight[l] <= 2'd0;
+        cost_shift[l]  <= cost_shift_chroma;
+        cost_bias[l]   <= 2'd0;
+      end else begin
+        cost_factor[l] <= na8[class8(meta_row[2], col)];
+        cost_weight[l] <= {meta_row[2][0] & col[0], meta_row[2][0] ^ col[0]};
+        cost_shift[l]  <= cost_shift_luma;
+        cost_bias[l]   <= cost_bias_luma;
+      end
     end
   end
 
@@ -519,12 +564,16 @@
     if (l < 2) begin : g_ac
       xcd_requant_lane #(.IN_BITS(18), .MAG_BITS(17)) u_lane (
         .clk(clk), .coef(cv.data[3'(3 * phase + l)]), .wide(1'b1), .factor(factor), .round(lane_round),
-        .shift(lane_shift), .level(level[l]));
+        .shift(lane_shift), .cost_factor(cost_factor[l]), .cost_weight(cost_weight[l]),
+        .cost_shift(cost_shift[l]), .cost_bias(cost_bias[l]), .level(level[l]),
+        .cost_high(cost_high[l]), .cost_low(cost_low[l]));
     end else begin : g_shared
       xcd_requant_lane #(.IN_BITS(21), .MAG_BITS(18)) u_lane (
         .clk(clk), .coef(dcq_grant ? dcq_in : 21'($signed(cv.data[3'(3 * phase + l)]))), .wide(dcq_grant),
         .factor(dcq_grant ? dcq_factor : factor), .round(dcq_tag[0] ? dcq_round : lane_round),
-        .shift(dcq_tag[2] ? dcq_shift : lane_shift), .level(level[l]));
+        .shift(dcq_tag[2] ? dcq_shift : lane_shift), .cost_factor(cost_factor[l]), .cost_weight(cost_weight[l]),
+        .cost_shift(cost_shift[l]), .cost_bias(cost_bias[l]), .level(level[l]),
+        .cost_high(cost_high[l]), .cost_low(cost_low[l]));
     end
   end
 
@@ -533,7 +582,7 @@
     if (!rst_n) begin
       lane_busy <= '0;
     end else begin
-      lane_busy <= {lane_busy[2:0], lane_valid};
+      lane_busy <= {lane_busy[6:0], lane_valid};
     end
   end
 
@@ -544,7 +593,7 @@
     meta_last[0]  <= cv.mb_last && phase == 2'd2;
     meta_intra[0] <= mb_intra;
     meta_raw[0]   <= cv.data[(phase == 2'd1) ? 3'd4 : 3'd0];
-    for (int s = 1; s < 4; s++) begin
+    for (int s = 1; s < 8; s++) begin
       meta_block[s] <= meta_block[s-1];
       meta_row[s]   <= meta_row[s-1];
       meta_phase[s] <= meta_phase[s-1];
@@ -554,7 +603,246 @@
     end
   end
 
-  assign lv_valid = lane_busy[3];
+  assign lv_valid = lane_busy[7];
+
+  // ------------------------------------------------------------
+  // Block budget
+  // ------------------------------------------------------------
+  // A group is judged against the room left in its block's budget. The
+  // smallest shift s whose summed cost C >> s still fits is applied to
+  // every level of the group and taken from the room, and a group that
+  // fits at no shift up to 15 becomes 0. Room counts down from
+  // 4 (32767 - 512 - 4096).
+  localparam logic [16:0] AC_ROOM = 17'd112636;
+
+  typedef struct packed {
+    logic [16:0] room;
+    logic [15:0] pick;
+  } judged_t;
+
+  typedef logic [15:0][15:0] shifted_t;
+
+  function automatic judged_t judge(input logic [16:0] room, input logic [32:0] charge);
+    logic [15:0] fits;
+    logic [16:0] left [16];
+    judged_t     judged;
+    for (int s = 0; s < 16; s++) begin
+      logic [17:0] difference;
+      difference = {1'b0, room} - {1'b0, 17'(charge >> s)};
+      fits[s]    = (charge >> (17 + s)) == 33'd0 && !difference[17];
+      left[s]    = difference[16:0];
+    end
+
+    // The fit only improves with the shift, so the first one is one-hot
+    judged.pick = fits & ~{fits[14:0], 1'b0};
+    judged.room = fits[15] ? 17'd0 : room;
+    for (int s = 0; s < 16; s++) begin
+      judged.room = judged.room | (judged.pick[s] ? left[s] : 17'd0);
+    end
+    return judged;
+  endfunction
+
+  // A level shifted by the picked shift with its sign, 0 if none was picked
+  function automatic logic [15:0] picked(input logic [15:0] pick, input shifted_t shifted);
+    logic [15:0] kept;
+    kept = '0;
+    for (int s = 0; s < 16; s++) begin
+      kept = kept | (pick[s] ? shifted[s] : 16'd0);
+    end
+    return kept;
+  endfunction
+
+  function automatic shifted_t shift_all(input logic signed [15:0] value);
+    logic [14:0] magnitude;
+    shifted_t    shifted;
+    magnitude = value[15] ? 15'(16'd0 - value) : value[14:0];
+    for (int s = 0; s < 16; s++) begin
+      shifted[s] = value[15] ? 16'(16'd0 - {1'b0, magnitude >> s}) : {1'b0, magnitude >> s};
+    end
+    return shifted;
+  endfunction
+
+  // The picked shift of a magnitude, 0 if none was picked
+  function automatic logic [14:0] picked_magnitude(input logic [15:0] pick, input logic [14:0] magnitude);
+    logic [14:0] kept;
+    kept = '0;
+    for (int s = 0; s < 16; s++) begin
+      kept = kept | (pick[s] ? magnitude >> s : 15'd0);
+    end
+    return kept;
+  endfunction
+
+  logic signed [15:0] level6 [3];
+  logic [2:0]         sign7;
+  logic [14:0]        magnitude7 [3];
+
+  // The AC levels of a block that leave the lanes in one cycle form a
+  // group. A chroma row holds two 4x4 blocks, the left one (columns 0 to
+  // 3) judged against room_a and the right one against room_b, so the
+  // second cycle judges lane 0 for the left block and lanes 1 and 2 for
+  // the right one. Members and rooms are picked two stages ahead, and
+  // each group's cost is summed in the stage before its judge. The judges
+  // register the picked shift, and the levels are shifted a stage later.
+  logic [16:0]      room_a, room_b, room_low;
+  logic [16:0]      room_a7, band7;
+  logic [16:0]      room_in_a, room_in_b;
+  logic [2:0]       member_a, member_b, member_a6, member_b6, member_a7, member_b7;
+  logic             right_a, fresh_a, fresh_b, right_a6, fresh_a6, fresh_b6;
+  logic [32:0]      charge_a, charge_b;
+  logic [15:0]      pick_a7, pick_b7;
+  judged_t          judged_a, judged_b;
+
+  always_ff @(posedge clk) begin
+    logic chroma;
+    logic top;
+    chroma = meta_block[3][2];
+    top    = chroma ? meta_row[3][1:0] == 2'd0 : meta_row[3] == 3'd0;
+    for (int l = 0; l < 3; l++) begin
+      logic [2:0] col;
+      logic       is_ac;
+      col   = 3'(3 * meta_phase[3] + l);
+      is_ac = lane_busy[3] && !(top && (chroma ? col[1:0] == 2'd0 : col == 3'd0)) &&
+              !(meta_phase[3] == 2'd2 && l == 2);
+      member_b[l] <= is_ac && chroma && meta_phase[3] == 2'd1 && l != 0;
+      member_a[l] <= is_ac && !(chroma && meta_phase[3] == 2'd1 && l != 0);
+    end
+    right_a <= chroma && meta_phase[3] == 2'd2;
+    fresh_a <= top && meta_phase[3] == 2'd0;
+    fresh_b <= top;
+  end
+
+  // Cost stage: each lane gives its cost as two terms, and a group's six
+  // (or four) are reduced in carry-save to two rows and summed. Both sums
+  // are registered beside the levels, so that the judge starts from a
+  // registered charge.
+  typedef logic [32:0] charge_t;
+
+  function automatic charge_t csa_sum(input charge_t a, input charge_t b, input charge_t c);
+    return a ^ b ^ c;
+  endfunction
+
+  function automatic charge_t csa_carry(input charge_t a, input charge_t b, input charge_t c);
+    return {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
+  endfunction
+
+  charge_t term_a [6];
+  charge_t term_b [4];
+  charge_t save_a1, carry_a1, save_a2, carry_a2, save_a3, carry_a3, save_a4, carry_a4;
+  charge_t save_b1, carry_b1, save_b2, carry_b2;
+
+  always_comb begin
+    for (int l = 0; l < 3; l++) begin
+      term_a[2 * l]     = member_a[l] ? 33'(cost_high[l]) : 33'd0;
+      term_a[2 * l + 1] = member_a[l] ? 33'(cost_low[l]) : 33'd0;
+    end
+    for (int l = 1; l < 3; l++) begin
+      term_b[2 * l - 2] = member_b[l] ? 33'(cost_high[l]) : 33'd0;
+      term_b[2 * l - 1] = member_b[l] ? 33'(cost_low[l]) : 33'd0;
+    end
+    save_a1  = csa_sum(term_a[0], term_a[1], term_a[2]);
+    carry_a1 = csa_carry(term_a[0], term_a[1], term_a[2]);
+    save_a2  = csa_sum(term_a[3], term_a[4], term_a[5]);
+    carry_a2 = csa_carry(term_a[3], term_a[4], term_a[5]);
+    save_a3  = csa_sum(save_a1, carry_a1, save_a2);
+    carry_a3 = csa_carry(save_a1, carry_a1, save_a2);
+    save_a4  = csa_sum(save_a3, carry_a3, carry_a2);
+    carry_a4 = csa_carry(save_a3, carry_a3, carry_a2);
+    save_b1  = csa_sum(term_b[0], term_b[1], term_b[2]);
+    carry_b1 = csa_carry(term_b[0], term_b[1], term_b[2]);
+    save_b2  = csa_sum(save_b1, carry_b1, term_b[3]);
+    carry_b2 = csa_carry(save_b1, carry_b1, term_b[3]);
+  end
+
+  always_ff @(posedge clk) begin
+    charge_a  <= save_a4 + carry_a4;
+    charge_b  <= save_b2 + carry_b2;
+    for (int l = 0; l < 3; l++) begin
+      level6[l] <= level[l];
+    end
+    member_a6 <= member_a;
+    member_b6 <= member_b;
+    right_a6  <= right_a;
+    fresh_a6  <= fresh_a;
+    fresh_b6  <= fresh_b;
+  end
+
+  // Judge stage
+  always_comb begin
+    room_in_a = right_a6 ? room_b : fresh_a6 ? AC_ROOM : room_a;
+    room_in_b = fresh_b6 ? AC_ROOM : room_b;
+    judged_a  = judge(room_in_a, charge_a);
+    judged_b  = judge(room_in_b, charge_b);
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      room_a <= AC_ROOM;
+      room_b <= AC_ROOM;
+    end else if (lane_busy[5]) begin
+      if (right_a6) begin
+        room_b <= judged_a.room;
+      end else begin
+        room_a <= judged_a.room;
+      end
+      if (member_b6 != 3'b000) begin
+        room_b <= judged_b.room;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    pick_a7   <= judged_a.pick;
+    pick_b7   <= judged_b.pick;
+    member_a7 <= member_a6;
+    member_b7 <= member_b6;
+    room_a7   <= room_a;
+    band7     <= (room_a < room_b) ? room_a : room_b;
+    for (int l = 0; l < 3; l++) begin
+      sign7[l]      <= level6[l][15];
+      magnitude7[l] <= level6[l][15] ? 15'(16'd0 - level6[l]) : level6[l][14:0];
+    end
+  end
+
+  // Level stage: the lanes' levels keep their magnitude below 32768, so
+  // sign and magnitude give them back whole
+  always_ff @(posedge clk) begin
+    for (int l = 0; l < 3; l++) begin
+      logic [14:0] kept;
+      if (member_b7[l]) begin
+        kept = picked_magnitude(pick_b7, magnitude7[l]);
+      end else if (member_a7[l]) begin
+        kept = picked_magnitude(pick_a7, magnitude7[l]);
+      end else begin
+        kept = magnitude7[l];
+      end
+      lv_level[l] <= sign7[l] ? 16'(16'd0 - {1'b0, kept}) : {1'b0, kept};
+    end
+  end
+
+  // Room left for the DC with the block's last levels: the luma block's,
+  // or the least of the four chroma blocks of a component. The rooms are
+  // a stage older here than the judges' own.
+  logic [16:0] lv_room;
+
+  assign lv_room = !meta_block[7][2] ? room_a7 : (band7 < room_low) ? band7 : room_low;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      room_low <= AC_ROOM;
+    end else if (lv_valid && meta_block[7][2] && meta_row[7] == 3'd3 && meta_phase[7] == 2'd2) begin
+      room_low <= band7;
+    end
+  end
+
+  // A DC level is judged as it returns from lane 2, a stage before the AC
+  // judges, against the room that the intra predictor keeps for its block
+  // or component. Its weight is 4, so its cost is the high term alone.
+  logic [16:0] dc_room;
+  logic [15:0] dc_judged_level;
+  judged_t     dc_judged;
+
+  assign dc_judged = judge(dc_room, 33'(cost_high[2]));
+  assign dc_judged_level = picked(dc_judged.pick, shift_all(level[2]));
 
   // ------------------------------------------------------------
   // Level buffer
@@ -565,38 +853,75 @@
   logic [3:0]         nz_luma, nz_luma_done;
   logic [7:0]         nz_ac, nz_ac_done;
   logic [5:0]         qp_done;
+  logic [5:0]         qp_last;
+
+  // The macroblock's QP is taken as its last row leaves the lanes, since
+  // the next macroblock's setup can change it before the row reaches the
+  // level register.
+  always_ff @(posedge clk) begin
+    if (meta_last[4]) begin
+      qp_last <= qp;
+    end
+  end
 
   always_comb begin
     for (int l = 0; l < 3; l++) begin
       logic [2:0] col;
       logic       is_dc;
-      col   = 3'(3 * meta_phase[3] + l);
-      is_dc = meta_block[3][2] ? (meta_row[3][1:0] == 2'd0 && col[1:0] == 2'd0) :
-                                 (meta_row[3] == 3'd0 && col == 3'd0);
-      lane_store[l] = lv_valid && !is_dc && !(meta_phase[3] == 2'd2 && l == 2);
+      col   = 3'(3 * meta_phase[7] + l);
+      is_dc = meta_block[7][2] ? (meta_row[7][1:0] == 2'd0 && col[1:0] == 2'd0) :
+                                 (meta_row[7] == 3'd0 && col == 3'd0);
+      lane_store[l] = lv_valid && !is_dc && !(meta_phase[7] == 2'd2 && l == 2);
     end
   end
 
   // Each entry takes its level from a fixed lane in a fixed phase and row
-  logic [2:0][20:0] slot_luma;
+  function automatic logic [1:0] slot_hit(input logic [13:0] slot, input logic [2:0] block,
+                                          input logic [2:0] row, input logic [1:0] phase);
+    logic [1:0] hit;
+    hit[0] = slot[13] && !block[2] && row == slot[12:10] && phase == phase_of(slot[9:7]);
+    hit[1] = slot[6] && block[2] && row == slot[5:3] && phase == phase_of(slot[2:0]);
+    return hit;
+  endfunction
+
+  // The flags are set while the levels are shifted, and each entry is
+  // written a cycle later from lv_level. A read in that cycle takes the
+  // level from lv_level, so the ring turns over as in release 1.0. The
+  // write enables are the flags' hits registered, off the read path.
+  logic [2:0][20:0]   ring_we;
+  logic [2:0][20:0]   ring_luma;
+  logic [2:0][20:0]   luma_set;
+  logic signed [15:0] ring_in [3][21];
 
   always_comb begin
     for (int m = 0; m < 3; m++) begin
       for (int a = 0; a < 21; a++) begin
-        slot_luma[m][a] = SLOT[m][a][13] && !meta_block[3][2] && meta_row[3] == SLOT[m][a][12:10] &&
-                          meta_phase[3] == phase_of(SLOT[m][a][9:7]);
-        occ_set[m][a]   = lv_valid && (slot_luma[m][a] ||
-                          (SLOT[m][a][6] && meta_block[3][2] && meta_row[3] == SLOT[m][a][5:3] &&
-                           meta_phase[3] == phase_of(SLOT[m][a][2:0])));
+        logic [1:0] ahead;
+        ahead           = slot_hit(SLOT[m][a], meta_block[6], meta_row[6], meta_phase[6]);
+        occ_set[m][a]   = lane_busy[6] && ahead != 2'b00;
+        luma_set[m][a]  = ahead[0];
+        ring_in[m][a]   = ring_luma[m][a] ? lv_level[lane_of(SLOT[m][a][9:7])] : lv_level[lane_of(SLOT[m][a][2:0])];
       end
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ring_we <= '0;
+    end else begin
+      ring_we <= occ_set;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    ring_luma <= luma_set;
+  end
+
   always_ff @(posedge clk) begin
     for (int m = 0; m < 3; m++) begin
       for (int a = 0; a < 21; a++) begin
-        if (occ_set[m][a]) begin
-          ring[m][a] <= slot_luma[m][a] ? level[lane_of(SLOT[m][a][9:7])] : level[lane_of(SLOT[m][a][2:0])];
+        if (ring_we[m][a]) begin
+          ring[m][a] <= ring_in[m][a];
         end
       end
     end
@@ -619,19 +944,19 @@
         nz_ac_next   = nz_ac;
         for (int l = 0; l < 3; l++) begin
           logic [2:0] col;
-          col = 3'(3 * meta_phase[3] + l);
-          if (lane_store[l] && level[l] != 16'sd0) begin
-            if (meta_block[3][2]) begin
-              nz_ac_next[{meta_block[3][0], meta_row[3][2], col[2]}] = 1'b1;
+          col = 3'(3 * meta_phase[7] + l);
+          if (lane_store[l] && lv_level[l] != 16'sd0) begin
+            if (meta_block[7][2]) begin
+              nz_ac_next[{meta_block[7][0], meta_row[7][2], col[2]}] = 1'b1;
             end else begin
-              nz_luma_next[meta_block[3][1:0]] = 1'b1;
+              nz_luma_next[meta_block[7][1:0]] = 1'b1;
             end
           end
         end
-        if (meta_last[3]) begin
+        if (meta_last[7]) begin
           nz_luma_done <= nz_luma_next;
           nz_ac_done   <= nz_ac_next;
-          qp_done      <= qp;
+          qp_done      <= qp_last;
           nz_luma      <= '0;
           nz_ac        <= '0;
         end else begin
@@ -652,13 +977,15 @@
     .clk(clk), .rst_n(rst_n), .mb_width(pic.mb_width),
     .cand_row(cv.row), .cand_chroma(cv.block[2]), .row_open(ip_row_open),
     .row_take(phase == 2'd2), .row_block(cv.block), .row_row(cv.row), .row_intra(mb_intra),
-    .lv_valid(lv_valid), .lv_block(meta_block[3]), .lv_row(meta_row[3]), .lv_phase(meta_phase[3]),
-    .lv_level(level), .lv_raw(meta_raw[3]),
-    .pre_block(meta_block[2]), .pre_row(meta_row[2]), .pre_phase(meta_phase[2]),
-    .mb_intra(meta_intra[3]), .mb_x(mb_x), .mb_y(mb_y), .q6(q6), .qc6(qc6), .na8(na8), .v4(v4),
+    .lv_valid(lv_valid), .lv_block(meta_block[7]), .lv_row(meta_row[7]), .lv_phase(meta_phase[7]),
+    .lv_level(lv_level), .lv_raw(meta_raw[7]), .lv_room(lv_room),
+    .pre_block(meta_block[6]), .pre_row(meta_row[6]), .pre_phase(meta_phase[6]),
+    .mb_intra(meta_intra[7]), .mb_x(mb_x), .mb_y(mb_y), .q6(q6), .qc6(qc6), .na8(na8), .v4(v4),
     .mf8_dc(mf8[0]), .mf4_dc(mf4[0]),
     .dcq_req(dcq_req), .dcq_in(dcq_in), .dcq_factor(dcq_factor), .dcq_round(dcq_round),
-    .dcq_shift(dcq_shift), .dcq_grant(dcq_grant), .dcq_ret(dcq_ret), .dcq_level(level[2]),
+    .dcq_shift(dcq_shift), .dcq_grant(dcq_grant), .dcq_ret(dcq_ret), .dcq_level(dc_judged_level),
+    .dcq_room(dc_judged.room), .dc_room(dc_room), .dcq_cost_factor(dcq_cost_factor),
+    .dcq_cost_shift(dcq_cost_shift), .dcq_cost_bias(dcq_cost_bias),
     .dc_valid(dc_valid), .dc_level(dc_level), .dc_taken(dc_taken),
     .am_en(am_en), .am_we(am_we), .am_addr(am_addr), .am_wdata(am_wdata),
     .am_gnt(am_gnt), .am_rdata(am_rdata));
@@ -752,7 +1079,7 @@
 
   always_comb begin
     for (int m = 0; m < 3; m++) begin
-      bank_level[m] = ring[m][bank_map[m][4:0]];
+      bank_level[m] = ring_we[m][bank_map[m][4:0]] ? ring_in[m][bank_map[m][4:0]] : ring[m][bank_map[m][4:0]];
       bank_full[m]  = occ[m][bank_map[m][4:0]];
     end
   end
--- a/rtl/xcd_requant_lane.sv
+++ b/rtl/xcd_requant_lane.sv
@@ -1,5 +1,5 @@
 // ==============================================================
-// xcd_requant_lane.sv   Forward quantizer lane, four stages
+// xcd_requant_lane.sv   Forward quantizer lane, five stages and a cost stage
 // ==============================================================
 
 module xcd_requant_lane #(
@@ -12,7 +12,13 @@
   input  logic        [14:0]         factor,
   input  logic        [22:0]         round,
   input  logic        [3:0]          shift,
-  output logic signed [15:0]         level
+  input  logic        [5:0]          cost_factor,
+  input  logic        [1:0]          cost_weight,
+  input  logic        [3:0]          cost_shift,
+  input  logic        [1:0]          cost_bias,
+  output logic signed [15:0]         level,
+  output logic        [29:0]         cost_high,
+  output logic        [27:0]         cost_low
 );
 
   localparam int SUM_BITS = MAG_BITS + 16;
@@ -32,7 +38,7 @@
 
   logic [MAG_BITS-1:0]  limit;
   logic [IN_BITS-1:0]   abs_value;
-  logic                 sign1, sign2, sign3;
+  logic                 sign1, sign2, sign3, sign4;
   logic [MAG_BITS-1:0]  mag1;
   logic [14:0]          factor1;
   word_t                rows [16];
@@ -45,7 +51,11 @@
   word_t                sum3;
   logic [TOP_BITS-1:0]  top;
   logic [TOP_BITS-1:0]  shifted;
-  logic [15:0]          magnitude;
+  logic [14:0]          mag4;
+  logic [20:0]          scaled;
+  logic [28:0]          widened;
+  logic [26:0]          dequantized;
+  logic [1:0]           cost_weight5;
 
   // Stage 1: magnitude, saturated at MAG_BITS bits or one bit less
   assign abs_value = coef[IN_BITS-1] ? IN_BITS'(-coef) : IN_BITS'(coef);
@@ -107,13 +117,30 @@
     sum3  <= save2 + carry2;
   end
 
-  // Stage 4: shift by 15 plus shift, saturation and sign
-  assign top       = sum3[SUM_BITS-1:15];
-  assign shifted   = top >> shift;
-  assign magnitude = (shifted > TOP_BITS'(32767)) ? 16'd32767 : shifted[15:0];
+  // Stage 4: shift by 15 plus shift, and saturation
+  assign top     = sum3[SUM_BITS-1:15];
+  assign shifted = top >> shift;
 
   always_ff @(posedge clk) begin
-    level <= sign3 ? 16'(16'd0 - magnitude) : magnitude;
+    sign4 <= sign3;
+    mag4  <= (shifted > TOP_BITS'(32767)) ? 15'd32767 : shifted[14:0];
   end
 
+  // Stage 5: sign, and the level's cost for the block budget before its
+  // weight, the decoder's scaling ((m f + bias) << shift) >> 2
+  assign scaled  = 21'(mag4) * 21'(cost_factor) + 21'(cost_bias);
+  assign widened = 29'(scaled) << cost_shift;
+
+  always_ff @(posedge clk) begin
+    level        <= sign4 ? 16'(16'd0 - {1'b0, mag4}) : {1'b0, mag4};
+    dequantized  <= widened[28:2];
+    cost_weight5 <= cost_weight;
+  end
+
+  // The weight 4, 6 or 9 is left as two terms whose sum the requantizer
+  // forms with the other lanes' terms in its own stage
+  assign cost_high   = (cost_weight5 == 2'd2) ? {dequantized, 3'b000} : {1'b0, dequantized, 2'b00};
+  assign cost_low    = (cost_weight5 == 2'd1) ? {dequantized, 1'b0} :
+                       (cost_weight5 == 2'd2) ? {1'b0, dequantized} : 28'd0;
+
 endmodule
