// ==============================================================
// xcd_power_seq.sv   Power handshake, clamps, clock and reset of PD_SW
// ==============================================================

module xcd_power_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pwr_req,
  output logic        pwr_ack,
  input  logic [15:0] timeout,
  input  logic        core_idle,
  output logic        iso_en,
  output logic        sw_clk_en,
  output logic        sw_rst_n,
  output logic        sw_port_en,
  output logic        drain_req,
  output logic        abort,
  output logic [2:0]  state
);

  localparam logic [2:0] ST_OFF     = 3'd0;
  localparam logic [2:0] ST_CLOCK   = 3'd1;
  localparam logic [2:0] ST_RELEASE = 3'd2;
  localparam logic [2:0] ST_ON      = 3'd3;
  localparam logic [2:0] ST_DRAIN   = 3'd4;
  localparam logic [2:0] ST_CLAMP   = 3'd5;
  localparam logic [2:0] ST_STOP    = 3'd6;

  localparam logic [15:0] IDLE_FIRST = 16'd5;

  logic        req;
  logic [15:0] count;
  logic        phase_done;
  logic        drain_ok;
  logic        drain_timeout;

  xcd_sync #(.RESET_VALUE(1'b0)) u_req_sync (.clk(clk), .rst_n(rst_n), .din(pwr_req), .dout(req));

  // Step timing
  assign phase_done = (count[3:0] == 4'd15);

  // In Drain, count holds the number of the coming edge, counted from the
  // first edge that sampled pwr_req low.
  assign drain_ok      = (count >= IDLE_FIRST) & core_idle;
  assign drain_timeout = (count >= IDLE_FIRST) & (count >= timeout);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= ST_OFF;
      count      <= 16'd0;
      iso_en     <= 1'b1;
      sw_clk_en  <= 1'b0;
      sw_rst_n   <= 1'b0;
      sw_port_en <= 1'b0;
      pwr_ack    <= 1'b0;
      drain_req  <= 1'b0;
      abort      <= 1'b0;
    end else begin
      case (state)
        ST_OFF: begin
          if (req) begin
            state     <= ST_CLOCK;
            count     <= 16'd0;
            sw_clk_en <= 1'b1;
            abort     <= 1'b0;
          end
        end

        // Clock on under reset
        ST_CLOCK: begin
          count <= count + 16'd1;
          if (!req) begin
            state     <= ST_OFF;
            sw_clk_en <= 1'b0;
          end else if (phase_done) begin
            state    <= ST_RELEASE;
            count    <= 16'd0;
            sw_rst_n <= 1'b1;
          end
        end

        // Reset released, clamps still on
        ST_RELEASE: begin
          count <= count + 16'd1;
          if (!req) begin
            state     <= ST_OFF;
            sw_clk_en <= 1'b0;
            sw_rst_n  <= 1'b0;
          end else if (phase_done) begin
            state      <= ST_ON;
            iso_en     <= 1'b0;
            sw_port_en <= 1'b1;
            pwr_ack    <= 1'b1;
          end
        end

        ST_ON: begin
          if (!req) begin
            state     <= ST_DRAIN;
            count     <= 16'd4;
            drain_req <= 1'b1;
          end
        end

        // Wait for idle or the timeout
        ST_DRAIN: begin
          if (count != 16'hffff) begin
            count <= count + 16'd1;
          end
          if (drain_ok || drain_timeout) begin
            state      <= ST_CLAMP;
            iso_en     <= 1'b1;
            sw_port_en <= 1'b0;
            abort      <= ~drain_ok;
          end
        end

        ST_CLAMP: begin
          state     <= ST_STOP;
          sw_clk_en <= 1'b0;
        end

        ST_STOP: begin
          state     <= ST_OFF;
          sw_rst_n  <= 1'b0;
          pwr_ack   <= 1'b0;
          drain_req <= 1'b0;
        end

        default: begin
          state      <= ST_OFF;
          iso_en     <= 1'b1;
          sw_clk_en  <= 1'b0;
          sw_rst_n   <= 1'b0;
          sw_port_en <= 1'b0;
          pwr_ack    <= 1'b0;
          drain_req  <= 1'b0;
        end
      endcase
    end
  end

endmodule
