// ==============================================================
// tb_output.sv   Core control and NAL packer against the model
// ==============================================================

module tb_output;
  import xcd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  cfg_t        cfg;
  logic        drain_req;
  pic_t        pic;
  logic        pic_valid;
  logic        pic_ready;
  logic        stream_error;
  logic        pic_end;
  logic        pic_keep;
  logic        pic_drop;
  logic        front_idle;
  slice_t      slice;
  logic        sl_bin_valid;
  logic        sl_bin_ready;
  logic        sl_cabac_valid;
  logic        sl_cabac_ready;
  logic        sl_nal_valid;
  logic        sl_nal_ready;
  logic        mb_retired;
  logic        nal_idle;
  logic        nal_pic_done;
  status_t     status;
  logic        idle;
  logic        port_en;
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        so_valid;
  logic        so_ready;
  logic [31:0] so_data;
  logic [1:0]  so_chan;
  logic        so_last;
  logic [3:0]  so_keep;

  xcd_core_ctrl u_ctrl (
    .clk(clk), .rst_n(rst_n), .cfg(cfg),
    .pic(pic), .pic_valid(pic_valid), .pic_ready(pic_ready), .pic_end(pic_end),
    .stream_error(stream_error), .slice(slice),
    .sl_bin_valid(sl_bin_valid), .sl_bin_ready(sl_bin_ready),
    .sl_cabac_valid(sl_cabac_valid), .sl_cabac_ready(sl_cabac_ready),
    .sl_nal_valid(sl_nal_valid), .sl_nal_ready(sl_nal_ready),
    .mb_retired(mb_retired), .nal_idle(nal_idle), .nal_pic_done(nal_pic_done),
    .pic_keep(pic_keep), .pic_drop(pic_drop), .in_idle(front_idle), .hdr_idle(front_idle),
    .status(status), .idle(idle));

  xcd_nal u_nal (
    .clk(clk), .rst_n(rst_n), .port_en(port_en), .cfg(cfg), .pic(pic),
    .slice(slice), .sl_valid(sl_nal_valid), .sl_ready(sl_nal_ready),
    .byte_valid(byte_valid), .byte_ready(byte_ready), .byte_data(byte_data), .byte_last(byte_last),
    .pic_keep(pic_keep), .pic_drop(pic_drop), .so_valid(so_valid), .so_ready(so_ready), .so_data(so_data), .so_chan(so_chan),
    .so_last(so_last), .so_keep(so_keep), .idle(nal_idle), .pic_done(nal_pic_done));

  // --------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------
  logic [63:0] pics    [0:63];
  logic [31:0] slices  [0:63];
  logic [31:0] lengths [0:63];
  logic [7:0]  data    [0:65535];
  logic [39:0] words   [0:65535];
  int          pictures;
  int          total_words;
  int          ready_pct;
  int          byte_pct;
  string       dir;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    if (!$value$plusargs("ready=%d", ready_pct))
      ready_pct = 100;
    if (!$value$plusargs("bytes=%d", byte_pct))
      byte_pct = 100;
    for (int i = 0; i < 64; i++)
      lengths[i] = 32'hffff_ffff;
    for (int i = 0; i < 65536; i++)
      words[i] = 40'hff_ffff_ffff;
    $readmemh({dir, "/pics.hex"}, pics);
    $readmemh({dir, "/slices.hex"}, slices);
    $readmemh({dir, "/lengths.hex"}, lengths);
    $readmemh({dir, "/data.hex"}, data);
    $readmemh({dir, "/words.hex"}, words);
    pictures = 0;
    while (pictures < 64 && lengths[pictures] !== 32'hffff_ffff)
      pictures++;
    total_words = 0;
    while (words[total_words] !== 40'hff_ffff_ffff)
      total_words++;
  end

  // --------------------------------------------------------------
  // Header parser, binarizer and coder stand-ins
  // --------------------------------------------------------------
  int errors = 0;
  int cycle = 0;
  int offered = 0;
  int accepted = 0;
  int nal_taken = 0;
  int done_count = 0;
  int cabac_taken = 0;
  int byte_pic = 0;
  int byte_index = 0;
  int byte_base = 0;
  int retired = 0;
  int faults = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_valid      <= 1'b0;
      pic            <= '0;
      sl_bin_ready   <= 1'b0;
      sl_cabac_ready <= 1'b0;
      mb_retired     <= 1'b0;
      stream_error   <= 1'b0;
      pic_end        <= 1'b0;
      so_ready       <= 1'b0;
    end else begin
      // Every picture passes its parse once the packer holds its slice
      pic_end        <= sl_nal_valid && sl_nal_ready;
      sl_bin_ready   <= ($urandom % 4) != 0;
      sl_cabac_ready <= ($urandom % 3) != 0;
      so_ready       <= ($urandom % 100) < ready_pct;
      mb_retired     <= !drain_req && (($urandom % 5) == 0);
      stream_error   <= !drain_req && !(sl_nal_valid && sl_nal_ready) && (($urandom % 400) == 0);
      if (mb_retired)
        retired <= retired + 1;
      if (stream_error)
        faults <= faults + 1;
      if (pic_valid && pic_ready) begin
        pic_valid <= 1'b0;
        accepted  <= accepted + 1;
      end else if (!pic_valid && offered < pictures && nal_taken == offered) begin
        // The next picture appears once the packer has its slice
        pic_valid <= 1'b1;
        pic       <= pic_t'(pics[offered % pictures][60:0]);
        offered   <= offered + 1;
      end
      if (sl_nal_valid && sl_nal_ready) begin
        nal_taken <= nal_taken + 1;
        if (slice !== slice_t'(slices[nal_taken][29:0])) begin
          $display("slice %0d: got %h, expected %h", nal_taken, slice, slices[nal_taken][29:0]);
          errors <= errors + 1;
        end
      end
      if (nal_pic_done)
        done_count <= done_count + 1;
    end
  end

  // Coder bytes of each picture after the coder has its slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data  <= 8'd0;
      byte_last  <= 1'b0;
    end else begin
      int next_index;
      int next_pic;
      int next_base;
      next_index = byte_index;
      next_pic   = byte_pic;
      next_base  = byte_base;
      if (sl_cabac_valid && sl_cabac_ready)
        cabac_taken <= cabac_taken + 1;
      if (byte_valid && byte_ready) begin
        next_index = byte_index + 1;
        if (byte_last) begin
          next_base  = byte_base + int'(lengths[byte_pic]);
          next_pic   = byte_pic + 1;
          next_index = 0;
        end
      end
      byte_index <= next_index;
      byte_pic   <= next_pic;
      byte_base  <= next_base;
      if (!byte_valid || byte_ready) begin
        if (next_pic < cabac_taken && next_pic < pictures && ($urandom % 100) < byte_pct) begin
          byte_valid <= 1'b1;
          byte_data  <= data[next_base + next_index];
          byte_last  <= (next_index == int'(lengths[next_pic]) - 1);
        end else begin
          byte_valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------
  // Link checks
  // --------------------------------------------------------------
  int         got_words = 0;
  logic       held_valid = 1'b0;
  logic [38:0] held_word;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && port_en && !so_valid) begin
        $display("so_valid fell without so_ready");
        errors++;
      end
      if (held_valid && so_valid && {so_chan, so_last, so_keep, so_data} !== held_word) begin
        $display("output word changed while waiting");
        errors++;
      end
      if (so_valid && so_ready) begin
        if (got_words >= total_words || {so_chan, so_last, so_keep, so_data} !== words[got_words][38:0]) begin
          if (errors < 10)
            $display("word %0d: got %h, expected %h", got_words, {so_chan, so_last, so_keep, so_data},
                     words[got_words][38:0]);
          errors++;
        end
        got_words++;
      end
      held_valid <= so_valid && !so_ready;
      held_word  <= {so_chan, so_last, so_keep, so_data};
      if (accepted > done_count + 1) begin
        $display("a picture was accepted before the previous one left the packer");
        errors++;
      end
    end
  end

  // Status: data settles before each toggle and holds eight cycles after it
  status_t last_status;
  int      last_flip = -100;

  always @(posedge clk) begin
    if (rst_n) begin
      if (status.toggle != last_status.toggle)
        last_flip = cycle;
      if ({status.busy, status.chan, status.mb_count, status.pic_count, status.error_count} !==
          {last_status.busy, last_status.chan, last_status.mb_count, last_status.pic_count,
           last_status.error_count}) begin
        if (cycle - last_flip < 9) begin
          $display("status changed %0d cycles after a toggle", cycle - last_flip);
          errors++;
        end
        if (status.toggle != last_status.toggle) begin
          $display("status changed together with its toggle");
          errors++;
        end
      end
      last_status = status;
    end
  end

  // --------------------------------------------------------------
  // Sequence: traffic, link pauses, then a drain
  // --------------------------------------------------------------
  initial begin
    cfg = '0;
    cfg.enable = 1'b1;
    cfg.chan_enable = 3'b111;
    cfg.level_idc = 8'd40;
    drain_req = 1'b0;
    front_idle = 1'b0;
    port_en = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    port_en <= 1'b1;
    while (done_count < pictures && cycle < 400000) begin
      @(posedge clk);
      if (($urandom % 500) == 0) begin
        port_en <= 1'b0;
        repeat ($urandom % 20) @(posedge clk);
        port_en <= 1'b1;
      end
    end
    // Words still held by the front keep the drain from ending
    drain_req <= 1'b1;
    repeat (200) @(posedge clk);
    if (idle) begin
      $display("idle rose with the front end still holding words");
      errors++;
    end
    front_idle <= 1'b1;
    repeat (4) @(posedge clk);
    if (accepted != pictures) begin
      $display("accepted %0d pictures of %0d", accepted, pictures);
      errors++;
    end
    if (!idle) begin
      $display("idle did not rise after the drain");
      errors++;
    end
    if (got_words != total_words) begin
      $display("received %0d words of %0d", got_words, total_words);
      errors++;
    end
    if (status.pic_count != 16'(pictures) || status.mb_count != 32'(retired)
        || status.error_count != 16'(faults)) begin
      $display("status counts %0d %0d %0d, expected %0d %0d %0d", status.pic_count, status.mb_count,
               status.error_count, pictures, retired, faults);
      errors++;
    end
    $display("pictures %0d, words %0d", done_count, got_words);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
