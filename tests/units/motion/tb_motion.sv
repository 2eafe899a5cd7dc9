// ==============================================================
// tb_motion.sv   Remapper and above-row store against the model
// ==============================================================

module tb_motion;
  import xcd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  pic_t        pic;
  mb_t         mb;
  logic        mb_valid;
  logic        mb_ready;
  mbh_t        mbh;
  logic        mbh_valid;
  logic        mbh_ready;
  logic        rm_en;
  logic        rm_we;
  logic        rm_gnt;
  logic [7:0]  rm_addr;
  logic [63:0] rm_wdata;
  logic [63:0] rm_rdata;
  logic [7:0]  rm_intra_fetched;
  logic        ip_en;
  logic        ip_we;
  logic        ip_gnt;
  logic [7:0]  ip_addr;
  logic [63:0] ip_wdata;
  logic [63:0] ip_rdata;

  xcd_remap dut (
    .clk(clk), .rst_n(rst_n), .pic(pic),
    .mb_valid(mb_valid), .mb_ready(mb_ready), .mb(mb),
    .am_en(rm_en), .am_we(rm_we), .am_addr(rm_addr), .am_wdata(rm_wdata),
    .am_gnt(rm_gnt), .am_rdata(rm_rdata), .am_intra_fetched(rm_intra_fetched),
    .mbh_valid(mbh_valid), .mbh_ready(mbh_ready), .mbh(mbh));

  xcd_above_store store (
    .clk(clk), .rst_n(rst_n),
    .rm_en(rm_en), .rm_we(rm_we), .rm_addr(rm_addr), .rm_wdata(rm_wdata),
    .rm_gnt(rm_gnt), .rm_rdata(rm_rdata), .rm_intra_fetched(rm_intra_fetched),
    .ip_en(ip_en), .ip_we(ip_we), .ip_addr(ip_addr), .ip_wdata(ip_wdata),
    .ip_gnt(ip_gnt), .ip_rdata(ip_rdata));

  // --------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------
  logic [63:0]  pics   [0:63];
  logic [31:0]  counts [0:63];
  logic [155:0] mbs    [0:16383];
  logic [82:0]  expect_mbh [0:32767];
  int           pictures;
  int           total;
  int           ready_pct;
  int           valid_pct;
  int           lag;
  int           rate_row;
  string        dir;

  // Start index of each picture in the header stream
  int pic_first [0:64];
  int coded_before [0:32767];
  int pic_width [0:63];

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    if (!$value$plusargs("ready=%d", ready_pct))
      ready_pct = 100;
    if (!$value$plusargs("valid=%d", valid_pct))
      valid_pct = 100;
    if (!$value$plusargs("lag=%d", lag))
      lag = 0;
    if (!$value$plusargs("rate_row=%d", rate_row))
      rate_row = -1;
    for (int i = 0; i < 64; i++)
      counts[i] = 32'hffff_ffff;
    $readmemh({dir, "/pics.hex"}, pics);
    $readmemh({dir, "/counts.hex"}, counts);
    $readmemh({dir, "/mbs.hex"}, mbs);
    $readmemh({dir, "/exp.hex"}, expect_mbh);
    pictures = 0;
    total = 0;
    while (pictures < 64 && counts[pictures] !== 32'hffff_ffff) begin
      pic_first[pictures] = total;
      pic_width[pictures] = int'(pics[pictures][56:50]);
      total += int'(counts[pictures][15:0]);
      pictures++;
    end
  end

  // --------------------------------------------------------------
  // Macroblock source, one picture at a time
  // --------------------------------------------------------------
  int received;
  int pic_on;
  int ip_pics_done = 0;
  int feed_index;
  int mb_end [0:63];

  initial begin
    int sum;
    sum = 0;
    #1;
    for (int p = 0; p < pictures; p++) begin
      sum += int'(counts[p][31:16]);
      mb_end[p] = sum;
    end
    pic_first[pictures] = total;
    sum = 0;
    for (int g = 0; g < total; g++) begin
      mbh_t h;
      h = mbh_t'(expect_mbh[g]);
      coded_before[g] = sum;
      if (h.residual)
        sum++;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_valid   <= 1'b0;
      mb         <= '0;
      pic        <= pic_t'(pics[0][60:0]);
      pic_on     <= 0;
      feed_index <= 0;
    end else begin
      int next_index;
      next_index = feed_index + ((mb_valid && mb_ready) ? 1 : 0);
      feed_index <= next_index;
      if (!mb_valid || mb_ready) begin
        if (next_index < mb_end[pic_on] && (($urandom % 100) < valid_pct)) begin
          mb_valid <= 1'b1;
          mb       <= mb_t'(mbs[next_index]);
        end else begin
          mb_valid <= 1'b0;
        end
      end
      if (next_index == mb_end[pic_on] && pic_on + 1 < pictures && received >= pic_first[pic_on + 1]
          && ip_pics_done > pic_on && !(mb_valid && !mb_ready)) begin
        pic_on <= pic_on + 1;
        pic    <= pic_t'(pics[pic_on + 1][60:0]);
      end
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // --------------------------------------------------------------
  // Header sink and check
  // --------------------------------------------------------------
  int   errors;
  int   cycle;
  int   last_skip_cycle;
  int   last_skip_row;
  int   rate_checked;
  int   rx_intra;
  int   ip_done_tb;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    // The binarizer waits for residuals, so the remapper runs at most a few
    // intra macroblocks ahead of the intra predictor
    mbh_ready <= (($urandom % 100) < ready_pct) && (rx_intra - ip_done_tb < 4);
  end

  initial begin
    errors = 0;
    received = 0;
    cycle = 0;
    last_skip_cycle = -10;
    last_skip_row = -1;
    rate_checked = 0;
    rx_intra = 0;
    ip_done_tb = 0;
  end

  always @(posedge clk) begin
    if (rst_n && mbh_valid && mbh_ready) begin
      if (received >= total) begin
        $display("unexpected header %h", mbh);
        errors++;
      end else if (mbh !== mbh_t'(expect_mbh[received])) begin
        if (errors < 10)
          $display("header %0d: got %h, expected %h", received, mbh, expect_mbh[received]);
        errors++;
      end
      if (rate_row >= 0 && int'(mbh.mb_y) == rate_row && !mbh.residual) begin
        if (last_skip_row == rate_row && cycle != last_skip_cycle + 1) begin
          $display("skipped macroblock (%0d,%0d) retired %0d cycles after the last", mbh.mb_x, mbh.mb_y,
                   cycle - last_skip_cycle);
          errors++;
        end
        last_skip_cycle = cycle;
        last_skip_row = rate_row;
        rate_checked++;
      end
      if (mbh.mb_type == MBT_I_NXN)
        rx_intra++;
      received++;
    end
  end

  // --------------------------------------------------------------
  // Intra predictor stand-in
  // --------------------------------------------------------------
  // Works on the intra macroblocks of the expected stream, lag headers
  // behind the remapper, and checks every above word it reads.
  function automatic logic [63:0] pixels(int p, int y, int x, int w);
    return {8'ha5, 8'(p), 8'(y), 8'(x), 31'd0, 1'(w)};
  endfunction

  function automatic logic is_intra(int g);
    mbh_t h;
    h = mbh_t'(expect_mbh[g]);
    return h.mb_type == MBT_I_NXN;
  endfunction

  logic [63:0] want [0:2];
  logic        check [0:2];
  int          ip_checks;

  always_ff @(posedge clk) begin
    want[1]  <= want[0];
    want[2]  <= want[1];
    check[1] <= check[0];
    check[2] <= check[1];
    if (check[2]) begin
      ip_checks <= ip_checks + 1;
      if (ip_rdata !== want[2]) begin
        $display("intra read: got %h, expected %h", ip_rdata, want[2]);
        errors <= errors + 1;
      end
    end
  end

  // A request holds until the store takes it, which it does at once for
  // reads. A write waits while the remapper has not yet fetched the row
  // above for its macroblock. The take is seen at the falling edge after it.
  logic ip_took;

  always_ff @(posedge clk)
    ip_took <= ip_en && ip_gnt;

  task automatic ip_access(logic we, int addr, logic [63:0] data, logic [63:0] expect_data, logic do_check);
    ip_en    <= 1'b1;
    ip_we    <= we;
    ip_addr  <= 8'(addr);
    ip_wdata <= data;
    want[0]  <= expect_data;
    check[0] <= do_check;
    do
      @(negedge clk);
    while (!ip_took);
    ip_en    <= 1'b0;
    check[0] <= 1'b0;
  endtask

  initial begin
    ip_en = 1'b0;
    ip_we = 1'b0;
    ip_addr = '0;
    ip_wdata = '0;
    check[0] = 1'b0;
    ip_checks = 0;
    @(posedge rst_n);
    for (int p = 0; p < pictures; p++) begin
      int w;
      w = pic_width[p];
      for (int g = pic_first[p]; g < pic_first[p] + int'(counts[p][15:0]); g++) begin
        int x;
        int y;
        if (!is_intra(g))
          continue;
        x = (g - pic_first[p]) % w;
        y = (g - pic_first[p]) / w;
        // A remapper read waits for the intra predictor, so its lead is kept below a row
        while (received < g + 1 + ((lag < w - 4) ? lag : w - 4) && received < pic_first[p + 1]
               || feed_index <= coded_before[g])
          @(posedge clk);
        if (y > 0) begin
          for (int c = x - 1; c <= x + 1; c++) begin
            if (c < 0 || c >= w)
              continue;
            if (!is_intra(g - w + (c - x)))
              continue;
            if (c < x && is_intra(g + (c - x)))
              continue;
            ip_access(1'b0, 2 * c, '0, pixels(p, y - 1, c, 0), 1'b1);
            ip_access(1'b0, 2 * c + 1, '0, pixels(p, y - 1, c, 1), 1'b1);
          end
        end
        ip_access(1'b1, 2 * x, pixels(p, y, x, 0), '0, 1'b0);
        ip_access(1'b1, 2 * x + 1, pixels(p, y, x, 1), '0, 1'b0);
        ip_done_tb++;
      end
      ip_pics_done++;
    end
  end

  // --------------------------------------------------------------
  // End
  // --------------------------------------------------------------
  initial begin
    int limit;
    limit = 0;
    @(posedge rst_n);
    while (received < total && limit < 400000) begin
      @(posedge clk);
      limit++;
    end
    repeat (20) @(posedge clk);
    if (received != total) begin
      $display("received %0d headers of %0d", received, total);
      errors++;
    end
    if (rate_row >= 0 && rate_checked < 2) begin
      $display("no skip run seen in row %0d", rate_row);
      errors++;
    end
    $display("headers %0d, intra reads checked %0d, skips timed %0d", received, ip_checks, rate_checked);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
