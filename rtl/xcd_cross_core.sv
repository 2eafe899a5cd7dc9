// ==============================================================
// xcd_cross_core.sv   Core end of configuration and status crossings
// ==============================================================

module xcd_cross_core
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Reset state of both ends
  input  logic        fabric_live,
  output logic        core_live,
  output logic        link_act,

  // Configuration shadows
  input  logic        cfg_toggle,
  input  cfg_t        cfg_hold,
  input  logic [15:0] timeout_hold,
  output logic        cfg_ack,
  output cfg_t        cfg,
  output logic [15:0] timeout,

  // Status reports
  input  status_t     status,
  input  logic        port_en,
  input  logic [2:0]  pd_state,
  input  logic        pd_abort,
  output logic        rep_toggle,
  input  logic        rep_ack,
  output logic        rep_busy,
  output logic [1:0]  rep_chan,
  output logic [2:0]  rep_state,
  output logic        rep_abort,
  output logic        rep_fresh,
  output logic [31:0] rep_mb_count,
  output logic [15:0] rep_pic_count,
  output logic [15:0] rep_error_count
);

  localparam cfg_t        CFG_RESET     = '{enable: 1'b0, chan_enable: 3'd0, level_idc: 8'd40, qp_offset: 6'sd0};
  localparam logic [15:0] TIMEOUT_RESET = 16'h1000;

  logic [3:0] settle;
  logic       fabric_live_sync;
  logic       fabric_live_seen;
  logic       cfg_sync;
  logic       rep_ack_sync;
  logic       status_seen;
  logic       fresh;
  logic       fresh_now;
  logic       port_seen;
  logic       dirty;
  logic       report_due;
  logic       send;

  logic [1:0]  last_chan;
  logic [31:0] last_mb_count;
  logic [15:0] last_pic_count;
  logic [15:0] last_error_count;

  xcd_sync #(.RESET_VALUE(1'b0)) u_live_sync (
    .clk(clk), .rst_n(rst_n), .din(fabric_live), .dout(fabric_live_sync));

  xcd_toggle_sync u_cfg_sync (.clk(clk), .rst_n(rst_n), .din(cfg_toggle), .dout(cfg_sync));
  xcd_toggle_sync u_ack_sync (.clk(clk), .rst_n(rst_n), .din(rep_ack), .dout(rep_ack_sync));

  // --------------------------------------------------------------
  // Settling after reset
  // --------------------------------------------------------------
  // Toggles are copied without action until the synchronizers have filled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else if (!settle[3]) begin
      settle <= settle + 4'd1;
    end
  end

  assign core_live = settle[3];
  assign link_act  = settle[3] & fabric_live_sync;

  // --------------------------------------------------------------
  // Configuration shadows
  // --------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg     <= CFG_RESET;
      timeout <= TIMEOUT_RESET;
    end else begin
      cfg_ack <= cfg_sync;
      if (link_act && (cfg_sync != cfg_ack)) begin
        cfg     <= cfg_hold;
        timeout <= timeout_hold;
      end
    end
  end

  // --------------------------------------------------------------
  // Status reports
  // --------------------------------------------------------------
  assign report_due = dirty | (pd_state != rep_state) | (pd_abort != rep_abort);
  assign send       = link_act & (rep_toggle == rep_ack_sync) & report_due;

  // Counters restart when PD_SW opens its ports
  assign fresh_now = fresh | (port_en & ~port_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen      <= 1'b0;
      port_seen        <= 1'b0;
      fabric_live_seen <= 1'b0;
      fresh            <= 1'b1;
      dirty            <= 1'b1;
      rep_toggle       <= 1'b0;
    end else begin
      status_seen      <= status.toggle;
      port_seen        <= port_en;
      fabric_live_seen <= fabric_live_sync;

      if (send) begin
        rep_toggle <= ~rep_toggle;
      end

      if ((port_en && (status.toggle != status_seen)) || (fabric_live_sync && !fabric_live_seen)) begin
        dirty <= 1'b1;
      end else if (send) begin
        dirty <= 1'b0;
      end

      fresh <= fresh_now & ~send;
    end
  end

  // PD_SW status as last seen with the ports enabled, kept through Off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_chan        <= 2'd0;
      last_mb_count    <= 32'd0;
      last_pic_count   <= 16'd0;
      last_error_count <= 16'd0;
    end else if (port_en) begin
      last_chan        <= status.chan;
      last_mb_count    <= status.mb_count;
      last_pic_count   <= status.pic_count;
      last_error_count <= status.error_count;
    end
  end

  // Report fields, held while the toggle is in flight. They have no reset
  // because a core reset must not change them while the fabric side takes
  // them. The first report after the release loads them.
  always_ff @(posedge clk) begin
    if (send) begin
      rep_state <= pd_state;
      rep_abort <= pd_abort;
      rep_fresh <= fresh_now;
      rep_busy  <= port_en & status.busy;
      if (port_en) begin
        rep_chan        <= status.chan;
        rep_mb_count    <= status.mb_count;
        rep_pic_count   <= status.pic_count;
        rep_error_count <= status.error_count;
      end else begin
        rep_chan        <= last_chan;
        rep_mb_count    <= last_mb_count;
        rep_pic_count   <= last_pic_count;
        rep_error_count <= last_error_count;
      end
    end
  end

endmodule
