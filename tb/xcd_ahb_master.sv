// ==============================================================
// xcd_ahb_master.sv   AHB-Lite master for the testbench
// ==============================================================

module xcd_ahb_master
  import xcd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        sel,
  output logic [15:0] addr,
  output logic [1:0]  trans,
  output logic        write,
  output logic [2:0]  size,
  output logic [2:0]  burst,
  output logic [3:0]  prot,
  output logic [31:0] wdata,
  input  logic        readyout,
  input  logic        resp,
  input  logic [31:0] rdata
);

  // A transfer that waits longer than this is a hung bus
  int         wait_limit    = 4000;
  // Transfer size, changed only to provoke an ERROR
  logic [2:0] transfer_size = HSIZE_WORD;
  int         failures;
  bit         hung;
  bit         busy;
  bit         verbose;

  initial begin
    failures     = 0;
    hung         = 1'b0;
    busy         = 1'b0;
    verbose      = $test$plusargs("ahb_trace");
    sel          = 1'b0;
    addr         = '0;
    trans        = HTRANS_IDLE;
    write        = 1'b0;
    size         = HSIZE_WORD;
    burst        = HBURST_SINGLE;
    prot         = HPROT_DATA;
    wdata        = '0;
  end

  // --------------------------------------------------------------
  // One single transfer
  // --------------------------------------------------------------
  // The bus is driven and read at falling edges of clk, half a cycle away
  // from the slave's own edge, so no simulator can order the two either way.
  // A value read there is the one that the slave presents at the next rising
  // edge. The address phase is driven at once, so the caller chooses the
  // cycle in which the slave takes it.
  task automatic transfer(input logic is_write, input logic [15:0] address,
                          input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error);
    int waited;

    // Address phase
    busy  = 1'b1;
    sel   = 1'b1;
    addr  = address;
    trans = HTRANS_NONSEQ;
    write = is_write;
    size  = transfer_size;
    @(posedge clk);
    @(negedge clk);

    // Data phase
    sel   = 1'b0;
    trans = HTRANS_IDLE;
    write = 1'b0;
    size  = HSIZE_WORD;
    wdata = is_write ? write_data : 32'h0;
    waited = 0;
    while (readyout !== 1'b1 && waited < wait_limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= wait_limit)
      hung = 1'b1;
    read_data = rdata;
    error     = (resp === 1'b1) || hung;
    if (verbose)
      $display("ahb %s %04h %08h%s after %0d waits", is_write ? "write" : "read ", address,
               is_write ? write_data : read_data, error ? " ERROR" : "", waited);

    // The data phase ends at the next rising edge
    @(posedge clk);
    busy = 1'b0;
  endtask

  // --------------------------------------------------------------
  // Idle bus
  // --------------------------------------------------------------
  always @(negedge clk)
    if (rst_n === 1'b1 && !busy && (readyout !== 1'b1 || resp !== 1'b0 || rdata !== 32'h0)) begin
      failures++;
      $display("BENCH FAIL idle bus shows ready %b resp %b rdata %08h at %0t", readyout, resp, rdata, $time);
    end

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, error);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, output logic error);
    transfer(1'b0, address, 32'h0, data, error);
  endtask

  // Step to the falling edge at which an address phase may be driven
  task automatic sync();
    @(negedge clk);
  endtask

endmodule
