// ==============================================================
// power_cycle_tb.sv   PD_SW off as X, then a stream after power-up
// ==============================================================

`timescale 1ns/10ps

module power_cycle_tb;

  localparam int  TABLES       = 7;
  localparam int  TABLE_WORDS  = 256;
  localparam int  MAX_WORDS    = 1 << 16;
  localparam real CORE_HALF    = 3.085;
  localparam real FABRIC_HALF  = 5.0;

  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_CONFIG     = 16'h0008;
  localparam logic [15:0] REG_PD_TIMEOUT = 16'h000C;
  localparam logic [15:0] REG_UPDATE     = 16'h0010;
  localparam logic [15:0] REG_STATUS     = 16'h0014;

  localparam logic [31:0] STATUS_UPDATE_PENDING = 32'h0001_0000;
  localparam logic [31:0] STATUS_CORE_READY     = 32'h0002_0000;

  // ==============================================================
  // Clocks and ports
  // ==============================================================
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #CORE_HALF core_clk = !core_clk;

  initial begin
    #1.3;
    forever #FABRIC_HALF fabric_clk = !fabric_clk;
  end

  logic        si_valid = 1'b0;
  logic        si_ready;
  logic [31:0] si_data  = '0;
  logic [1:0]  si_chan  = '0;
  logic        si_last  = 1'b0;
  logic [3:0]  si_keep  = '0;
  logic        so_valid;
  logic        so_ready = 1'b1;
  logic [31:0] so_data;
  logic [1:0]  so_chan;
  logic        so_last;
  logic [3:0]  so_keep;
  logic        ahb_sel   = 1'b0;
  logic [15:0] ahb_addr  = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        ahb_irq;
  logic        pwr_req = 1'b0;
  logic        pwr_ack;
  logic [19:0] scan_out;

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
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'h0),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .ahb_irq      (ahb_irq),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'h0),
    .scan_out     (scan_out)
  );

  // Clamp outputs, table SRAM inputs and the PD_SW nets of this netlist
  `include "boundary_probes.svh"
  `include "sw_forces.svh"

  // ==============================================================
  // Run settings and failure
  // ==============================================================
  string  case_dir;
  string  tables_dir;
  longint stream_limit_cycles = 400_000;

  task automatic fail(input string message);
    $display("power_cycle: FAIL, %s (at %0t ns)", message, $time);
    $fatal(1, "power_cycle: FAIL");
  endtask

  // ==============================================================
  // AHB-Lite single transfers
  // ==============================================================
  // Outputs change just after the rising edge and the slave is read
  // just before it, since the bus and the slave share fabric_clk.
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge fabric_clk);
    #1;
    ahb_sel   = 1'b1;
    ahb_trans = 2'd2;
    ahb_addr  = address;
    ahb_write = write;
    do begin
      @(negedge fabric_clk);
      #(FABRIC_HALF - 0.5);
    end while (ahb_readyout !== 1'b1);
    @(posedge fabric_clk);
    #1;
    ahb_sel   = 1'b0;
    ahb_trans = 2'd0;
    ahb_wdata = write ? wdata : 32'h0;
    waited = 0;
    do begin
      @(negedge fabric_clk);
      #(FABRIC_HALF - 0.5);
      waited++;
      if (waited > 2000)
        fail($sformatf("AHB access to %04h hangs", address));
    end while (ahb_readyout !== 1'b1);
    rdata = ahb_rdata;
    error = ahb_resp;
    @(posedge fabric_clk);
    #1;
    ahb_wdata = 32'h0;
    if (error !== 1'b0)
      fail($sformatf("AHB access to %04h ends with response %b", address, error));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, value, unused, error);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic error;
    ahb_transfer(1'b0, address, 32'h0, value, error);
  endtask

  // ==============================================================
  // Tables
  // ==============================================================
  logic [31:0] table_image [TABLES][TABLE_WORDS];

  function automatic string table_name(input int index);
    case (index)
      0:       return "vlc_mb";
      1:       return "vlc_coef0";
      2:       return "vlc_coef1";
      3:       return "ctx_init_i";
      4:       return "ctx_init_pb";
      5:       return "qmat_in";
      default: return "qmat_out";
    endcase
  endfunction

  function automatic logic [15:0] table_address(input int index, input int word);
    return 16'h2000 + 16'(index) * 16'h0400 + 16'(word) * 16'd4;
  endfunction

  task automatic read_table_images();
    logic [31:0] buffer [TABLE_WORDS];
    string       path;
    int          file;
    for (int t = 0; t < TABLES; t++) begin
      // Either name of the image is taken, with or without the tbl_ prefix
      path = {tables_dir, "/tbl_", table_name(t), ".hex"};
      file = $fopen(path, "r");
      if (file == 0) begin
        path = {tables_dir, "/", table_name(t), ".hex"};
        file = $fopen(path, "r");
      end
      if (file == 0)
        fail($sformatf("no image of table %s in %s", table_name(t), tables_dir));
      $fclose(file);
      foreach (buffer[i])
        buffer[i] = 32'hx;
      $readmemh(path, buffer);
      foreach (buffer[i]) begin
        if ($isunknown(buffer[i]))
          fail($sformatf("%s has no word %0d", path, i));
        table_image[t][i] = (t == 3 || t == 4 || t == 6) ? buffer[i] : {16'h0, buffer[i][15:0]};
      end
    end
  endtask

  task automatic load_tables();
    for (int t = 0; t < TABLES; t++)
      for (int i = 0; i < TABLE_WORDS; i++)
        reg_write(table_address(t, i), table_image[t][i]);
  endtask

  // First and last word of every table read back
  task automatic verify_tables();
    logic [31:0] value;
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < TABLE_WORDS; i += TABLE_WORDS - 1) begin
        reg_read(table_address(t, i), value);
        if (value !== table_image[t][i])
          fail($sformatf("table %s word %0d reads %08h, %08h written", table_name(t), i, value,
                         table_image[t][i]));
      end
    end
  endtask

  // ==============================================================
  // Power handshake
  // ==============================================================
  task automatic wait_ack(input logic level);
    int waited = 0;
    while (pwr_ack !== level) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20_000)
        fail($sformatf("pwr_ack did not go to %b", level));
    end
  endtask

  // ==============================================================
  // Boundary while PD_SW is off
  // ==============================================================
  bit sw_off = 1'b0;
  int off_samples = 0;

  task automatic report_unknowns();
    for (int i = 0; i < BOUNDARY_PROBES; i++)
      if ($isunknown(boundary_value[i]))
        $display("UNKNOWN %s", boundary_name[i]);
    if ($isunknown({si_ready, so_valid, so_data, so_chan, so_last, so_keep, scan_out, pwr_ack}))
      $display("UNKNOWN at the pins: si_ready %b so_valid %b so_data %h so_chan %b so_last %b so_keep %b scan_out %h pwr_ack %b",
               si_ready, so_valid, so_data, so_chan, so_last, so_keep, scan_out, pwr_ack);
    if ($isunknown({ahb_readyout, ahb_resp, ahb_rdata, ahb_irq}))
      $display("UNKNOWN at the pins: ahb_readyout %b ahb_resp %b ahb_rdata %h ahb_irq %b",
               ahb_readyout, ahb_resp, ahb_rdata, ahb_irq);
  endtask

  always @(negedge core_clk) begin
    if (sw_off) begin
      off_samples++;
      if ($isunknown(boundary_value) ||
          $isunknown({si_ready, so_valid, so_data, so_chan, so_last, so_keep, scan_out, pwr_ack}) ||
          $isunknown({ahb_readyout, ahb_resp, ahb_rdata, ahb_irq})) begin
        report_unknowns();
        fail("an unknown value passes the clamps while PD_SW is off");
      end
      if (si_ready !== 1'b0 || so_valid !== 1'b0)
        fail($sformatf("si_ready %b and so_valid %b while PD_SW is off", si_ready, so_valid));
    end
  end

  // ==============================================================
  // Stream
  // ==============================================================
  logic [39:0] input_words    [MAX_WORDS];
  logic [39:0] expected_words [MAX_WORDS];
  int          input_count;
  int          expected_count;
  int          sent     = 0;
  int          received = 0;
  int          mismatches = 0;
  bit          streaming = 1'b0;

  function automatic int read_words(input string path, ref logic [39:0] words [MAX_WORDS]);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    $fclose(file);
    foreach (words[i])
      words[i] = 40'hFF_FFFF_FFFF;
    $readmemh(path, words);
    count = 0;
    while (count < MAX_WORDS && words[count][39] !== 1'b1)
      count++;
    return count;
  endfunction

  // Transfers are decided just before the rising edge
  always @(negedge core_clk) begin
    #(CORE_HALF - 0.3);
    if (streaming && si_valid === 1'b1 && si_ready === 1'b1)
      sent++;
    if (streaming && so_valid === 1'b1 && so_ready === 1'b1) begin
      logic [39:0] expected;
      logic [31:0] mask;
      if (received >= expected_count) begin
        mismatches++;
        if (mismatches <= 10)
          $display("EXTRA word %0d: chan %0d last %b keep %b data %08h", received, so_chan, so_last,
                   so_keep, so_data);
      end else begin
        expected = expected_words[received];
        mask = {{8{expected[35]}}, {8{expected[34]}}, {8{expected[33]}}, {8{expected[32]}}};
        if ({so_chan, so_last, so_keep} !== expected[38:32] || (so_data & mask) !== (expected[31:0] & mask)) begin
          mismatches++;
          if (mismatches <= 10)
            $display("MISMATCH word %0d: chan %0d last %b keep %b data %08h, expected chan %0d last %b keep %b data %08h",
                     received, so_chan, so_last, so_keep, so_data,
                     expected[38:37], expected[36], expected[35:32], expected[31:0]);
        end
      end
      received++;
    end
  end

  always @(posedge core_clk) begin
    #0.5;
    if (streaming && sent < input_count) begin
      si_valid = 1'b1;
      si_chan  = input_words[sent][38:37];
      si_last  = input_words[sent][36];
      si_keep  = input_words[sent][35:32];
      si_data  = input_words[sent][31:0];
    end else begin
      si_valid = 1'b0;
    end
  end

  // ==============================================================
  // Sequence
  // ==============================================================
  initial begin
    logic [31:0] status;
    longint      waited;

    if (!$value$plusargs("case_dir=%s", case_dir))
      fail("no +case_dir");
    if (!$value$plusargs("tables_dir=%s", tables_dir))
      fail("no +tables_dir");
    void'($value$plusargs("stream_limit_cycles=%d", stream_limit_cycles));

    input_count = read_words({case_dir, "/input.hex"}, input_words);
    expected_count = read_words({case_dir, "/expected.hex"}, expected_words);
    if (input_count <= 0)
      fail($sformatf("no input words in %s/input.hex", case_dir));
    if (expected_count <= 0)
      fail($sformatf("no expected output in %s/expected.hex", case_dir));
    read_table_images();

    // Resets from X
    repeat (20) @(posedge core_clk);
    @(posedge core_clk) core_rst_n <= 1'b1;
    @(posedge fabric_clk) fabric_rst_n <= 1'b1;

    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (++waited > 100)
        fail("STATUS.CORE_READY did not rise");
    end while (status[17] !== 1'b1 || status[16] !== 1'b0);

    // Boot: configuration and the first table word, so that the table
    // port's request registers hold known values from here on
    reg_write(REG_PD_TIMEOUT, 32'h0000_1000);
    reg_write(REG_CONFIG, 32'h0000_0028);
    reg_write(REG_CTRL, 32'h0000_0071);
    reg_write(REG_UPDATE, 32'h1);
    reg_write(table_address(0, 0), table_image[0][0]);

    // First power-up and power-down, with PD_SW from reset
    pwr_req = 1'b1;
    wait_ack(1'b1);
    repeat (50) @(posedge core_clk);
    pwr_req = 1'b0;
    wait_ack(1'b0);

    // Off: VDD_SW cut, every PD_SW net unknown
    force_sw_combinational();
    force_sw_state();
    sw_off = 1'b1;
    $display("power_cycle: PD_SW off, %0d combinational and %0d state nets unknown",
             SW_COMBINATIONAL_NETS, SW_STATE_NETS);

    load_tables();
    verify_tables();
    repeat (100) @(posedge core_clk);
    $display("power_cycle: %0d core_clk samples while off, tables loaded", off_samples);

    // Power-up. Combinational nets follow their inputs again at once;
    // the state nets keep X until PD_SW has had clock edges under reset,
    // so that registers without a reset come up unknown.
    @(negedge core_clk);
    sw_off = 1'b0;
    pwr_req = 1'b1;
    release_sw_combinational();
    repeat (8) @(posedge core_clk);
    release_sw_state();
    wait_ack(1'b1);
    $display("power_cycle: PD_SW on again");

    // Stream
    streaming = 1'b1;
    waited = 0;
    while ((sent < input_count || received < expected_count) && waited < stream_limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (2000) @(posedge core_clk);
    streaming = 1'b0;

    $display("power_cycle: %0d of %0d words sent, %0d received, %0d expected, %0d wrong",
             sent, input_count, received, expected_count, mismatches);
    if (sent < input_count)
      fail($sformatf("the design took %0d of %0d input words", sent, input_count));
    if (received != expected_count || mismatches > 0)
      fail("the output stream differs from the reference model's");
    $display("power_cycle: PASS");
    $finish;
  end

endmodule
