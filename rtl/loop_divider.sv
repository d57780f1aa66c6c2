module loop_divider #(
  parameter int W = 21,
  parameter int Q = 16
) (
  input  logic         clk,
  input  logic [W-1:0] num,
  input  logic [W-1:0] den,
  output logic [Q-1:0] quot
);

  logic [W-1:0] rem_stage [Q+1];
  logic [W-1:0] den_stage [Q+1];
  logic [Q-1:0] quot_stage [Q+1];

  assign rem_stage[0] = num;
  assign den_stage[0] = den;
  assign quot_stage[0] = '0;

  // restoring division, quotient bit Q-1 first; num never exceeds den
  for (genvar j = 0; j < Q; j++) begin : g_step
    logic [W:0]   partial;
    logic [W+1:0] trial;

    assign partial = (j == 0) ? {1'b0, rem_stage[j]} : {rem_stage[j], 1'b0};
    assign trial = {1'b0, partial} - {2'b00, den_stage[j]};

    always_ff @(posedge clk) begin
      den_stage[j+1] <= den_stage[j];
      quot_stage[j+1] <= {quot_stage[j][Q-2:0], ~trial[W+1]};
      if (!trial[W+1])
        rem_stage[j+1] <= trial[W-1:0];
      else
        rem_stage[j+1] <= partial[W-1:0];
    end
  end

  assign quot = quot_stage[Q];

endmodule
