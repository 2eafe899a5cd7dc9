// ==============================================================
// xcd_cabac_range.sv   Context fetch, forwarding and range loop
// ==============================================================

module xcd_cabac_range
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  bin_t        in_bin,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        op_valid,
  output logic        op_pre,
  output logic [8:0]  op_add,
  output logic [2:0]  op_shift,
  output logic        op_flush
);

  // --------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------
  function automatic logic [31:0] lps_row(input logic [5:0] p);
    case (p)
      6'd0 : lps_row = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1 : lps_row = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2 : lps_row = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3 : lps_row = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4 : lps_row = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5 : lps_row = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6 : lps_row = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7 : lps_row = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8 : lps_row = {8'd158, 8'd137, 8'd116, 8'd 95};
      6'd9 : lps_row = {8'd150, 8'd130, 8'd110, 8'd 90};
      6'd10: lps_row = {8'd142, 8'd123, 8'd104, 8'd 85};
      6'd11: lps_row = {8'd135, 8'd117, 8'd 99, 8'd 81};
      6'd12: lps_row = {8'd128, 8'd111, 8'd 94, 8'd 77};
      6'd13: lps_row = {8'd122, 8'd105, 8'd 89, 8'd 73};
      6'd14: lps_row = {8'd116, 8'd100, 8'd 85, 8'd 69};
      6'd15: lps_row = {8'd110, 8'd 95, 8'd 80, 8'd 66};
      6'd16: lps_row = {8'd104, 8'd 90, 8'd 76, 8'd 62};
      6'd17: lps_row = {8'd 99, 8'd 86, 8'd 72, 8'd 59};
      6'd18: lps_row = {8'd 94, 8'd 81, 8'd 69, 8'd 56};
      6'd19: lps_row = {8'd 89, 8'd 77, 8'd 65, 8'd 53};
      6'd20: lps_row = {8'd 85, 8'd 73, 8'd 62, 8'd 51};
      6'd21: lps_row = {8'd 80, 8'd 69, 8'd 59, 8'd 48};
      6'd22: lps_row = {8'd 76, 8'd 66, 8'd 56, 8'd 46};
      6'd23: lps_row = {8'd 72, 8'd 63, 8'd 53, 8'd 43};
      6'd24: lps_row = {8'd 69, 8'd 59, 8'd 50, 8'd 41};
      6'd25: lps_row = {8'd 65, 8'd 56, 8'd 48, 8'd 39};
      6'd26: lps_row = {8'd 62, 8'd 54, 8'd 45, 8'd 37};
      6'd27: lps_row = {8'd 59, 8'd 51, 8'd 43, 8'd 35};
      6'd28: lps_row = {8'd 56, 8'd 48, 8'd 41, 8'd 33};
      6'd29: lps_row = {8'd 53, 8'd 46, 8'd 39, 8'd 32};
      6'd30: lps_row = {8'd 50, 8'd 43, 8'd 37, 8'd 30};
      6'd31: lps_row = {8'd 48, 8'd 41, 8'd 35, 8'd 29};
      6'd32: lps_row = {8'd 45, 8'd 39, 8'd 33, 8'd 27};
      6'd33: lps_row = {8'd 43, 8'd 37, 8'd 31, 8'd 26};
      6'd34: lps_row = {8'd 41, 8'd 35, 8'd 30, 8'd 24};
      6'd35: lps_row = {8'd 39, 8'd 33, 8'd 28, 8'd 23};
      6'd36: lps_row = {8'd 37, 8'd 32, 8'd 27, 8'd 22};
      6'd37: lps_row = {8'd 35, 8'd 30, 8'd 26, 8'd 21};
      6'd38: lps_row = {8'd 33, 8'd 29, 8'd 24, 8'd 20};
      6'd39: lps_row = {8'd 31, 8'd 27, 8'd 23, 8'd 19};
      6'd40: lps_row = {8'd 30, 8'd 26, 8'd 22, 8'd 18};
      6'd41: lps_row = {8'd 28, 8'd 25, 8'd 21, 8'd 17};
      6'd42: lps_row = {8'd 27, 8'd 23, 8'd 20, 8'd 16};
      6'd43: lps_row = {8'd 25, 8'd 22, 8'd 19, 8'd 15};
      6'd44: lps_row = {8'd 24, 8'd 21, 8'd 18, 8'd 14};
      6'd45: lps_row = {8'd 23, 8'd 20, 8'd 17, 8'd 14};
      6'd46: lps_row = {8'd 22, 8'd 19, 8'd 16, 8'd 13};
      6'd47: lps_row = {8'd 21, 8'd 18, 8'd 15, 8'd 12};
      6'd48: lps_row = {8'd 20, 8'd 17, 8'd 14, 8'd 12};
      6'd49: lps_row = {8'd 19, 8'd 16, 8'd 14, 8'd 11};
      6'd50: lps_row = {8'd 18, 8'd 15, 8'd 13, 8'd 11};
      6'd51: lps_row = {8'd 17, 8'd 15, 8'd 12, 8'd 10};
      6'd52: lps_row = {8'd 16, 8'd 14, 8'd 12, 8'd 10};
      6'd53: lps_row = {8'd 15, 8'd 13, 8'd 11, 8'd  9};
      6'd54: lps_row = {8'd 14, 8'd 12, 8'd 11, 8'd  9};
      6'd55: lps_row = {8'd 14, 8'd 12, 8'd 10, 8'd  8};
      6'd56: lps_row = {8'd 13, 8'd 11, 8'd  9, 8'd  8};
      6'd57: lps_row = {8'd 12, 8'd 11, 8'd  9, 8'd  7};
      6'd58: lps_row = {8'd 12, 8'd 10, 8'd  9, 8'd  7};
      6'd59: lps_row = {8'd 11, 8'd 10, 8'd  8, 8'd  7};
      6'd60: lps_row = {8'd 11, 8'd  9, 8'd  8, 8'd  6};
      6'd61: lps_row = {8'd 10, 8'd  9, 8'd  7, 8'd  6};
      6'd62: lps_row = {8'd  9, 8'd  8, 8'd  7, 8'd  6};
      6'd63: lps_row = {8'd  2, 8'd  2, 8'd  2, 8'd  2};
      default: lps_row = 32'd0;
    endcase
  endfunction

  function automatic logic [5:0] next_lps(input logic [5:0] p);
    case (p)
      6'd0 : next_lps = 6'd0;
      6'd1 : next_lps = 6'd0;
      6'd2 : next_lps = 6'd1;
      6'd3 : next_lps = 6'd2;
      6'd4 : next_lps = 6'd2;
      6'd5 : next_lps = 6'd4;
      6'd6 : next_lps = 6'd4;
      6'd7 : next_lps = 6'd5;
      6'd8 : next_lps = 6'd6;
      6'd9 : next_lps = 6'd7;
      6'd10: next_lps = 6'd8;
      6'd11: next_lps = 6'd9;
      6'd12: next_lps = 6'd9;
      6'd13: next_lps = 6'd11;
      6'd14: next_lps = 6'd11;
      6'd15: next_lps = 6'd12;
      6'd16: next_lps = 6'd13;
      6'd17: next_lps = 6'd13;
      6'd18: next_lps = 6'd15;
      6'd19: next_lps = 6'd15;
      6'd20: next_lps = 6'd16;
      6'd21: next_lps = 6'd16;
      6'd22: next_lps = 6'd18;
      6'd23: next_lps = 6'd18;
      6'd24: next_lps = 6'd19;
      6'd25: next_lps = 6'd19;
      6'd26: next_lps = 6'd21;
      6'd27: next_lps = 6'd21;
      6'd28: next_lps = 6'd22;
      6'd29: next_lps = 6'd22;
      6'd30: next_lps = 6'd23;
      6'd31: next_lps = 6'd24;
      6'd32: next_lps = 6'd24;
      6'd33: next_lps = 6'd25;
      6'd34: next_lps = 6'd26;
      6'd35: next_lps = 6'd26;
      6'd36: next_lps = 6'd27;
      6'd37: next_lps = 6'd27;
      6'd38: next_lps = 6'd28;
      6'd39: next_lps = 6'd29;
      6'd40: next_lps = 6'd29;
      6'd41: next_lps = 6'd30;
      6'd42: next_lps = 6'd30;
      6'd43: next_lps = 6'd30;
      6'd44: next_lps = 6'd31;
      6'd45: next_lps = 6'd32;
      6'd46: next_lps = 6'd32;
      6'd47: next_lps = 6'd33;
      6'd48: next_lps = 6'd33;
      6'd49: next_lps = 6'd33;
      6'd50: next_lps = 6'd34;
      6'd51: next_lps = 6'd34;
      6'd52: next_lps = 6'd35;
      6'd53: next_lps = 6'd35;
      6'd54: next_lps = 6'd35;
      6'd55: next_lps = 6'd36;
      6'd56: next_lps = 6'd36;
      6'd57: next_lps = 6'd36;
      6'd58: next_lps = 6'd37;
      6'd59: next_lps = 6'd37;
      6'd60: next_lps = 6'd37;
      6'd61: next_lps = 6'd38;
      6'd62: next_lps = 6'd38;
      6'd63: next_lps = 6'd63;

      default: next_lps = 6'd0;
    endcase
  endfunction

  // Rows after an MPS and after an LPS, forwarded with the updated word
  function automatic logic [31:0] mps_row(input logic [5:0] p);
    mps_row = lps_row((p == 6'd62) ? p : p + 6'd1);
  endfunction

  function automatic logic [31:0] lps_next_row(input logic [5:0] p);
    lps_next_row = lps_row(next_lps(p));
  endfunction

  // --------------------------------------------------------------
  // Bin pipeline: P0 reads the state word, P1 waits, LK selects the
  // word and looks up its rangeTabLPS row, EX codes
  // --------------------------------------------------------------
  logic       p0_valid;
  logic       p1_valid;
  logic       lk_valid;
  logic       ex_valid;
  bin_t       p0_bin;
  bin_t       p1_bin;
  bin_t       lk_bin;
  bin_t       ex_bin;
  logic       ex_regular;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      lk_valid <= 1'b0;
      ex_valid <= 1'b0;
    end else begin
      p0_valid <= in_valid;
      p1_valid <= p0_valid;
      lk_valid <= p1_valid;
      ex_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    p0_bin <= in_bin;
    p1_bin <= p0_bin;
    lk_bin <= p1_bin;
    ex_bin <= lk_bin;
  end

  assign rd_en = p0_valid & (p0_bin.mode == BIN_REGULAR);
  assign rd_addr = p0_bin.ctx[8:1];
  assign ex_regular = ex_valid & (ex_bin.mode == BIN_REGULAR);

  // --------------------------------------------------------------
  // Forwarding of the last four updated words
  // --------------------------------------------------------------
  // A word written back at cycle t is visible to reads issued from
  // t+1 on. LK takes the words of the three bins ahead of EX from these
  // registers, with selects compared one stage early, and EX takes the
  // word of the bin just ahead from fw0 together with its row.
  logic        fw0_valid;
  logic        fw1_valid;
  logic [7:0]  fw0_addr;
  logic [7:0]  fw1_addr;
  logic [31:0] fw0_word;
  logic [31:0] fw1_word;
  logic [31:0] fw2_word;
  logic [31:0] fw0_row;
  logic        sel0;
  logic        sel1;
  logic        sel2;
  logic        sel_ex;
  logic [31:0] new_word;
  logic [31:0] next_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw0_valid <= 1'b0;
      fw1_valid <= 1'b0;
      sel0 <= 1'b0;
      sel1 <= 1'b0;
      sel2 <= 1'b0;
      sel_ex <= 1'b0;
    end else begin
      fw0_valid <= ex_regular;
      fw1_valid <= fw0_valid;
      sel0 <= ex_regular & (ex_bin.ctx[8:1] == p1_bin.ctx[8:1]);
      sel1 <= fw0_valid & (fw0_addr == p1_bin.ctx[8:1]);
      sel2 <= fw1_valid & (fw1_addr == p1_bin.ctx[8:1]);
      sel_ex <= ex_regular & (ex_bin.ctx[8:1] == lk_bin.ctx[8:1]);
    end
  end

  always_ff @(posedge clk) begin
    fw0_addr <= ex_bin.ctx[8:1];
    fw1_addr <= fw0_addr;
    fw0_word <= new_word;
    fw1_word <= fw0_word;
    fw2_word <= fw1_word;
    fw0_row <= next_row;
  end

  assign wr_en = fw0_valid;
  assign wr_addr = fw0_addr;
  assign wr_data = fw0_word;

  // --------------------------------------------------------------
  // LK: state word and its row
  // --------------------------------------------------------------
  logic [31:0] lk_word;
  logic [6:0]  lk_state;
  logic [31:0] ex_word;
  logic [31:0] ex_row;

  always_comb begin
    if (sel0) begin
      lk_word = fw0_word;
    end else if (sel1) begin
      lk_word = fw1_word;
    end else if (sel2) begin
      lk_word = fw2_word;
    end else begin
      lk_word = rd_data;
    end
  end

  assign lk_state = lk_bin.ctx[0] ? lk_word[14:8] : lk_word[6:0];

  always_ff @(posedge clk) begin
    ex_word <= lk_word;
    ex_row <= lps_row(lk_state[5:0]);
  end

  // --------------------------------------------------------------
  // Range subdivision and state transition
  // --------------------------------------------------------------
  logic [8:0]  range_q;
  logic [31:0] word;
  logic [6:0]  state;
  logic [6:0]  other_state;
  logic [5:0]  p_state;
  logic        mps;
  logic [31:0] row;
  logic [7:0]  range_lps;
  logic [8:0]  range_mps;
  logic        is_lps;
  logic [2:0]  lps_shift;
  logic [8:0]  lps_norm;
  logic [8:0]  mps_norm;
  logic [8:0]  term_range;
  logic [6:0]  new_state;
  logic [8:0]  range_next;
  logic        pre_next;
  logic [8:0]  add_next;
  logic [2:0]  shift_next;
  logic        flush_next;

  assign word = sel_ex ? fw0_word : ex_word;
  assign row = sel_ex ? fw0_row : ex_row;
  assign state = ex_bin.ctx[0] ? word[14:8] : word[6:0];
  assign other_state = ex_bin.ctx[0] ? word[6:0] : word[14:8];
  assign p_state = state[5:0];
  assign mps = state[6];

  always_comb begin
    case (range_q[7:6])
      2'd0: range_lps = row[7:0];
      2'd1: range_lps = row[15:8];
      2'd2: range_lps = row[23:16];
      default: range_lps = row[31:24];
    endcase
  end

  assign range_mps = range_q - {1'b0, range_lps};
  assign is_lps = ex_bin.value != mps;

  always_comb begin
    if (range_lps[7]) begin
      lps_shift = 3'd1;
    end else if (range_lps[6]) begin
      lps_shift = 3'd2;
    end else if (range_lps[5]) begin
      lps_shift = 3'd3;
    end else if (range_lps[4]) begin
      lps_shift = 3'd4;
    end else if (range_lps[3]) begin
      lps_shift = 3'd5;
    end else begin
      lps_shift = 3'd6;
    end
  end

  assign lps_norm = {1'b0, range_lps} << lps_shift;
  assign mps_norm = range_mps[8] ? range_mps : {range_mps[7:0], 1'b0};
  assign term_range = range_q - 9'd2;

  always_comb begin
    if (is_lps) begin
      new_state = {mps ^ (p_state == 6'd0), next_lps(p_state)};
    end else if (p_state == 6'd62) begin
      new_state = state;
    end else begin
      new_state = {mps, p_state + 6'd1};
    end
  end

  assign new_word = ex_bin.ctx[0] ? {word[31:15], new_state, word[7:0]} : {word[31:7], new_state};

  // Row of the next bin's half of the updated word, in case it reads it
  always_comb begin
    if (lk_bin.ctx[0] != ex_bin.ctx[0]) begin
      next_row = lps_row(other_state[5:0]);
    end else if (is_lps) begin
      next_row = lps_next_row(p_state);
    end else begin
      next_row = mps_row(p_state);
    end
  end

  always_comb begin
    range_next = range_q;
    pre_next = 1'b0;
    add_next = 9'd0;
    shift_next = 3'd0;
    flush_next = 1'b0;
    case (ex_bin.mode)
      BIN_REGULAR: begin
        if (is_lps) begin
          range_next = lps_norm;
          add_next = range_mps;
          shift_next = lps_shift;
        end else begin
          range_next = mps_norm;
          shift_next = {2'b00, ~range_mps[8]};
        end
      end
      BIN_BYPASS: begin
        pre_next = 1'b1;
        add_next = ex_bin.value ? range_q : 9'd0;
      end
      default: begin
        if (ex_bin.value) begin
          range_next = 9'd510;
          add_next = term_range;
          shift_next = 3'd7;
          flush_next = 1'b1;
        end else begin
          range_next = term_range[8] ? term_range : {term_range[7:0], 1'b0};
          shift_next = {2'b00, ~term_range[8]};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q <= 9'd510;
      op_valid <= 1'b0;
      op_flush <= 1'b0;
    end else begin
      op_valid <= ex_valid;
      op_flush <= ex_valid & flush_next;
      if (ex_valid) begin
        range_q <= range_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    op_pre <= pre_next;
    op_add <= add_next;
    op_shift <= shift_next;
  end

endmodule
