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
@@ -516,8 +522,10 @@
   logic signed [17:0]      bld_dc [4];
   logic                    bld_intra;
   logic [2:0]              bld_block;
+  logic [16:0]             bld_room;
 
   logic signed [17:0]      rec_dc [4];
+  logic [16:0]             rec_room;
   logic                    rec_intra;
   logic [2:0]              rec_block;
   logic                    rec_take;
@@ -532,6 +540,9 @@
       if (lv_row[1:0] == 2'd0 && lv_phase != 2'd2) begin
         bld_dc[{lv_row[2], lv_phase[0]}] <= lv_raw;
       end
+      if (lv_row == 3'd7 && lv_phase == 2'd2) begin
+        bld_room <= lv_room;
+      end
     end
   end
 
@@ -552,6 +563,7 @@
   always_ff @(posedge clk) begin
     if (rec_load) begin
       rec_dc    <= bld_dc;
+      rec_room  <= bld_intra ? bld_room : lv_room;
       rec_block <= bld_block;
       rec_intra <= bld_intra;
     end
@@ -580,6 +592,7 @@
   logic [14:0]       m_mf8, m_mf4;
   logic [2:0]        c_block;
   logic signed [18:0]      c_dc [4];
+  logic [16:0]             c_room;
   logic                    c_cr;
 
   // Neighbours
@@ -704,6 +717,7 @@
   logic signed [20:0] chroma_dc [4];
 
   assign comp_base = c_cr ? 2'd2 : 2'd1;
+  assign dc_room   = c_room;
 
   // The residual DCs replace the chroma DCs before the forward Hadamard
   // transform, and the levels of the component feed the inverse one.
@@ -750,6 +764,9 @@
       dcq_factor <= (state == C_CQUANT) ? m_mf4 : m_mf8;
       dcq_round  <= 23'(dcq_offset) << dcq_q6;
       dcq_shift  <= 4'd1 + dcq_q6;
+      dcq_cost_factor <= (state == C_CQUANT) ? 6'(m_v) : m_na;
+      dcq_cost_shift  <= (state == C_CQUANT) ? m_qc6 + 4'd1 : m_q6;
+      dcq_cost_bias   <= (state == C_CQUANT) ? 2'd0 : round_bias(1'b1, m_q6);
     end
   end
 
@@ -982,6 +999,7 @@
       dcq_sent      <= 1'b0;
       rec_step      <= '0;
       line_right    <= 1'b0;
+      c_room        <= '0;
     end else begin
       ret_valid1 <= ret_valid0;
       ret_kind1  <= ret_kind0;
@@ -1019,6 +1037,7 @@
             for (int q = 0; q < 4; q++) begin
               c_dc[q] <= 19'(rec_dc[q]);
             end
