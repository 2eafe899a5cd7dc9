// ==============================================================
// xcd_cabac_bytes.sv   Carry resolution and byte output
// ==============================================================

module xcd_cabac_bytes (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [8:0] in_byte,
  input  logic       in_last,
  output logic [4:0] level,
  output logic       byte_valid,
  input  logic       byte_ready,
  output logic [7:0] byte_data,
  output logic       byte_last
);

  // --------------------------------------------------------------
  // Byte FIFO, carry bit and last flag with each byte
  // --------------------------------------------------------------
  logic [9:0]  fifo [16];
  logic [3:0]  wr_ptr;
  logic [3:0]  rd_ptr;
  logic        pop;
  logic [9:0]  head;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo[wr_ptr] <= {in_last, in_byte};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 4'd0;
      rd_ptr <= 4'd0;
      level <= 5'd0;
    end else begin
      wr_ptr <= wr_ptr + {3'd0, in_valid};
      rd_ptr <= rd_ptr + {3'd0, pop};
      level <= level + {4'd0, in_valid} - {4'd0, pop};
    end
  end

  assign head = fifo[rd_ptr];

  // --------------------------------------------------------------
  // Pending byte and run of 0xFF bytes
  // --------------------------------------------------------------
  // A byte is held back while a later carry can still reach it. A
  // run of 0xFF bytes behind it is counted, and a carry turns the run
  // into 0x00 bytes and increments the held byte.
  logic        slot_free;
  logic [7:0]  pend;
  logic        pend_valid;
  logic [15:0] run;
  logic [15:0] fill_left;
  logic [7:0]  fill_byte;
  logic        tail_valid;
  logic [7:0]  tail_byte;
  logic        head_carry;
  logic [7:0]  head_byte;
  logic        head_last;

  assign slot_free = ~byte_valid | byte_ready;
  assign head_last = head[9];
  assign head_carry = head[8];
  assign head_byte = head[7:0];
  assign pop = slot_free & (fill_left == 16'd0) & ~tail_valid & (level != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data <= 8'd0;
      byte_last <= 1'b0;
      pend <= 8'd0;
      pend_valid <= 1'b0;
      run <= 16'd0;
      fill_left <= 16'd0;
      fill_byte <= 8'd0;
      tail_valid <= 1'b0;
      tail_byte <= 8'd0;
    end else if (slot_free) begin
      byte_valid <= 1'b0;
      byte_last <= 1'b0;
      if (fill_left != 16'd0) begin
        byte_valid <= 1'b1;
        byte_data <= fill_byte;
        fill_left <= fill_left - 16'd1;
      end else if (tail_valid) begin
        byte_valid <= 1'b1;
        byte_data <= tail_byte;
        byte_last <= 1'b1;
        tail_valid <= 1'b0;
      end else if (pop) begin
        if (~head_last & (head_byte == 8'hff)) begin
          run <= run + 16'd1;
        end else begin
          byte_valid <= pend_valid;
          byte_data <= pend + {7'd0, head_carry};
          fill_left <= run;
          fill_byte <= head_carry ? 8'h00 : 8'hff;
          run <= 16'd0;
          if (head_last) begin
            tail_valid <= 1'b1;
            tail_byte <= head_byte;
            pend_valid <= 1'b0;
          end else begin
            pend <= head_byte;
            pend_valid <= 1'b1;
          end
        end
      end
    end
  end

endmodule
