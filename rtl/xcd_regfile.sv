// ==============================================================
// xcd_regfile.sv   AHB-Lite registers and fabric end of crossings
// ==============================================================

module xcd_regfile
  import xcd_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        bus_rst_n,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n,       // the core side's synchronized reset

  // AHB-Lite slave
  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  output logic        ahb_irq,

  // Reset state of both ends
  output logic        fabric_live,
  input  logic        core_live,

  // Configuration update
  output logic        cfg_toggle,
  output cfg_t        cfg_hold,
  output logic [15:0] timeout_hold,
  input  logic        cfg_ack,

  // Table window
  output logic        win_toggle,
  output logic [2:0]  win_table,
  output logic [7:0]  win_index,
  output logic        win_write,
  output logic [31:0] win_wdata,
  input  logic        win_ack,
  input  logic [31:0] win_rdata,

  // Status reports
  input  logic        rep_toggle,
  output logic        rep_ack,
  input  logic        rep_busy,
  input  logic [1:0]  rep_chan,
  input  logic [2:0]  rep_state,
  input  logic        rep_abort,
  input  logic        rep_fresh,
  input  logic [31:0] rep_mb_count,
  input  logic [15:0] rep_pic_count,
  input  logic [15:0] rep_error_count
);

  localparam logic [31:0] ID_VALUE = 32'h5843_4431;

  // Register word offsets
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CTRL        = 4'd1;
  localparam logic [3:0] REG_CONFIG      = 4'd2;
  localparam logic [3:0] REG_PD_TIMEOUT  = 4'd3;
  localparam logic [3:0] REG_UPDATE      = 4'd4;
  localparam logic [3:0] REG_STATUS      = 4'd5;
  localparam logic [3:0] REG_INT_STATUS  = 4'd6;
  localparam logic [3:0] REG_INT_ENABLE  = 4'd7;
  localparam logic [3:0] REG_MB_COUNT    = 4'd8;
  localparam logic [3:0] REG_PIC_COUNT   = 4'd9;
  localparam logic [3:0] REG_ERROR_COUNT = 4'd10;

  // Interrupt bits
  localparam int INT_PICTURE = 0;
  localparam int INT_ERROR   = 1;
  localparam int INT_ABORT   = 2;
  localparam int INT_POWER   = 3;
  localparam int INT_UPDATE  = 4;

  localparam logic [2:0] PWR_OFF = 3'd0;
  localparam logic [2:0] PWR_ON  = 3'd3;

  // Bus states
  localparam logic [1:0] BUS_IDLE  = 2'd0;
  localparam logic [1:0] BUS_READ  = 2'd1;
  localparam logic [1:0] BUS_TABLE = 2'd2;
  localparam logic [1:0] BUS_ERROR = 2'd3;

  logic [1:0]  bus_state;
  logic        write_pending;
  logic [3:0]  reg_index;
  logic [2:0]  dp_table;
  logic [7:0]  dp_index;
  logic        dp_write;
  logic        win_started;

  logic        take;
  logic        bad_form;
  logic        hit_reg;
  logic        hit_table;
  logic [31:0] read_value;

  // Registers
  logic        ctrl_enable;
  logic [2:0]  ctrl_chan_enable;
  logic [7:0]  level_idc;
  logic [5:0]  qp_offset;
  logic [15:0] pd_timeout;
  logic [4:0]  int_status;
  logic [4:0]  int_enable;
  logic [4:0]  int_set;
  logic [4:0]  int_clear;

  // Report copies
  logic        st_busy;
  logic [1:0]  st_chan;
  logic [2:0]  st_state;
  logic        st_abort;
  logic [31:0] mb_count;
  logic [15:0] pic_count;
  logic [15:0] error_count;
  logic        baseline;

  // Crossing state
  logic [3:0]  settle;
  logic        core_up;
  logic        core_live_sync;
  logic        core_live_seen;
  logic        cfg_ack_sync;
  logic        win_ack_sync;
  logic        rep_sync;
  logic        update_want;
  logic        update_inflight;
  logic        update_write;
  logic        update_send;
  logic        update_done;
  logic        report_take;

  // --------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------
  // Reads as out of reset until filled, so that a window access after a
  // fabric reset waits for the core end instead of failing. It samples
  // the core side's synchronized reset, a core_clk register, and not the
  // port, whose budget a crossing bound of 6 ns could not hold.
  xcd_sync #(.RESET_VALUE(1'b1)) u_core_rst_sync (
    .clk(fabric_clk), .rst_n(fabric_rst_n), .din(core_rst_n), .dout(core_up));

  xcd_sync #(.RESET_VALUE(1'b0)) u_core_live_sync (
    .clk(fabric_clk), .rst_n(fabric_rst_n), .din(core_live), .dout(core_live_sync));

  xcd_toggle_sync u_cfg_ack_sync (.clk(fabric_clk), .rst_n(fabric_rst_n), .din(cfg_ack),    .dout(cfg_ack_sync));
  xcd_toggle_sync u_win_ack_sync (.clk(fabric_clk), .rst_n(fabric_rst_n), .din(win_ack),    .dout(win_ack_sync));
  xcd_toggle_sync u_rep_sync     (.clk(fabric_clk), .rst_n(fabric_rst_n), .din(rep_toggle), .dout(rep_sync));

  // Toggles are copied without action until the synchronizers have filled
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      settle <= 4'd0;
    end else if (!settle[3]) begin
      settle <= settle + 4'd1;
    end
  end

  assign fabric_live = settle[3];

  // --------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------
  assign take      = ahb_sel & ahb_ready & ahb_trans[1];
  assign bad_form  = (ahb_size != 3'd2) | (ahb_addr[1:0] != 2'd0);
  assign hit_reg   = (ahb_addr[15:6] == 10'd0) & (ahb_addr[5:2] <= REG_ERROR_COUNT);
  assign hit_table = (ahb_addr[15:13] == 3'b001) & (ahb_addr[12:10] != 3'b111);

  // --------------------------------------------------------------
  // Bus state machine
  // --------------------------------------------------------------
  // The bus side leaves reset with the AHB master, on the synchronous
  // release of HRESETn, so that a transfer in the first cycle is taken.
  // The crossing ends use the synchronized copy.
  always_ff @(posedge fabric_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_state     <= BUS_IDLE;
      ahb_readyout  <= 1'b1;
      ahb_resp      <= 1'b0;
      ahb_rdata     <= 32'd0;
      write_pending <= 1'b0;
      reg_index     <= 4'd0;
      win_started   <= 1'b0;
      win_toggle    <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          ahb_resp      <= 1'b0;
          ahb_rdata     <= 32'd0;
          write_pending <= 1'b0;
          if (take) begin
            reg_index <= ahb_addr[5:2];
            if (bad_form || !(hit_reg || hit_table) || (hit_table && !core_up)) begin
              bus_state    <= BUS_ERROR;
              ahb_readyout <= 1'b0;
              ahb_resp     <= 1'b1;
            end else if (hit_table) begin
              bus_state    <= BUS_TABLE;
              ahb_readyout <= 1'b0;
            end else if (ahb_write) begin
              write_pending <= 1'b1;
            end else begin
              bus_state    <= BUS_READ;
              ahb_readyout <= 1'b0;
            end
          end
        end

        BUS_READ: begin
          bus_state    <= BUS_IDLE;
          ahb_readyout <= 1'b1;
          ahb_rdata    <= read_value;
        end

        // Window access through the request toggle
        BUS_TABLE: begin
          if (!core_up) begin
            bus_state   <= BUS_ERROR;
            ahb_resp    <= 1'b1;
            win_started <= 1'b0;
          end else if (!win_started) begin
            if (fabric_live && core_live_sync && (win_ack_sync == win_toggle)) begin
              win_toggle  <= ~win_toggle;
              win_started <= 1'b1;
            end
          end else if (win_ack_sync == win_toggle) begin
            bus_state    <= BUS_IDLE;
            ahb_readyout <= 1'b1;
            win_started  <= 1'b0;
            if (!dp_write) begin
              ahb_rdata <= win_rdata;
            end
          end
        end

        // Second cycle of the two-cycle ERROR response
        default: begin
          bus_state    <= BUS_IDLE;
          ahb_readyout <= 1'b1;
        end
      endcase
    end
  end

  // Window request fields, held until the acknowledge
  always_ff @(posedge fabric_clk) begin
    if (bus_state == BUS_IDLE && take) begin
      dp_table <= ahb_addr[12:10];
      dp_index <= ahb_addr[9:2];
      dp_write <= ahb_write;
    end
    if (bus_state == BUS_TABLE && core_up && !win_started && fabric_live && core_live_sync
        && (win_ack_sync == win_toggle)) begin
      win_table <= dp_table;
      win_index <= dp_index;
      win_write <= dp_write;
      win_wdata <= ahb_wdata;
    end
  end

  // --------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------
  assign update_write = write_pending & (reg_index == REG_UPDATE) & ahb_wdata[0];

  always_comb begin
    int_clear = 5'd0;
    if (write_pending && (reg_index == REG_INT_STATUS)) begin
      int_clear = ahb_wdata[4:0];
    end
  end

  always_ff @(posedge fabric_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      ctrl_enable      <= 1'b0;
      ctrl_chan_enable <= 3'd0;
      level_idc        <= 8'd40;
      qp_offset        <= 6'd0;
      pd_timeout       <= 16'h1000;
      int_enable       <= 5'd0;
    end else if (write_pending) begin
      case (reg_index)
        REG_CTRL: begin
          ctrl_enable      <= ahb_wdata[0];
          ctrl_chan_enable <= ahb_wdata[6:4];
        end
        REG_CONFIG: begin
          level_idc <= ahb_wdata[7:0];
          qp_offset <= ahb_wdata[13:8];
        end
        REG_PD_TIMEOUT: begin
          pd_timeout <= ahb_wdata[15:0];
        end
        REG_INT_ENABLE: begin
          int_enable <= ahb_wdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------
  always_comb begin
    read_value = 32'd0;
    case (reg_index)
      REG_ID:          read_value = ID_VALUE;
      REG_CTRL:        read_value = {25'd0, ctrl_chan_enable, 3'd0, ctrl_enable};
      REG_CONFIG:      read_value = {18'd0, qp_offset, level_idc};
      REG_PD_TIMEOUT:  read_value = {16'd0, pd_timeout};
      REG_STATUS:      read_value = {14'd0, core_up & core_live_sync, update_want | update_inflight,
                                     3'd0, st_abort, 1'b0, st_state, 2'd0, st_chan, 3'd0, st_busy};
      REG_INT_STATUS:  read_value = {27'd0, int_status};
      REG_INT_ENABLE:  read_value = {27'd0, int_enable};
      REG_MB_COUNT:    read_value = mb_count;
      REG_PIC_COUNT:   read_value = {16'd0, pic_count};
      REG_ERROR_COUNT: read_value = {16'd0, error_count};
      default:         read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------
  // Configuration update
  // --------------------------------------------------------------
  // An update is also sent when the core end comes back from reset
  assign update_send = update_want & fabric_live & core_live_sync & ~update_inflight
                       & (cfg_ack_sync == cfg_toggle);
  assign update_done = update_inflight & (cfg_ack_sync == cfg_toggle);

  always_ff @(posedge fabric_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      update_want <= 1'b0;
    end else if (update_write || (core_live_sync && !core_live_seen && fabric_live)) begin
      update_want <= 1'b1;
    end else if (update_send) begin
      update_want <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      cfg_toggle      <= 1'b0;
      update_inflight <= 1'b0;
      core_live_seen  <= 1'b0;
    end else begin
      core_live_seen <= core_live_sync;
      if (update_send) begin
        cfg_toggle      <= ~cfg_toggle;
        update_inflight <= 1'b1;
      end else if (update_done || !core_live_sync) begin
        update_inflight <= 1'b0;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (update_send) begin
      cfg_hold.enable      <= ctrl_enable;
      cfg_hold.chan_enable <= ctrl_chan_enable;
      cfg_hold.level_idc   <= level_idc;
      cfg_hold.qp_offset   <= qp_offset;
      timeout_hold         <= pd_timeout;
    end
  end

  // --------------------------------------------------------------
  // Status reports
  // --------------------------------------------------------------
  assign report_take = (rep_sync != rep_ack) & fabric_live & core_live_sync;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      rep_ack     <= 1'b0;
      baseline    <= 1'b1;
      st_busy     <= 1'b0;
      st_chan     <= 2'd0;
      st_state    <= 3'd0;
      st_abort    <= 1'b0;
      mb_count    <= 32'd0;
      pic_count   <= 16'd0;
      error_count <= 16'd0;
    end else begin
      rep_ack <= rep_sync;
      if (report_take) begin
        baseline    <= 1'b0;
        st_busy     <= rep_busy;
        st_chan     <= rep_chan;
        st_state    <= rep_state;
        st_abort    <= rep_abort;
        mb_count    <= rep_mb_count;
        pic_count   <= rep_pic_count;
        error_count <= rep_error_count;
      end
    end
  end

  // --------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------
  always_comb begin
    int_set = 5'd0;
    if (report_take && !baseline) begin
      int_set[INT_PICTURE] = rep_pic_count != (rep_fresh ? 16'd0 : pic_count);
      int_set[INT_ERROR]   = rep_error_count != (rep_fresh ? 16'd0 : error_count);
      int_set[INT_ABORT]   = rep_abort & ~st_abort;
      int_set[INT_POWER]   = (rep_state != st_state) & ((rep_state == PWR_ON) | (rep_state == PWR_OFF));
    end
    int_set[INT_UPDATE] = update_done & core_live_sync;
  end

  // Set wins over a clear in the same cycle
  always_ff @(posedge fabric_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      int_status <= 5'd0;
      ahb_irq    <= 1'b0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_set;
      ahb_irq    <= |(int_status & int_enable);
    end
  end

endmodule
