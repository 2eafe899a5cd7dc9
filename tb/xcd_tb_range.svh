// ==============================================================
// xcd_tb_range.svh   Runs on blocks that the block budget changes
// ==============================================================

  // ==============================================================
  // Port rules of the power-down drain
  // ==============================================================
  xcd_tb_drain_checker u_drain_checker (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack),
    .si_valid      (si_valid),
    .si_ready      (si_ready),
    .si_last       (si_last),
    .so_valid      (so_valid),
    .so_ready      (so_ready),
    .so_last       (so_last),
    .abort_allowed (abort_allowed),
    .active        (checker_active)
  );

  always @(posedge core_clk)
    if (u_drain_checker.failures > 0)
      fail("assertion failed");

  // ==============================================================
  // Output units that the block budget changes
  // ==============================================================
  // The output of each case without the budget stays in tests/cases, and the
  // words where it differs from the expected output mark the units that
  // carry changed blocks.
  string base_dir = "tests/cases";
  word_t base_words [CASE_WORDS];
  int    unit_first  [$];
  int    unit_end    [$];
  bit    unit_change [$];
  int    first_change;

  task automatic find_changes(input string name);
    int base_count;
    int base_units;
    int start;
    int base_start;
    int length;
    int base_length;
    foreach (base_words[i])
      base_words[i] = WORD_NONE;
    $readmemh({base_dir, "/", name, "/expected.hex"}, base_words);
    base_count = 0;
    while (base_count < CASE_WORDS && base_words[base_count][39] !== 1'b1)
      base_count++;
    if (base_count == 0)
      fail($sformatf("case %s has no output without the budget in %s", name, base_dir));

    unit_first.delete();
    unit_end.delete();
    unit_change.delete();
    first_change = -1;
    start        = 0;
    base_start   = 0;
    base_units   = 0;
    for (int i = 0; i < base_count; i++)
      base_units += word_last(base_words[i]);
    for (int i = 0; i < output_words; i++)
      if (word_last(u_sink.expected[i])) begin
        unit_first.push_back(start);
        unit_end.push_back(i);
        start = i + 1;
      end
    if (unit_end.size() != base_units || unit_end.size() != scan.unit_end_word.size() || start != output_words)
      fail($sformatf("case %s: %0d output units against %0d without the budget and %0d input units, or a unit left open",
                     name, unit_end.size(), base_units, scan.unit_end_word.size()));

    // Units are compared in order, word by word
    foreach (unit_end[u]) begin
      length      = unit_end[u] - unit_first[u] + 1;
      base_length = 0;
      while (!word_last(base_words[base_start + base_length]))
        base_length++;
      base_length++;
      unit_change.push_back(length != base_length);
      for (int i = 0; i < length && i < base_length; i++)
        if (u_sink.expected[unit_first[u] + i] !== base_words[base_start + i]) begin
          unit_change[u] = 1'b1;
          if (first_change < 0)
            first_change = unit_first[u] + i;
          break;
        end
      if (unit_change[u] && first_change < 0)
        first_change = unit_first[u] + (length < base_length ? length : base_length);
      base_start += base_length;
    end

    $display("case %s: %0d of %0d output units changed, first changed word %0d", name,
             changed_units(), unit_end.size(), first_change);
  endtask

  function automatic int changed_units();
    int count;
    count = 0;
    foreach (unit_change[u])
      count += unit_change[u];
    return count;
  endfunction

  // ==============================================================
  // Output stalls while changed blocks are pending
  // ==============================================================
  // The output is held from the moment the first changed picture starts to
  // enter, until the input link stops with words still offered, so that
  // every stage back to the input waits with that picture inside. A short
  // case may fit in the block whole, and the hold then ends once the
  // input is idle. Holds of random length follow until the last changed
  // unit has left.
  localparam int BACKUP_CYCLES = 200;
  localparam int HOLD_LIMIT    = 20000;

  int backups;
  int sent_base;

  task automatic hold_until_backup(output bit reached);
    int blocked;
    int idle;
    int held;
    blocked = 0;
    idle    = 0;
    held    = 0;
    u_sink.hold_low = 1'b1;
    while (blocked < BACKUP_CYCLES && idle < BACKUP_CYCLES && held < HOLD_LIMIT) begin
      @(posedge core_clk);
      held++;
      blocked = si_valid && !si_ready ? blocked + 1 : 0;
      idle    = !si_valid && u_source.pending() == 0 ? idle + 1 : 0;
    end
    u_sink.hold_low = 1'b0;
    reached = blocked >= BACKUP_CYCLES;
  endtask

  task automatic stall_changes(input string name);
    int first_unit;
    int last_unit;
    bit reached;
    first_unit = -1;
    last_unit  = -1;
    foreach (unit_change[u])
      if (unit_change[u]) begin
        if (first_unit < 0)
          first_unit = u;
        last_unit = u;
      end
    if (first_unit < 0)
      return;

    while (u_source.sent - sent_base < (first_unit == 0 ? 1 : scan.unit_end_word[first_unit - 1] + 2))
      @(posedge core_clk);
    hold_until_backup(reached);
    backups += reached;
    if (reached)
      $display("case %s: input link stopped at word %0d under the output hold", name, u_source.sent - sent_base);
    else
      $display("case %s: whole case taken under the output hold", name);

    u_sink.stall_percent = 40;
    while (u_sink.index <= unit_end[last_unit] && !u_sink.done()) begin
      u_sink.hold_low = 1'b1;
      repeat ($urandom_range(300, 20)) @(posedge core_clk);
      u_sink.hold_low = 1'b0;
      repeat ($urandom_range(40, 1)) @(posedge core_clk);
    end
    u_sink.stall_percent = 0;
  endtask

  task automatic stream_with_stalls(input string name);
    u_source.gap_percent = 30;
    u_sink.rewind();
    sent_base = u_source.sent;
    u_source.push_range(0, input_words);
    fork
      finish_case();
      stall_changes(name);
    join
    u_source.gap_percent = 0;
  endtask

  // ==============================================================
  // Power-down inside a changed picture
  // ==============================================================
  // pwr_req falls halfway through the input of the first changed picture,
  // with the case queued again behind it. The block must finish that
  // picture, drain its output and take nothing more, and the case must
  // then match in full from a fresh power-up.
  task automatic power_cycle_in_change(input string name);
    int unit;
    int input_first;
    int input_end;
    open_case(name);
    find_changes(name);
    unit = -1;
    foreach (unit_change[u])
      if (unit_change[u] && unit < 0)
        unit = u;
    if (unit < 0)
      fail($sformatf("case %s has no changed picture to power down in", name));
    input_first = unit == 0 ? 0 : scan.unit_end_word[unit - 1] + 1;
    input_end   = scan.unit_end_word[unit];

    u_sink.rewind();
    sent_base = u_source.sent;
    u_source.push_range(0, input_end + 1);
    u_source.push_range(0, input_words);
    wait_input_words(sent_base + (input_first + input_end) / 2 + 1);
    u_power.phase_limit = 2 * pd_timeout;
    power_down();
    u_power.phase_limit = 20000;
    check_output();
    $display("case %s: pwr_ack fell %0d core_clk edges after pwr_req, inside unit %0d", name,
             ack_fall_edge - req_fall_edge, unit);
    if (u_sink.index != unit_end[unit] + 1)
      fail($sformatf("pwr_ack fell after %0d output words, unit %0d ends at word %0d",
                     u_sink.index, unit, unit_end[unit]));
    if (u_source.sent - sent_base != input_end + 1)
      fail($sformatf("%0d input words taken before power-down, unit %0d ends at word %0d",
                     u_source.sent - sent_base, unit, input_end));
    repeat (300) @(posedge core_clk);
    if (si_valid !== 1'b1 || u_source.sent - sent_base != input_end + 1)
      fail("the offered word was taken while powered down");

    power_up();
    clean_pass(name);
  endtask

  // ==============================================================
  // Changed traffic
  // ==============================================================
  // Each case is streamed once on a clean link and once with output
  // stalls over its changed units, a power cycle before each pass. The
  // first case of the list then takes a power-down in its first changed
  // picture. The range cases fit whole in the input and output FIFOs, so
  // their holds cannot reach the requantizer and are not required to.
  // Cycles in which the input link refused an offered word
  longint input_waits = 0;

  always @(posedge core_clk)
    if (si_valid && !si_ready && pwr_ack)
      input_waits <= input_waits + 1;

  // The words of the case may already wait on the link
  task automatic clean_pass(input string name);
    longint started;
    longint waits;
    started = u_sink.cycle;
    waits   = input_waits;
    if (u_source.pending() == 0)
      u_source.push_range(0, input_words);
    u_sink.rewind();
    finish_case();
    $display("case %s: %0d macroblocks in %0d cycles, fill and drain included, input refused in %0d", name,
             scan.total_mbs(), u_sink.cycle - started, input_waits - waits);
    check_counters(scan.picture_mbs.size(), scan.total_mbs());
  endtask

  task automatic run_changed(input string names, input bit need_backup, input bit power_cut);
    string name;
    string first_name;
    int    start;
    start      = 0;
    first_name = "";
    backups    = 0;
    boot();
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == ",") begin
        name  = names.substr(start, k - 1);
        start = k + 1;
        if (pwr_ack !== 1'b1) begin
          repeat (100) @(posedge core_clk);
          power_up();
        end
        open_case(name);
        find_changes(name);

        // Clean link, except for the case of the power-down, which ends
        // with a clean pass of its own
        if (first_name != "" || !power_cut) begin
          clean_pass(name);
          power_down();
          repeat (100) @(posedge core_clk);
          power_up();
        end
        if (first_name == "")
          first_name = name;

        // Stalled output
        stream_with_stalls(name);
        check_counters(scan.picture_mbs.size(), -1);
        power_down();
      end
    end

    if (need_backup && backups == 0)
      fail("no output hold reached the input link with words offered");

    if (power_cut) begin
      repeat (100) @(posedge core_clk);
      power_up();
      power_cycle_in_change(first_name);
    end
  endtask

  task automatic run_escapes();
    run_changed(case_name == "" ? "escapes,large_levels" : case_name, 1'b1, 1'b1);
  endtask

  task automatic run_range_edges();
    run_changed(case_name == "" ? "edge_luma_intra,beyond_luma_intra,edge_luma_inter,beyond_luma_inter,edge_chroma_intra,beyond_chroma_intra,edge_chroma_inter,beyond_chroma_inter,dc_room_edge,right_block_charge" : case_name, 1'b0, 1'b0);
  endtask
