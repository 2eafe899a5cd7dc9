// ==============================================================
// probes.sv   Monitors on the units of surviving mutants
// ==============================================================

// --------------------------------------------------------------
// Table port, mutant 3
// --------------------------------------------------------------
// A recapture is a cycle in which the mutant takes the request fields
// again while the request waits for its table.
module probe_table_port
  import xcd_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    link_act,
  input logic                    pending,
  input logic                    issued,
  input logic                    capture,
  input logic                    req_toggle,
  input logic                    req_seen,
  input logic [2:0]              win_table,
  input logic [7:0]              win_index,
  input logic                    win_write,
  input logic [31:0]             win_wdata,
  input logic [TABLES-1:0]       sel,
  input logic [7:0]              index,
  input logic                    write,
  input logic [31:0]             wdata,
  input logic                    win_ack,
  input logic [31:0]             win_rdata,
  input logic [TABLES-1:0][31:0] tbl_rdata,
  input logic [TABLES-1:0]       mem_en,
  input logic [TABLES-1:0]       mem_we,
  input logic [TABLES-1:0][7:0]  mem_addr,
  input logic [TABLES-1:0][31:0] mem_wdata
);

  longint unsigned   waiting = 0;
  longint unsigned   recaptures = 0;
  longint unsigned   changed = 0;
  longint unsigned   outputs = 0;
  longint unsigned   pins = 0;
  logic [TABLES-1:0] new_sel;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      new_sel[t] = (win_table == 3'(t));
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      outputs = outputs * 1000003 + {win_ack, win_rdata};
      for (int t = 0; t < TABLES; t++) begin
        outputs = outputs * 1000003 + tbl_rdata[t];
        if (mem_en[t]) begin
          pins = pins * 1000003 + {t[2:0], mem_we[t], mem_addr[t], mem_we[t] ? mem_wdata[t] : 32'd0};
        end
      end

      if (pending) waiting++;
      if (link_act && pending && !issued && !capture && (req_toggle != req_seen)) begin
        recaptures++;
        if ({new_sel, win_index, win_write, win_wdata} != {sel, index, write, wdata}) changed++;
      end
    end
  end

  final $display("PROBE table_port waiting=%0d recaptures=%0d changed_fields=%0d outputs=%016h sram_pins=%016h",
                 waiting, recaptures, changed, outputs, pins);

endmodule

// --------------------------------------------------------------
// Inverse quantizer, mutant 4
// --------------------------------------------------------------
// The mutant's write of a marker token reaches the buffer four edges
// after the token leaves the queue.
module probe_iq
  import xcd_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       mb_active,
  input logic       flush,
  input logic       tok_valid,
  input logic       a_marker,
  input coef_t      tok,
  input logic       buffer_full,
  input logic       out_load,
  input logic [2:0] out_row,
  input logic       dq_valid,
  input dqrow_t     dq,
  input mbinfo_t    dq_info,
  input logic       mbq_ready,
  input logic       coef_ready,
  input logic       qin_en,
  input logic [7:0] qin_addr
);

  longint unsigned markers = 0;
  longint unsigned on_waiting_row = 0;
  longint unsigned on_empty = 0;
  longint unsigned nonzero = 0;
  longint unsigned outputs = 0;
  int              least_edges = 1000000;
  int              since_row0 = 1000000;
  logic [3:0]      flight = '0;
  logic            marker;

  assign marker = mb_active & ~flush & tok_valid & a_marker;

  always @(posedge clk) begin
    if (rst_n) begin
      outputs = outputs * 1000003 + {dq_valid, mbq_ready, coef_ready, qin_en, qin_addr};
      if (dq_valid) outputs = outputs * 1000003 + ($bits(dq) + $bits(dq_info))'({dq, dq_info});

      since_row0++;
      if (flight[3]) begin
        if (buffer_full && out_row == 3'd0 && !out_load) on_waiting_row++;
        else if (!buffer_full) on_empty++;
        else if (since_row0 < least_edges) least_edges = since_row0;
      end
      if (out_load && out_row == 3'd0) since_row0 = 0;

      flight = {flight[2:0], marker};
      if (marker) begin
        markers++;
        if (tok.level != 12'sd0) nonzero++;
      end
    end
  end

  final $display("PROBE iq markers=%0d on_waiting_row0=%0d on_empty_buffer=%0d least_edges_after_row0=%0d nonzero_level=%0d outputs=%016h",
                 markers, on_waiting_row, on_empty, least_edges, nonzero, outputs);

endmodule

// --------------------------------------------------------------
// Arithmetic coder, mutant 28
// --------------------------------------------------------------
// sl_ready enters the output sum only with sl_valid, because the picture
// sequencer reads it only then.
module probe_cabac
  import xcd_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       alive,
  input logic       init_busy,
  input logic       sl_valid,
  input logic       sl_ready,
  input logic       ci_en,
  input logic       ci_pb,
  input logic [7:0] ci_addr,
  input logic       bin_ready,
  input logic       byte_valid,
  input logic       byte_last,
  input logic [7:0] byte_data
);

  longint unsigned offers = 0;
  longint unsigned offers_unready = 0;
  longint unsigned ready_in_load = 0;
  longint unsigned outputs = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      outputs = outputs * 1000003 + {sl_valid & sl_ready, ci_en, ci_pb, ci_addr, bin_ready, byte_valid,
                                     byte_last, byte_data};
      if (sl_valid) offers++;
      if (sl_valid && !(alive && !init_busy)) offers_unready++;
      if (ci_en && sl_ready) ready_in_load++;
    end
  end

  final $display("PROBE cabac offers=%0d offers_in_load_or_first_cycle=%0d ready_in_load=%0d outputs=%016h",
                 offers, offers_unready, ready_in_load, outputs);

endmodule

bind xcd_table_port probe_table_port u_probe (.*);
bind xcd_iq         probe_iq         u_probe (.*);
bind xcd_cabac      probe_cabac      u_probe (.*);
