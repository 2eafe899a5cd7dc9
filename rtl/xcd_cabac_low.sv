// ==============================================================
// xcd_cabac_low.sv   Low register, carry capture and byte split
// ==============================================================

module xcd_cabac_low (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       op_valid,
  input  logic       op_pre,
  input  logic [8:0] op_add,
  input  logic [2:0] op_shift,
  input  logic       op_flush,
  output logic       out_valid,
  output logic [8:0] out_byte,
  output logic       out_last,
  output logic       done
);

  // low_q holds the 10-bit window in [9:0], cnt_q finished bits above
  // it and a carry slot above those. cnt_q starts at -1 so that the
  // first bit, which is always 0, lands in the carry slot and drops.
  localparam logic [1:0] PH_RUN  = 2'd0;
  localparam logic [1:0] PH_STOP = 2'd1;
  localparam logic [1:0] PH_PAD  = 2'd2;

  logic [1:0]        phase;
  logic [24:0]       low_q;
  logic signed [4:0] cnt_q;

  logic              step_valid;
  logic              step_pre;
  logic [2:0]        step_shift;
  logic [25:0]       sum_plain;
  logic [25:0]       sum_pre;
  logic [25:0]       low_sum;
  logic [24:0]       low_shifted;
  logic signed [4:0] cnt_base;
  logic signed [4:0] cnt_step;
  logic              take;
  logic [24:0]       keep_mask;
  logic [8:0]        byte_step;
  logic [24:0]       low_step;
  logic signed [4:0] cnt_next;
  logic              last_step;

  // --------------------------------------------------------------
  // Step selection
  // --------------------------------------------------------------
  always_comb begin
    step_valid = 1'b0;
    step_pre = 1'b0;
    step_shift = 3'd0;
    case (phase)
      PH_RUN: begin
        step_valid = op_valid;
        step_pre = op_pre;
        step_shift = op_shift;
      end
      PH_STOP: begin
        step_valid = 1'b1;
        step_shift = 3'd3;
      end
      default: begin
        step_valid = 1'b1;
        step_shift = 3'(5'sd8 - cnt_q);
      end
    endcase
  end

  // --------------------------------------------------------------
  // Add, shift and byte extraction
  // --------------------------------------------------------------
  // Both sums are formed from the registers and picked last, so the
  // bypass select does not lead the carry chain.
  assign sum_plain = {1'b0, low_q} + {17'd0, op_add};
  assign sum_pre = {low_q, 1'b0} + {17'd0, op_add};

  always_comb begin
    case (phase)
      PH_RUN: low_sum = op_pre ? sum_pre : sum_plain;
      PH_STOP: low_sum = {1'b0, low_q[24:8], 1'b1, 7'd0};
      default: low_sum = {1'b0, low_q};
    endcase
  end

  assign low_shifted = low_sum[24:0] << step_shift;
  assign cnt_base = cnt_q + {4'd0, step_pre};
  assign cnt_step = cnt_base + {2'd0, step_shift};
  assign take = cnt_step >= 5'sd8;

  // A finished byte sits at the same place before and after the shift,
  // so it is taken from the sum with an index that does not wait for it.
  // cnt_step never exceeds 14.
  always_comb begin
    case (cnt_base)
      -5'sd1: byte_step = low_sum[9:1];
      5'sd0: byte_step = low_sum[10:2];
      5'sd1: byte_step = low_sum[11:3];
      5'sd2: byte_step = low_sum[12:4];
      5'sd3: byte_step = low_sum[13:5];
      5'sd4: byte_step = low_sum[14:6];
      5'sd5: byte_step = low_sum[15:7];
      5'sd6: byte_step = low_sum[16:8];
      5'sd7: byte_step = low_sum[17:9];
      default: byte_step = low_sum[18:10];
    endcase
  end

  always_comb begin
    keep_mask = 25'h1ffffff;
    if (take) begin
      for (int b = 10; b < 25; b++) begin
        keep_mask[b] = 5'(b - 2) < cnt_step;
      end
    end
  end

  assign low_step = low_shifted & keep_mask;
  assign cnt_next = take ? cnt_step - 5'sd8 : cnt_step;
  assign last_step = (phase == PH_PAD) | ((phase == PH_STOP) & (cnt_step == 5'sd8));

  // --------------------------------------------------------------
  // State
  // --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_RUN;
      low_q <= 25'd0;
      cnt_q <= -5'sd1;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      done <= 1'b0;
    end else begin
      out_valid <= step_valid & take;
      out_last <= step_valid & take & last_step;
      done <= 1'b0;
      if (step_valid) begin
        low_q <= low_step;
        cnt_q <= cnt_next;
      end
      case (phase)
        PH_RUN: begin
          if (op_valid & op_flush) begin
            phase <= PH_STOP;
          end
        end
        PH_STOP: begin
          if (cnt_step == 5'sd8) begin
            phase <= PH_RUN;
            low_q <= 25'd0;
            cnt_q <= -5'sd1;
            done <= 1'b1;
          end else begin
            phase <= PH_PAD;
          end
        end
        default: begin
          phase <= PH_RUN;
          low_q <= 25'd0;
          cnt_q <= -5'sd1;
          done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    out_byte <= byte_step;
  end

endmodule
