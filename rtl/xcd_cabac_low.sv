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
  logic [8:0]        step_add;
  logic [2:0]        step_shift;
  logic              step_fix;
  logic [24:0]       low_in;
  logic [25:0]       low_pre;
  logic [25:0]       low_sum;
  logic [24:0]       low_shifted;
  logic signed [4:0] cnt_step;
  logic              take;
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
    step_add = 9'd0;
    step_shift = 3'd0;
    step_fix = 1'b0;
    case (phase)
      PH_RUN: begin
        step_valid = op_valid;
        step_pre = op_pre;
        step_add = op_add;
        step_shift = op_shift;
      end
      PH_STOP: begin
        step_valid = 1'b1;
        step_fix = 1'b1;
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
  assign low_in = step_fix ? {low_q[24:8], 1'b1, 7'd0} : low_q;
  assign low_pre = step_pre ? {low_in, 1'b0} : {1'b0, low_in};
  assign low_sum = low_pre + {17'd0, step_add};
  assign low_shifted = low_sum[24:0] << step_shift;
  assign cnt_step = cnt_q + {4'd0, step_pre} + {2'd0, step_shift};
  assign take = cnt_step >= 5'sd8;

  always_comb begin
    byte_step = low_shifted[18:10];
    low_step = low_shifted[24:0];
    case (cnt_step)
      5'sd8: begin
        byte_step = low_shifted[18:10];
        low_step = {15'd0, low_shifted[9:0]};
      end
      5'sd9: begin
        byte_step = low_shifted[19:11];
        low_step = {14'd0, low_shifted[10:0]};
      end
      5'sd10: begin
        byte_step = low_shifted[20:12];
        low_step = {13'd0, low_shifted[11:0]};
      end
      5'sd11: begin
        byte_step = low_shifted[21:13];
        low_step = {12'd0, low_shifted[12:0]};
      end
      5'sd12: begin
        byte_step = low_shifted[22:14];
        low_step = {11'd0, low_shifted[13:0]};
      end
      5'sd13: begin
        byte_step = low_shifted[23:15];
        low_step = {10'd0, low_shifted[14:0]};
      end
      5'sd14: begin
        byte_step = low_shifted[24:16];
        low_step = {9'd0, low_shifted[15:0]};
      end
      default: begin
        byte_step = low_shifted[18:10];
        low_step = low_shifted[24:0];
      end
    endcase
  end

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
