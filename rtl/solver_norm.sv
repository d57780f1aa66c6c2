module solver_norm #(
  parameter int W = 40,
  parameter int COUNT_W = 7
) (
  input  logic signed [W-1:0] value,
  output logic [COUNT_W-1:0]  count,
  output logic                zero
);

  localparam int LEVELS = $clog2(W - 1);
  localparam int SIZE = 2 ** LEVELS;

  // leading bits equal to the sign, padded with ones so that the count stops at W - 1
  logic [SIZE-1:0] differs;

  assign differs = {value[W-2:0] ^ {(W - 1){value[W-1]}}, {(SIZE - W + 1){1'b1}}};

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = SIZE >> level;
    logic [NODES-1:0]            found;
    logic [NODES-1:0][level-1:0] position;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign found[node] = differs[2*node+1] | differs[2*node];
        assign position[node] = ~differs[2*node+1];
      end else begin : g_merge
        logic upper;
        assign upper = g_level[level-1].found[2*node+1];
        assign found[node] = upper | g_level[level-1].found[2*node];
        assign position[node] = upper ? {1'b0, g_level[level-1].position[2*node+1]}
                                      : {1'b1, g_level[level-1].position[2*node]};
      end
    end
  end

  assign count = COUNT_W'(g_level[LEVELS].position[0]);
  assign zero = (value == '0);

endmodule
