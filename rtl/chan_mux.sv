module chan_mux #(
  parameter int WIDTH = 32,
  parameter int N = 20,
  parameter int GROUP = 4,
  parameter int SEL_W = 5
) (
  input  logic                    clk,
  input  logic [SEL_W-1:0]        sel,
  input  logic [N-1:0][WIDTH-1:0] in,
  output logic [WIDTH-1:0]        out
);

  localparam int GROUPS = (N + GROUP - 1) / GROUP;

  logic [GROUPS-1:0][WIDTH-1:0] group_q;
  logic [SEL_W-1:0]             group_sel_q;

  // first stage beside each group of channels
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_q[g] <= '0;
      for (int m = 0; m < GROUP; m++)
        if (g * GROUP + m < N && int'(sel) % GROUP == m)
          group_q[g] <= in[g * GROUP + m];
    end
    group_sel_q <= SEL_W'(int'(sel) / GROUP);
  end

  // second stage at the consumer
  always_ff @(posedge clk) begin
    out <= '0;
    for (int g = 0; g < GROUPS; g++)
      if (int'(group_sel_q) == g)
        out <= group_q[g];
  end

endmodule
