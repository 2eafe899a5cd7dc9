// ==============================================================
// tb_front.sv   Front-end testbench against the reference model
// ==============================================================

module tb_front;
  import xcd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3 clk = ~clk;

  // --------------------------------------------------------------
  // Options
  // --------------------------------------------------------------
  string case_dir;
  string out_dir;
  int    stall_in;
  int    stall_out;
  int    seed;
  int    max_cycles;
  int    port_gaps;

  // --------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------
  logic        si_valid;
  logic        si_ready;
  logic [31:0] si_data;
  logic [1:0]  si_chan;
  logic        si_last;
  logic [3:0]  si_keep;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [3:0]  word_keep;
  logic        word_last;
  logic [1:0]  word_chan;
  logic [31:0] bits_window;
  logic [5:0]  bits_avail;
  logic        bits_take;
  logic [5:0]  bits_count;
  logic        slice_go;
  logic        slice_done;
  logic [6:0]  slice_mb_y;
  logic [4:0]  slice_qscale_code;
  pic_t        pic;
  logic        pic_valid;
  logic        pic_ready;
  logic        pic_end;
  logic        stream_error;
  logic        hdr_qin_we;
  logic [7:0]  hdr_qin_addr;
  logic [15:0] hdr_qin_wdata;
  logic [2:0]       vlc_en;
  logic [2:0][7:0]  vlc_addr;
  logic [2:0][15:0] vlc_rdata;
  logic        mb_valid;
  logic        mb_ready;
  mb_t         mb;
  logic        mbq_valid;
  logic        mbq_ready;
  mbinfo_t     mbq;
  logic        coef_valid;
  logic        coef_ready;
  coef_t       coef;
  logic        iq_qin_en;
  logic [7:0]  iq_qin_addr;
  logic [15:0] qin_rdata;
  logic        dq_valid;
  logic        dq_ready;
  dqrow_t      dq;
  mbinfo_t     dq_info;
  cfg_t        cfg;
  logic        port_en;
  logic        drain_req;
  logic        pin_ready;

  assign cfg = '{enable: 1'b1, chan_enable: 3'b111, level_idc: 8'd40, qp_offset: 6'sd0};

  xcd_stream_in u_stream_in (
    .clk(clk), .rst_n(rst_n), .port_en(port_en), .drain_req(drain_req),
    .si_valid(si_valid), .si_ready(si_ready), .si_data(si_data),
    .si_chan(si_chan), .si_last(si_last), .si_keep(si_keep),
    .word_valid(word_valid), .word_ready(word_ready), .word_data(word_data),
    .word_keep(word_keep), .word_last(word_last), .word_chan(word_chan), .idle());

  xcd_headers u_headers (
    .clk(clk), .rst_n(rst_n), .cfg(cfg),
    .word_valid(word_valid), .word_ready(word_ready), .word_data(word_data),
    .word_keep(word_keep), .word_last(word_last), .word_chan(word_chan),
    .bits_window(bits_window), .bits_avail(bits_avail), .bits_take(bits_take), .bits_count(bits_count),
    .slice_go(slice_go), .slice_done(slice_done), .slice_mb_y(slice_mb_y), .slice_qscale_code(slice_qscale_code),
    .pic(pic), .pic_valid(pic_valid), .pic_ready(pic_ready), .pic_end(pic_end),
    .qin_we(hdr_qin_we), .qin_addr(hdr_qin_addr), .qin_wdata(hdr_qin_wdata),
    .stream_error(stream_error), .idle());

  xcd_mb_parser u_mb_parser (
    .clk(clk), .rst_n(rst_n), .pic(pic),
    .bits_window(bits_window), .bits_avail(bits_avail), .bits_take(bits_take), .bits_count(bits_count),
    .slice_go(slice_go), .slice_done(slice_done), .slice_mb_y(slice_mb_y), .slice_qscale_code(slice_qscale_code),
    .vlc_en(vlc_en), .vlc_addr(vlc_addr), .vlc_rdata(vlc_rdata),
    .mb_valid(mb_valid), .mb_ready(mb_ready), .mb(mb),
    .mbq_valid(mbq_valid), .mbq_ready(mbq_ready), .mbq(mbq),
    .coef_valid(coef_valid), .coef_ready(coef_ready), .coef(coef));

  xcd_iq u_iq (
    .clk(clk), .rst_n(rst_n), .pic(pic),
    .mbq_valid(mbq_valid), .mbq_ready(mbq_ready), .mbq(mbq),
    .coef_valid(coef_valid), .coef_ready(coef_ready), .coef(coef),
    .qin_en(iq_qin_en), .qin_addr(iq_qin_addr), .qin_rdata(qin_rdata),
    .dq_valid(dq_valid), .dq_ready(dq_ready), .dq(dq), .dq_info(dq_info));

  // --------------------------------------------------------------
  // Tables, two cycles from request to data
  // --------------------------------------------------------------
  logic [15:0] vlc_mem0 [256];
  logic [15:0] vlc_mem1 [256];
  logic [15:0] vlc_mem2 [256];
  logic [15:0] qmat_mem [256];
  logic [15:0] vlc_stage [3];
  logic [15:0] qmat_stage;
  logic [7:0]  qmat_addr;
  int          table_conflicts;

  assign qmat_addr = hdr_qin_we ? hdr_qin_addr : iq_qin_addr;

  always_ff @(posedge clk) begin
    vlc_stage[0] <= vlc_en[0] ? vlc_mem0[vlc_addr[0]] : 16'hdead;
    vlc_stage[1] <= vlc_en[1] ? vlc_mem1[vlc_addr[1]] : 16'hdead;
    vlc_stage[2] <= vlc_en[2] ? vlc_mem2[vlc_addr[2]] : 16'hdead;
    for (int i = 0; i < 3; i++) begin
      vlc_rdata[i] <= vlc_stage[i];
    end
    if (hdr_qin_we) begin
      qmat_mem[hdr_qin_addr] <= hdr_qin_wdata;
    end
    qmat_stage <= qmat_mem[qmat_addr];
    qin_rdata <= qmat_stage;
  end

  always @(posedge clk) begin
    if (hdr_qin_we & iq_qin_en) begin
      table_conflicts <= table_conflicts + 1;
    end
  end

  // --------------------------------------------------------------
  // Stream source
  // --------------------------------------------------------------
  logic [39:0] words [200000];
  int          word_count;
  int          word_index;
  int          fd;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (si_valid & pin_ready) begin
        word_index <= word_index + 1;
      end
    end
  end

  always_comb begin
    si_data = words[word_index][31:0];
    si_keep = words[word_index][35:32];
    si_last = words[word_index][36];
    si_chan = words[word_index][38:37];
  end

  logic in_gap;
  logic out_gap;

  always_ff @(posedge clk) begin
    in_gap <= ($urandom % 100) < stall_in;
    out_gap <= ($urandom % 100) < stall_out;
    port_en <= ~rst_n | (($urandom % 100) >= port_gaps);
    drain_req <= (port_gaps != 0) & (($urandom % 100) < 50);
  end

  // The clamp holds the pin low while the port is disabled
  assign pin_ready = si_ready & port_en;

  assign si_valid = rst_n & (word_index < word_count) & ~in_gap;
  assign mb_ready = ~out_gap;
  assign dq_ready = ~out_gap;

  // --------------------------------------------------------------
  // Pipeline occupancy: a picture is in flight until its rows are out
  // --------------------------------------------------------------
  logic in_flight;
  logic ended_seen;
  int   mbq_seen;
  int   rows_seen;

  assign pic_ready = ~in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      ended_seen <= 1'b0;
      mbq_seen <= 0;
      rows_seen <= 0;
    end else begin
      if (pic_valid & pic_ready) begin
        in_flight <= 1'b1;
        ended_seen <= 1'b0;
        mbq_seen <= 0;
        rows_seen <= 0;
      end else begin
        if (mbq_valid & mbq_ready) begin
          mbq_seen <= mbq_seen + 1;
        end
        if (dq_valid & dq_ready) begin
          rows_seen <= rows_seen + 1;
        end
        if (pic_end) begin
          ended_seen <= 1'b1;
        end
        if (ended_seen & (rows_seen == 48 * mbq_seen) & ~coef_valid & ~mbq_valid) begin
          in_flight <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------
  // Records
  // --------------------------------------------------------------
  int   out_fd;
  int   cycle;
  int   first_mb_cycle;
  int   last_row_cycle;
  int   mb_total;
  int   busy_cycles;
  int   parse_cycles;

  function automatic int signed6(logic [5:0] v);
    return v[5] ? int'(v) - 64 : int'(v);
  endfunction

  function automatic int signed12(logic [11:0] v);
    return v[11] ? int'(v) - 4096 : int'(v);
  endfunction

  int trace;

  always @(posedge clk) begin
    if (rst_n & (trace != 0) & (cycle < trace)) begin
      $display("%0d hdr %0d par %0d win %08x avail %0d take %0d/%0d fill %0d vlc %b/%02x rdata %04x", cycle,
               u_headers.state, u_mb_parser.state, bits_window, bits_avail, bits_take, bits_count,
               u_headers.fill, vlc_en, vlc_addr[0], vlc_rdata[0]);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (in_flight) begin
        busy_cycles <= busy_cycles + 1;
      end
      if (u_mb_parser.state != 0) begin
        parse_cycles <= parse_cycles + 1;
      end
      if (pic_valid & pic_ready) begin
        $fwrite(out_fd, "PIC %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                pic.chan, pic.coding_type, pic.mb_width, pic.mb_height,
                pic.f_code_fwd_h, pic.f_code_fwd_v, pic.f_code_bwd_h, pic.f_code_bwd_v,
                pic.intra_dc_precision, pic.frame_pred_frame_dct, pic.q_scale_type,
                pic.intra_vlc_format, pic.alternate_scan, pic.temporal_reference,
                pic.frame_num, pic.idr, pic.gop_start, pic.concealment_motion_vectors);
      end
      if (mb_valid & mb_ready) begin
        $fwrite(out_fd, "MB %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                mb.mb_x, mb.mb_y, mb.slice_first, mb.skip_run, mb.intra, mb.motion_fwd,
                mb.motion_bwd, mb.pattern, mb.motion_type, mb.dct_type, mb.qscale_code,
                mb.cbp, mb.field_select);
        for (int i = 0; i < 8; i++) begin
          $fwrite(out_fd, " %0d", signed6({mb.motion_code_msb[i], mb.motion_code[i]}));
        end
        for (int i = 0; i < 8; i++) begin
          $fwrite(out_fd, " %0d", mb.motion_residual[i]);
        end
        $fwrite(out_fd, "\n");
        if (mb_total == 0) begin
          first_mb_cycle <= cycle;
        end
        mb_total <= mb_total + 1;
      end
      if (dq_valid & dq_ready) begin
        $fwrite(out_fd, "ROW %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                dq_info.chan, dq_info.mb_x, dq_info.mb_y, dq_info.intra, dq_info.dct_type,
                dq_info.cbp, dq_info.qscale_code, dq_info.slice_first, dq.block, dq.row,
                {dq.mb_first, dq.mb_last});
        for (int u = 0; u < 8; u++) begin
          $fwrite(out_fd, " %0d", signed12(dq.data[u]));
        end
        $fwrite(out_fd, "\n");
        last_row_cycle <= cycle;
      end
      if (pic_end) begin
        $fwrite(out_fd, "END\n");
      end
      if (stream_error) begin
        $fwrite(out_fd, "ERR\n");
      end
    end
  end

  // --------------------------------------------------------------
  // Run
  // --------------------------------------------------------------
  int idle_cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("out=%s", out_dir)) begin
      out_dir = ".";
    end
    if (!$value$plusargs("stall_in=%d", stall_in)) begin
      stall_in = 0;
    end
    if (!$value$plusargs("stall_out=%d", stall_out)) begin
      stall_out = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("port_gaps=%d", port_gaps)) begin
      port_gaps = 0;
    end
    if (!$value$plusargs("trace=%d", trace)) begin
      trace = 0;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 2000000;
    end
    void'($urandom(seed));
    $readmemh({out_dir, "/vlc_mb.hex"}, vlc_mem0);
    $readmemh({out_dir, "/vlc_coef0.hex"}, vlc_mem1);
    $readmemh({out_dir, "/vlc_coef1.hex"}, vlc_mem2);
    $readmemh({out_dir, "/qmat_in.hex"}, qmat_mem);
    word_count = 0;
    fd = $fopen({case_dir, "/input.hex"}, "r");
    while (!$feof(fd)) begin
      logic [39:0] value;
      if ($fscanf(fd, "%h\n", value) == 1) begin
        words[word_count] = value;
        word_count = word_count + 1;
      end
    end
    $fclose(fd);
    out_fd = $fopen({out_dir, "/rtl.log"}, "w");
    word_index = 0;
    cycle = 0;
    mb_total = 0;
    busy_cycles = 0;
    parse_cycles = 0;
    table_conflicts = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    idle_cycles = 0;
    while ((idle_cycles < 2000) && (cycle < max_cycles)) begin
      @(posedge clk);
      if ((word_index < word_count) | coef_valid | dq_valid | mb_valid | in_flight) begin
        idle_cycles = 0;
      end else begin
        idle_cycles = idle_cycles + 1;
      end
    end
    $fwrite(out_fd, "STATS words %0d/%0d mbs %0d cycles %0d busy %0d parsing %0d conflicts %0d\n",
            word_index, word_count, mb_total, last_row_cycle - first_mb_cycle, busy_cycles,
            parse_cycles, table_conflicts);
    $fclose(out_fd);
    $finish;
  end

endmodule
