// ==============================================================
// tb_store.sv   Requantizer with the above-row store and a remapper
// ==============================================================

`timescale 1ns/1ps

module tb_store;
  import xcd_pkg::*;

  localparam int ROWS_MAX = 48 * 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3 clk = ~clk;

  pic_t        pic;
  cfg_t        cfg;
  logic        cv_valid, cv_ready;
  cvrow_t      cv;
  mbinfo_t     cv_info;
  logic        qout_en;
  logic [7:0]  qout_addr;
  logic [31:0] qout_rdata;
  logic        am_en, am_we, am_gnt;
  logic [7:0]  am_addr;
  logic [63:0] am_wdata, am_rdata;
  logic        res_valid, res_ready;
  mbres_t      res;
  logic        lv_rd_en;
  logic [1:0]  lv_rd_slot;
  logic [6:0]  lv_rd_addr;
  logic [47:0] lv_rd_data;
  logic        lv_release;

  xcd_requant dut (.*);

  // Stimulus
  logic [191:0] rows [ROWS_MAX];
  logic [31:0]  table_image [256];
  int           row_count, mb_count, stall_pct, seed;
  int           width, qst, offset;
  bit           debug;

  initial begin
    if (!$value$plusargs("rows=%d", row_count)) row_count = 0;
    if (!$value$plusargs("stall=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("width=%d", width)) width = 4;
    if (!$value$plusargs("qst=%d", qst)) qst = 0;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    debug = $test$plusargs("debug");
    $readmemh("rows.hex", rows);
    $readmemh("table.hex", table_image);
    mb_count = row_count / 48;
  end

  always_comb begin
    pic = '0;
    pic.mb_width = 7'(width);
    pic.q_scale_type = qst[0];
    cfg = '0;
    cfg.qp_offset = 6'(offset);
  end

  // Table port, data two cycles after the request
  logic       q_en_d1;
  logic [7:0] q_addr_d1;

  always_ff @(posedge clk) begin
    q_en_d1   <= qout_en;
    q_addr_d1 <= qout_addr;
    if (q_en_d1) begin
      qout_rdata <= table_image[q_addr_d1];
    end
  end

  // Row source with random gaps
  int row_index = 0;
  int cycles = 0;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cv_valid <= 1'b0;
      row_index <= 0;
    end else begin
      if (cv_valid && cv_ready) begin
        row_index <= row_index + 1;
        cv_valid <= 1'b0;
        if (row_index + 1 < row_count && ($urandom % 100) >= stall_pct) begin
          cv_valid <= 1'b1;
        end
      end else if (!cv_valid && row_index < row_count && ($urandom % 100) >= stall_pct) begin
        cv_valid <= 1'b1;
      end
    end
  end

  logic [191:0] row_word;

  assign row_word = rows[row_index];

  always_comb begin
    cv.mb_first = row_word[151];
    cv.mb_last  = row_word[150];
    cv.block    = row_word[149:147];
    cv.row      = row_word[146:144];
    for (int c = 0; c < 8; c++) begin
      cv.data[c] = row_word[18 * c +: 18];
    end
    cv_info = '0;
    cv_info.intra       = row_word[160];
    cv_info.mb_x        = row_word[167:161];
    cv_info.mb_y        = row_word[174:168];
    cv_info.qscale_code = row_word[179:175];
  end

  // Above-row store
  logic        rm_en, rm_we, rm_gnt;
  logic [7:0]  rm_addr;
  logic [63:0] rm_wdata, rm_rdata;
  logic [7:0]  intra_count = 8'd0;

  xcd_above_store u_store (
    .clk(clk), .rst_n(rst_n),
    .rm_en(rm_en), .rm_we(rm_we), .rm_addr(rm_addr), .rm_wdata(rm_wdata),
    .rm_gnt(rm_gnt), .rm_rdata(rm_rdata), .rm_intra_fetched(intra_count),
    .ip_en(am_en), .ip_we(am_we), .ip_addr(am_addr), .ip_wdata(am_wdata),
    .ip_gnt(am_gnt), .ip_rdata(am_rdata));

  // Remapper side: every macroblock in coded order, skipped ones included,
  // as words {lists, intra, y, x}. A writing macroblock is pushed when its
  // right neighbour is known, as far ahead as the store admits.
  logic [16:0]  mb_list [ROWS_MAX];
  int           mb_total;
  int           mb_next = 0;
  logic         pend_v = 1'b0;
  logic         pend_fin;
  logic [6:0]   pend_x, pend_y;
  logic [1:0]   pend_lists;
  logic [7:0]   pend_ord;
  logic         pend_pix;
  logic         push_v = 1'b0;
  logic [1:0]   push_lists;
  logic [6:0]   push_x, push_y;
  logic [7:0]   push_ord;
  logic [127:0] col_is_intra = '0;
  logic [16:0]  m;
  logic         push_list;

  initial begin
    if (!$value$plusargs("mbs=%d", mb_total)) mb_total = 0;
    $readmemh("mbs.hex", mb_list);
  end

  assign m         = mb_list[mb_next];
  assign push_list = !push_lists[0];
  assign rm_en     = push_v;
  assign rm_we     = 1'b1;
  assign rm_addr   = {push_x, push_list};
  assign rm_wdata  = {1'b1, push_ord, 15'd0, 8'hA5, 1'b0, push_list, push_y, push_x, 16'hBEEF};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (push_v) begin
        if (rm_gnt) begin
          push_lists[push_list] <= 1'b0;
          if (push_lists != 2'b11) begin
            push_v <= 1'b0;
          end
        end
      end else if (pend_v && pend_fin) begin
        push_v     <= 1'b1;
        push_lists <= pend_lists;
        push_x     <= pend_x;
        push_y     <= pend_y;
        push_ord   <= pend_ord;
        pend_v     <= 1'b0;
      end else if (mb_next < mb_total) begin
        mb_next <= mb_next + 1;
        if (pend_v) begin
          push_v     <= 1'b1;
          push_lists <= pend_lists;
          push_x     <= pend_x;
          push_y     <= pend_y;
          push_ord   <= (pend_pix && m[14]) ? pend_ord + 8'd1 : pend_ord;
        end
        pend_v <= m[16:15] != 2'b00 && !m[14];
        pend_fin   <= m[6:0] == 7'(width - 1);
        pend_x     <= m[6:0];
        pend_y     <= m[13:7];
        pend_lists <= m[16:15];
        pend_ord   <= intra_count;
        pend_pix   <= m[13:7] != 7'd0 && col_is_intra[m[6:0]];
        col_is_intra[m[6:0]] <= m[14];
        if (m[14]) begin
          intra_count <= intra_count + 8'd1;
        end
      end
    end
  end

  // Above-row accesses of the intra predictor with their data
  int          afd;
  logic [1:0]  acc_read;
  logic [7:0]  acc_addr [2];
  logic [13:0] acc_mb [2];

  initial begin
    afd = $fopen("above.txt", "w");
  end

  always_ff @(posedge clk) begin
    acc_read[0] <= am_en && am_gnt && !am_we;
    acc_read[1] <= acc_read[0];
    acc_addr[0] <= am_addr;
    acc_addr[1] <= acc_addr[0];
    acc_mb[0]   <= {dut.u_intra_pred.m_y, dut.u_intra_pred.m_x};
    acc_mb[1]   <= acc_mb[0];
    if (am_en && am_gnt && am_we) begin
      $fdisplay(afd, "W %0d %0d %0d %016x", dut.u_intra_pred.m_x, dut.u_intra_pred.m_y, am_addr, am_wdata);
    end
    if (acc_read[1]) begin
      $fdisplay(afd, "R %0d %0d %0d %016x", acc_mb[1][6:0], acc_mb[1][13:7], acc_addr[1], am_rdata);
    end
    if (rm_en && rm_gnt) begin
      $fdisplay(afd, "Q %0d %0d %016x", cycles, rm_addr, rm_wdata);
    end
  end

  always_ff @(posedge clk) begin
    if (debug && dut.u_intra_pred.state == dut.u_intra_pred.C_MB_START) begin
      $display("%0d start %0d,%0d prev %0d %0d,%0d flags %x np %b", cycles, dut.u_intra_pred.m_x, dut.u_intra_pred.m_y,
               dut.u_intra_pred.prev_valid, dut.u_intra_pred.prev_x, dut.u_intra_pred.prev_y,
               dut.u_intra_pred.col_intra[7:0], dut.u_intra_pred.np_now);
    end
    if (debug && dut.u_intra_pred.state == dut.u_intra_pred.C_DEQ) begin
      $display("%0d chain mb %0d,%0d block %0d pred %0d abcd %b%b%b%b", cycles, dut.u_intra_pred.m_x,
               dut.u_intra_pred.m_y, dut.u_intra_pred.c_block, dut.u_intra_pred.cpred[1],
               dut.u_intra_pred.avail_a, dut.u_intra_pred.avail_b, dut.u_intra_pred.avail_c, dut.u_intra_pred.avail_d);
    end
  end

  // Result queue and level reader
  int  fd;
  int  slots [$];
  int  done_count = 0;
  int  read_addr = 0;
  int  rd_pipe_addr [3];
  logic rd_pipe_valid [3];
  logic reading = 1'b0;
  mbres_t results [$];
  mbres_t current;

  always_ff @(posedge clk) begin
    res_ready <= ($urandom % 100) >= stall_pct;
  end

  always_ff @(posedge clk) begin
    lv_rd_en   <= 1'b0;
    lv_release <= 1'b0;
    rd_pipe_valid[0] <= 1'b0;
    rd_pipe_valid[1] <= rd_pipe_valid[0];
    rd_pipe_addr[1]  <= rd_pipe_addr[0];
    rd_pipe_valid[2] <= rd_pipe_valid[1];
    rd_pipe_addr[2]  <= rd_pipe_addr[1];
    if (res_valid && res_ready) begin
      results.push_back(res);
    end
    if (!reading && results.size() > 0 && ($urandom % 100) >= stall_pct) begin
      current = results.pop_front();
      reading <= 1'b1;
      read_addr <= 0;
      $fdisplay(fd, "MB %0d %0d %0d %0d %0d %0d", current.slot, current.qp, current.cbp_luma,
                current.cbp_chroma, current.cbf_chroma_dc, current.cbf_chroma_ac);
    end
    if (reading && read_addr < 128 && ($urandom % 100) >= stall_pct / 2) begin
      lv_rd_en   <= 1'b1;
      lv_rd_slot <= current.slot;
      lv_rd_addr <= 7'(read_addr);
      rd_pipe_valid[0] <= 1'b1;
      rd_pipe_addr[0]  <= read_addr;
      read_addr <= read_addr + 1;
    end
    if (rd_pipe_valid[2]) begin
      $fdisplay(fd, "W %0d %012x", rd_pipe_addr[2], lv_rd_data);
      if (rd_pipe_addr[2] == 127) begin
        lv_release <= 1'b1;
        reading <= 1'b0;
        done_count <= done_count + 1;
      end
    end
  end

  initial begin
    fd = $fopen("out.txt", "w");
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (done_count == mb_count || cycles > 400 * mb_count + 2000);
    repeat (5) @(posedge clk);
    if (debug) begin
      $display("end writer %0d word %0d handed %0d occ %x res_valid %b dc_valid %b row %0d in_state %0d",
               dut.wr_state, dut.wr_word, dut.handed, dut.occ, res_valid, dut.dc_valid, row_index, dut.in_state);
    end
    $fdisplay(fd, "CYCLES %0d", cycles);
    $fclose(fd);
    $fclose(afd);
    $finish;
  end

endmodule
