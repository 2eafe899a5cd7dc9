// ==============================================================
// power_cycle_tb.sv   Two power cycles of PD_SW with the domain X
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
  localparam logic [15:0] REG_INT_STATUS = 16'h0018;
  localparam logic [15:0] REG_INT_ENABLE = 16'h001C;

  localparam logic [31:0] STATUS_ABORT          = 32'h0000_1000;
  localparam logic [31:0] STATUS_UPDATE_PENDING = 32'h0001_0000;
  localparam logic [31:0] STATUS_CORE_READY     = 32'h0002_0000;
  localparam logic [31:0] INT_ABORT             = 32'h0000_0004;

  localparam int POWER_OFF     = 0;
  localparam int POWER_CLOCK   = 1;
  localparam int POWER_ON      = 3;
  localparam int BOOT_TIMEOUT  = 16'h1000;
  localparam int ABORT_TIMEOUT = 24;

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
  int ahb_waits;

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
    ahb_waits = waited - 1;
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
  // pwr_req changes on a falling edge, so the next rising edge is edge 1
  // of a power-down
  longint core_edge      = 0;
  longint req_fall_edge  = -1;
  int     timeout_cycles = BOOT_TIMEOUT;
  bit     valid_dropped  = 1'b0;

  always @(posedge core_clk)
    core_edge++;

  function automatic longint drain_edges();
    if (pwr_req !== 1'b0 || req_fall_edge < 0)
      return -1;
    return core_edge - req_fall_edge;
  endfunction

  // Edge at which a power-down times out, max(T, 5); the synchronizer may
  // move it one edge later
  function automatic longint timeout_edge();
    return timeout_cycles > 5 ? timeout_cycles : 5;
  endfunction

  task automatic wait_ack(input logic level);
    int waited = 0;
    while (pwr_ack !== level) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20_000)
        fail($sformatf("pwr_ack did not go to %b", level));
    end
  endtask

  task automatic wait_update();
    logic [31:0] status;
    int          reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (++reads > 50)
        fail("STATUS.UPDATE_PENDING did not clear");
    end while ((status & STATUS_UPDATE_PENDING) != 0);
  endtask

  // ==============================================================
  // Boundary while the clamps are on
  // ==============================================================
  bit booted = 1'b0;
  bit sw_off = 1'b0;
  int clamped_samples = 0;

  function automatic bit clamps_closed();
    if (pwr_ack === 1'b0)
      return 1'b1;
    return drain_edges() >= timeout_edge() + 1;
  endfunction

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

  function automatic logic [31:0] keep_mask(input logic [3:0] keep);
    return {{8{keep[3]}}, {8{keep[2]}}, {8{keep[1]}}, {8{keep[0]}}};
  endfunction

  always @(negedge core_clk) begin
    if (booted) begin
      if ($isunknown({si_ready, so_valid, pwr_ack, ahb_readyout, ahb_resp, ahb_irq}) ||
          (so_valid === 1'b1 && $isunknown({so_chan, so_last, so_keep, so_data & keep_mask(so_keep)}))) begin
        report_unknowns();
        fail("an unknown value at the pins");
      end
      if (clamps_closed()) begin
        clamped_samples++;
        if ($isunknown(boundary_value) ||
            $isunknown({si_ready, so_valid, so_data, so_chan, so_last, so_keep, scan_out, pwr_ack}) ||
            $isunknown({ahb_readyout, ahb_resp, ahb_rdata, ahb_irq})) begin
          report_unknowns();
          fail($sformatf("an unknown value passes the clamps (PD_SW %s)", sw_off ? "off" : "on"));
        end
        if (si_ready !== 1'b0 || so_valid !== 1'b0)
          fail($sformatf("si_ready %b and so_valid %b while the clamps are on", si_ready, so_valid));
      end
    end
  end

  // ==============================================================
  // Stream
  // ==============================================================
  logic [39:0] input_words    [MAX_WORDS];
  logic [39:0] expected_words [MAX_WORDS];
  int          input_count;
  int          expected_count;
  int          sent       = 0;
  int          received   = 0;
  int          mismatches = 0;
  bit          streaming  = 1'b0;
  bit          armed      = 1'b0;
  bit          hold_input = 1'b0;
  bit          checking   = 1'b0;
  int          offer_limit;
  bit          stalled    = 1'b0;
  bit          backpressure = 1'b0;
  longint      first_offer_edge;
  longint      first_taken_edge;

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
  logic [38:0] held_output;
  bit          output_waiting = 1'b0;

  always @(negedge core_clk) begin
    #(CORE_HALF - 0.3);
    if (streaming && si_valid === 1'b1 && si_ready === 1'b1) begin
      if (sent == 0)
        first_taken_edge = core_edge + 1;
      sent++;
    end

    // so_valid holds its word until so_ready, except where a power-down times out
    if (booted && output_waiting) begin
      if (so_valid !== 1'b1) begin
        if (drain_edges() < timeout_edge() || drain_edges() > timeout_edge() + 1)
          fail($sformatf("so_valid fell without so_ready, %0d edges into the power-down (T %0d)",
                         drain_edges(), timeout_cycles));
        valid_dropped = 1'b1;
        $display("power_cycle: so_valid fell without so_ready at edge %0d of the power-down (T %0d)",
                 drain_edges(), timeout_cycles);
      end else if ({so_chan, so_last, so_keep, so_data} !== held_output) begin
        fail($sformatf("so_* changed from %h to %h while so_valid waited for so_ready", held_output,
                       {so_chan, so_last, so_keep, so_data}));
      end
    end
    output_waiting = (so_valid === 1'b1 && so_ready !== 1'b1);
    held_output = {so_chan, so_last, so_keep, so_data};

    if (checking && so_valid === 1'b1 && so_ready === 1'b1) begin
      logic [39:0] expected;
      logic [31:0] mask;
      if (received >= expected_count) begin
        mismatches++;
        if (mismatches <= 10)
          $display("EXTRA word %0d: chan %0d last %b keep %b data %08h", received, so_chan, so_last,
                   so_keep, so_data);
      end else begin
        expected = expected_words[received];
        mask = keep_mask(expected[35:32]);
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

  // An armed stream starts in the first cycle with pwr_ack high. Its
  // first word replaces whatever was left waiting at si_*.
  always @(posedge core_clk) begin
    #0.5;
    if (armed && pwr_ack === 1'b1) begin
      armed            = 1'b0;
      hold_input       = 1'b0;
      streaming        = 1'b1;
      first_offer_edge = core_edge + 1;
    end
    if (streaming && sent < offer_limit) begin
      si_valid = 1'b1;
      si_chan  = input_words[sent % input_count][38:37];
      si_last  = input_words[sent % input_count][36];
      si_keep  = input_words[sent % input_count][35:32];
      si_data  = input_words[sent % input_count][31:0];
    end else if (!hold_input) begin
      si_valid = 1'b0;
    end

    if (stalled)
      so_ready = 1'b0;
    else if (backpressure)
      so_ready = ($urandom_range(3) != 0);
    else
      so_ready = 1'b1;
  end

  task automatic start_stream(input bit compare);
    sent        = 0;
    received    = 0;
    mismatches  = 0;
    checking    = compare;
    offer_limit = input_count;
  endtask

  task automatic finish_stream(input string label);
    longint waited = 0;
    while ((sent < input_count || received < expected_count) && waited < stream_limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (2000) @(posedge core_clk);
    streaming = 1'b0;
    checking  = 1'b0;
    $display("power_cycle: %s stream: %0d of %0d words sent, %0d received, %0d expected, %0d wrong",
             label, sent, input_count, received, expected_count, mismatches);
    if (sent < input_count)
      fail($sformatf("the design took %0d of %0d input words", sent, input_count));
    if (received != expected_count || mismatches > 0)
      fail($sformatf("the %s output stream differs from the reference model's", label));
  endtask

  // ==============================================================
  // Power steps
  // ==============================================================
  task automatic power_down(input bit timeout_expected);
    longint fall_edge;
    @(negedge core_clk);
    pwr_req = 1'b0;
    req_fall_edge = core_edge;
    valid_dropped = 1'b0;
    wait_ack(1'b0);
    fall_edge = core_edge - req_fall_edge;
    $display("power_cycle: pwr_ack fell at edge %0d of the power-down (T %0d)", fall_edge, timeout_cycles);

    // pwr_ack falls two edges after the clamps close
    if (timeout_expected && (fall_edge < timeout_edge() + 2 || fall_edge > timeout_edge() + 3))
      fail($sformatf("pwr_ack fell at edge %0d of a power-down that times out at edge %0d", fall_edge,
                     timeout_edge()));
    if (!timeout_expected && (fall_edge < 7 || fall_edge >= timeout_edge() + 2))
      fail($sformatf("pwr_ack fell at edge %0d of a power-down of an idle PD_SW", fall_edge));
  endtask

  task automatic switch_off();
    force_sw_combinational();
    force_sw_state();
    sw_off = 1'b1;
    $display("power_cycle: PD_SW off, %0d combinational and %0d state nets unknown",
             SW_COMBINATIONAL_NETS, SW_STATE_NETS);
  endtask

  // ABORT is read once the report of state Off has crossed
  task automatic check_abort(input bit expected);
    logic [31:0] status;
    logic [31:0] interrupts;
    int          reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (++reads > 50)
        fail($sformatf("STATUS reads %08h, POWER_STATE not Off after the power-down", status));
    end while (status[10:8] != 3'(POWER_OFF));
    reg_read(REG_INT_STATUS, interrupts);
    $display("power_cycle: in Off, STATUS %08h, INT_STATUS %08h", status, interrupts);
    if (((status & STATUS_ABORT) != 0) != expected)
      fail($sformatf("STATUS.ABORT reads %0d after a power-down %s", (status & STATUS_ABORT) != 0,
                     expected ? "that timed out" : "of an idle PD_SW"));
    if (((interrupts & INT_ABORT) != 0) != expected)
      fail($sformatf("INT_STATUS.ABORT reads %0d after a power-down %s", (interrupts & INT_ABORT) != 0,
                     expected ? "that timed out" : "of an idle PD_SW"));
    @(posedge fabric_clk);
    if (ahb_irq !== expected)
      fail($sformatf("ahb_irq %b with INT_STATUS.ABORT %0d and enabled", ahb_irq, expected));
    if (expected) begin
      reg_write(REG_INT_STATUS, INT_ABORT);
      reg_read(REG_INT_STATUS, interrupts);
      repeat (2) @(posedge fabric_clk);
      if ((interrupts & INT_ABORT) != 0 || ahb_irq !== 1'b0)
        fail($sformatf("INT_STATUS reads %08h and ahb_irq %b after writing 1 to ABORT", interrupts, ahb_irq));
    end
  endtask

  // Power-up from the unknown state. The combinational nets follow their
  // inputs again at once; the state nets keep X until PD_SW has had clock
  // edges under reset, so that registers without a reset come up unknown.
  // A stream armed here starts in the first cycle after pwr_ack rises, and
  // STATUS is read in the first fabric_clk cycle after it.
  task automatic power_up_from_off();
    logic [31:0] status;
    int          waited = 0;
    int          reads = 1;
    @(negedge core_clk);
    sw_off = 1'b0;
    pwr_req = 1'b1;
    req_fall_edge = -1;
    armed = 1'b1;
    release_sw_combinational();
    repeat (8) @(posedge core_clk);
    release_sw_state();
    while (pwr_ack !== 1'b1) begin
      @(pwr_ack or posedge core_clk);
      if (++waited > 40_000)
        fail("pwr_ack did not rise");
    end

    reg_read(REG_STATUS, status);
    $display("power_cycle: PD_SW on again, STATUS %08h read in the first fabric_clk cycle, %0d wait state(s)",
             status, ahb_waits);
    if (ahb_waits != 1)
      fail($sformatf("the first STATUS read after pwr_ack rose took %0d wait states", ahb_waits));
    if ((status & STATUS_ABORT) != 0)
      fail($sformatf("STATUS reads %08h after pwr_ack rose, ABORT not cleared by the power-up", status));
    if (status[10:8] < 3'(POWER_CLOCK) || status[10:8] > 3'(POWER_ON))
      fail($sformatf("STATUS reads %08h after pwr_ack rose, POWER_STATE not a power-up state", status));
    while (status[10:8] != 3'(POWER_ON)) begin
      reg_read(REG_STATUS, status);
      if (++reads > 50)
        fail($sformatf("STATUS reads %08h, POWER_STATE not On after the power-up", status));
    end
  endtask

  task automatic report_first_word();
    $display("power_cycle: first word offered in the first cycle after pwr_ack rose, taken at its edge %0d",
             first_taken_edge - first_offer_edge + 1);
  endtask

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
    reg_write(REG_PD_TIMEOUT, BOOT_TIMEOUT);
    reg_write(REG_CONFIG, 32'h0000_0028);
    reg_write(REG_CTRL, 32'h0000_0071);
    reg_write(REG_INT_ENABLE, INT_ABORT);
    reg_write(REG_UPDATE, 32'h1);
    reg_write(table_address(0, 0), table_image[0][0]);
    wait_update();
    booted = 1'b1;

    // Cycle 1: up from reset, down while idle, tables loaded while off
    @(negedge core_clk);
    pwr_req = 1'b1;
    wait_ack(1'b1);
    repeat (50) @(posedge core_clk);
    power_down(1'b0);
    switch_off();
    check_abort(1'b0);
    load_tables();
    verify_tables();
    repeat (100) @(posedge core_clk);
    $display("power_cycle: %0d core_clk samples with the clamps on, tables loaded", clamped_samples);

    start_stream(1'b1);
    power_up_from_off();
    finish_stream("first");
    report_first_word();

    // Cycle 2: a short timeout and the case twice with so_ready low. The
    // second copy stops halfway until the first picture's output waits;
    // pwr_req then falls with the rest offered back to back, so that a
    // word still waits at si_* when the clamps close.
    reg_write(REG_PD_TIMEOUT, ABORT_TIMEOUT);
    reg_write(REG_UPDATE, 32'h1);
    wait_update();
    timeout_cycles = ABORT_TIMEOUT;

    stalled = 1'b1;
    start_stream(1'b0);
    offer_limit = input_count + input_count / 2;
    streaming = 1'b1;
    waited = 0;
    while (so_valid !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > stream_limit_cycles)
        fail("no output word in the second stream");
    end
    $display("power_cycle: an output word waits with %0d of %0d input words taken", sent, 2 * input_count);
    if (sent + ABORT_TIMEOUT + 8 > 2 * input_count)
      fail($sformatf("%0d of %0d input words taken, too many for a power-down in mid-picture", sent,
                     2 * input_count));
    offer_limit = 2 * input_count;
    power_down(1'b1);
    streaming  = 1'b0;
    hold_input = 1'b1;
    $display("power_cycle: %0d of %0d input words taken before the clamps closed", sent, 2 * input_count);
    if (si_valid !== 1'b1 || sent >= 2 * input_count)
      fail("no word waits at si_* after the power-down");
    if (!valid_dropped)
      fail("the waiting output word was not abandoned at the timeout");
    switch_off();
    check_abort(1'b1);
    repeat (100) @(posedge core_clk);

    // Cycle 2 power-up: the case again from its start, with back-pressure
    stalled      = 1'b0;
    backpressure = 1'b1;
    start_stream(1'b1);
    power_up_from_off();
    finish_stream("second");
    report_first_word();

    $display("power_cycle: %0d core_clk samples with the clamps on", clamped_samples);
    $display("power_cycle: PASS");
    $finish;
  end

endmodule
