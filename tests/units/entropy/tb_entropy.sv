// ==============================================================
// tb_entropy.sv   Binarizer and coder on whole macroblocks
// ==============================================================

`timescale 1ns/1ps

module tb_entropy;
  import xcd_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  pic_t        pic;
  slice_t      slice;
  logic        sl_valid = 1'b0;
  logic        sl_bin_ready;
  logic        sl_cabac_ready;
  logic        mbh_valid = 1'b0;
  logic        mbh_ready;
  mbh_t        mbh;
  logic        res_valid = 1'b0;
  logic        res_ready;
  mbres_t      res;
  logic        lv_rd_en;
  logic [1:0]  lv_rd_slot;
  logic [6:0]  lv_rd_addr;
  logic [47:0] lv_rd_data;
  logic        lv_release;
  logic        bin_valid;
  logic        bin_ready;
  bin_t        bin;
  logic        ci_en;
  logic        ci_pb;
  logic [7:0]  ci_addr;
  logic [31:0] ci_rdata;
  logic        byte_valid;
  logic        byte_ready = 1'b0;
  logic [7:0]  byte_data;
  logic        byte_last;

  always #3.085 clk = ~clk;

  xcd_binarize u_binarize (
    .clk(clk), .rst_n(rst_n), .pic(pic), .slice(slice), .sl_valid(sl_valid & ~bin_slice_done),
    .sl_ready(sl_bin_ready), .mbh_valid(mbh_valid), .mbh_ready(mbh_ready), .mbh(mbh),
    .res_valid(res_valid), .res_ready(res_ready), .res(res),
    .lv_rd_en(lv_rd_en), .lv_rd_slot(lv_rd_slot), .lv_rd_addr(lv_rd_addr),
    .lv_rd_data(lv_rd_data), .lv_release(lv_release),
    .bin_valid(bin_valid), .bin_ready(bin_ready), .bin(bin));

  xcd_cabac u_cabac (
    .clk(clk), .rst_n(rst_n), .slice(slice), .sl_valid(sl_valid & ~cabac_slice_done),
    .sl_ready(sl_cabac_ready), .ci_en(ci_en), .ci_pb(ci_pb), .ci_addr(ci_addr),
    .ci_rdata(ci_rdata), .bin_valid(bin_valid), .bin_ready(bin_ready), .bin(bin),
    .byte_valid(byte_valid), .byte_ready(byte_ready), .byte_data(byte_data),
    .byte_last(byte_last));

  // Table SRAMs
  logic [31:0] image_i [256];
  logic [31:0] image_pb [256];
  logic [31:0] table_stage;

  always_ff @(posedge clk) begin
    table_stage <= ci_pb ? image_pb[ci_addr] : image_i[ci_addr];
    ci_rdata <= table_stage;
  end

  // Level SRAM stub, four slots
  logic [47:0] level_mem [512];
  logic [47:0] level_stage;

  always_ff @(posedge clk) begin
    level_stage <= level_mem[{lv_rd_slot, lv_rd_addr}];
    lv_rd_data <= level_stage;
  end

  // Stimulus tables
  int          slice_count;
  int          slice_types [64];
  int          slice_qps [64];
  int          mb_count;
  int          mb_fields [20000][14];
  int          res_count;
  int          res_fields [20000][6];
  logic [47:0] res_words [1000000];
  int          gap_percent;
  int          stall_percent;
  int          out_file;
  int          bin_file;
  int          in_file;
  string       path;
  longint      cycle = 0;
  longint      busy_cycles = 0;
  longint      bin_cycles = 0;
  int          released = 0;
  int          presented = 0;
  int          slices_done = 0;
  int          v [14];
  logic        bin_slice_done = 1'b0;
  logic        cabac_slice_done = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    void'($value$plusargs("dir=%s", path));
    $readmemh({path, "/image_i.hex"}, image_i);
    $readmemh({path, "/image_pb.hex"}, image_pb);
    $readmemh({path, "/levels.hex"}, res_words);
    in_file = $fopen({path, "/slices.txt"}, "r");
    slice_count = 0;
    while ($fscanf(in_file, "%d %d", v[0], v[1]) == 2) begin
      slice_types[slice_count] = v[0];
      slice_qps[slice_count] = v[1];
      slice_count++;
    end
    $fclose(in_file);
    in_file = $fopen({path, "/mbs.txt"}, "r");
    mb_count = 0;
    while ($fscanf(in_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d", v[0], v[1], v[2], v[3],
                   v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11], v[12], v[13]) == 14) begin
      for (int i = 0; i < 14; i++) mb_fields[mb_count][i] = v[i];
      mb_count++;
    end
    $fclose(in_file);
    in_file = $fopen({path, "/res.txt"}, "r");
    res_count = 0;
    while ($fscanf(in_file, "%d %d %d %d %d %d", v[0], v[1], v[2], v[3], v[4], v[5]) == 6) begin
      for (int i = 0; i < 6; i++) res_fields[res_count][i] = v[i];
      res_count++;
    end
    $fclose(in_file);
    out_file = $fopen({path, "/bytes.txt"}, "w");
    bin_file = $fopen({path, "/bins_out.txt"}, "w");
    pic = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Slices go to both units, each taking it once
  initial begin
    slice = '0;
    @(posedge rst_n);
    for (int s = 0; s < slice_count; s++) begin
      @(negedge clk);
      sl_valid = 1'b1;
      bin_slice_done = 1'b0;
      cabac_slice_done = 1'b0;
      slice.slice_type = 2'(slice_types[s]);
      slice.slice_qp = 6'(slice_qps[s]);
      while (!(bin_slice_done && cabac_slice_done)) begin
        bit bin_take;
        bit cabac_take;
        #1;
        bin_take = sl_bin_ready && !bin_slice_done;
        cabac_take = sl_cabac_ready && !cabac_slice_done;
        @(negedge clk);
        if (bin_take) bin_slice_done = 1'b1;
        if (cabac_take) cabac_slice_done = 1'b1;
      end
      sl_valid = 1'b0;
    end
  end

  // Macroblock headers
  initial begin
    int k;
    bit hold;
    mbh = '0;
    hold = 1'b0;
    k = 0;
    @(posedge rst_n);
    while (k < mb_count) begin
      @(negedge clk);
      if (!hold && $urandom_range(99) < gap_percent) begin
        mbh_valid = 1'b0;
      end else begin
        mbh_valid = 1'b1;
        mbh.mb_x = 7'(mb_fields[k][0]);
        mbh.mb_y = 7'(mb_fields[k][1]);
        mbh.mb_type = 3'(mb_fields[k][2]);
        mbh.residual = mb_fields[k][3][0];
        mbh.pic_last = mb_fields[k][4][0];
        mbh.mvd_l0_x = 14'(mb_fields[k][5]);
        mbh.mvd_l0_y = 14'(mb_fields[k][6]);
        mbh.mvd_l1_x = 14'(mb_fields[k][7]);
        mbh.mvd_l1_y = 14'(mb_fields[k][8]);
        mbh.mvd_inc_l0_x = 2'(mb_fields[k][9]);
        mbh.mvd_inc_l0_y = 2'(mb_fields[k][10]);
        mbh.mvd_inc_l1_x = 2'(mb_fields[k][11]);
        mbh.mvd_inc_l1_y = 2'(mb_fields[k][12]);
        #1;
        hold = !mbh_ready;
        if (mbh_ready) k++;
      end
    end
    @(negedge clk);
    mbh_valid = 1'b0;
  end

  // Residual summaries; a slot is refilled only after its release
  always @(negedge clk) begin
    if (lv_release) released++;
  end

  initial begin
    int k;
    bit taken;
    res = '0;
    k = 0;
    taken = 1'b0;
    @(posedge rst_n);
    while (k < res_count || taken) begin
      @(negedge clk);
      if (taken) begin
        res_valid = 1'b0;
        taken = 1'b0;
      end
      if (!res_valid && k < res_count && released + 4 > k && $urandom_range(99) >= gap_percent) begin
        for (int w = 0; w < 128; w++) level_mem[{2'(k), 7'(w)}] = res_words[k * 128 + w];
        res_valid = 1'b1;
        res.slot = 2'(k);
        res.qp = 6'(res_fields[k][0]);
        res.cbp_luma = 4'(res_fields[k][1]);
        res.cbp_chroma = 2'(res_fields[k][2]);
        res.cbf_chroma_dc = 2'(res_fields[k][3]);
        res.cbf_chroma_ac = 8'(res_fields[k][4]);
      end
      #1;
      if (res_valid && res_ready) begin
        k++;
        taken = 1'b1;
      end
    end
  end

  // Bins and bytes
  always @(negedge clk) begin
    byte_ready = $urandom_range(99) >= stall_percent;
    if (byte_valid && byte_ready) begin
      $fwrite(out_file, "%02x %0d\n", byte_data, byte_last);
      if (byte_last) slices_done++;
    end
    if (bin_valid && bin_ready) begin
      $fwrite(bin_file, "%0d %0d %0d %0d\n", bin.mode, bin.value, bin.ctx, bin.slice_last);
      bin_cycles++;
    end
    if (u_binarize.phase != 4'd1 || bin_valid) busy_cycles++;
  end

  initial begin
    @(posedge rst_n);
    fork
      wait (slices_done == slice_count);
      begin
        repeat (4000000) @(posedge clk);
        $display("TIMEOUT");
      end
    join_any
    $display("bins %0d cycles %0d", bin_cycles, busy_cycles);
    $fclose(out_file);
    $fclose(bin_file);
    $finish;
  end

  // Trace of the binarizer steps
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(negedge clk) begin
    if (trace && cycle < 400) begin
      $display("%0d phase %0d step %0d id %0d pos %0d eg %0d ready %b bin %b/%b %0d %0d %0d sl %b%b mbh %b%b res %b%b",
               cycle, u_binarize.phase, u_binarize.block_step, u_binarize.block_id,
               u_binarize.position, u_binarize.eg_step, u_binarize.block_ready, bin_valid, bin_ready,
               bin.mode, bin.value, bin.ctx, sl_bin_ready, sl_cabac_ready, mbh_valid, mbh_ready,
               res_valid, res_ready);
    end
  end

endmodule
