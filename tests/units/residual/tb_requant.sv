// ==============================================================
// tb_requant.sv   Requantizer testbench with store and reader
// ==============================================================

`timescale 1ns/1ps

module tb_requant;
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

  // Above store with random grants
  logic [63:0] above [256];
  logic        gnt_d1, gnt_d2;
  logic [7:0]  am_addr_d1, am_addr_d2;

  always_comb begin
    am_gnt = am_en && (cycles % 3 != 1 || stall_pct == 0);
  end

  always_ff @(posedge clk) begin
    gnt_d1     <= am_en && am_gnt && !am_we;
    gnt_d2     <= gnt_d1;
    am_addr_d1 <= am_addr;
    am_addr_d2 <= am_addr_d1;
    if (am_en && am_gnt && am_we) begin
      above[am_addr] <= am_wdata;
    end
    if (am_en && am_gnt && debug) begin
      $display("%0d above %s %0d %016x", cycles, am_we ? "write" : "read", am_addr, am_we ? am_wdata : above[am_addr]);
    end
    am_rdata <= gnt_d1 ? above[am_addr_d1] : 64'hDEAD_BEEF_DEAD_BEEF;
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

  // Above-row writes
  always_ff @(posedge clk) begin
    if (am_en && am_gnt && am_we) begin
      $fdisplay(fd, "A %0d %016x", am_addr, am_wdata);
    end
  end

  // Levels as release 1.0 gives them: every group of the budget keeps
  // shift 0 and the DC judge sees the largest room, so that blocks beyond
  // the budget reach the intra predictor whole
  initial begin
    if ($test$plusargs("budget_off")) begin
      force dut.pick_a7 = 16'd1;
      force dut.pick_b7 = 16'd1;
      force dut.dc_room = 17'h1FFFF;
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
    $finish;
  end

endmodule
