module loop_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [DEPTH-1:0][WIDTH-1:0] stage;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage[0] <= d;
        for (int k = 1; k < DEPTH; k++)
          stage[k] <= stage[k-1];
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int k = 1; k < DEPTH; k++)
        stage[k] <= stage[k-1];
    end
  end

  assign q = stage[DEPTH-1];

endmodule
