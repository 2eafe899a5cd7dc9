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
@@ -166,7 +172,7 @@
     dq_bias  <= pre_block[2] ? 2'd0 : round_bias(1'b1, q6);
     for (int l = 0; l < 3; l++) begin
       logic [2:0] col;
-      col = 3'(3 * pre_phase + l);
+      col = 3'(3 * l) + 3'(pre_phase);
       if (pre_block[2]) begin
         dq_skip[l] <= (pre_row[1:0] == 2'd0) && (col[1:0] == 2'd0);
         if (!pre_row[0] && !col[0]) begin
@@ -197,9 +203,10 @@
 
   // Row passes of an intra row, decoded apart from dq_chroma for the
   // transform input select
-  logic dq_left;
-  logic dq_right;
-  logic dq_luma;
+  logic               dq_left;
+  logic               dq_right;
+  logic               dq_luma;
+  logic signed [15:0] left_d2;
 
   always_ff @(posedge clk) begin
     dq_phase  <= lv_phase;
@@ -211,11 +218,22 @@
     for (int l = 0; l < 3; l++) begin
       dq[l] <= dq_skip[l] ? 16'sd0 : dequant(18'(lv_level[l]), dq_factor[l], dq_shift, dq_bias);
     end
-    if (dq_valid && dq_phase != 2'd2) begin
+
+    // Columns 0, 3, 6 and then 1, 4, 7 wait for the row pass. Only phases
+    // 0 and 1 write, so no index passes the end of dq_hold.
+    if (dq_valid && dq_phase == 2'd0) begin
+      for (int l = 0; l < 3; l++) begin
+        dq_hold[l] <= dq[l];
+      end
+    end
+    if (dq_valid && dq_phase == 2'd1) begin
       for (int l = 0; l < 3; l++) begin
-        dq_hold[3 * dq_phase + l] <= dq[l];
+        dq_hold[3 + l] <= dq[l];
       end
     end
+    if (dq_right) begin
+      left_d2 <= dq[0];
+    end
   end
 
   // ------------------------------------------------------------
@@ -246,23 +264,28 @@
   xcd_intra_idct8 u_idct8 (.clk(clk), .d(tr_next), .out(tr_out));
 
   // The passes never meet, so their inputs are merged by AND-OR
-  logic right_all;
-  logic right_low;
+  logic               right_all;
+  logic               right_low;
+  logic signed [15:0] row_cols [8];
+  logic signed [15:0] left_cols [4];
 
   assign right_all = right_upper && !right_chroma;
   assign right_low = right_upper && right_chroma;
 
+  // Columns of the row in its last phase. The left chroma pass runs a
+  // phase earlier without column 2, which enters the four-point transform
+  // only as +d2, -d2, -d2, +d2 and is added to its results afterwards.
+  assign row_cols  = '{dq_hold[0], dq_hold[3], dq[0], dq_hold[1], dq_hold[4], dq[1], dq_hold[2], dq_hold[5]};
+  assign left_cols = '{dq_hold[0], dq[0], 16'sd0, dq_hold[1]};
+
   always_comb begin
     for (int r = 0; r < 8; r++) begin
-      tr_next[r] = (right_all ? col7[r] : 16'sd0) | (dq_luma && r < 6 ? dq_hold[r % 6] : 16'sd0);
+      tr_next[r] = (right_all ? col7[r] : 16'sd0) | (dq_luma ? row_cols[r] : 16'sd0);
     end
     for (int i = 0; i < 4; i++) begin
       tr_next[2 * i] = tr_next[2 * i] | (right_low ? col7[i] : 16'sd0) | (right_lower ? col7[i + 4] : 16'sd0) |
-                       (dq_left ? ((i < 3) ? dq_hold[i] : dq[0]) : 16'sd0) |
-                       (dq_right ? ((i < 2) ? dq_hold[i + 4] : dq[i - 2]) : 16'sd0);
+                       (dq_left ? left_cols[i] : 16'sd0) | (dq_right ? row_cols[i + 4] : 16'sd0);
     end
-    tr_next[6] = tr_next[6] | (dq_luma ? dq[0] : 16'sd0);
-    tr_next[7] = tr_next[7] | (dq_luma ? dq[1] : 16'sd0);
   end
 
   // Row results
@@ -304,6 +327,10 @@
           row_out[c] <= tr_out[c];
         end else if (c >= 4) begin
           row_out[c] <= tr_out[c - 4];
+        end else if (c == 0 || c == 3) begin
+          row_out[c] <= row_out[c] + left_d2;
+        end else begin
+          row_out[c] <= row_out[c] - left_d2;
         end
       end
       col7[tr_row] <= tr_chroma ? tr_out[3] : tr_out[7];
@@ -516,8 +543,10 @@
   logic signed [17:0]      bld_dc [4];
   logic                    bld_intra;
   logic [2:0]              bld_block;
+  logic [16:0]             bld_room;
 
   logic signed [17:0]      rec_dc [4];
+  logic [16:0]             rec_room;
   logic                    rec_intra;
   logic [2:0]              rec_block;
   logic                    rec_take;
@@ -532,6 +561,9 @@
       if (lv_row[1:0] == 2'd0 && lv_phase != 2'd2) begin
         bld_dc[{lv_row[2], lv_phase[0]}] <= lv_raw;
       end
+      if (lv_row == 3'd7 && lv_phase == 2'd2) begin
+        bld_room <= lv_room;
+      end
     end
   end
 
@@ -552,6 +584,7 @@
   always_ff @(posedge clk) begin
     if (rec_load) begin
       rec_dc    <= bld_dc;
+      rec_room  <= bld_intra ? bld_room : lv_room;
       rec_block <= bld_block;
       rec_intra <= bld_intra;
     end
@@ -580,6 +613,7 @@
   logic [14:0]       m_mf8, m_mf4;
   logic [2:0]        c_block;
   logic signed [18:0]      c_dc [4];
+  logic [16:0]             c_room;
   logic                    c_cr;
 
   // Neighbours
@@ -704,6 +738,7 @@
   logic signed [20:0] chroma_dc [4];
 
   assign comp_base = c_cr ? 2'd2 : 2'd1;
+  assign dc_room   = c_room;
 
   // The residual DCs replace the chroma DCs before the forward Hadamard
   // transform, and the levels of the component feed the inverse one.
@@ -750,6 +785,9 @@
       dcq_factor <= (state == C_CQUANT) ? m_mf4 : m_mf8;
       dcq_round  <= 23'(dcq_offset) << dcq_q6;
       dcq_shift  <= 4'd1 + dcq_q6;
+      dcq_cost_factor <= (state == C_CQUANT) ? 6'(m_v) : m_na;
+      dcq_cost_shift  <= (state == C_CQUANT) ? m_qc6 + 4'd1 : m_q6;
+      dcq_cost_bias   <= (state == C_CQUANT) ? 2'd0 : round_bias(1'b1, m_q6);
     end
   end
 
@@ -982,6 +1020,7 @@
       dcq_sent      <= 1'b0;
       rec_step      <= '0;
       line_right    <= 1'b0;
+      c_room        <= '0;
     end else begin
       ret_valid1 <= ret_valid0;
       ret_kind1  <= ret_kind0;
@@ -1019,6 +1058,7 @@
             for (int q = 0; q < 4; q++) begin
               c_dc[q] <= 19'(rec_dc[q]);
             end
+            c_room  <= rec_room + 17'd16384;
             c_cr    <= rec_block == 3'd5;
             c_block <= rec_block;
             if (rec_block == 3'd0) begin
@@ -1197,6 +1237,7 @@
           end
           if (dcq_ret) begin
             dc_level[{comp_base, dcq_out_count}] <= dcq_level;
+            c_room        <= dcq_room;
             dcq_out_count <= dcq_out_count + 2'd1;
             if (dcq_out_count == 2'd3) begin
               state <= m_intra ? C_CINV : C_NEXT;
--- a/rtl/xcd_requant.sv
+++ b/rtl/xcd_requant.sv
@@ -148,11 +148,11 @@
   // raster position of its luma level and of its chroma level, each with
   // a valid bit.
   function automatic logic [1:0] lane_of(input logic [2:0] col);
-    return (col >= 3'd6) ? 2'(col - 3'd6) : (col >= 3'd3) ? 2'(col - 3'd3) : col[1:0];
+    return (col >= 3'd6) ? 2'd2 : (col >= 3'd3) ? 2'd1 : 2'd0;
   endfunction
 
   function automatic logic [1:0] phase_of(input logic [2:0] col);
-    return (col >= 3'd6) ? 2'd2 : (col >= 3'd3) ? 2'd1 : 2'd0;
+    return (col >= 3'd6) ? 2'(col - 3'd6) : (col >= 3'd3) ? 2'(col - 3'd3) : col[1:0];
   endfunction
 
   function automatic logic [5:0] chroma_pos(input int j);
@@ -307,7 +307,7 @@
   logic [6:0]       mb_x, mb_y;
   logic signed [7:0] qp_sum;
   logic [5:0]       qp_next;
-  logic [3:0]       lane_busy;
+  logic [4:0]       lane_busy;
 
   assign qp_sum  = 8'(qout_rdata[5:0]) + 8'(cfg.qp_offset);
   assign qp_next = (qp_sum < 0) ? 6'd0 : (qp_sum > 8'sd51) ? 6'd51 : qp_sum[5:0];
@@ -441,7 +441,9 @@
   // ------------------------------------------------------------
   // Quantizer lanes
   // ------------------------------------------------------------
-  // Lane l takes column 3 phase + l, and lane 2 idles in the last phase.
+  // Lane l takes column 3 l + phase, and lane 2 idles in the last phase.
+  // A row's levels thus leave the lanes in the order 0, 3, 6, 1, 4, 7, 2,
+  // 5, which is the order in which the block budget judges them.
   function automatic logic [2:0] class8(input logic [2:0] row, input logic [2:0] col);
     if (row[1:0] == 2'd0 && col[1:0] == 2'd0) return 3'd0;
     if (row[0] && col[0]) return 3'd1;
@@ -459,13 +461,15 @@
 
   logic               lane_valid;
   logic signed [15:0] level [3];
-  logic [3:0][2:0]    meta_block;
-  logic [3:0][2:0]    meta_row;
-  logic [3:0][1:0]    meta_phase;
-  logic [3:0]         meta_last;
-  logic [3:0]         meta_intra;
-  logic signed [17:0] meta_raw [4];
+  logic [30:0]        cost [3];
+  logic [4:0][2:0]    meta_block;
+  logic [4:0][2:0]    meta_row;
+  logic [4:0][1:0]    meta_phase;
+  logic [4:0]         meta_last;
+  logic [4:0]         meta_intra;
+  logic signed [17:0] meta_raw [5];
   logic               lv_valid;
+  logic signed [15:0] lv_level [3];
   logic [22:0]        round_luma, round_chroma;
   logic [22:0]        lane_round;
   logic [3:0]         lane_shift;
@@ -489,6 +493,21 @@
     shift_chroma <= qc6;
   end
 
+  // Cost of a level, as the decoder scales it: ((m f + bias) << shift) >> 2
+  logic [3:0] cost_shift_luma, cost_shift_chroma;
+  logic [1:0] cost_bias_luma;
+  logic [3:0] lane_cost_shift;
+  logic [1:0] lane_cost_bias;
+
+  always_ff @(posedge clk) begin
+    cost_shift_luma   <= q6;
+    cost_bias_luma    <= (q6 == 4'd0) ? 2'd2 : (q6 == 4'd1) ? 2'd1 : 2'd0;
+    cost_shift_chroma <= qc6 + 4'd2;
+  end
+
+  assign lane_cost_shift = meta_block[2][2] ? cost_shift_chroma : cost_shift_luma;
+  assign lane_cost_bias  = meta_block[2][2] ? 2'd0 : cost_bias_luma;
+
   // Lane 2 also quantizes the DC values of the intra predictor, in cycles
   // where it has no column of its own.
   logic               dcq_req, dcq_grant, dcq_ret;
@@ -497,6 +516,9 @@
   logic [22:0]        dcq_round;
   logic [3:0]         dcq_shift;
   logic [3:0]         dcq_tag;
+  logic [5:0]         dcq_cost_factor;
+  logic [3:0]         dcq_cost_shift;
+  logic [1:0]         dcq_cost_bias;
 
   assign dcq_grant = dcq_req && !(lane_valid && phase != 2'd2);
   assign dcq_ret   = dcq_tag[3];
@@ -512,19 +534,35 @@
   for (genvar l = 0; l < 3; l++) begin : g_lane
     logic [2:0]  col;
     logic [14:0] factor;
+    logic [2:0]  cost_col;
+    logic [5:0]  cost_factor;
+    logic [1:0]  cost_weight;
 
-    assign col    = 3'(3 * phase + l);
+    assign col    = 3'(3 * l) + 3'(phase);
     assign factor = cv.block[2] ? mf4[class4(cv.row, col)] : mf8[class8(cv.row, col)];
 
+    // Factor and weight of the value in the last stage. The weight codes
+    // 4, 6 and 9 for luma rows and columns both even, one odd, both odd.
+    assign cost_col    = 3'(3 * l) + 3'(meta_phase[2]);
+    assign cost_factor = meta_block[2][2] ? 6'(v4[class4(meta_row[2], cost_col)]) :
+                                            na8[class8(meta_row[2], cost_col)];
+    assign cost_weight = meta_block[2][2] ? 2'd0 :
+                         {meta_row[2][0] & cost_col[0], meta_row[2][0] ^ cost_col[0]};
+
     if (l < 2) begin : g_ac
       xcd_requant_lane #(.IN_BITS(18), .MAG_BITS(17)) u_lane (
-        .clk(clk), .coef(cv.data[3'(3 * phase + l)]), .wide(1'b1), .factor(factor), .round(lane_round),
-        .shift(lane_shift), .level(level[l]));
+        .clk(clk), .coef(cv.data[col]), .wide(1'b1), .factor(factor), .round(lane_round),
+        .shift(lane_shift), .cost_factor(cost_factor), .cost_weight(cost_weight),
+        .cost_shift(lane_cost_shift), .cost_bias(lane_cost_bias), .level(level[l]), .cost(cost[l]));
     end else begin : g_shared
       xcd_requant_lane #(.IN_BITS(21), .MAG_BITS(18)) u_lane (
-        .clk(clk), .coef(dcq_grant ? dcq_in : 21'($signed(cv.data[3'(3 * phase + l)]))), .wide(dcq_grant),
+        .clk(clk), .coef(dcq_grant ? dcq_in : 21'($signed(cv.data[col]))), .wide(dcq_grant),
         .factor(dcq_grant ? dcq_factor : factor), .round(dcq_tag[0] ? dcq_round : lane_round),
-        .shift(dcq_tag[2] ? dcq_shift : lane_shift), .level(level[l]));
+        .shift(dcq_tag[2] ? dcq_shift : lane_shift),
+        .cost_factor(dcq_tag[2] ? dcq_cost_factor : cost_factor),
+        .cost_weight(dcq_tag[2] ? 2'd0 : cost_weight),
+        .cost_shift(dcq_tag[2] ? dcq_cost_shift : lane_cost_shift),
+        .cost_bias(dcq_tag[2] ? dcq_cost_bias : lane_cost_bias), .level(level[l]), .cost(cost[l]));
     end
   end
 
@@ -533,7 +571,7 @@
     if (!rst_n) begin
       lane_busy <= '0;
     end else begin
-      lane_busy <= {lane_busy[2:0], lane_valid};
+      lane_busy <= {lane_busy[3:0], lane_valid};
     end
   end
 
@@ -544,7 +582,7 @@
     meta_last[0]  <= cv.mb_last && phase == 2'd2;
     meta_intra[0] <= mb_intra;
     meta_raw[0]   <= cv.data[(phase == 2'd1) ? 3'd4 : 3'd0];
-    for (int s = 1; s < 4; s++) begin
+    for (int s = 1; s < 5; s++) begin
       meta_block[s] <= meta_block[s-1];
       meta_row[s]   <= meta_row[s-1];
       meta_phase[s] <= meta_phase[s-1];
@@ -554,7 +592,133 @@
     end
   end
 
-  assign lv_valid = lane_busy[3];
+  // ------------------------------------------------------------
+  // Block budget
+  // ------------------------------------------------------------
+  // Each AC level is judged in the cycle after it leaves its lane, against
+  // the room left in its block's budget: the smallest shift s whose cost
+  // C >> s still fits is applied to the level and taken from the room,
+  // and a level that fits at no shift up to 15 becomes 0. Room counts
+  // down from 4 (32767 - 512 - 4096) in quarters. A chroma row judges its
+  // left 4x4 block against room_a and its right one against room_b. The
+  // judged levels are registered, one stage after the lanes.
+  localparam logic [16:0] AC_ROOM = 17'd112636;
+
+  typedef struct packed {
+    logic [16:0]        room;
+    logic signed [15:0] level;
+  } judged_t;
+
+  function automatic judged_t judge(input logic [16:0] room, input logic [30:0] charge,
+                                    input logic signed [15:0] value, input logic active);
+    logic [15:0]     fits;
+    logic [15:0]     first;
+    logic [16:0]     left [16];
+    logic [14:0]     magnitude;
+    logic [14:0]     kept;
+    logic [16:0]     room_out;
+    judged_t         judged;
+    magnitude = value[15] ? 15'(16'd0 - value) : value[14:0];
+    for (int s = 0; s < 16; s++) begin
+      logic [17:0] difference;
+      difference = {1'b0, room} - {1'b0, 17'(charge >> s)};
+      fits[s]    = (charge >> (17 + s)) == 31'd0 && !difference[17];
+      left[s]    = difference[16:0];
+    end
+
+    // The fit only improves with the shift, so the first one is one-hot
+    first = fits & ~{fits[14:0], 1'b0};
+    room_out = fits[15] ? 17'd0 : room;
+    kept     = '0;
+    for (int s = 0; s < 16; s++) begin
+      room_out = room_out | (first[s] ? left[s] : 17'd0);
+      kept     = kept | (first[s] ? magnitude >> s : 15'd0);
+    end
+    if (active) begin
+      judged.room  = room_out;
+      judged.level = value[15] ? 16'(16'd0 - {1'b0, kept}) : {1'b0, kept};
+    end else begin
+      judged.room  = room;
+      judged.level = value;
+    end
+    return judged;
+  endfunction
+
+  logic [16:0] room_a, room_b, room_low;
+  logic [16:0] room_in [3];
+  logic [2:0]  judge_active;
+  logic        judge_chroma;
+  logic        judge_start;
+  judged_t     judged [3];
+
+  always_comb begin
+    judge_chroma = meta_block[3][2];
+    judge_start  = meta_phase[3] == 2'd0 && (judge_chroma ? meta_row[3][1:0] == 2'd0 : meta_row[3] == 3'd0);
+    for (int l = 0; l < 3; l++) begin
+      logic [2:0] col;
+      logic       is_dc;
+      col   = 3'(3 * l) + 3'(meta_phase[3]);
+      is_dc = judge_chroma ? (meta_row[3][1:0] == 2'd0 && col[1:0] == 2'd0) : (meta_row[3] == 3'd0 && col == 3'd0);
+      judge_active[l] = lane_busy[3] && !is_dc && !(meta_phase[3] == 2'd2 && l == 2);
+    end
+
+    // Luma runs lanes 0, 1, 2 on one room. Chroma columns 0 to 3 fall to
+    // lanes 0 and 1 in the first cycle and to lane 0 after it.
+    room_in[0] = judge_start ? AC_ROOM : room_a;
+    judged[0]  = judge(room_in[0], cost[0], level[0], judge_active[0]);
+    room_in[1] = (judge_chroma && meta_phase[3] != 2'd0) ? room_b : judged[0].room;
+    judged[1]  = judge(room_in[1], cost[1], level[1], judge_active[1]);
+    room_in[2] = (judge_chroma && meta_phase[3] == 2'd0) ? (judge_start ? AC_ROOM : room_b) : judged[1].room;
+    judged[2]  = judge(room_in[2], cost[2], level[2], judge_active[2]);
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      room_a <= AC_ROOM;
+      room_b <= AC_ROOM;
+    end else if (lane_busy[3]) begin
+      if (!judge_chroma) begin
+        room_a <= judged[2].room;
+      end else if (meta_phase[3] == 2'd0) begin
+        room_a <= judged[1].room;
+        room_b <= judged[2].room;
+      end else begin
+        room_a <= judged[0].room;
+        room_b <= (meta_phase[3] == 2'd1) ? judged[2].room : judged[1].room;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int l = 0; l < 3; l++) begin
+      lv_level[l] <= judged[l].level;
+    end
+  end
+
+  // Room left for the DC: the luma block's, or the least of the four
+  // chroma blocks of a component, valid with the block's last levels
+  logic [16:0] lv_room;
+  logic [16:0] band_low;
+
+  assign band_low = (room_a < room_b) ? room_a : room_b;
+  assign lv_room  = !meta_block[4][2] ? room_a : (band_low < room_low) ? band_low : room_low;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      room_low <= AC_ROOM;
+    end else if (lv_valid && meta_block[4][2] && meta_row[4] == 3'd3 && meta_phase[4] == 2'd2) begin
+      room_low <= band_low;
+    end
+  end
+
+  assign lv_valid = lane_busy[4];
+
+  // The DC on the shared lane is judged as it returns, against the room
+  // that the intra predictor keeps for its block or component
+  logic [16:0] dc_room;
+  judged_t     dc_judged;
+
+  assign dc_judged = judge(dc_room, cost[2], level[2], 1'b1);
 
   // ------------------------------------------------------------
   // Level buffer
@@ -570,10 +734,10 @@
     for (int l = 0; l < 3; l++) begin
       logic [2:0] col;
       logic       is_dc;
-      col   = 3'(3 * meta_phase[3] + l);
-      is_dc = meta_block[3][2] ? (meta_row[3][1:0] == 2'd0 && col[1:0] == 2'd0) :
-                                 (meta_row[3] == 3'd0 && col == 3'd0);
-      lane_store[l] = lv_valid && !is_dc && !(meta_phase[3] == 2'd2 && l == 2);
+      col   = 3'(3 * l) + 3'(meta_phase[4]);
+      is_dc = meta_block[4][2] ? (meta_row[4][1:0] == 2'd0 && col[1:0] == 2'd0) :
+                                 (meta_row[4] == 3'd0 && col == 3'd0);
+      lane_store[l] = lv_valid && !is_dc && !(meta_phase[4] == 2'd2 && l == 2);
     end
   end
 
@@ -583,11 +747,11 @@
   always_comb begin
     for (int m = 0; m < 3; m++) begin
       for (int a = 0; a < 21; a++) begin
-        slot_luma[m][a] = SLOT[m][a][13] && !meta_block[3][2] && meta_row[3] == SLOT[m][a][12:10] &&
-                          meta_phase[3] == phase_of(SLOT[m][a][9:7]);
+        slot_luma[m][a] = SLOT[m][a][13] && !meta_block[4][2] && meta_row[4] == SLOT[m][a][12:10] &&
+                          meta_phase[4] == phase_of(SLOT[m][a][9:7]);
         occ_set[m][a]   = lv_valid && (slot_luma[m][a] ||
-                          (SLOT[m][a][6] && meta_block[3][2] && meta_row[3] == SLOT[m][a][5:3] &&
-                           meta_phase[3] == phase_of(SLOT[m][a][2:0])));
+                          (SLOT[m][a][6] && meta_block[4][2] && meta_row[4] == SLOT[m][a][5:3] &&
+                           meta_phase[4] == phase_of(SLOT[m][a][2:0])));
       end
     end
   end
@@ -596,7 +760,7 @@
     for (int m = 0; m < 3; m++) begin
       for (int a = 0; a < 21; a++) begin
         if (occ_set[m][a]) begin
-          ring[m][a] <= slot_luma[m][a] ? level[lane_of(SLOT[m][a][9:7])] : level[lane_of(SLOT[m][a][2:0])];
+          ring[m][a] <= slot_luma[m][a] ? lv_level[lane_of(SLOT[m][a][9:7])] : lv_level[lane_of(SLOT[m][a][2:0])];
         end
       end
     end
@@ -619,16 +783,16 @@
         nz_ac_next   = nz_ac;
         for (int l = 0; l < 3; l++) begin
           logic [2:0] col;
-          col = 3'(3 * meta_phase[3] + l);
-          if (lane_store[l] && level[l] != 16'sd0) begin
-            if (meta_block[3][2]) begin
-              nz_ac_next[{meta_block[3][0], meta_row[3][2], col[2]}] = 1'b1;
+          col = 3'(3 * l) + 3'(meta_phase[4]);
+          if (lane_store[l] && lv_level[l] != 16'sd0) begin
+            if (meta_block[4][2]) begin
+              nz_ac_next[{meta_block[4][0], meta_row[4][2], col[2]}] = 1'b1;
             end else begin
-              nz_luma_next[meta_block[3][1:0]] = 1'b1;
+              nz_luma_next[meta_block[4][1:0]] = 1'b1;
             end
           end
         end
-        if (meta_last[3]) begin
+        if (meta_last[4]) begin
           nz_luma_done <= nz_luma_next;
           nz_ac_done   <= nz_ac_next;
           qp_done      <= qp;
@@ -652,13 +816,15 @@
     .clk(clk), .rst_n(rst_n), .mb_width(pic.mb_width),
     .cand_row(cv.row), .cand_chroma(cv.block[2]), .row_open(ip_row_open),
     .row_take(phase == 2'd2), .row_block(cv.block), .row_row(cv.row), .row_intra(mb_intra),
-    .lv_valid(lv_valid), .lv_block(meta_block[3]), .lv_row(meta_row[3]), .lv_phase(meta_phase[3]),
-    .lv_level(level), .lv_raw(meta_raw[3]),
-    .pre_block(meta_block[2]), .pre_row(meta_row[2]), .pre_phase(meta_phase[2]),
-    .mb_intra(meta_intra[3]), .mb_x(mb_x), .mb_y(mb_y), .q6(q6), .qc6(qc6), .na8(na8), .v4(v4),
+    .lv_valid(lv_valid), .lv_block(meta_block[4]), .lv_row(meta_row[4]), .lv_phase(meta_phase[4]),
+    .lv_level(lv_level), .lv_raw(meta_raw[4]), .lv_room(lv_room),
+    .pre_block(meta_block[3]), .pre_row(meta_row[3]), .pre_phase(meta_phase[3]),
+    .mb_intra(meta_intra[4]), .mb_x(mb_x), .mb_y(mb_y), .q6(q6), .qc6(qc6), .na8(na8), .v4(v4),
     .mf8_dc(mf8[0]), .mf4_dc(mf4[0]),
     .dcq_req(dcq_req), .dcq_in(dcq_in), .dcq_factor(dcq_factor), .dcq_round(dcq_round),
-    .dcq_shift(dcq_shift), .dcq_grant(dcq_grant), .dcq_ret(dcq_ret), .dcq_level(level[2]),
+    .dcq_shift(dcq_shift), .dcq_grant(dcq_grant), .dcq_ret(dcq_ret), .dcq_level(dc_judged.level),
+    .dcq_room(dc_judged.room), .dc_room(dc_room), .dcq_cost_factor(dcq_cost_factor), .dcq_cost_shift(dcq_cost_shift),
+    .dcq_cost_bias(dcq_cost_bias),
     .dc_valid(dc_valid), .dc_level(dc_level), .dc_taken(dc_taken),
     .am_en(am_en), .am_we(am_we), .am_addr(am_addr), .am_wdata(am_wdata),
     .am_gnt(am_gnt), .am_rdata(am_rdata));
--- a/rtl/xcd_requant_lane.sv
+++ b/rtl/xcd_requant_lane.sv
@@ -12,7 +12,12 @@
   input  logic        [14:0]         factor,
   input  logic        [22:0]         round,
   input  logic        [3:0]          shift,
-  output logic signed [15:0]         level
+  input  logic        [5:0]          cost_factor,
+  input  logic        [1:0]          cost_weight,
+  input  logic        [3:0]          cost_shift,
+  input  logic        [1:0]          cost_bias,
+  output logic signed [15:0]         level,
+  output logic        [30:0]         cost
 );
 
   localparam int SUM_BITS = MAG_BITS + 16;
@@ -46,6 +51,9 @@
   logic [TOP_BITS-1:0]  top;
   logic [TOP_BITS-1:0]  shifted;
   logic [15:0]          magnitude;
+  logic [20:0]          scaled;
+  logic [28:0]          widened;
+  logic [26:0]          dequantized;
 
   // Stage 1: magnitude, saturated at MAG_BITS bits or one bit less
   assign abs_value = coef[IN_BITS-1] ? IN_BITS'(-coef) : IN_BITS'(coef);
@@ -116,4 +124,18 @@
     level <= sign3 ? 16'(16'd0 - magnitude) : magnitude;
   end
 
+  // Cost of the level for the block budget: the decoder's scaling of the
+  // magnitude, ((m f + bias) << shift) >> 2, times the weight 4, 6 or 9
+  assign scaled      = 21'(magnitude[14:0]) * 21'(cost_factor) + 21'(cost_bias);
+  assign widened     = 29'(scaled) << cost_shift;
+  assign dequantized = widened[28:2];
+
+  always_ff @(posedge clk) begin
+    case (cost_weight)
+      2'd1:    cost <= 31'({dequantized, 2'b00}) + 31'({dequantized, 1'b0});
+      2'd2:    cost <= 31'({dequantized, 3'b000}) + 31'(dequantized);
+      default: cost <= 31'({dequantized, 2'b00});
+    endcase
+  end
+
 endmodule
