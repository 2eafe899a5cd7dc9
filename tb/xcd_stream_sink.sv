// ==============================================================
// xcd_stream_sink.sv   Output link receiver and comparator
// ==============================================================

module xcd_stream_sink
  import xcd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [31:0] data,
  input  logic [1:0]  chan,
  input  logic        last,
  input  logic [3:0]  keep
);

  word_t expected [CASE_WORDS];
  int    expected_count;

  // Ready policy: percentage of cycles with ready low, or held low
  int    stall_percent;
  bit    hold_low;
  // Words are taken unchecked while discarding
  bit    discard;
  // Nothing is judged before reset has acted on the design
  bit    armed;

  int     index;
  word_t  first_got;
  word_t  first_expected;
  int     first_index;
  bit     extra;
  longint cycle;

  // Cycle of each access unit end, for the throughput figure
  longint unit_end_cycle [$];

  initial begin
    ready          = 1'b0;
    stall_percent  = 0;
    hold_low       = 1'b0;
    discard        = 1'b0;
    armed          = 1'b0;
    expected_count = 0;
    index          = 0;
    first_index    = -1;
    extra          = 1'b0;
    cycle          = 0;
  end

  // --------------------------------------------------------------
  // Expected output
  // --------------------------------------------------------------
  function automatic int load(string file_name);
    int count;
    foreach (expected[i])
      expected[i] = WORD_NONE;
    $readmemh(file_name, expected);
    count = 0;
    while (count < CASE_WORDS && expected[count][39] !== 1'b1)
      count++;
    expected_count = count;
    index          = 0;
    return count;
  endfunction

  // A channel that is disabled sends nothing
  function automatic void drop_channel(logic [1:0] chan);
    int kept;
    kept = 0;
    for (int i = 0; i < expected_count; i++)
      if (word_chan(expected[i]) != chan) begin
        expected[kept] = expected[i];
        kept++;
      end
    for (int i = kept; i < expected_count; i++)
      expected[i] = WORD_NONE;
    expected_count = kept;
  endfunction

  function automatic void rewind();
    index = 0;
  endfunction

  function automatic bit done();
    return index >= expected_count;
  endfunction

  // --------------------------------------------------------------
  // Capture and compare
  // --------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (valid && ready && armed) begin
      word_t got;
      got = make_word(chan, last, keep, data);
      if (last)
        unit_end_cycle.push_back(cycle);
      if (!discard) begin
        if (index >= expected_count) begin
          if (first_index < 0) begin
            first_index    = index;
            first_got      = got;
            first_expected = WORD_NONE;
            extra          = 1'b1;
          end
        end else if (got !== expected[index]) begin
          if (first_index < 0) begin
            first_index    = index;
            first_got      = got;
            first_expected = expected[index];
          end
        end
        index++;
      end
    end

    if (hold_low)
      ready <= 1'b0;
    else
      ready <= ($urandom_range(99) >= stall_percent);
  end

endmodule
