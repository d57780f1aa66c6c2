module loop_divider #(
  parameter int W = 21,
  parameter int Q = 16
) (
  input  logic         clk,
  input  logic [W-1:0] num,
  input  logic [W-1:0] den,
  output logic [Q-1:0] quot
);

  localparam int PAIRS = Q / 2;

  logic [W-1:0] rem_stage [PAIRS];
  logic [W-1:0] den_stage [PAIRS];

  assign rem_stage[0] = num;
  assign den_stage[0] = den;

  // restoring division, quotient bit Q-1 first, two bits per stage; num never exceeds den
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [W:0]     partial_0;
    logic [W+1:0]   trial_0;
    logic [W-1:0]   rem_mid;
    logic [W:0]     partial_1;
    logic [W+1:0]   trial_1;
    logic [2*p+1:0] bits;

    assign partial_0 = (p == 0) ? {1'b0, rem_stage[p]} : {rem_stage[p], 1'b0};
    assign trial_0 = {1'b0, partial_0} - {2'b00, den_stage[p]};
    assign rem_mid = trial_0[W+1] ? partial_0[W-1:0] : trial_0[W-1:0];
    assign partial_1 = {rem_mid, 1'b0};
    assign trial_1 = {1'b0, partial_1} - {2'b00, den_stage[p]};

    always_ff @(posedge clk) begin
      bits[1] <= ~trial_0[W+1];
      bits[0] <= ~trial_1[W+1];
    end

    if (p > 0) begin : g_carry
      always_ff @(posedge clk)
        bits[2*p+1:2] <= g_pair[p-1].bits;
    end

    if (p < PAIRS - 1) begin : g_next
      always_ff @(posedge clk) begin
        den_stage[p+1] <= den_stage[p];
        if (!trial_1[W+1])
          rem_stage[p+1] <= trial_1[W-1:0];
        else
          rem_stage[p+1] <= partial_1[W-1:0];
      end
    end
  end

  assign quot = g_pair[PAIRS-1].bits;

endmodule
