// ==============================================================
// xcd_above_store.sv   Above-row store shared by remapper and intra predictor
// ==============================================================

module xcd_above_store
  import xcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rm_en,
  input  logic        rm_we,
  input  logic [7:0]  rm_addr,
  input  logic [63:0] rm_wdata,
  output logic        rm_gnt,
  output logic [63:0] rm_rdata,
  input  logic [7:0]  rm_intra_fetched,
  input  logic        ip_en,
  input  logic        ip_we,
  input  logic [7:0]  ip_addr,
  input  logic [63:0] ip_wdata,
  output logic        ip_gnt,
  output logic [63:0] ip_rdata
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------
  // Remapper write queue, head at entry 0
  // --------------------------------------------------------------
  // Bit 63 of a remapper word asks for a hold and bits 62:55 give the
  // intra macroblock count that the intra predictor must reach first.
  logic [DEPTH-1:0]        q_valid;
  logic [DEPTH-1:0]        q_live;
  logic [DEPTH-1:0][7:0]   q_addr;
  logic [DEPTH-1:0][63:0]  q_data;
  logic [2:0]              q_count;

  // Intra macroblocks finished by the intra predictor
  logic [7:0]       ip_done;
  logic [DEPTH-1:0] released;
  logic       ip_open;
  logic       ip_take;
  logic       ip_odd;
  logic       commit;
  logic       drop;
  logic       pop;
  logic       push;
  logic       hit;
  logic       rm_wants;
  logic       rm_read;
  logic [2:0] push_slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [7:0] ahead;
      ahead       = ip_done - q_data[i][62:55];
      released[i] = !q_data[i][63] || !ahead[7];
    end
  end

  // Intra reads are served at once. The edge writes of intra macroblock n
  // wait until the remapper has fetched the row above for its own n-th
  // intra macroblock. They replace column x, which the remapper reads as C
  // of macroblock x-1 and D of macroblock x+1, and under back-pressure a
  // skip run can leave the remapper behind the intra predictor.
  assign ip_take = ip_en && (!ip_we || ip_open);
  assign ip_odd  = ip_take && ip_we && ip_addr[0];

  // An intra write of the same word from a later macroblock makes a
  // released entry stale, while an unreleased entry is the newer one.
  logic [DEPTH-1:0] stale;
  logic             stale_in;
  logic [7:0]       ahead_in;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      stale[i] = ip_take && ip_we && q_valid[i] && released[i] && (q_addr[i] == ip_addr);
  end

  assign ahead_in = ip_done - rm_wdata[62:55];
  assign stale_in = ip_take && ip_we && (!rm_wdata[63] || !ahead_in[7]);

  // Reads of the remapper go ahead of queued writes, so a skip run keeps its
  // pace, until the queue fills or a read needs a queued word.
  assign rm_wants = rm_en && !rm_we;
  assign commit   = q_valid[0] && q_live[0] && released[0] && !ip_take
                    && (!rm_wants || hit || q_count == 3'(DEPTH));
  assign drop     = q_valid[0] && !q_live[0];
  assign pop      = commit || drop;

  always_comb begin
    hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (q_valid[i] && q_live[i] && q_addr[i] == rm_addr)
        hit = 1'b1;
    end
  end

  assign push      = rm_en && rm_we && (q_count < 3'(DEPTH));
  assign rm_read   = rm_en && !rm_we && !ip_take && !commit && !hit;
  assign rm_gnt    = push || rm_read;
  assign ip_gnt    = ip_take;
  assign push_slot = q_count - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= '0;
      q_live  <= '0;
      q_count <= 3'd0;
      ip_done <= 8'd0;
      ip_open <= 1'b0;
    end else begin
      ip_open <= rm_intra_fetched != (ip_odd ? ip_done + 8'd1 : ip_done);
      q_count <= q_count - {2'd0, pop} + {2'd0, push};
      for (int i = 0; i < DEPTH; i++) begin
        if (push && push_slot == 3'(i)) begin
          q_valid[i] <= 1'b1;
          q_live[i]  <= !(stale_in && rm_addr == ip_addr);
        end else if (pop) begin
          q_valid[i] <= (i < DEPTH - 1) ? q_valid[(i < DEPTH - 1) ? i + 1 : i] : 1'b0;
          q_live[i]  <= (i < DEPTH - 1) ? (q_live[(i < DEPTH - 1) ? i + 1 : i] && !stale[(i < DEPTH - 1) ? i + 1 : i])
                                        : 1'b0;
        end else begin
          q_live[i] <= q_live[i] && !stale[i];
        end
      end
      if (ip_odd)
        ip_done <= ip_done + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && push_slot == 3'(i)) begin
        q_addr[i] <= rm_addr;
        q_data[i] <= rm_wdata;
      end else if (pop && i < DEPTH - 1) begin
        q_addr[i] <= q_addr[(i < DEPTH - 1) ? i + 1 : i];
        q_data[i] <= q_data[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  // --------------------------------------------------------------
  // Port to the macro
  // --------------------------------------------------------------
  logic        sram_en;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  always_comb begin
    sram_en    = ip_take || commit || rm_read;
    sram_we    = 1'b0;
    sram_addr  = rm_addr;
    sram_wdata = q_data[0];
    if (ip_take) begin
      sram_we    = ip_we;
      sram_addr  = ip_addr;
      sram_wdata = ip_wdata;
    end else if (commit) begin
      sram_we   = 1'b1;
      sram_addr = q_addr[0];
    end
  end

  xcd_sram_1p #(.BITS(64)) u_above_mv (
    .clk(clk), .en(sram_en), .we(sram_we), .addr(sram_addr), .wdata(sram_wdata),
    .rdata(sram_rdata));

  assign rm_rdata = sram_rdata;
  assign ip_rdata = sram_rdata;

endmodule
