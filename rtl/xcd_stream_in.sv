// ==============================================================
// xcd_stream_in.sv   Link receiver and input FIFO
// ==============================================================

module xcd_stream_in
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_en,
  input  logic        drain_req,
  input  logic        si_valid,
  output logic        si_ready,
  input  logic [31:0] si_data,
  input  logic [1:0]  si_chan,
  input  logic        si_last,
  input  logic [3:0]  si_keep,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic [3:0]  word_keep,
  output logic        word_last,
  output logic [1:0]  word_chan,
  output logic        idle
);

  localparam int RUNS = 4;
  localparam int OUT_DEPTH = 4;

  // --------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------
  logic        ready_q;
  logic        accept;
  logic        in_valid;
  logic [31:0] in_data;
  logic [1:0]  in_chan;
  logic        in_last;
  logic [3:0]  in_keep;
  logic        run_at_pins;

  assign si_ready = ready_q;
  assign accept = si_valid & ready_q & port_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      run_at_pins <= 1'b0;
    end else begin
      in_valid <= accept;
      if (accept) begin
        run_at_pins <= ~si_last;
      end
    end
  end

  // Data registers capture every cycle, qualified by in_valid
  always_ff @(posedge clk) begin
    in_data <= si_data;
    in_chan <= si_chan;
    in_last <= si_last;
    in_keep <= si_keep;
  end

  // --------------------------------------------------------------
  // Word FIFO
  // --------------------------------------------------------------
  logic [8:0]  wr_ptr;
  logic [8:0]  rd_ptr;
  logic [8:0]  used;
  logic        rd_issue;
  logic        mem_rd_en;
  logic [7:0]  mem_rd_addr;
  logic [31:0] mem_rd_data;

  assign used = wr_ptr - rd_ptr;

  xcd_sram_2p u_fifo_in (
    .clk(clk), .wr_en(in_valid), .wr_addr(wr_ptr[7:0]), .wr_data(in_data),
    .rd_en(mem_rd_en), .rd_addr(mem_rd_addr), .rd_data(mem_rd_data));

  // --------------------------------------------------------------
  // Tag runs
  // --------------------------------------------------------------
  // A run ends with its last word, or early where the tag changes
  // without one; such a run ends on a word that was already written.
  logic [1:0]      run_chan   [RUNS];
  logic [8:0]      run_end    [RUNS];
  logic            run_closed [RUNS];
  logic            run_lastw  [RUNS];
  logic [3:0]      run_keep   [RUNS];
  logic [1:0]      run_head;
  logic [1:0]      run_tail;
  logic [2:0]      run_count;
  logic            run_open;
  logic [1:0]      open_chan;
  logic            cut;
  logic            start_run;
  logic [1:0]      new_index;
  logic            head_end;
  logic            head_passed;
  logic            pop;
  logic [2:0]      pushes;

  assign cut = in_valid & run_open & (in_chan != open_chan);
  assign start_run = in_valid & (~run_open | cut);
  assign new_index = run_tail;
  assign head_end = run_closed[run_head] & (rd_ptr == run_end[run_head]);
  assign head_passed = run_closed[run_head] & (rd_ptr == run_end[run_head] + 9'd1);
  assign pop = (rd_issue & head_end) | ((run_count != 3'd0) & head_passed & ~rd_issue);
  assign pushes = {2'b00, start_run};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_head <= '0;
      run_tail <= '0;
      run_count <= '0;
      run_open <= 1'b0;
      open_chan <= '0;
      for (int i = 0; i < RUNS; i++) begin
        run_closed[i] <= 1'b0;
      end
    end else begin
      if (cut) begin
        run_closed[run_tail - 2'd1] <= 1'b1;
        run_lastw[run_tail - 2'd1] <= 1'b0;
        run_end[run_tail - 2'd1] <= wr_ptr - 9'd1;
        run_keep[run_tail - 2'd1] <= 4'hF;
      end
      if (start_run) begin
        run_chan[new_index] <= in_chan;
        run_closed[new_index] <= 1'b0;
        run_tail <= run_tail + 2'd1;
        open_chan <= in_chan;
      end
      if (in_valid) begin
        run_open <= ~in_last;
      end
      if (in_valid & in_last) begin
        run_closed[start_run ? new_index : run_tail - 2'd1] <= 1'b1;
        run_lastw[start_run ? new_index : run_tail - 2'd1] <= 1'b1;
        run_end[start_run ? new_index : run_tail - 2'd1] <= wr_ptr;
        run_keep[start_run ? new_index : run_tail - 2'd1] <= in_keep;
      end
      if (pop) begin
        run_head <= run_head + 2'd1;
      end
      run_count <= run_count + pushes - {2'b00, pop};
    end
  end

  // --------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------
  // Three cycles from the decision to the registered macro output,
  // so reads are issued only while the output buffer has room.
  logic [2:0]  flight_valid;
  logic [1:0]  flight_chan [3];
  logic        flight_last [3];
  logic [3:0]  flight_keep [3];
  logic [2:0]  out_count;
  logic [2:0]  in_flight;
  logic        out_push;
  logic        out_pop;
  logic [31:0] out_data [OUT_DEPTH];
  logic [1:0]  out_chan [OUT_DEPTH];
  logic        out_last [OUT_DEPTH];
  logic [3:0]  out_keep [OUT_DEPTH];
  logic [1:0]  out_head;
  logic [1:0]  out_tail;

  assign in_flight = {2'b00, flight_valid[0]} + {2'b00, flight_valid[1]} + {2'b00, flight_valid[2]};
  assign rd_issue = (rd_ptr != wr_ptr) & (run_count != 3'd0) & ~head_passed
                  & ((out_count + in_flight) < 3'(OUT_DEPTH));
  assign out_push = flight_valid[2];
  assign out_pop = word_valid & word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      mem_rd_en <= 1'b0;
      flight_valid <= '0;
    end else begin
      if (in_valid) begin
        wr_ptr <= wr_ptr + 9'd1;
      end
      mem_rd_en <= rd_issue;
      flight_valid <= {flight_valid[1:0], rd_issue};
      if (rd_issue) begin
        rd_ptr <= rd_ptr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    mem_rd_addr <= rd_ptr[7:0];
    flight_chan[0] <= run_chan[run_head];
    flight_last[0] <= head_end & run_lastw[run_head];
    flight_keep[0] <= (head_end & run_lastw[run_head]) ? run_keep[run_head] : 4'hF;
    for (int i = 1; i < 3; i++) begin
      flight_chan[i] <= flight_chan[i - 1];
      flight_last[i] <= flight_last[i - 1];
      flight_keep[i] <= flight_keep[i - 1];
    end
  end

  // --------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
    end else begin
      if (out_push) begin
        out_tail <= out_tail + 2'd1;
      end
      if (out_pop) begin
        out_head <= out_head + 2'd1;
      end
      out_count <= out_count + {2'b00, out_push} - {2'b00, out_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_data[out_tail] <= mem_rd_data;
      out_chan[out_tail] <= flight_chan[2];
      out_last[out_tail] <= flight_last[2];
      out_keep[out_tail] <= flight_keep[2];
    end
  end

  assign word_valid = (out_count != 3'd0);
  assign word_data = out_data[out_head];
  assign word_chan = out_chan[out_head];
  assign word_last = out_last[out_head];
  assign word_keep = out_keep[out_head];

  // --------------------------------------------------------------
  // Link ready
  // --------------------------------------------------------------
  // Registered, so it leaves room for the word in the pin register and
  // the one accepted in this cycle. A drain closes the link at the end
  // of the run in progress.
  logic [8:0] used_next;
  logic       run_next;
  logic       space;

  assign used_next = used + {8'd0, in_valid} + {8'd0, accept};
  assign run_next = accept ? ~si_last : run_at_pins;
  assign space = (used_next < 9'd252)
               & ((run_count + {2'b00, in_valid} + {2'b00, accept}) < 3'(RUNS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= space & ~(drain_req & ~run_next);
    end
  end

  // Nothing taken, nothing held, and the link closed
  assign idle = ~ready_q & ~in_valid & (wr_ptr == rd_ptr) & (flight_valid == 3'd0) & (out_count == 3'd0);

endmodule
