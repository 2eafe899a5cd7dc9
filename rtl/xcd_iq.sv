// ==============================================================
// xcd_iq.sv   MPEG-2 inverse quantizer
// ==============================================================

module xcd_iq
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  pic_t        pic,
  input  logic        mbq_valid,
  output logic        mbq_ready,
  input  mbinfo_t     mbq,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  coef_t       coef,
  output logic        qin_en,
  output logic [7:0]  qin_addr,
  input  logic [15:0] qin_rdata,
  output logic        dq_valid,
  input  logic        dq_ready,
  output dqrow_t      dq,
  output mbinfo_t     dq_info
);

  // --------------------------------------------------------------
  // Scans
  // --------------------------------------------------------------
  localparam logic [5:0] ZIGZAG [64] = '{
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63};

  localparam logic [5:0] ALTERNATE [64] = '{
    0, 8, 16, 24, 1, 9, 2, 10, 17, 25, 32, 40, 48, 56, 57, 49,
    41, 33, 26, 18, 3, 11, 4, 12, 19, 27, 34, 42, 50, 58, 35, 43,
    51, 59, 20, 28, 5, 13, 6, 14, 21, 29, 36, 44, 52, 60, 37, 45,
    53, 61, 22, 30, 7, 15, 23, 31, 38, 46, 54, 62, 39, 47, 55, 63};

  // Zig-zag position of each alternate-scan position, for the matrix word
  localparam logic [5:0] ALTERNATE_ZIGZAG [64] = '{
    0, 2, 3, 9, 1, 4, 5, 7, 8, 11, 10, 20, 21, 35, 36, 34,
    22, 19, 18, 12, 6, 13, 14, 16, 17, 24, 23, 33, 37, 48, 32, 38,
    47, 49, 25, 31, 15, 26, 27, 29, 30, 40, 39, 46, 50, 57, 45, 51,
    56, 58, 41, 44, 28, 42, 43, 53, 52, 55, 59, 62, 54, 60, 61, 63};

  localparam logic [6:0] NONLINEAR [32] = '{
    0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 22,
    24, 28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112};

  // --------------------------------------------------------------
  // Token queue
  // --------------------------------------------------------------
  // The parser runs ahead into the queue while the row buffer drains.
  localparam int QUEUE = 8;

  coef_t       queue [QUEUE];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        tok_valid;
  logic        tok_pop;
  coef_t       tok;

  assign coef_ready = (queue_count != 4'(QUEUE));
  assign tok_valid = (queue_count != 4'd0);
  assign tok = queue[queue_head];

  always_ff @(posedge clk) begin
    if (coef_valid & coef_ready) begin
      queue[queue_tail] <= coef;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (coef_valid & coef_ready) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (tok_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, coef_valid & coef_ready} - {3'd0, tok_pop};
    end
  end

  // --------------------------------------------------------------
  // Stage A: tokens to buffer operations
  // --------------------------------------------------------------
  // Every block of a macroblock takes the row buffer in order; a block
  // without tokens is closed empty. The buffer is taken against a
  // credit, so the later stages never stall.
  mbinfo_t     cur;
  logic        mb_active;
  logic        flush;
  logic [2:0]  blk_next;
  logic        blk_open;
  logic [6:0]  next_index;
  logic        credit;
  logic        credit_take;
  logic        credit_return;
  logic [6:0]  qscale;

  logic        a_op;
  logic        a_close;
  logic        a_coded;
  logic [2:0]  a_block;
  logic [5:0]  a_index;
  logic        a_marker;
  logic        a_insert;
  logic        a_alloc;

  assign a_marker = tok.eob & tok.dc;
  assign a_insert = ~blk_open & (tok.block > blk_next);
  assign a_alloc = ~blk_open;

  always_comb begin
    a_op = 1'b0;
    a_close = 1'b0;
    a_coded = 1'b0;
    a_block = blk_next;
    a_index = 6'd0;
    credit_take = 1'b0;
    tok_pop = 1'b0;
    mbq_ready = 1'b0;
    if (!mb_active) begin
      mbq_ready = mbq_valid;
    end else if (flush) begin
      if ((blk_next != 3'd6) & credit) begin
        a_op = 1'b1;
        a_close = 1'b1;
        credit_take = 1'b1;
      end
    end else if (tok_valid) begin
      if (a_marker) begin
        tok_pop = 1'b1;
      end else if (a_insert) begin
        if (credit) begin
          a_op = 1'b1;
          a_close = 1'b1;
          credit_take = 1'b1;
        end
      end else if (!a_alloc | credit) begin
        tok_pop = 1'b1;
        a_op = 1'b1;
        a_close = tok.eob;
        a_coded = 1'b1;
        a_block = tok.block;
        a_index = tok.dc ? 6'd0 : 6'((blk_open ? next_index : 7'd0) + {1'b0, tok.run});
        credit_take = a_alloc;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur <= '0;
      mb_active <= 1'b0;
      flush <= 1'b0;
      blk_next <= '0;
      blk_open <= 1'b0;
      next_index <= '0;
      credit <= 1'b1;
      qscale <= '0;
    end else begin
      if (credit_return) begin
        credit <= 1'b1;
      end else if (credit_take) begin
        credit <= 1'b0;
      end
      if (!mb_active) begin
        if (mbq_valid) begin
          cur <= mbq;
          mb_active <= 1'b1;
          flush <= 1'b0;
          blk_next <= 3'd0;
          blk_open <= 1'b0;
          qscale <= pic.q_scale_type ? NONLINEAR[mbq.qscale_code] : {1'b0, mbq.qscale_code, 1'b0};
        end
      end else if (flush) begin
        if (blk_next == 3'd6) begin
          mb_active <= 1'b0;
          flush <= 1'b0;
        end else if (a_op) begin
          blk_next <= blk_next + 3'd1;
        end
      end else if (tok_pop & a_marker) begin
        flush <= 1'b1;
      end else if (a_op & a_insert) begin
        blk_next <= blk_next + 3'd1;
      end else if (a_op) begin
        if (tok.eob) begin
          blk_open <= 1'b0;
          blk_next <= tok.block + 3'd1;
          if (tok.mb_last) begin
            flush <= 1'b1;
          end
        end else begin
          blk_open <= 1'b1;
          next_index <= {1'b0, a_index} + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------
  // Stage B: matrix request and first product
  // --------------------------------------------------------------
  logic        b_op;
  logic        b_close;
  logic        b_coded;
  logic [2:0]  b_block;
  logic        b_dc;
  logic [5:0]  b_raster;
  logic        b_odd;
  logic        b_negative;
  logic [11:0] b_magnitude;
  logic [11:0] b_dc_value;
  logic [6:0]  b_qscale;
  mbinfo_t     b_info;
  logic [5:0]  a_raster;
  logic [5:0]  a_zigzag;
  logic [10:0] a_abs;

  assign a_raster = pic.alternate_scan ? ALTERNATE[a_index] : ZIGZAG[a_index];
  assign a_zigzag = pic.alternate_scan ? ALTERNATE_ZIGZAG[a_index] : a_index;
  assign a_abs = tok.level[11] ? 11'(-tok.level) : tok.level[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_op <= 1'b0;
      qin_en <= 1'b0;
      qin_addr <= '0;
    end else begin
      b_op <= a_op;
      qin_en <= a_op & ~a_close & ~tok.dc;
      qin_addr <= {cur.chan, ~cur.intra, a_zigzag[5:1]};
    end
  end

  always_ff @(posedge clk) begin
    b_close <= a_close;
    b_coded <= a_coded;
    b_block <= a_block;
    b_dc <= tok.dc;
    b_raster <= a_raster;
    b_odd <= a_zigzag[0];
    b_negative <= tok.level[11];
    b_magnitude <= {a_abs, ~cur.intra};
    b_dc_value <= tok.level << (2'd3 - pic.intra_dc_precision);
    b_qscale <= qscale;
    b_info <= cur;
  end

  // --------------------------------------------------------------
  // Stages C to E: weight from the table, second product
  // --------------------------------------------------------------
  // The matrix word arrives two cycles after stage B, while the
  // operation sits in stage D.
  logic        c_op;
  logic        c_close;
  logic        c_coded;
  logic [2:0]  c_block;
  logic        c_dc;
  logic [5:0]  c_raster;
  logic        c_odd;
  logic        c_negative;
  logic [18:0] c_product;
  logic [11:0] c_dc_value;
  mbinfo_t     c_info;

  logic        d_op;
  logic        d_close;
  logic        d_coded;
  logic [2:0]  d_block;
  logic        d_dc;
  logic [5:0]  d_raster;
  logic        d_odd;
  logic        d_negative;
  logic [18:0] d_product;
  logic [11:0] d_dc_value;
  mbinfo_t     d_info;
  logic [7:0]  weight;

  logic        e_op;
  logic        e_close;
  logic        e_coded;
  logic [2:0]  e_block;
  logic        e_dc;
  logic [5:0]  e_raster;
  logic        e_negative;
  logic [26:0] e_product;
  logic [11:0] e_dc_value;
  mbinfo_t     e_info;

  assign weight = d_odd ? qin_rdata[15:8] : qin_rdata[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_op <= 1'b0;
      d_op <= 1'b0;
      e_op <= 1'b0;
    end else begin
      c_op <= b_op;
      d_op <= c_op;
      e_op <= d_op;
    end
  end

  always_ff @(posedge clk) begin
    c_close <= b_close;
    c_coded <= b_coded;
    c_block <= b_block;
    c_dc <= b_dc;
    c_raster <= b_raster;
    c_odd <= b_odd;
    c_negative <= b_negative;
    c_product <= b_magnitude * b_qscale;
    c_dc_value <= b_dc_value;
    c_info <= b_info;
    d_close <= c_close;
    d_coded <= c_coded;
    d_block <= c_block;
    d_dc <= c_dc;
    d_raster <= c_raster;
    d_odd <= c_odd;
    d_negative <= c_negative;
    d_product <= c_product;
    d_dc_value <= c_dc_value;
    d_info <= c_info;
    e_close <= d_close;
    e_coded <= d_coded;
    e_block <= d_block;
    e_dc <= d_dc;
    e_raster <= d_raster;
    e_negative <= d_negative;
    e_product <= d_product * weight;
    e_dc_value <= d_dc_value;
    e_info <= d_info;
  end

  // --------------------------------------------------------------
  // Stage F: saturation and buffer write
  // --------------------------------------------------------------
  logic [21:0] f_scaled;
  logic [11:0] f_value;

  assign f_scaled = e_product[26:5];

  always_comb begin
    if (e_dc) begin
      f_value = e_dc_value;
    end else if (e_negative) begin
      f_value = (f_scaled > 22'd2048) ? 12'h800 : 12'(-f_scaled);
    end else begin
      f_value = (f_scaled > 22'd2047) ? 12'h7FF : f_scaled[11:0];
    end
  end

  logic [11:0] buffer_data [64];
  logic [63:0] buffer_valid;
  logic        buffer_parity;
  logic        buffer_full;
  logic        buffer_coded;
  logic [2:0]  buffer_block;
  mbinfo_t     buffer_info;
  logic [2:0]  out_row;
  logic        out_load;

  always_ff @(posedge clk) begin
    if (e_op & ~e_close) begin
      buffer_data[e_raster] <= f_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_parity <= 1'b0;
      buffer_full <= 1'b0;
      buffer_coded <= 1'b0;
      buffer_block <= '0;
      buffer_info <= '0;
    end else begin
      if (e_op & ~e_close) begin
        buffer_valid[e_raster] <= 1'b1;
        buffer_parity <= buffer_parity ^ f_value[0];
      end
      if (e_op & e_close) begin
        buffer_full <= 1'b1;
        buffer_coded <= e_coded;
        buffer_block <= e_block;
        buffer_info <= e_info;
      end
      if (out_load & (out_row == 3'd7)) begin
        buffer_full <= 1'b0;
        buffer_valid <= '0;
        buffer_parity <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------
  // Row output
  // --------------------------------------------------------------
  // Mismatch control toggles the last coefficient of a coded block
  // whose coefficients add up to an even number.
  logic [7:0][11:0] row_data;

  assign out_load = buffer_full & (~dq_valid | dq_ready);
  assign credit_return = out_load & (out_row == 3'd7);

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      row_data[u] = buffer_valid[{out_row, 3'(u)}] ? buffer_data[{out_row, 3'(u)}] : 12'd0;
    end
    if ((out_row == 3'd7) & buffer_coded & ~buffer_parity) begin
      row_data[7][0] = ~row_data[7][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_valid <= 1'b0;
      dq <= '0;
      dq_info <= '0;
      out_row <= '0;
    end else begin
      if (dq_ready) begin
        dq_valid <= 1'b0;
      end
      if (out_load) begin
        dq_valid <= 1'b1;
        dq.mb_first <= (buffer_block == 3'd0) & (out_row == 3'd0);
        dq.mb_last <= (buffer_block == 3'd5) & (out_row == 3'd7);
        dq.block <= buffer_block;
        dq.row <= out_row;
        dq.data <= row_data;
        dq_info <= buffer_info;
        out_row <= out_row + 3'd1;
      end
    end
  end

endmodule
