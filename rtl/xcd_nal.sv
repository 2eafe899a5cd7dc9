// ==============================================================
// xcd_nal.sv   Parameter sets, slice headers and NAL output
// ==============================================================

module xcd_nal
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_en,
  input  cfg_t        cfg,
  input  pic_t        pic,
  input  slice_t      slice,
  input  logic        sl_valid,
  output logic        sl_ready,
  input  logic        byte_valid,
  output logic        byte_ready,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  input  logic        pic_keep,
  input  logic        pic_drop,
  output logic        so_valid,
  input  logic        so_ready,
  output logic [31:0] so_data,
  output logic [1:0]  so_chan,
  output logic        so_last,
  output logic [3:0]  so_keep,
  output logic        idle,
  output logic        pic_done
);

  // --------------------------------------------------------------
  // Field kinds and NAL units
  // --------------------------------------------------------------
  localparam logic [2:0] F_BITS  = 3'd0;
  localparam logic [2:0] F_UE    = 3'd1;
  localparam logic [2:0] F_SE    = 3'd2;
  localparam logic [2:0] F_TRAIL = 3'd3;
  localparam logic [2:0] F_ALIGN = 3'd4;
  localparam logic [2:0] F_END   = 3'd5;

  localparam logic [1:0] NAL_SPS   = 2'd0;
  localparam logic [1:0] NAL_PPS   = 2'd1;
  localparam logic [1:0] NAL_SLICE = 2'd2;

  localparam logic [2:0] PH_IDLE   = 3'd0;
  localparam logic [2:0] PH_START  = 3'd1;
  localparam logic [2:0] PH_FIELDS = 3'd2;
  localparam logic [2:0] PH_FLUSH  = 3'd3;
  localparam logic [2:0] PH_DATA   = 3'd4;
  localparam logic [2:0] PH_DONE   = 3'd5;

  localparam logic [1:0] SLICE_B = 2'd1;
  localparam logic [1:0] SLICE_I = 2'd2;

  // --------------------------------------------------------------
  // Picture registers
  // --------------------------------------------------------------
  logic [2:0]  phase;
  logic [1:0]  nal;
  logic [4:0]  step;
  logic [1:0]  start_count;
  slice_t      slice_q;
  logic [6:0]  width_q;
  logic [6:0]  height_q;
  logic [7:0]  level_q;
  logic [2:0]  idr_id;
  logic        idr_id_q;
  logic [1:0]  chan_q;

  // Words of a picture are held in the FIFO until its verdict
  logic        held;
  logic        dropping;
  logic        withdraw;

  // Bit accumulator, oldest bit at acc[count-1]
  logic [31:0] acc;
  logic [5:0]  count;

  // Byte source toward emulation prevention
  logic        src_valid;
  logic        src_ready;
  logic [7:0]  src_data;
  logic        src_raw;
  logic        src_end;

  // --------------------------------------------------------------
  // Field program
  // --------------------------------------------------------------
  logic [2:0]  f_kind;
  logic [4:0]  f_len;
  logic [15:0] f_value;
  logic        b_slice;
  logic        i_slice;

  assign b_slice = (slice_q.slice_type == SLICE_B);
  assign i_slice = (slice_q.slice_type == SLICE_I);

  function automatic logic [23:0] field_of(input logic [1:0] unit, input logic [4:0] index);
    logic [2:0]  kind;
    logic [4:0]  len;
    logic [15:0] value;
    kind  = F_BITS;
    len   = 5'd0;
    value = 16'd0;
    unique case (unit)
      NAL_SPS: begin
        unique case (index)
          5'd0:  begin len = 5'd8; value = 16'h0067; end
          5'd1:  begin len = 5'd8; value = 16'd100; end
          5'd2:  begin len = 5'd8; value = 16'd0; end
          5'd3:  begin len = 5'd8; value = {8'd0, level_q}; end
          5'd4:  begin kind = F_UE; value = 16'd0; end
          5'd5:  begin kind = F_UE; value = 16'd1; end
          5'd6:  begin kind = F_UE; value = 16'd0; end
          5'd7:  begin kind = F_UE; value = 16'd0; end
          5'd8:  begin len = 5'd2; value = 16'd0; end
          5'd9:  begin kind = F_UE; value = 16'd4; end
          5'd10: begin kind = F_UE; value = 16'd0; end
          5'd11: begin kind = F_UE; value = 16'd6; end
          5'd12: begin kind = F_UE; value = 16'd2; end
          5'd13: begin len = 5'd1; value = 16'd0; end
          5'd14: begin kind = F_UE; value = {9'd0, width_q - 7'd1}; end
          5'd15: begin kind = F_UE; value = {9'd0, height_q - 7'd1}; end
          5'd16: begin len = 5'd4; value = 16'b1100; end
          5'd17: kind = F_TRAIL;
          default: kind = F_END;
        endcase
      end
      NAL_PPS: begin
        unique case (index)
          5'd0:  begin len = 5'd8; value = 16'h0068; end
          5'd1:  begin kind = F_UE; value = 16'd0; end
          5'd2:  begin kind = F_UE; value = 16'd0; end
          5'd3:  begin len = 5'd2; value = 16'b10; end
          5'd4:  begin kind = F_UE; value = 16'd0; end
          5'd5:  begin kind = F_UE; value = 16'd0; end
          5'd6:  begin kind = F_UE; value = 16'd0; end
          5'd7:  begin len = 5'd3; value = 16'd0; end
          5'd8:  begin kind = F_SE; value = 16'd0; end
          5'd9:  begin kind = F_SE; value = 16'd0; end
          5'd10: begin kind = F_SE; value = 16'd0; end
          5'd11: begin len = 5'd5; value = 16'b11010; end
          5'd12: begin kind = F_SE; value = 16'd0; end
          5'd13: kind = F_TRAIL;
          default: kind = F_END;
        endcase
      end
      default: begin
        unique case (index)
          5'd0:  begin
            len = 5'd8;
            if (slice_q.idr)
              value = 16'h0065;
            else if (b_slice)
              value = 16'h0001;
            else
              value = 16'h0061;
          end
          5'd1:  begin kind = F_UE; value = 16'd0; end
          5'd2:  begin kind = F_UE; value = {14'd0, slice_q.slice_type}; end
          5'd3:  begin kind = F_UE; value = 16'd0; end
          5'd4:  begin len = 5'd8; value = {8'd0, slice_q.frame_num}; end
          5'd5:  begin
            kind  = slice_q.idr ? F_UE : F_BITS;
            value = {15'd0, idr_id_q};
          end
          5'd6:  begin len = 5'd10; value = {6'd0, slice_q.poc_lsb}; end
          5'd7:  begin len = b_slice ? 5'd1 : 5'd0; value = 16'd1; end
          5'd8:  begin len = i_slice ? 5'd0 : 5'd2; value = 16'd0; end
          5'd9:  begin len = b_slice ? 5'd1 : 5'd0; value = 16'd0; end
          5'd10: begin
            if (b_slice)
              len = 5'd0;
            else if (slice_q.idr)
              len = 5'd2;
            else
              len = 5'd1;
            value = 16'd0;
          end
          5'd11: begin
            kind  = i_slice ? F_BITS : F_UE;
            value = 16'd0;
          end
          5'd12: begin kind = F_SE; value = {10'd0, slice_q.slice_qp - 6'd26}; end
          5'd13: begin kind = F_UE; value = 16'd1; end
          5'd14: kind = F_ALIGN;
          default: kind = F_END;
        endcase
      end
    endcase
  return {kind, len, value};
  endfunction

  // --------------------------------------------------------------
  // Field to bits
  // --------------------------------------------------------------
  logic [15:0] code;
  logic [3:0]  code_msb;
  logic [4:0]  put_len;
  logic [15:0] put_value;
  logic [2:0]  pad;

  // se(v) carries a 6-bit two's complement value here
  function automatic logic [19:0] exp_golomb(input logic [23:0] field);
    logic [2:0]  kind;
    logic [15:0] value;
    logic [15:0] number;
    logic [15:0] coded;
    logic [3:0]  msb;
    kind = field[23:21];
    value = field[15:0];
    number = value;
    if (kind == F_SE) begin
      if (value[5])
        number = {9'd0, ~value[5:0] + 6'd1, 1'b0};
      else if (value[5:0] != 6'd0)
        number = {9'd0, value[5:0], 1'b0} - 16'd1;
      else
        number = 16'd0;
    end
    coded = number + 16'd1;
    msb = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (coded[i])
        msb = 4'(i);
    end
    return {coded, msb};
  endfunction

  assign pad = 3'(4'd8 - {1'b0, count[2:0]});

  always_comb begin
    put_len   = f_len;
    put_value = f_value;
    unique case (f_kind)
      F_UE, F_SE: begin
        put_len   = {code_msb, 1'b1};
        put_value = code;
      end
      F_TRAIL: begin
        put_len   = 5'(4'd8 - {1'b0, count[2:0]});
        put_value = 16'd1 << (put_len - 5'd1);
      end
      F_ALIGN: begin
        put_len   = {2'd0, pad};
        put_value = 16'hffff;
      end
      F_END: begin
        put_len   = 5'd0;
        put_value = 16'd0;
      end
      default: begin
        put_len   = f_len;
        put_value = f_value;
      end
    endcase
  end

  // --------------------------------------------------------------
  // Header sequencer
  // --------------------------------------------------------------
  logic        emit;
  logic        put;
  logic [31:0] put_mask;
  logic [31:0] acc_shifted;
  logic [5:0]  count_next;

  assign emit     = (phase == PH_FIELDS || phase == PH_FLUSH) && (count >= 6'd8) && src_ready;
  assign put      = (phase == PH_FIELDS) && (f_kind != F_END) && (count <= 6'd16);
  assign put_mask = (32'd1 << put_len) - 32'd1;

  // The field of the current step is registered, and loaded from the
  // next step in the cycle that puts the current one.
  logic [23:0] field_now;
  logic [23:0] field_next;
  logic [23:0] field_load;

  assign field_now  = field_of(nal, step);
  assign field_next = field_of(nal, step + 5'd1);
  assign field_load = put ? field_next : field_now;

  always_ff @(posedge clk) begin
    {f_kind, f_len, f_value} <= field_load;
    {code, code_msb} <= put ? exp_golomb(field_next) : exp_golomb(field_now);
  end

  always_comb begin
    acc_shifted = acc;
    if (put)
      acc_shifted = (acc << put_len) | ({16'd0, put_value} & put_mask);
  end

  always_comb begin
    count_next = count;
    if (put)
      count_next = count_next + {1'b0, put_len};
    if (emit)
      count_next = count_next - 6'd8;
  end

  assign sl_ready = (phase == PH_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= PH_IDLE;
      nal         <= NAL_SPS;
      step        <= 5'd0;
      start_count <= 2'd0;
      count       <= 6'd0;
      idr_id      <= 3'd0;
      idr_id_q    <= 1'b0;
      chan_q      <= 2'd0;
    end else begin
      count <= count_next;
      unique case (phase)
        PH_IDLE: begin
          if (sl_valid) begin
            phase       <= PH_START;
            nal         <= slice.sps_pps ? NAL_SPS : NAL_SLICE;
            step        <= 5'd0;
            start_count <= 2'd0;
            idr_id_q    <= idr_id[slice.chan];
            chan_q      <= slice.chan;
            if (slice.idr)
              idr_id[slice.chan] <= ~idr_id[slice.chan];
          end
        end
        PH_START: begin
          if (src_ready) begin
            start_count <= start_count + 2'd1;
            if (start_count == 2'd3)
              phase <= PH_FIELDS;
          end
        end
        PH_FIELDS: begin
          if (put)
            step <= step + 5'd1;
          if (f_kind == F_END)
            phase <= PH_FLUSH;
        end
        PH_FLUSH: begin
          if (count_next == 6'd0) begin
            step        <= 5'd0;
            start_count <= 2'd0;
            if (nal == NAL_SLICE) begin
              phase <= PH_DATA;
            end else begin
              phase <= PH_START;
              nal   <= nal + 2'd1;
            end
          end
        end
        PH_DATA: begin
          if (byte_valid && src_ready && byte_last)
            phase <= PH_DONE;
        end
        PH_DONE: begin
          if (pic_done)
            phase <= PH_IDLE;
        end
        default: phase <= PH_IDLE;
      endcase

      // A withdrawn picture gives its IDR identifier back
      if (withdraw && slice_q.idr)
        idr_id[chan_q] <= idr_id_q;
    end
  end

  // Header data path, no reset
  always_ff @(posedge clk) begin
    acc <= acc_shifted;
    if (phase == PH_IDLE && sl_valid) begin
      slice_q  <= slice;
      width_q  <= pic.mb_width;
      height_q <= pic.mb_height;
      level_q  <= cfg.level_idc;
    end
  end

  // --------------------------------------------------------------
  // Byte source
  // --------------------------------------------------------------
  logic [5:0] emit_shift;

  assign emit_shift = count - 6'd8;

  always_comb begin
    src_valid  = 1'b0;
    src_data   = 8'd0;
    src_raw    = 1'b0;
    src_end    = 1'b0;
    byte_ready = 1'b0;
    unique case (phase)
      PH_START: begin
        src_valid = 1'b1;
        src_raw   = 1'b1;
        src_data  = (start_count == 2'd3) ? 8'h01 : 8'h00;
      end
      PH_FIELDS, PH_FLUSH: begin
        src_valid = (count >= 6'd8);
        src_data  = 8'(acc >> emit_shift);
      end
      PH_DATA: begin
        src_valid  = byte_valid;
        src_data   = byte_data;
        src_end    = byte_last;
        byte_ready = src_ready;
      end
      default: src_valid = 1'b0;
    endcase
  end

  // --------------------------------------------------------------
  // Emulation prevention
  // --------------------------------------------------------------
  logic       ep_valid;
  logic [7:0] ep_data;
  logic       ep_end;
  logic       ep_take;
  logic [1:0] zeros;
  logic       insert;
  logic       ep_load;

  assign insert    = src_valid && !src_raw && (zeros == 2'd2) && (src_data <= 8'd3);
  assign ep_load   = !ep_valid || ep_take;
  assign src_ready = ep_load && !insert;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ep_valid <= 1'b0;
      zeros    <= 2'd0;
    end else if (ep_load) begin
      ep_valid <= src_valid;
      if (src_valid) begin
        if (insert || src_raw || src_data != 8'd0)
          zeros <= 2'd0;
        else if (zeros != 2'd2)
          zeros <= zeros + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ep_load) begin
      ep_data <= insert ? 8'h03 : src_data;
      ep_end  <= src_end && !insert;
    end
  end

  // --------------------------------------------------------------
  // Word packing into the output FIFO
  // --------------------------------------------------------------
  logic [8:0]  wr_ptr;
  logic [8:0]  rd_ptr;
  logic [1:0]  lane;
  logic [23:0] partial;
  logic        fifo_full;
  logic        wr_en;
  logic [31:0] wr_word;
  logic [8:0]  last_ptr;
  logic [3:0]  last_keep;
  logic        end_seen;

  assign fifo_full = (wr_ptr - rd_ptr) == 9'd256;
  assign ep_take   = ep_valid && !fifo_full;
  assign wr_en     = ep_take && (lane == 2'd3 || ep_end) && !dropping;

  always_comb begin
    unique case (lane)
      2'd0:    wr_word = {ep_data, 24'd0};
      2'd1:    wr_word = {partial[23:16], ep_data, 16'd0};
      2'd2:    wr_word = {partial[23:8], ep_data, 8'd0};
      default: wr_word = {partial, ep_data};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= 9'd0;
      lane      <= 2'd0;
      end_seen  <= 1'b0;
      last_ptr  <= 9'd0;
      last_keep <= 4'hf;
    end else begin
      if (ep_take)
        lane <= ep_end ? 2'd0 : lane + 2'd1;
      if (withdraw)
        wr_ptr <= rd_ptr;
      else if (wr_en)
        wr_ptr <= wr_ptr + 9'd1;
      if (withdraw) begin
        end_seen <= 1'b0;
      end else if (wr_en && ep_end) begin
        end_seen  <= 1'b1;
        last_ptr  <= wr_ptr;
        last_keep <= 4'(8'hf0 >> ({1'b0, lane} + 3'd1));
      end else if (pic_done) begin
        end_seen <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------
  // Hold and withdrawal
  // --------------------------------------------------------------
  // The FIFO is empty when a picture starts. Its words stay unread until
  // the verdict, or until the FIFO fills, after which the picture is sent
  // whatever the verdict. A withdrawn picture rewinds the write pointer
  // and its remaining bytes are consumed without being written.
  logic tail_passed;
  logic drop_end;

  assign withdraw    = held && pic_drop;
  assign tail_passed = end_seen || (ep_take && ep_end);
  assign drop_end    = (withdraw && tail_passed) || (dropping && ep_take && ep_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held     <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (phase == PH_IDLE && sl_valid)
        held <= 1'b1;
      else if (pic_keep || pic_drop || fifo_full)
        held <= 1'b0;
      if (withdraw && !tail_passed)
        dropping <= 1'b1;
      else if (drop_end)
        dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ep_take) begin
      unique case (lane)
        2'd0:    partial[23:16] <= ep_data;
        2'd1:    partial[15:8]  <= ep_data;
        default: partial[7:0]   <= ep_data;
      endcase
    end
  end

  // --------------------------------------------------------------
  // Output FIFO and read pipeline
  // --------------------------------------------------------------
  logic        rd_en;
  logic [31:0] rd_data;
  logic [1:0]  fly_valid;
  logic [1:0]  fly_last;
  logic [1:0][3:0] fly_keep;
  logic [2:0]  q_count;
  logic [2:0]  in_flight;
  logic        rd_last;

  xcd_sram_2p u_fifo_out (
    .clk(clk), .wr_en(wr_en), .wr_addr(wr_ptr[7:0]), .wr_data(wr_word),
    .rd_en(rd_en), .rd_addr(rd_ptr[7:0]), .rd_data(rd_data));

  assign in_flight = {2'd0, fly_valid[0]} + {2'd0, fly_valid[1]};
  assign rd_en     = (rd_ptr != wr_ptr) && !held && ((q_count + in_flight) < 3'd4);
  assign rd_last   = end_seen && (rd_ptr == last_ptr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr    <= 9'd0;
      fly_valid <= 2'b00;
      fly_last  <= 2'b00;
      fly_keep  <= '0;
    end else begin
      if (rd_en)
        rd_ptr <= rd_ptr + 9'd1;
      fly_valid <= {fly_valid[0], rd_en};
      fly_last  <= {fly_last[0], rd_last};
      fly_keep  <= {fly_keep[0], rd_last ? last_keep : 4'hf};
    end
  end

  // --------------------------------------------------------------
  // Output queue, entry 0 drives the pins
  // --------------------------------------------------------------
  logic [3:0]       q_valid;
  logic [3:0][31:0] q_data;
  logic [3:0][3:0]  q_keep;
  logic [3:0]       q_last;
  logic             pop;
  logic             push;
  logic [2:0]       push_slot;

  assign pop       = q_valid[0] && so_ready && port_en;
  assign push      = fly_valid[1];
  assign push_slot = q_count - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 4'd0;
      q_count <= 3'd0;
    end else begin
      q_count <= q_count - {2'd0, pop} + {2'd0, push};
      for (int i = 0; i < 4; i++) begin
        if (push && push_slot == 3'(i))
          q_valid[i] <= 1'b1;
        else if (pop)
          q_valid[i] <= (i < 3) ? q_valid[i + 1] : 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && push_slot == 3'(i)) begin
        q_data[i] <= rd_data;
        q_keep[i] <= fly_keep[1];
        q_last[i] <= fly_last[1];
      end else if (pop && i < 3) begin
        q_data[i] <= q_data[(i < 3) ? i + 1 : i];
        q_keep[i] <= q_keep[(i < 3) ? i + 1 : i];
        q_last[i] <= q_last[(i < 3) ? i + 1 : i];
      end
    end
  end

  assign so_valid = q_valid[0] && port_en;
  assign so_data  = q_data[0];
  assign so_keep  = q_keep[0];
  assign so_last  = q_last[0];
  assign so_chan  = chan_q;

  // --------------------------------------------------------------
  // Picture end and idle
  // --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_done <= 1'b0;
      idle     <= 1'b1;
    end else begin
      pic_done <= (pop && q_last[0]) || drop_end;
      idle     <= (phase == PH_IDLE) && !ep_valid && (wr_ptr == rd_ptr) && (in_flight == 3'd0)
                  && (q_count == 3'd0);
    end
  end

endmodule