+            c_room  <= rec_room + 17'd16384;
             c_cr    <= rec_block == 3'd5;
             c_block <= rec_block;
             if (rec_block == 3'd0) begin
@@ -1197,6 +1216,7 @@
           end
           if (dcq_ret) begin
             dc_level[{comp_base, dcq_out_count}] <= dcq_level;
+            c_room        <= dcq_room;
             dcq_out_count <= dcq_out_count + 2'd1;
             if (dcq_out_count == 2'd3) begin
               state <= m_intra ? C_CINV : C_NEXT;
--- a/rtl/xcd_requant.sv
+++ b/rtl/xcd_requant.sv
@@ -307,7 +307,7 @@
   logic [6:0]       mb_x, mb_y;
   logic signed [7:0] qp_sum;
   logic [5:0]       qp_next;
-  logic [3:0]       lane_busy;
+  logic [5:0]       lane_busy;
 
   assign qp_sum  = 8'(qout_rdata[5:0]) + 8'(cfg.qp_offset);
   assign qp_next = (qp_sum < 0) ? 6'd0 : (qp_sum > 8'sd51) ? 6'd51 : qp_sum[5:0];
@@ -459,13 +459,14 @@
 
   logic               lane_valid;
   logic signed [15:0] level [3];
-  logic [3:0][2:0]    meta_block;
-  logic [3:0][2:0]    meta_row;
-  logic [3:0][1:0]    meta_phase;
-  logic [3:0]         meta_last;
-  logic [3:0]         meta_intra;
-  logic signed [17:0] meta_raw [4];
+  logic [5:0][2:0]    meta_block;
+  logic [5:0][2:0]    meta_row;
+  logic [5:0][1:0]    meta_phase;
+  logic [5:0]         meta_last;
+  logic [5:0]         meta_intra;
+  logic signed [17:0] meta_raw [6];
   logic               lv_valid;
+  logic signed [15:0] lv_level [3];
   logic [22:0]        round_luma, round_chroma;
   logic [22:0]        lane_round;
   logic [3:0]         lane_shift;
@@ -496,16 +497,19 @@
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
     end
   end
 
@@ -533,7 +537,7 @@
     if (!rst_n) begin
       lane_busy <= '0;
     end else begin
-      lane_busy <= {lane_busy[2:0], lane_valid};
+      lane_busy <= {lane_busy[4:0], lane_valid};
     end
   end
 
@@ -544,7 +548,7 @@
     meta_last[0]  <= cv.mb_last && phase == 2'd2;
     meta_intra[0] <= mb_intra;
     meta_raw[0]   <= cv.data[(phase == 2'd1) ? 3'd4 : 3'd0];
-    for (int s = 1; s < 4; s++) begin
+    for (int s = 1; s < 6; s++) begin
       meta_block[s] <= meta_block[s-1];
       meta_row[s]   <= meta_row[s-1];
       meta_phase[s] <= meta_phase[s-1];
@@ -554,7 +558,189 @@
     end
   end
 
-  assign lv_valid = lane_busy[3];
+  assign lv_valid = lane_busy[5];
+
+  // ------------------------------------------------------------
+  // Block budget
+  // ------------------------------------------------------------
+  // Cost of each level a stage after the lanes, as the decoder scales it:
+  // W ((m f + bias) << shift) >> 2, with the weight W = 4, 6 or 9 coded
+  // 0, 1 and 2. Lane 2 returns the DC levels with the factors of the
+  // intra predictor.
+  function automatic logic [30:0] level_cost(input logic signed [15:0] value, input logic [5:0] factor,
+                                             input logic [3:0] shift, input logic [1:0] bias,
+                                             input logic [1:0] weight);
+    logic [14:0] magnitude;
+    logic [20:0] scaled;
+    logic [28:0] widened;
+    logic [26:0] dequantized;
+    magnitude   = value[15] ? 15'(16'd0 - value) : value[14:0];
+    scaled      = 21'(magnitude) * 21'(factor) + 21'(bias);
+    widened     = 29'(scaled) << shift;
+    dequantized = widened[28:2];
+    case (weight)
+      2'd1:    return 31'({dequantized, 2'b00}) + 31'({dequantized, 1'b0});
+      2'd2:    return 31'({dequantized, 3'b000}) + 31'(dequantized);
+      default: return 31'({dequantized, 2'b00});
+    endcase
+  endfunction
+
+  logic [3:0]         cost_shift_luma, cost_shift_chroma;
+  logic [1:0]         cost_bias_luma;
+  logic [30:0]        cost [3];
+  logic signed [15:0] cost_level [3];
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
+      logic [5:0] factor;
+      logic [3:0] shift;
+      logic [1:0] bias;
+      logic [1:0] weight;
+      col    = 3'(3 * meta_phase[3] + l);
+      factor = meta_block[3][2] ? 6'(v4[class4(meta_row[3], col)]) : na8[class8(meta_row[3], col)];
+      shift  = meta_block[3][2] ? cost_shift_chroma : cost_shift_luma;
+      bias   = meta_block[3][2] ? 2'd0 : cost_bias_luma;
+      weight = meta_block[3][2] ? 2'd0 : {meta_row[3][0] & col[0], meta_row[3][0] ^ col[0]};
+      if (l == 2 && dcq_tag[3]) begin
+        factor = dcq_cost_factor;
+        shift  = dcq_cost_shift;
+        bias   = dcq_cost_bias;
+        weight = 2'd0;
+      end
+      cost[l]       <= level_cost(level[l], factor, shift, bias, weight);
+      cost_level[l] <= level[l];
+    end
+  end
+
+  // Each AC level is judged against the room left in its block's budget:
+  // the smallest shift s whose cost C >> s still fits is applied to the
+  // level and taken from the room, and a level that fits at no shift up
+  // to 15 becomes 0. Room counts down from 4 (32767 - 512 - 4096).
+  localparam logic [16:0] AC_ROOM = 17'd112636;
+
+  typedef struct packed {
+    logic [16:0]        room;
+    logic signed [15:0] level;
+  } judged_t;
+
+  function automatic judged_t judge(input logic [16:0] room, input logic [30:0] charge,
+                                    input logic signed [15:0] value, input logic active);
+    logic [15:0] fits;
+    logic [15:0] first;
+    logic [16:0] left [16];
+    logic [14:0] magnitude;
+    logic [14:0] kept;
+    logic [16:0] room_out;
+    judged_t     judged;
+    magnitude = value[15] ? 15'(16'd0 - value) : value[14:0];
+    for (int s = 0; s < 16; s++) begin
+      logic [17:0] difference;
+      difference = {1'b0, room} - {1'b0, 17'(charge >> s)};
+      fits[s]    = (charge >> (17 + s)) == 31'd0 && !difference[17];
+      left[s]    = difference[16:0];
+    end
+
+    // The fit only improves with the shift, so the first one is one-hot
+    first    = fits & ~{fits[14:0], 1'b0};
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
+  // Levels are judged in column order, lanes 0, 1, 2 within a cycle. A
+  // chroma row holds two 4x4 blocks: the left one (columns 0 to 3) is
+  // judged against room_a in the first cycle and by lane 0 in the
+  // second, the right one against room_b by lanes 1 and 2 in the second
+  // and lanes 0 and 1 in the third.
+  logic [16:0] room_a, room_b, room_low;
+  logic [16:0] room_in [3];
+  logic [2:0]  judge_active;
+  logic        judge_chroma;
+  logic        judge_top;
+  judged_t     judged [3];
+
+  always_comb begin
+    judge_chroma = meta_block[4][2];
+    judge_top    = judge_chroma ? meta_row[4][1:0] == 2'd0 : meta_row[4] == 3'd0;
+    for (int l = 0; l < 3; l++) begin
+      logic [2:0] col;
+      logic       is_dc;
+      col   = 3'(3 * meta_phase[4] + l);
+      is_dc = judge_chroma ? (meta_row[4][1:0] == 2'd0 && col[1:0] == 2'd0) : (meta_row[4] == 3'd0 && col == 3'd0);
+      judge_active[l] = lane_busy[4] && !is_dc && !(meta_phase[4] == 2'd2 && l == 2);
+    end
+
+    room_in[0] = (judge_chroma && meta_phase[4] == 2'd2) ? room_b :
+                 (judge_top && meta_phase[4] == 2'd0) ? AC_ROOM : room_a;
+    judged[0]  = judge(room_in[0], cost[0], cost_level[0], judge_active[0]);
+    room_in[1] = !(judge_chroma && meta_phase[4] == 2'd1) ? judged[0].room : judge_top ? AC_ROOM : room_b;
+    judged[1]  = judge(room_in[1], cost[1], cost_level[1], judge_active[1]);
+    room_in[2] = judged[1].room;
+    judged[2]  = judge(room_in[2], cost[2], cost_level[2], judge_active[2]);
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      room_a <= AC_ROOM;
+      room_b <= AC_ROOM;
+    end else if (lane_busy[4]) begin
+      if (!judge_chroma || meta_phase[4] == 2'd0) begin
+        room_a <= judged[2].room;
+      end else if (meta_phase[4] == 2'd1) begin
+        room_a <= judged[0].room;
+        room_b <= judged[2].room;
+      end else begin
+        room_b <= judged[2].room;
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
+  assign lv_room  = !meta_block[5][2] ? room_a : (band_low < room_low) ? band_low : room_low;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      room_low <= AC_ROOM;
+    end else if (lv_valid && meta_block[5][2] && meta_row[5] == 3'd3 && meta_phase[5] == 2'd2) begin
+      room_low <= band_low;
+    end
+  end
+
+  // A DC level is judged as it returns, against the room that the intra
+  // predictor keeps for its block or component
+  logic [16:0] dc_room;
+  judged_t     dc_judged;
+
+  assign dc_judged = judge(dc_room, cost[2], cost_level[2], 1'b1);
 
   // ------------------------------------------------------------
   // Level buffer
@@ -570,10 +756,10 @@
     for (int l = 0; l < 3; l++) begin
       logic [2:0] col;
       logic       is_dc;
-      col   = 3'(3 * meta_phase[3] + l);
-      is_dc = meta_block[3][2] ? (meta_row[3][1:0] == 2'd0 && col[1:0] == 2'd0) :
-                                 (meta_row[3] == 3'd0 && col == 3'd0);
-      lane_store[l] = lv_valid && !is_dc && !(meta_phase[3] == 2'd2 && l == 2);
+      col   = 3'(3 * meta_phase[5] + l);
+      is_dc = meta_block[5][2] ? (meta_row[5][1:0] == 2'd0 && col[1:0] == 2'd0) :
+                                 (meta_row[5] == 3'd0 && col == 3'd0);
+      lane_store[l] = lv_valid && !is_dc && !(meta_phase[5] == 2'd2 && l == 2);
     end
   end
 
@@ -583,11 +769,11 @@
   always_comb begin
     for (int m = 0; m < 3; m++) begin
       for (int a = 0; a < 21; a++) begin
-        slot_luma[m][a] = SLOT[m][a][13] && !meta_block[3][2] && meta_row[3] == SLOT[m][a][12:10] &&
-                          meta_phase[3] == phase_of(SLOT[m][a][9:7]);
+        slot_luma[m][a] = SLOT[m][a][13] && !meta_block[5][2] && meta_row[5] == SLOT[m][a][12:10] &&
+                          meta_phase[5] == phase_of(SLOT[m][a][9:7]);
         occ_set[m][a]   = lv_valid && (slot_luma[m][a] ||
-                          (SLOT[m][a][6] && meta_block[3][2] && meta_row[3] == SLOT[m][a][5:3] &&
-                           meta_phase[3] == phase_of(SLOT[m][a][2:0])));
+                          (SLOT[m][a][6] && meta_block[5][2] && meta_row[5] == SLOT[m][a][5:3] &&
+                           meta_phase[5] == phase_of(SLOT[m][a][2:0])));
       end
     end
   end
@@ -596,7 +782,7 @@
     for (int m = 0; m < 3; m++) begin
       for (int a = 0; a < 21; a++) begin
         if (occ_set[m][a]) begin
-          ring[m][a] <= slot_luma[m][a] ? level[lane_of(SLOT[m][a][9:7])] : level[lane_of(SLOT[m][a][2:0])];
+          ring[m][a] <= slot_luma[m][a] ? lv_level[lane_of(SLOT[m][a][9:7])] : lv_level[lane_of(SLOT[m][a][2:0])];
         end
       end
     end
@@ -619,16 +805,16 @@
         nz_ac_next   = nz_ac;
         for (int l = 0; l < 3; l++) begin
           logic [2:0] col;
-          col = 3'(3 * meta_phase[3] + l);
-          if (lane_store[l] && level[l] != 16'sd0) begin
-            if (meta_block[3][2]) begin
-              nz_ac_next[{meta_block[3][0], meta_row[3][2], col[2]}] = 1'b1;
+          col = 3'(3 * meta_phase[5] + l);
+          if (lane_store[l] && lv_level[l] != 16'sd0) begin
+            if (meta_block[5][2]) begin
+              nz_ac_next[{meta_block[5][0], meta_row[5][2], col[2]}] = 1'b1;
             end else begin
-              nz_luma_next[meta_block[3][1:0]] = 1'b1;
+              nz_luma_next[meta_block[5][1:0]] = 1'b1;
             end
           end
         end
-        if (meta_last[3]) begin
+        if (meta_last[5]) begin
           nz_luma_done <= nz_luma_next;
           nz_ac_done   <= nz_ac_next;
           qp_done      <= qp;
@@ -652,13 +838,15 @@
     .clk(clk), .rst_n(rst_n), .mb_width(pic.mb_width),
     .cand_row(cv.row), .cand_chroma(cv.block[2]), .row_open(ip_row_open),
     .row_take(phase == 2'd2), .row_block(cv.block), .row_row(cv.row), .row_intra(mb_intra),
-    .lv_valid(lv_valid), .lv_block(meta_block[3]), .lv_row(meta_row[3]), .lv_phase(meta_phase[3]),
-    .lv_level(level), .lv_raw(meta_raw[3]),
-    .pre_block(meta_block[2]), .pre_row(meta_row[2]), .pre_phase(meta_phase[2]),
-    .mb_intra(meta_intra[3]), .mb_x(mb_x), .mb_y(mb_y), .q6(q6), .qc6(qc6), .na8(na8), .v4(v4),
+    .lv_valid(lv_valid), .lv_block(meta_block[5]), .lv_row(meta_row[5]), .lv_phase(meta_phase[5]),
+    .lv_level(lv_level), .lv_raw(meta_raw[5]), .lv_room(lv_room),
+    .pre_block(meta_block[4]), .pre_row(meta_row[4]), .pre_phase(meta_phase[4]),
+    .mb_intra(meta_intra[5]), .mb_x(mb_x), .mb_y(mb_y), .q6(q6), .qc6(qc6), .na8(na8), .v4(v4),
     .mf8_dc(mf8[0]), .mf4_dc(mf4[0]),
     .dcq_req(dcq_req), .dcq_in(dcq_in), .dcq_factor(dcq_factor), .dcq_round(dcq_round),
-    .dcq_shift(dcq_shift), .dcq_grant(dcq_grant), .dcq_ret(dcq_ret), .dcq_level(level[2]),
+    .dcq_shift(dcq_shift), .dcq_grant(dcq_grant), .dcq_ret(dcq_ret), .dcq_level(dc_judged.level),
+    .dcq_room(dc_judged.room), .dc_room(dc_room), .dcq_cost_factor(dcq_cost_factor),
+    .dcq_cost_shift(dcq_cost_shift), .dcq_cost_bias(dcq_cost_bias),
     .dc_valid(dc_valid), .dc_level(dc_level), .dc_taken(dc_taken),
     .am_en(am_en), .am_we(am_we), .am_addr(am_addr), .am_wdata(am_wdata),
     .am_gnt(am_gnt), .am_rdata(am_rdata));
