// ==============================================================
// xcd_core_ctrl.sv   Picture sequencing, slices, status and counters
// ==============================================================

module xcd_core_ctrl
  import xcd_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  cfg_t    cfg,
  input  pic_t    pic,
  input  logic    pic_valid,
  output logic    pic_ready,
  input  logic    pic_end,
  input  logic    stream_error,
  output slice_t  slice,
  output logic    sl_bin_valid,
  input  logic    sl_bin_ready,
  output logic    sl_cabac_valid,
  input  logic    sl_cabac_ready,
  output logic    sl_nal_valid,
  input  logic    sl_nal_ready,
  input  logic    mb_retired,
  input  logic    nal_idle,
  input  logic    nal_pic_done,
  output logic    pic_keep,
  output logic    pic_drop,
  input  logic    in_idle,
  input  logic    hdr_idle,
  output status_t status,
  output logic    idle
);

  localparam logic [1:0] SLICE_P = 2'd0;
  localparam logic [1:0] SLICE_B = 2'd1;
  localparam logic [1:0] SLICE_I = 2'd2;

  localparam logic [5:0] SLICE_QP = 6'd26;

  // --------------------------------------------------------------
  // Picture sequencing
  // --------------------------------------------------------------
  logic       busy;
  logic       accept;

  // Ready is a level, because the header parser waits for it before it
  // raises pic_valid. A drain does not lower it, because every word that
  // the input has taken must still leave as output.
  assign pic_ready = !busy && cfg.enable;
  assign accept    = pic_valid && pic_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (accept)
      busy <= 1'b1;
    else if (nal_pic_done)
      busy <= 1'b0;
  end

  // --------------------------------------------------------------
  // Verdict for the packer
  // --------------------------------------------------------------
  // A picture that failed after its offer is withdrawn by the packer,
  // which holds the picture's words until this verdict.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_keep <= 1'b0;
      pic_drop <= 1'b0;
    end else begin
      pic_keep <= pic_end && !stream_error;
      pic_drop <= pic_end && stream_error;
    end
  end

  // --------------------------------------------------------------
  // Picture order per channel
  // --------------------------------------------------------------
  logic [2:0]       started;
  logic [2:0][9:0]  base;
  logic [2:0][9:0]  top;
  logic [2:0][9:0]  last_ref;
  logic [1:0]       chan;
  logic             reference;
  logic             fresh;
  logic             new_gop;
  logic [9:0]       base_next;
  logic [9:0]       top_start;
  logic [9:0]       top_next;
  logic [9:0]       poc;

  assign chan      = pic.chan;
  assign reference = (pic.coding_type != PIC_B);
  assign fresh     = pic.idr || !started[chan];
  assign new_gop   = !fresh && (pic.gop_start || (reference && (pic.temporal_reference <= last_ref[chan])));

  always_comb begin
    base_next = base[chan];
    top_start = top[chan];
    if (fresh) begin
      base_next = 10'd0;
      top_start = pic.temporal_reference;
    end else if (new_gop) begin
      base_next = base[chan] + top[chan] + 10'd1;
      top_start = pic.temporal_reference;
    end
  end

  assign top_next = (pic.temporal_reference > top_start) ? pic.temporal_reference : top_start;

  // The three sums are formed beside the compare that picks one
  logic [8:0] poc_same;
  logic [8:0] poc_gop;

  assign poc_same = base[chan][8:0] + pic.temporal_reference[8:0];
  assign poc_gop  = base[chan][8:0] + top[chan][8:0] + 9'd1 + pic.temporal_reference[8:0];

  always_comb begin
    if (fresh)
      poc = {pic.temporal_reference[8:0], 1'b0};
    else if (new_gop)
      poc = {poc_gop, 1'b0};
    else
      poc = {poc_same, 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started  <= 3'd0;
      base     <= '0;
      top      <= '0;
      last_ref <= '0;
    end else begin
      if (accept) begin
        started[chan] <= 1'b1;
        base[chan]    <= base_next;
        top[chan]     <= top_next;
        if (reference || fresh)
          last_ref[chan] <= pic.temporal_reference;
      end
    end
  end

  // --------------------------------------------------------------
  // Slice record and its three hand-overs
  // --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice          <= '0;
      sl_bin_valid   <= 1'b0;
      sl_cabac_valid <= 1'b0;
      sl_nal_valid   <= 1'b0;
    end else begin
      if (accept) begin
        slice.chan       <= chan;
        slice.slice_qp   <= SLICE_QP;
        slice.frame_num  <= pic.frame_num;
        slice.poc_lsb    <= poc;
        slice.idr        <= pic.idr;
        slice.sps_pps    <= pic.idr;
        unique case (pic.coding_type)
          PIC_P:   slice.slice_type <= SLICE_P;
          PIC_B:   slice.slice_type <= SLICE_B;
          default: slice.slice_type <= SLICE_I;
        endcase
      end
      if (accept)
        sl_bin_valid <= 1'b1;
      else if (sl_bin_ready)
        sl_bin_valid <= 1'b0;
      if (accept)
        sl_cabac_valid <= 1'b1;
      else if (sl_cabac_ready)
        sl_cabac_valid <= 1'b0;
      if (accept)
        sl_nal_valid <= 1'b1;
      else if (sl_nal_ready)
        sl_nal_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------
  // Live counters
  // --------------------------------------------------------------
  logic [31:0] mb_count;
  logic [15:0] pic_count;
  logic [15:0] error_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_count    <= 32'd0;
      pic_count   <= 16'd0;
      error_count <= 16'd0;
    end else begin
      if (mb_retired)
        mb_count <= mb_count + 32'd1;
      if (nal_pic_done)
        pic_count <= pic_count + 16'd1;
      if (stream_error)
        error_count <= error_count + 16'd1;
    end
  end

  // --------------------------------------------------------------
  // Status snapshot for the toggle crossing
  // --------------------------------------------------------------
  // The held values change one cycle before the toggle and then stay for
  // at least eight cycles, so the always-on side samples settled data.
  logic       changed;
  logic       flip;
  logic [3:0] hold;

  assign changed = (status.busy != (busy || !nal_idle)) || (status.chan != slice.chan)
                   || (status.mb_count != mb_count) || (status.pic_count != pic_count)
                   || (status.error_count != error_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      flip   <= 1'b0;
      hold   <= 4'd0;
    end else begin
      flip <= 1'b0;
      if (hold != 4'd0)
        hold <= hold - 4'd1;
      if (flip) begin
        status.toggle <= ~status.toggle;
        hold          <= 4'd9;
      end else if (hold == 4'd0 && changed) begin
        status.busy        <= busy || !nal_idle;
        status.chan        <= slice.chan;
        status.mb_count    <= mb_count;
        status.pic_count   <= pic_count;
        status.error_count <= error_count;
        flip               <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------
  // Idle also waits for the snapshot to hold every count, because the
  // clamps close on it and the always-on side keeps the last snapshot.
  logic counting;

  assign counting = mb_retired || nal_pic_done || stream_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= !busy && !accept && nal_idle && ((in_idle && hdr_idle && !pic_valid) || !cfg.enable)
              && !changed && !counting;
  end

endmodule
