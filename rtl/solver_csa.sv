module solver_csa #(
  parameter int W = 72,
  parameter int ROWS = 19,
  parameter int LEVELS = 3,
  parameter int OUT_ROWS = 6
) (
  input  logic [ROWS-1:0][W-1:0]     in,
  output logic [OUT_ROWS-1:0][W-1:0] out
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][W-1:0] row;

    if (level == 0) begin : g_input
      assign row = in;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
        logic [W-1:0] a;
        logic [W-1:0] b;
        logic [W-1:0] c;
        logic [W-1:0] majority;
        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = {majority[W-2:0], 1'b0};
      end
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign row[2*(PREVIOUS/3)+rest] = g_level[level-1].row[3*(PREVIOUS/3)+rest];
      end
    end
  end

  assign out = g_level[LEVELS].row;

  initial assert (rows_after(LEVELS) == OUT_ROWS);

endmodule
