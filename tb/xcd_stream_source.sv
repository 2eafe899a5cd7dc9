// ==============================================================
// xcd_stream_source.sv   Demultiplexer model on the input link
// ==============================================================

module xcd_stream_source
  import xcd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        valid,
  input  logic        ready,
  output logic [31:0] data,
  output logic [1:0]  chan,
  output logic        last,
  output logic [3:0]  keep
);

  word_t words [CASE_WORDS];
  word_t queue [$];

  // Percentage of cycles left idle between words
  int gap_percent;
  // The demultiplexer drops its offer while the block is in reset
  bit withdraw_in_reset = 1'b1;
  int sent;

  initial begin
    valid       = 1'b0;
    data        = '0;
    chan        = '0;
    last        = 1'b0;
    keep        = '0;
    gap_percent = 0;
    sent        = 0;
  end

  // --------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------
  function automatic int load(string file_name);
    int count;
    foreach (words[i])
      words[i] = WORD_NONE;
    $readmemh(file_name, words);
    count = 0;
    while (count < CASE_WORDS && words[count][39] !== 1'b1)
      count++;
    return count;
  endfunction

  function automatic void push_range(int first, int count);
    for (int i = first; i < first + count; i++)
      queue.push_back(words[i]);
  endfunction

  function automatic void push_word(word_t word);
    queue.push_back(word);
  endfunction

  function automatic void clear();
    queue.delete();
  endfunction

  function automatic int pending();
    return queue.size() + (valid ? 1 : 0);
  endfunction

  // --------------------------------------------------------------
  // Link driver
  // --------------------------------------------------------------
  always @(posedge clk) begin
    if (valid && ready)
      sent <= sent + 1;

    if (withdraw_in_reset && !rst_n) begin
      valid <= 1'b0;
    end else if (!valid || ready) begin
      if (queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        word_t word;
        word = queue.pop_front();
        valid <= 1'b1;
        data  <= word_data(word);
        chan  <= word_chan(word);
        last  <= word_last(word);
        keep  <= word_keep(word);
      end else begin
        valid <= 1'b0;
      end
    end
  end

endmodule
