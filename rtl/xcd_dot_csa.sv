// ==============================================================
// xcd_dot_csa.sv   Carry-save reduction of summand rows
// ==============================================================

module xcd_dot_csa #(
  parameter int WIDTH = 28,
  parameter int ROWS  = 8,
  parameter int KEEP  = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] in,
  output logic [KEEP-1:0][WIDTH-1:0] out
);

  // Rows left after each level of 3:2 compressors
  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      if (count > KEEP) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > KEEP) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  // Compressor levels
  // Carries beyond WIDTH are dropped, so the sum is kept modulo
  // 2 to the power WIDTH.
  always_comb begin
    level_rows[0] = in;
    for (int l = 0; l < LEVELS; l++) begin
      int count;
      int groups;
      count = rows_after(l);
      groups = count / 3;
      level_rows[l+1] = '0;
      for (int g = 0; g < groups; g++) begin
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        a = level_rows[l][3*g];
        b = level_rows[l][3*g+1];
        c = level_rows[l][3*g+2];
        level_rows[l+1][2*g] = a ^ b ^ c;
        level_rows[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        level_rows[l+1][2*groups+r-3*groups] = level_rows[l][r];
      end
    end
  end

  // Output rows, padded with zero
  always_comb begin
    out = '0;
    for (int r = 0; r < KEEP; r++) begin
      if (r < rows_after(LEVELS)) begin
        out[r] = level_rows[LEVELS][r];
      end
    end
  end

endmodule
