// ==============================================================
// xcd_tb.sv   Self-checking top-level testbench of medano_xcd
// ==============================================================

module xcd_tb;

  import xcd_tb_pkg::*;

  // ==============================================================
  // Clocks and resets
  // ==============================================================
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  real  core_period_ns   = 6.17;
  real  fabric_period_ns = 10.0;
  bit   core_clk_run     = 1'b1;

  // core_clk stops low, and only while the bench holds core_rst_n low
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk_run || core_clk)
        core_clk = !core_clk;
    end
  end

  // fabric_clk starts off the core edges, since the two are asynchronous
  initial begin
    #1.3;
    forever begin
      #(fabric_period_ns / 2.0);
      fabric_clk = !fabric_clk;
    end
  end

  // ==============================================================
  // Ports of the design
  // ==============================================================
  logic        si_valid;
  logic        si_ready;
  logic [31:0] si_data;
  logic [1:0]  si_chan;
  logic        si_last;
  logic [3:0]  si_keep;
  logic        so_valid;
  logic        so_ready;
  logic [31:0] so_data;
  logic [1:0]  so_chan;
  logic        so_last;
  logic [3:0]  so_keep;
  logic        ahb_sel;
  logic [15:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        ahb_irq;
  logic        pwr_req;
  logic        pwr_ack;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in   = '0;
  logic [19:0] scan_out;

  // Single slave, so the bus HREADY is the slave's own
  assign ahb_ready = ahb_readyout;

  medano_xcd dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .si_valid     (si_valid),
    .si_ready     (si_ready),
    .si_data      (si_data),
    .si_chan      (si_chan),
    .si_last      (si_last),
    .si_keep      (si_keep),
    .so_valid     (so_valid),
    .so_ready     (so_ready),
    .so_data      (so_data),
    .so_chan      (so_chan),
    .so_last      (so_last),
    .so_keep      (so_keep),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .ahb_irq      (ahb_irq),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==============================================================
  // Bench components
  // ==============================================================
  logic checker_active = 1'b0;
  logic abort_allowed  = 1'b0;
  logic malformed_input = 1'b0;

  xcd_ahb_master u_ahb (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .sel      (ahb_sel),
    .addr     (ahb_addr),
    .trans    (ahb_trans),
    .write    (ahb_write),
    .size     (ahb_size),
    .burst    (ahb_burst),
    .prot     (ahb_prot),
    .wdata    (ahb_wdata),
    .readyout (ahb_readyout),
    .resp     (ahb_resp),
    .rdata    (ahb_rdata)
  );

  xcd_stream_source u_source (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (si_valid),
    .ready (si_ready),
    .data  (si_data),
    .chan  (si_chan),
    .last  (si_last),
    .keep  (si_keep)
  );

  xcd_stream_sink u_sink (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (so_valid),
    .ready (so_ready),
    .data  (so_data),
    .chan  (so_chan),
    .last  (so_last),
    .keep  (so_keep)
  );

  // The chip's power controller runs on its own clock, here the fabric one
  xcd_power_ctrl u_power (
    .clk     (fabric_clk),
    .pwr_req (pwr_req),
    .pwr_ack (pwr_ack)
  );

  xcd_tb_checker u_checker (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pwr_req         (pwr_req),
    .pwr_ack         (pwr_ack),
    .si_valid        (si_valid),
    .si_ready        (si_ready),
    .si_data         (si_data),
    .si_chan         (si_chan),
    .si_last         (si_last),
    .si_keep         (si_keep),
    .so_valid        (so_valid),
    .so_ready        (so_ready),
    .so_data         (so_data),
    .so_chan         (so_chan),
    .so_last         (so_last),
    .so_keep         (so_keep),
    .abort_allowed   (abort_allowed),
    .malformed_input (malformed_input),
    .active          (checker_active)
  );

  // ==============================================================
  // Run settings
  // ==============================================================
  string  test        = "workload";
  string  cases_dir   = "tests/cases";
  string  tables_dir  = "";
  string  case_name   = "";
  longint watchdog_ns = 4_000_000;

  localparam int TBL_CTX_INIT_I = 3;
  localparam int TBL_QMAT_IN    = 5;
  localparam int TBL_QMAT_OUT   = 6;

  logic [31:0] table_image [TABLES][TABLE_WORDS];
  logic [32:0] load_buffer [TABLE_WORDS];

  // Crossing transfers completed so far, for the parity of the reset runs
  int config_updates;
  int table_accesses;

  // Configuration of every run
  logic [31:0] ctrl_value   = CTRL_ENABLE | CTRL_CHAN_ALL;
  logic [31:0] config_value = CONFIG_DEFAULT;
  int          pd_timeout   = 16'hFFFF;

  // ==============================================================
  // Failure reporting and watchdog
  // ==============================================================
  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s, %0t ps)", message, test, $time);
    $finish;
    // Nothing more from this process before the simulator stops
    #1;
  endtask

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
  end

  always @(posedge core_clk)
    if (u_checker.failures > 0 || u_ahb.failures > 0)
      fail("assertion failed");

  // Port trace for debugging
  bit port_trace;

  initial port_trace = $test$plusargs("port_trace");

  always @(pwr_req or pwr_ack or core_rst_n)
    if (port_trace)
      $display("%0t pwr_req %b pwr_ack %b core_rst_n %b", $time, pwr_req, pwr_ack, core_rst_n);

  always @(posedge fabric_clk)
    if (port_trace)
      $display("%0t sel %b trans %0d addr %04h write %b wdata %08h ready %b resp %b rdata %08h",
               $time, ahb_sel, ahb_trans, ahb_addr, ahb_write, ahb_wdata, ahb_readyout, ahb_resp, ahb_rdata);

  // ==============================================================
  // Handshake timing in core_clk edges
  // ==============================================================
  // Each edge number is the first edge that sampled the new level
  longint core_edge;
  logic   req_sampled;
  logic   ack_sampled;
  logic   rst_sampled;
  longint req_rise_edge;
  longint req_fall_edge;
  longint ack_rise_edge;
  longint ack_fall_edge;
  longint rst_rise_edge;
  bit     abort_test;

  initial begin
    core_edge     = 0;
    req_sampled   = 1'b0;
    ack_sampled   = 1'b0;
    rst_sampled   = 1'b0;
    req_rise_edge = 0;
    req_fall_edge = 0;
    ack_rise_edge = 0;
    ack_fall_edge = 0;
    rst_rise_edge = 0;
    abort_test    = 1'b0;
  end

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (pwr_req === 1'b1 && req_sampled !== 1'b1)
      req_rise_edge = core_edge;
    if (pwr_req === 1'b0 && req_sampled === 1'b1)
      req_fall_edge = core_edge;
    if (pwr_ack === 1'b1 && ack_sampled !== 1'b1)
      ack_rise_edge = core_edge;
    if (pwr_ack === 1'b0 && ack_sampled === 1'b1)
      ack_fall_edge = core_edge;
    if (core_rst_n === 1'b1 && rst_sampled !== 1'b1)
      rst_rise_edge = core_edge;
    req_sampled = pwr_req;
    ack_sampled = pwr_ack;
    rst_sampled = core_rst_n;

    // so_valid may fall without so_ready once the timeout has expired
    abort_allowed <= abort_test && !pwr_req && (core_edge - req_fall_edge >= longint'(pd_timeout) - 2);
  end

  // ==============================================================
  // Register and table access
  // ==============================================================
  task automatic ahb_check(input string what, input logic [15:0] address, input logic error);
    if (u_ahb.hung)
      fail($sformatf("AHB %s of %04h hung the bus", what, address));
    if (error)
      fail($sformatf("AHB %s of %04h ended with ERROR", what, address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic error;
    u_ahb.sync();
    u_ahb.write_word(address, value, error);
    ahb_check("write", address, error);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic error;
    u_ahb.sync();
    u_ahb.read_word(address, value, error);
    ahb_check("read", address, error);
  endtask

  task automatic table_write(input int table_index, input int word_index, input logic [31:0] value);
    reg_write(table_addr(table_index, word_index), value);
    table_accesses++;
  endtask

  task automatic table_read(input int table_index, input int word_index, output logic [31:0] value);
    reg_read(table_addr(table_index, word_index), value);
    table_accesses++;
  endtask

  task automatic expect_error(input logic is_write, input logic [15:0] address, input string why);
    logic [31:0] unused;
    logic        error;
    u_ahb.sync();
    u_ahb.transfer(is_write, address, 32'h0, unused, error);
    if (u_ahb.hung)
      fail($sformatf("AHB access to %04h %s hung the bus", address, why));
    if (!error)
      fail($sformatf("AHB access to %04h %s ended OKAY, ERROR expected", address, why));
  endtask

  task automatic expect_table_word(input int table_index, input int word_index, input string when);
    logic [31:0] value;
    table_read(table_index, word_index, value);
    if (value !== table_image[table_index][word_index])
      fail($sformatf("table %s word %0d reads %08h %s, expected %08h", table_name(table_index),
                     word_index, value, when, table_image[table_index][word_index]));
  endtask

  // ==============================================================
  // Boot
  // ==============================================================
  // Bit 32 of the buffer marks a word that the file did not give
  task automatic load_table_images();
    for (int t = 0; t < TABLES; t++) begin
      foreach (load_buffer[i])
        load_buffer[i] = 33'h1_0000_0000;
      $readmemh({tables_dir, "/", table_name(t), ".hex"}, load_buffer);
      foreach (load_buffer[i]) begin
        if (load_buffer[i][32] !== 1'b0)
          fail($sformatf("table file %s/%s.hex has no word %0d", tables_dir, table_name(t), i));
        table_image[t][i] = load_buffer[i][31:0] & table_mask(t);
      end
    end
  endtask

  task automatic load_tables();
    for (int t = 0; t < TABLES; t++)
      for (int i = 0; i < TABLE_WORDS; i++)
        table_write(t, i, table_image[t][i]);
  endtask

  task automatic verify_table(input int table_index);
    for (int i = 0; i < TABLE_WORDS; i++)
      expect_table_word(table_index, i, "at read-back");
  endtask

  task automatic send_update();
    reg_write(REG_UPDATE, UPDATE_SEND);
    config_updates++;
  endtask

  task automatic write_config();
    reg_write(REG_PD_TIMEOUT, 32'(pd_timeout));
    reg_write(REG_INT_ENABLE, INT_ERROR | INT_ABORT);
    reg_write(REG_CONFIG, config_value);
    reg_write(REG_CTRL, ctrl_value);
  endtask

  task automatic power_up();
    bit ok;
    u_power.power_up(ok);
    if (!ok)
      fail("pwr_ack did not rise after pwr_req");
    repeat (2) @(posedge core_clk);
    if (ack_rise_edge - req_rise_edge < POWER_UP_EDGES || ack_rise_edge - req_rise_edge > POWER_UP_EDGES + 1)
      fail($sformatf("pwr_ack rose %0d core_clk edges after pwr_req, %0d expected",
                     ack_rise_edge - req_rise_edge, POWER_UP_EDGES));
  endtask

  task automatic power_down();
    bit ok;
    u_power.power_down(ok);
    if (!ok)
      fail("pwr_ack did not fall after pwr_req fell");
    repeat (2) @(posedge core_clk);
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic release_fabric_reset();
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
  endtask

  task automatic boot();
    load_tables();
    write_config();
    send_update();
    power_up();
  endtask

  // ==============================================================
  // Streams
  // ==============================================================
  int          input_words;
  int          output_words;
  picture_scan scan;

  task automatic open_case(input string name);
    string dir;
    dir = {cases_dir, "/", name};
    input_words  = u_source.load({dir, "/input.hex"});
    output_words = u_sink.load({dir, "/expected.hex"});
    if (input_words == 0)
      fail($sformatf("case %s has no input words", name));
    if (output_words == 0)
      fail($sformatf("case %s has no expected words", name));
    scan = new();
    for (int i = 0; i < input_words; i++)
      scan.take_word(u_source.words[i], i);
    $display("case %s: %0d input words, %0d access units, %0d macroblocks, %0d expected words",
             name, input_words, scan.unit_end_word.size(), scan.total_mbs(), output_words);
  endtask

  task automatic check_output();
    if (u_sink.first_index >= 0) begin
      if (u_sink.extra)
        fail($sformatf("output word %0d: got %010h beyond the %0d expected words",
                       u_sink.first_index, u_sink.first_got, u_sink.expected_count));
      else
        fail($sformatf("output word %0d: got %010h, expected %010h",
                       u_sink.first_index, u_sink.first_got, u_sink.first_expected));
    end
  endtask

  // Waits for the expected words, failing on a mismatch or a stall
  task automatic wait_output(input int stall_limit);
    int last_index;
    int still;
    last_index = -1;
    still      = 0;
    while (!u_sink.done()) begin
      @(posedge core_clk);
      check_output();
      if (u_sink.index == last_index)
        still++;
      else
        still = 0;
      last_index = u_sink.index;
      if (still > stall_limit)
        fail($sformatf("output stalled at word %0d of %0d (input taken %0d of %0d)",
                       u_sink.index, u_sink.expected_count, u_source.sent, u_source.sent + u_source.pending()));
    end
  endtask

  // No word may follow the expected ones
  task automatic wait_quiet(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      check_output();
    end
  endtask

  task automatic wait_output_words(input int count);
    int still;
    still = 0;
    while (u_sink.index < count) begin
      @(posedge core_clk);
      check_output();
      still = so_valid && so_ready ? 0 : still + 1;
      if (still > 40000)
        fail($sformatf("output stalled at word %0d, waiting for %0d", u_sink.index, count));
    end
  endtask

  task automatic wait_input_words(input int count);
    int still;
    still = 0;
    while (u_source.sent < count) begin
      @(posedge core_clk);
      check_output();
      still = si_valid && si_ready ? 0 : still + 1;
      if (still > 40000)
        fail($sformatf("input stalled at word %0d, waiting for %0d", u_source.sent, count));
    end
  endtask

  task automatic finish_case();
    wait_output(40000);
    wait_quiet(500);
  endtask

  task automatic stream_case();
    u_sink.rewind();
    u_source.push_range(0, input_words);
    finish_case();
  endtask

  // Counters since PD_SW left reset
  task automatic check_counters(input int pictures, input longint macroblocks);
    logic [31:0] value;
    repeat (100) @(posedge core_clk);
    reg_read(REG_PIC_COUNT, value);
    if (value !== 32'(pictures))
      fail($sformatf("PIC_COUNT reads %0d, %0d pictures were sent", value, pictures));
    if (macroblocks >= 0) begin
      reg_read(REG_MB_COUNT, value);
      if (value !== 32'(macroblocks))
        fail($sformatf("MB_COUNT reads %0d, %0d macroblocks were sent", value, macroblocks));
    end
    reg_read(REG_STATUS, value);
    if ((value & STATUS_BUSY) != 0 || power_state(value) != POWER_ON || (value & STATUS_CORE_READY) == 0)
      fail($sformatf("STATUS reads %08h after the stream, idle and On expected", value));
  endtask

  // ==============================================================
  // Throughput figure
  // ==============================================================
  // Mean core cycles a macroblock between the end of the first output
  // access unit and the end of the last, over the pictures in between
  task automatic report_figure();
    int     units;
    longint macroblocks;
    longint cycles;
    real    mean;
    units = u_sink.unit_end_cycle.size();
    if (units != scan.picture_mbs.size() || units < 2)
      fail($sformatf("figure needs one access unit a picture: %0d units, %0d pictures",
                     units, scan.picture_mbs.size()));
    macroblocks = 0;
    for (int k = 1; k < units; k++)
      macroblocks += scan.picture_mbs[k];
    cycles = u_sink.unit_end_cycle[units - 1] - u_sink.unit_end_cycle[0];
    if (macroblocks == 0)
      fail("figure window holds no macroblock");
    mean = real'(cycles) / real'(macroblocks);
    $display("workload: %0d pictures, %0d macroblocks in %0d cycles, %0.1f cycles a macroblock",
             units - 1, macroblocks, cycles, mean);
    $display("FIGURE mb_cycles %0d", longint'($ceil(mean)));
    if (mean > 220.0)
      fail($sformatf("%0.1f cycles a macroblock, limit 220", mean));
  endtask

  // ==============================================================
  // Runs on clean traffic
  // ==============================================================
  // Cases in a list are separated by power cycles, after which every channel
  // starts again from a sequence header
  task automatic run_cases(input string names, input bit count_macroblocks);
    string name;
    int    start;
    start = 0;
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == ",") begin
        name = names.substr(start, k - 1);
        start = k + 1;
        if (pwr_ack !== 1'b1) begin
          repeat (100) @(posedge core_clk);
          power_up();
        end
        open_case(name);
        stream_case();
        check_counters(scan.picture_mbs.size(), count_macroblocks ? scan.total_mbs() : -1);
        if (k < names.len())
          power_down();
      end
    end
  endtask

  // The stream window is printed for the power analysis, which should leave
  // out the table load at boot
  task automatic run_workload();
    logic [31:0] value;
    realtime     start_time;
    boot();
    open_case(case_name == "" ? "workload" : case_name);
    u_sink.rewind();
    u_source.push_range(0, input_words);
    while (u_source.sent == 0)
      @(posedge core_clk);
    start_time = $realtime;
    finish_case();
    $display("FIGURE stream_start_ns %0d", longint'(start_time));
    $display("FIGURE stream_end_ns %0d", longint'($realtime));
    report_figure();
    check_counters(scan.picture_mbs.size(), scan.total_mbs());
    reg_read(REG_INT_STATUS, value);
    if ((value & INT_PICTURE) == 0)
      fail($sformatf("INT_STATUS reads %08h, PICTURE not set after the stream", value));
  endtask

  task automatic run_mixed();
    boot();
    run_cases(case_name == "" ? "p_picture,b_picture,escapes,field,neighbours" : case_name, 1'b0);
    power_down();
    failed_picture_case("p_picture");
  endtask

  // ==============================================================
  // Picture that fails at its first macroblock
  // ==============================================================
  // The last access unit of the case is sent again with its first slice
  // cut off after the slice header, so the slice fails before any
  // macroblock record. The parser must fill the whole picture, the packer
  // withdraws it, and the output stays as expected with one stream error.
  task automatic failed_picture_case(input string name);
    int          units;
    int          first_word;
    int          copied;
    int          places [$];
    logic [23:0] history;
    logic [7:0]  value_byte;
    logic [31:0] value;
    int          cut;

    repeat (100) @(posedge core_clk);
    power_up();
    open_case(name);
    units      = scan.unit_end_word.size();
    first_word = units > 1 ? scan.unit_end_word[units - 2] + 1 : 0;
    copied     = input_words - first_word;
    for (int i = 0; i < copied; i++) begin
      u_source.words[input_words + i] = u_source.words[first_word + i];
      if (word_chan(u_source.words[first_word + i]) != word_chan(u_source.words[first_word]))
        fail("the last access unit of the case mixes channels");
      for (int k = 0; k < 4; k++)
        if (byte_kept(u_source.words[first_word + i], k))
          places.push_back(4 * (input_words + i) + k);
    end

    // Slice start code and scale code kept, macroblock bits cleared
    history = 24'hFFFFFF;
    cut     = -1;
    foreach (places[n]) begin
      value_byte = source_byte(places[n]);
      if (cut >= 0)
        set_source_byte(places[n], n == cut ? {value_byte[7:3], 3'b000} : 8'h00);
      else if (history == 24'h000001 && value_byte >= 8'h01 && value_byte <= 8'hAF)
        cut = n + 1;
      history = {history[15:0], value_byte};
    end
    if (cut < 0)
      fail($sformatf("case %s: no slice in its last access unit", name));
    input_words += copied;

    stream_case();

    // The filler macroblocks take a while after the last output word
    for (int tries = 0; tries < 40; tries++) begin
      repeat (250) @(posedge core_clk);
      check_output();
      reg_read(REG_STATUS, value);
      if ((value & STATUS_BUSY) == 0)
        break;
    end
    if ((value & STATUS_BUSY) != 0 || power_state(value) != POWER_ON)
      fail($sformatf("STATUS reads %08h after the failed picture, idle and On expected", value));
    reg_read(REG_ERROR_COUNT, value);
    if (value !== 32'd1)
      fail($sformatf("ERROR_COUNT reads %0d after a picture cut at its first slice, 1 expected", value));
    reg_write(REG_INT_STATUS, INT_ERROR);
  endtask

  // Every picture of the channel after its first one loses 1 from its
  // temporal_reference. The second picture must be an I picture with 1, which
  // then reads 0 and opens a new GOP with base 1. Every picture order count
  // stays as it was, so the expected output is unchanged, while a design that
  // misses the new GOP at an I picture codes a different pic_order_cnt_lsb.
  task automatic restart_gop(input int chan);
    int          places [$];
    logic [23:0] history;
    int          pictures;
    int          at;
    logic [7:0]  high_byte;
    logic [7:0]  low_byte;
    logic [9:0]  reference;

    for (int i = 0; i < input_words; i++)
      if (word_chan(u_source.words[i]) == 2'(chan))
        for (int k = 0; k < 4; k++)
          if (byte_kept(u_source.words[i], k))
            places.push_back(4 * i + k);

    history  = 24'hFFFFFF;
    pictures = 0;
    for (int n = 0; n + 2 < places.size(); n++) begin
      high_byte = source_byte(places[n]);
      if (history == 24'h000001 && high_byte == 8'h00) begin
        pictures++;
        if (pictures > 1) begin
          at        = n + 1;
          high_byte = source_byte(places[at]);
          low_byte  = source_byte(places[at + 1]);
          reference = {high_byte, low_byte[7:6]};
          if (pictures == 2 && (low_byte[5:3] != 3'd1 || reference != 10'd1))
            fail($sformatf("channel %0d: second picture is not an I picture with temporal_reference 1", chan));
          reference = reference - 10'd1;
          set_source_byte(places[at], reference[9:2]);
          set_source_byte(places[at + 1], {reference[1:0], low_byte[5:0]});
        end
      end
      history = {history[15:0], source_byte(places[n])};
    end
    if (pictures < 2)
      fail($sformatf("channel %0d holds %0d pictures, two or more needed", chan, pictures));
  endtask

  function automatic logic [7:0] source_byte(int place);
    return word_byte(u_source.words[place / 4], place % 4);
  endfunction

  function automatic void set_source_byte(int place, logic [7:0] value);
    u_source.words[place / 4][31 - 8 * (place % 4) -: 8] = value;
  endfunction

  // The second pass runs with channel 1 disabled, whose access units must
  // then be discarded while the other two channels code as before
  task automatic run_switching();
    string name;
    int    pictures;
    name = case_name == "" ? "three_channels" : case_name;
    boot();
    run_cases(name, 1'b0);

    power_down();
    ctrl_value = CTRL_ENABLE | CTRL_CHAN_0_2;
    write_config();
    send_update();
    repeat (100) @(posedge core_clk);
    power_up();
    open_case(name);
    restart_gop(2);
    u_sink.drop_channel(2'd1);
    output_words = u_sink.expected_count;
    pictures = 0;
    foreach (scan.picture_chan[i])
      if (scan.picture_chan[i] != 1)
        pictures++;
    stream_case();
    check_counters(pictures, -1);
  endtask

  task automatic run_backpressure();
    boot();
    u_source.gap_percent = 30;
    u_sink.stall_percent = 40;
    run_cases(case_name == "" ? "three_channels,b_picture" : case_name, 1'b0);
  endtask

  // ==============================================================
  // Core reset alone
  // ==============================================================
  // A window write taken in the first fabric cycle after the release must end
  // with ERROR and leave the table as it was. The next access is taken later
  // and must complete normally.
  task automatic first_access_after_core_reset(input int word_index);
    logic [31:0] changed;
    logic [31:0] value;
    logic [31:0] unused;
    logic        error;
    changed = ~table_image[TBL_QMAT_OUT][word_index];

    // The address phase is driven with the release, so the first fabric_clk
    // edge after it takes the access
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    u_ahb.transfer(1'b1, table_addr(TBL_QMAT_OUT, word_index), changed, unused, error);
    if (u_ahb.hung)
      fail("window write in the first cycle after core reset hung the bus");
    if (!error)
      fail("window write in the first cycle after core reset ended OKAY, ERROR expected");
    expect_table_word(TBL_QMAT_OUT, word_index, "after a write that ended with ERROR");
  endtask

  task automatic core_reset_in_traffic(input int repeat_word);
    logic [31:0] value;
    logic [31:0] unused;
    logic        error;
    bit          ok;

    // Fresh channel state, then mid-traffic
    power_down();
    repeat (20) @(posedge core_clk);
    power_up();
    reg_write(REG_INT_STATUS, INT_ALL);
    u_sink.rewind();
    u_source.push_range(0, input_words);
    wait_output_words(output_words / 3);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (4) @(posedge core_clk);
    if (pwr_ack !== 1'b0)
      fail("pwr_ack still high during core reset");
    u_source.clear();
    u_sink.discard = 1'b1;

    // Windows answer ERROR and registers work
    expect_error(1'b0, table_addr(TBL_QMAT_OUT, 3), "during core reset");
    expect_error(1'b1, table_addr(TBL_QMAT_OUT, 3), "during core reset");
    reg_read(REG_ID, value);
    if (value !== reg_entry(0).reset_value)
      fail($sformatf("ID reads %08h during core reset", value));
    reg_read(REG_CONFIG, value);
    if (value !== config_value)
      fail($sformatf("CONFIG reads %08h during core reset, the fabric registers must keep %08h", value, config_value));
    reg_read(REG_STATUS, value);
    if ((value & STATUS_CORE_READY) != 0)
      fail($sformatf("STATUS reads %08h during core reset, CORE_READY set", value));
    repeat (20) @(posedge core_clk);

    // Release, with pwr_req still high
    first_access_after_core_reset(5);
    u_power.wait_ack(1'b1, ok);
    if (!ok)
      fail("power-up did not rerun after core reset with pwr_req high");
    repeat (2) @(posedge core_clk);
    if (ack_rise_edge - rst_rise_edge < POWER_UP_EDGES + CORE_RESET_EDGES ||
        ack_rise_edge - rst_rise_edge > POWER_UP_EDGES + CORE_RESET_EDGES + 1)
      fail($sformatf("pwr_ack rose %0d core_clk edges after the core reset release",
                     ack_rise_edge - rst_rise_edge));

    // The last window write before the reset was overwritten by the header
    // parser since, so a repeat of it would show here
    expect_table_word(TBL_QMAT_IN, repeat_word, "after core reset");

    // The fabric side resent the configuration
    repeat (20) @(posedge fabric_clk);
    reg_read(REG_INT_STATUS, value);
    if ((value & INT_UPDATE) == 0)
      fail($sformatf("INT_STATUS reads %08h after core reset, no update was resent", value));
    reg_read(REG_STATUS, value);
    if ((value & STATUS_CORE_READY) == 0 || power_state(value) != POWER_ON)
      fail($sformatf("STATUS reads %08h after core reset and power-up", value));

    // The whole case from its start
    repeat (20) @(posedge core_clk);
    u_sink.discard = 1'b0;
    stream_case();
    check_counters(scan.picture_mbs.size(), -1);
  endtask

  // The window writes before each reset go to non-intra weights of channel
  // 0, which the sequence header at the start of the stream sets to the
  // default of 16 again
  task automatic run_core_reset();
    boot();
    open_case(case_name == "" ? "three_channels" : case_name);

    // Odd updates and table accesses
    if (config_updates % 2 == 0)
      send_update();
    if (table_accesses % 2 == 1)
      table_write(TBL_QMAT_OUT, 0, table_image[TBL_QMAT_OUT][0]);
    table_write(TBL_QMAT_IN, 40, 32'h0000_BEEF);
    table_image[TBL_QMAT_IN][40] = 32'h0000_1010;
    $display("core reset after %0d updates and %0d table accesses", config_updates, table_accesses);
    core_reset_in_traffic(40);

    // Even updates and table accesses
    if (config_updates % 2 == 1)
      send_update();
    if (table_accesses % 2 == 0)
      table_write(TBL_QMAT_OUT, 0, table_image[TBL_QMAT_OUT][0]);
    table_write(TBL_QMAT_IN, 41, 32'h0000_BEEF);
    table_image[TBL_QMAT_IN][41] = 32'h0000_1010;
    $display("core reset after %0d updates and %0d table accesses", config_updates, table_accesses);
    core_reset_in_traffic(41);

    verify_table(TBL_QMAT_OUT);
    scan_mode_reset();
  endtask

  // ==============================================================
  // Core reset in scan mode
  // ==============================================================
  // In scan_mode the PD_SW reset is taken from core_rst_n, although the
  // clamps are open. A word held on the stalled output link must therefore
  // be withdrawn as soon as the reset is asserted.
  task automatic scan_mode_reset();
    int waited;
    bit ok;

    // A word offered and stalled
    open_case("i_picture");
    u_sink.hold_low = 1'b1;
    u_sink.discard  = 1'b1;
    u_source.push_range(0, input_words);
    waited = 0;
    while (so_valid !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 40000)
        fail("no output word offered before the scan-mode reset");
    end

    // Scan mode alone changes nothing while the sequencer is On
    scan_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    if (so_valid !== 1'b1)
      fail("so_valid fell when scan_mode rose with the block On");
    core_rst_n <= 1'b0;
    repeat (4) @(posedge core_clk);
    if (so_valid !== 1'b0 || si_ready !== 1'b0)
      fail($sformatf("so_valid %b si_ready %b under core reset in scan mode, PD_SW not reset from the port",
                     so_valid, si_ready));
    u_source.clear();
    scan_mode = 1'b0;
    repeat (8) @(posedge core_clk);

    // Back to func mode, then the case again from its start
    u_sink.hold_low = 1'b0;
    release_core_reset();
    u_power.wait_ack(1'b1, ok);
    if (!ok)
      fail("power-up did not rerun after the core reset in scan mode");
    repeat (40) @(posedge core_clk);
    u_sink.discard = 1'b0;
    stream_case();
    check_counters(scan.picture_mbs.size(), scan.total_mbs());
  endtask

  // ==============================================================
  // Fabric reset alone
  // ==============================================================
  task automatic fabric_reset_in_traffic(input int start_word, input int stop_word, input bit window_first);
    logic [31:0] value;
    logic        error;

    wait_output_words(start_word);

    // Asynchronous assertion, between edges
    @(posedge fabric_clk);
    #3.7;
    fabric_rst_n = 1'b0;
    #0.1;
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_irq !== 1'b0)
      fail("AHB outputs not at their reset values during fabric reset");
    repeat (6) @(posedge fabric_clk);

    // Access in the first cycle after the release
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    if (window_first) begin
      u_ahb.write_word(table_addr(TBL_QMAT_OUT, TABLE_WORDS - 1), table_image[TBL_QMAT_OUT][TABLE_WORDS - 1], error);
      ahb_check("window write in the first cycle after fabric reset", table_addr(TBL_QMAT_OUT, TABLE_WORDS - 1), error);
      table_accesses++;
    end else begin
      u_ahb.read_word(REG_CONFIG, value, error);
      ahb_check("read in the first cycle after fabric reset", REG_CONFIG, error);
      if (value !== reg_entry(2).reset_value)
        fail($sformatf("CONFIG reads %08h in the first cycle after fabric reset", value));
    end
    for (int r = 0; r < REGISTERS; r++) begin
      reg_entry_t entry;
      entry = reg_entry(r);
      if (entry.access == ACCESS_RW || entry.access == ACCESS_W1C) begin
        reg_read(entry.addr, value);
        // A picture may end and set PICTURE while this runs
        if (entry.addr == REG_INT_STATUS)
          value &= ~INT_PICTURE;
        if (value !== entry.reset_value)
          fail($sformatf("%s reads %08h after fabric reset, expected %08h", entry.name, value, entry.reset_value));
      end
    end

    // The core keeps its configuration and the stream goes on
    wait_output_words(stop_word);
    check_output();

    // No window write was fired by the reset
    for (int t = 0; t < TABLES; t++)
      expect_table_word(t, 0, "after fabric reset");
    expect_table_word(TBL_QMAT_OUT, TABLE_WORDS - 1, "after fabric reset");

    // Registers back, without an update
    write_config();
  endtask

  // ==============================================================
  // Fabric reset while a window access waits on its table
  // ==============================================================
  // The context load at every slice start reads one of the two CABAC
  // tables for 218 cycles, during which a window access to that table
  // waits. A read that shows more wait states than a free table gives is
  // taken to wait there, and the fabric reset is asserted under it. A
  // read of another word of the same table, taken in the first cycle
  // after the release, must then return its own word.
  localparam int RACE_WAITS = 12;

  task automatic window_race_attempt(input int table_index, input int first_word, input int second_word,
                                     output bit met);
    logic [31:0] value;
    logic [31:0] unused;
    logic        error;
    int          waits;

    met = 1'b0;
    u_ahb.sync();
    fork
      u_ahb.transfer(1'b0, table_addr(table_index, first_word), 32'h0, unused, error);
      begin
        @(posedge fabric_clk);
        @(negedge fabric_clk);
        waits = 0;
        while (ahb_readyout !== 1'b1 && waits < RACE_WAITS) begin
          @(negedge fabric_clk);
          waits++;
        end
        if (waits >= RACE_WAITS) begin
          #1.1;
          fabric_rst_n = 1'b0;
          met = 1'b1;
        end
      end
    join
    if (!met) begin
      if (error || unused !== table_image[table_index][first_word])
        fail($sformatf("table %s word %0d reads %08h%s, expected %08h", table_name(table_index), first_word,
                       unused, error ? " with ERROR" : "", table_image[table_index][first_word]));
      return;
    end

    // Short reset, so that the first read still waits at the release
    repeat (2) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    u_ahb.read_word(table_addr(table_index, second_word), value, error);
    ahb_check("window read in the first cycle after a fabric reset", table_addr(table_index, second_word), error);
    table_accesses++;
    if (value !== table_image[table_index][second_word])
      fail($sformatf("table %s word %0d reads %08h in the first cycle after a fabric reset that met a waiting read of word %0d, expected %08h (word %0d holds %08h)",
                     table_name(table_index), second_word, value, first_word,
                     table_image[table_index][second_word], first_word, table_image[table_index][first_word]));
    write_config();
  endtask

  task automatic window_race_in_traffic();
    int  words [2][2];
    int  found;
    int  attempts;
    int  races;
    int  table_index;
    bit  met;

    // Two words of each CABAC table with different contents
    for (int k = 0; k < 2; k++) begin
      found = 0;
      for (int i = 0; i < TABLE_WORDS && found < 2; i++)
        if (table_image[TBL_CTX_INIT_I + k][i] != 0 &&
            (found == 0 || table_image[TBL_CTX_INIT_I + k][i] != table_image[TBL_CTX_INIT_I + k][words[k][0]])) begin
          words[k][found] = i;
          found++;
        end
      if (found < 2)
        fail($sformatf("table %s holds fewer than two different words", table_name(TBL_CTX_INIT_I + k)));
    end

    // The case from its start, with window reads until its output ends
    power_down();
    repeat (20) @(posedge core_clk);
    power_up();
    u_sink.rewind();
    u_source.push_range(0, input_words);
    races    = 0;
    attempts = 0;
    while (!u_sink.done()) begin
      table_index = TBL_CTX_INIT_I + attempts % 2;
      window_race_attempt(table_index, words[attempts % 2][0], words[attempts % 2][1], met);
      attempts++;
      races += met;
      repeat (3 + attempts % 5) @(posedge fabric_clk);
    end
    if (races == 0)
      fail($sformatf("none of %0d window reads met a context load", attempts));
    $display("%0d of %0d window reads met a context load", races, attempts);
    finish_case();
  endtask

  task automatic run_fabric_reset();
    boot();
    open_case(case_name == "" ? "three_channels" : case_name);

    // Odd updates and table accesses, the last one a write
    if (config_updates % 2 == 0)
      send_update();
    if (table_accesses % 2 == 0)
      table_write(TBL_QMAT_OUT, TABLE_WORDS - 1, table_image[TBL_QMAT_OUT][TABLE_WORDS - 1]);
    $display("fabric reset after %0d updates and %0d table accesses", config_updates, table_accesses);
    u_sink.rewind();
    u_source.push_range(0, input_words);
    fabric_reset_in_traffic(output_words / 5, output_words * 2 / 5, 1'b0);

    // Even updates and table accesses
    if (config_updates % 2 == 1)
      send_update();
    if (table_accesses % 2 == 1)
      table_write(TBL_QMAT_OUT, TABLE_WORDS - 1, table_image[TBL_QMAT_OUT][TABLE_WORDS - 1]);
    $display("fabric reset after %0d updates and %0d table accesses", config_updates, table_accesses);
    fabric_reset_in_traffic(output_words / 2, output_words * 7 / 10, 1'b1);

    finish_case();
    check_counters(scan.picture_mbs.size(), -1);
    window_race_in_traffic();
  endtask

  // ==============================================================
  // Power cycle with the demultiplexer offering a word throughout
  // ==============================================================
  task automatic run_power_cycle();
    int units;
    int last_unit_start;
    boot();
    open_case(case_name == "" ? "three_channels" : case_name);
    units = scan.unit_end_word.size();
    if (units < 2 || scan.unit_end_word[units - 1] != input_words - 1)
      fail("power-cycle case needs two access units or more, the last one ending the case");
    last_unit_start = scan.unit_end_word[units - 2] + 1;

    // The case twice. pwr_req falls inside its last access unit, so the first
    // word of the second pass waits on the link through the power cycle.
    u_sink.rewind();
    u_source.push_range(0, input_words);
    u_source.push_range(0, input_words);
    wait_input_words((last_unit_start + input_words) / 2 + 1);
    power_down();
    $display("pwr_ack fell %0d core_clk edges after pwr_req", ack_fall_edge - req_fall_edge);
    if (u_sink.index != output_words)
      fail($sformatf("pwr_ack fell after %0d of %0d output words, with %0d of %0d input words taken",
                     u_sink.index, output_words, u_source.sent, input_words));
    if (u_source.sent != input_words)
      fail($sformatf("%0d input words taken before power-down, the access unit ended at %0d",
                     u_source.sent, input_words));
    if (si_valid !== 1'b1)
      fail("the demultiplexer was not offering a word during power-down");
    repeat (300) @(posedge core_clk);
    if (si_valid !== 1'b1 || u_source.sent != input_words)
      fail("the offered word was taken while powered down");
    u_sink.rewind();
    power_up();
    finish_case();
    check_counters(scan.picture_mbs.size(), -1);
  endtask

  // ==============================================================
  // Power-down on a truncated picture with so_ready held low
  // ==============================================================
  task automatic run_powerdown_abort();
    logic [31:0] value;
    longint      waited;
    int          cut;
    pd_timeout = 2000;
    boot();
    open_case(case_name == "" ? "i_picture" : case_name);
    cut = scan.unit_end_word[0] / 2;

    // Truncated access unit, output stalled
    u_sink.hold_low = 1'b1;
    u_sink.discard  = 1'b1;
    u_source.push_range(0, cut);
    wait_input_words(cut);
    repeat (3000) @(posedge core_clk);

    // Timeout
    abort_test = 1'b1;
    power_down();
    waited = ack_fall_edge - req_fall_edge;
    $display("pwr_ack fell %0d core_clk edges after pwr_req, timeout %0d", waited, pd_timeout);
    if (waited < pd_timeout + 2 || waited > pd_timeout + 3)
      fail($sformatf("pwr_ack fell %0d core_clk edges after pwr_req, timeout %0d", waited, pd_timeout));
    repeat (4) @(posedge core_clk);
    abort_test = 1'b0;

    // Abort bit and interrupt, once the report of state Off has crossed
    for (int tries = 0; tries < 20; tries++) begin
      reg_read(REG_STATUS, value);
      if (power_state(value) == POWER_OFF)
        break;
    end
    if ((value & STATUS_ABORT) == 0 || power_state(value) != POWER_OFF)
      fail($sformatf("STATUS reads %08h after the timeout, ABORT and Off expected", value));
    reg_read(REG_INT_STATUS, value);
    if ((value & INT_ABORT) == 0)
      fail($sformatf("INT_STATUS reads %08h after the timeout, ABORT not set", value));
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with INT_STATUS.ABORT set and enabled");
    reg_write(REG_INT_STATUS, INT_ABORT);
    reg_read(REG_INT_STATUS, value);
    if ((value & INT_ABORT) != 0)
      fail("INT_STATUS.ABORT not cleared by writing 1");
    u_ahb.sync();
    u_ahb.sync();
    if (ahb_irq !== 1'b0)
      fail("ahb_irq still high after INT_STATUS was cleared");

    // The channel again from its sequence header
    u_sink.hold_low = 1'b0;
    u_source.clear();
    power_up();
    reg_read(REG_STATUS, value);
    if ((value & STATUS_ABORT) != 0)
      fail($sformatf("STATUS reads %08h, ABORT not cleared by the power-up", value));
    u_sink.discard = 1'b0;
    stream_case();
    check_counters(scan.picture_mbs.size(), -1);
  endtask

  // ==============================================================
  // Registers and table windows
  // ==============================================================
  task automatic check_reset_values(input string when);
    logic [31:0] value;
    reg_entry_t  entry;
    for (int r = 0; r < REGISTERS; r++) begin
      entry = reg_entry(r);
      reg_read(entry.addr, value);
      if (value !== entry.reset_value)
        fail($sformatf("%s reads %08h %s, expected %08h", entry.name, value, when, entry.reset_value));
    end
  endtask

  task automatic check_access_types();
    logic [31:0] value;
    logic [31:0] previous;
    reg_entry_t  entry;
    for (int r = 0; r < REGISTERS; r++) begin
      entry = reg_entry(r);
      case (entry.access)
        ACCESS_RW: begin
          reg_read(entry.addr, previous);
          reg_write(entry.addr, 32'hA5A5_5A5A);
          reg_read(entry.addr, value);
          if (value !== (32'hA5A5_5A5A & entry.writable))
            fail($sformatf("%s reads %08h after a write of A5A55A5A", entry.name, value));
          reg_write(entry.addr, 32'h5A5A_A5A5);
          reg_read(entry.addr, value);
          if (value !== (32'h5A5A_A5A5 & entry.writable))
            fail($sformatf("%s reads %08h after a write of 5A5AA5A5", entry.name, value));
          reg_write(entry.addr, previous);
        end
        ACCESS_RO: begin
          reg_read(entry.addr, previous);
          reg_write(entry.addr, ~previous);
          reg_read(entry.addr, value);
          if (value !== previous)
            fail($sformatf("read-only %s changed from %08h to %08h on a write", entry.name, previous, value));
        end
        ACCESS_W1C: begin
          reg_read(entry.addr, previous);
          reg_write(entry.addr, 32'h0);
          reg_read(entry.addr, value);
          if (value !== previous)
            fail($sformatf("%s changed from %08h to %08h on a write of 0", entry.name, previous, value));
        end
        default: ;
      endcase
    end
  endtask

  task automatic check_errors();
    logic [31:0] value;
    for (int k = 0; k < UNMAPPED; k++) begin
      expect_error(1'b0, unmapped_addr(k), "outside the map");
      expect_error(1'b1, unmapped_addr(k), "outside the map");
    end
    expect_error(1'b1, REG_CONFIG | 16'h2, "misaligned");
    expect_error(1'b0, table_addr(2, 4) | 16'h1, "misaligned");
    u_ahb.transfer_size = 3'b001;
    expect_error(1'b1, REG_CONFIG, "of halfword size");
    expect_error(1'b0, table_addr(3, 4), "of halfword size");
    u_ahb.transfer_size = HSIZE_WORD;
    reg_read(REG_CONFIG, value);
    if (value !== config_value)
      fail($sformatf("CONFIG reads %08h after writes that ended with ERROR", value));
  endtask

  task automatic check_interrupts();
    logic [31:0] value;

    // Reports take a few cycles of each clock to cross
    repeat (20) @(posedge fabric_clk);
    reg_read(REG_INT_STATUS, value);
    if ((value & (INT_UPDATE | INT_POWER)) != (INT_UPDATE | INT_POWER))
      fail($sformatf("INT_STATUS reads %08h after an update and a power-up", value));
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high with its sources disabled");
    reg_write(REG_INT_ENABLE, INT_UPDATE);
    u_ahb.sync();
    u_ahb.sync();
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with INT_STATUS.UPDATE set and enabled");
    reg_write(REG_INT_STATUS, INT_UPDATE);
    u_ahb.sync();
    u_ahb.sync();
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after INT_STATUS.UPDATE was cleared");
    reg_read(REG_INT_STATUS, value);
    if ((value & INT_UPDATE) != 0 || (value & INT_POWER) == 0)
      fail($sformatf("INT_STATUS reads %08h after writing 1 to UPDATE alone", value));
    reg_write(REG_INT_STATUS, INT_ALL);
    reg_write(REG_INT_ENABLE, INT_ERROR | INT_ABORT);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit          ok;

    // Fabric domain first, core still in reset
    release_fabric_reset();
    repeat (12) @(posedge fabric_clk);
    check_reset_values("after reset");
    check_access_types();
    check_reset_values("after the access test");
    expect_error(1'b0, table_addr(0, 0), "before the core reset ends");
    release_core_reset();
    repeat (40) @(posedge core_clk);
    reg_read(REG_STATUS, value);
    if (value !== STATUS_CORE_READY)
      fail($sformatf("STATUS reads %08h after the core reset, only CORE_READY expected", value));

    boot();
    check_interrupts();
    check_errors();
    for (int t = 0; t < TABLES; t++)
      verify_table(t);

    // Core reset while a window access waits
    fork
      begin
        logic [31:0] unused;
        logic        error;
        u_ahb.sync();
        u_ahb.transfer(1'b0, table_addr(TBL_QMAT_OUT, 9), 32'h0, unused, error);
        if (u_ahb.hung)
          fail("window access hung across the core reset");
        if (!error && unused !== table_image[TBL_QMAT_OUT][9])
          fail($sformatf("window read across the core reset returned %08h, expected %08h",
                         unused, table_image[TBL_QMAT_OUT][9]));
      end
      begin
        repeat (3) @(posedge fabric_clk);
        @(posedge core_clk);
        core_rst_n <= 1'b0;
      end
    join

    // Table access with core_clk stopped under reset
    repeat (4) @(posedge core_clk);
    core_clk_run = 1'b0;
    repeat (20) @(posedge fabric_clk);
    expect_error(1'b0, table_addr(TBL_QMAT_OUT, 7), "with core_clk stopped");
    expect_error(1'b1, table_addr(TBL_QMAT_OUT, 7), "with core_clk stopped");
    reg_read(REG_ID, value);
    if (value !== reg_entry(0).reset_value)
      fail($sformatf("ID reads %08h with core_clk stopped", value));
    core_clk_run = 1'b1;
    repeat (8) @(posedge core_clk);
    release_core_reset();
    repeat (4) @(posedge fabric_clk);
    expect_table_word(TBL_QMAT_OUT, 7, "after the core clock stop");
    u_power.wait_ack(1'b1, ok);
    if (!ok)
      fail("power-up did not rerun after the core clock stop");

    open_case(case_name == "" ? "i_picture" : case_name);
    stream_case();
  endtask

  // ==============================================================
  // Malformed streams
  // ==============================================================
  // Stream errors of each case, from the error table of the front-end
  // specification: malformed holds a field picture, a slice with a code
  // outside the tables, an MPEG-1 sequence and a run on tag 3; truncated
  // holds two access units that end inside their pictures.
  task automatic malformed_case(input string name, input int errors);
    logic [31:0] value;
    open_case(name);
    stream_case();
    repeat (100) @(posedge core_clk);
    reg_read(REG_ERROR_COUNT, value);
    if (value !== 32'(errors))
      fail($sformatf("ERROR_COUNT reads %0d after case %s, %0d stream errors expected", value, name, errors));
    reg_read(REG_INT_STATUS, value);
    if ((value & INT_ERROR) == 0)
      fail($sformatf("INT_STATUS reads %08h after case %s, ERROR not set", value, name));
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with INT_STATUS.ERROR set and enabled");
    reg_write(REG_INT_STATUS, INT_ERROR);
    reg_read(REG_INT_STATUS, value);
    if ((value & INT_ERROR) != 0)
      fail("INT_STATUS.ERROR not cleared by writing 1");
    u_ahb.sync();
    u_ahb.sync();
    if (ahb_irq !== 1'b0)
      fail("ahb_irq still high after INT_STATUS.ERROR was cleared");
  endtask

  task automatic run_malformed();
    malformed_input = 1'b1;
    boot();
    malformed_case("malformed", 4);
    power_down();
    repeat (100) @(posedge core_clk);
    power_up();
    malformed_case("truncated", 2);
  endtask

  `include "xcd_tb_range.svh"
  `include "xcd_tb_stream_cases.svh"
  `include "xcd_tb_control_cases.svh"

  // ==============================================================
  // Main
  // ==============================================================
  bit known_test;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("base_cases=%s", base_dir));
    tables_dir = {cases_dir, "/tables"};
    void'($value$plusargs("tables=%s", tables_dir));
    config_updates = 0;
    table_accesses = 0;
    $display("test %s, core_clk %0.3f ns", test, core_period_ns);
    load_table_images();

    // Resets act before any output is judged
    repeat (8) @(posedge core_clk);
    checker_active = 1'b1;
    u_sink.armed   = 1'b1;
    if (test != "registers") begin
      release_core_reset();
      release_fabric_reset();
      repeat (4) @(posedge fabric_clk);
    end

    case (test)
      "workload":        run_workload();
      "mixed":           run_mixed();
      "switching":       run_switching();
      "backpressure":    run_backpressure();
      "core_reset":      run_core_reset();
      "fabric_reset":    run_fabric_reset();
      "power_cycle":     run_power_cycle();
      "powerdown_abort": run_powerdown_abort();
      "registers":       run_registers();
      "malformed":       run_malformed();
      "escapes":         run_escapes();
      "range_edges":     run_range_edges();
      default: begin
        run_stream_case(test, known_test);
        if (!known_test)
          run_control_case(test, known_test);
        if (!known_test)
          fail($sformatf("unknown test %s", test));
      end
    endcase

    if (u_checker.failures > 0 || u_ahb.failures > 0)
      fail("assertion failed");
    $display("BENCH PASS");
    $finish;
  end

endmodule
