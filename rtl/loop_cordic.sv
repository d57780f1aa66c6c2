module loop_cordic #(
  parameter int IN_W = 20
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic        [IN_W-1:0]  x,
  input  logic signed [IN_W:0]    y,
  output logic signed [15:0]      angle
);

  localparam int LEAD = 18;
  localparam int STEPS = 16;
  localparam int GUARD = 4;
  localparam int W = LEAD + 4;
  localparam int ZW = 16 + GUARD;
  localparam int DROP = IN_W - 1 - LEAD;

  // atan(2^-i) in units of 2^-20 cycle
  localparam int TABLE [STEPS] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5
  };

  logic        [IN_W-1:0]   magnitude;
  logic        [$clog2(IN_W)-1:0] shift;
  logic        [IN_W-1:0]   x_q;
  logic signed [IN_W:0]     y_q;
  logic        [$clog2(IN_W)-1:0] shift_q;
  logic                     zero_q;
  logic                     zero_last;
  logic        [IN_W-1:0]   x_shifted;
  logic signed [IN_W:0]     y_shifted;
  logic signed [LEAD+1:0]   y_normal;

  logic signed [W-1:0]  x_stage [STEPS+1];
  logic signed [W-1:0]  y_stage [STEPS+1];
  logic signed [ZW-1:0] z_stage [STEPS+1];

  // leading one of the larger component
  assign magnitude = x | (y[IN_W] ? ~y[IN_W-1:0] : y[IN_W-1:0]);

  always_comb begin
    shift = $clog2(IN_W)'(IN_W - 1);
    for (int k = 0; k < IN_W; k++)
      if (magnitude[k])
        shift = $clog2(IN_W)'(IN_W - 1 - k);
  end

  always_ff @(posedge clk) begin
    x_q <= x;
    y_q <= y;
    shift_q <= shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      zero_q <= 1'b0;
    else
      zero_q <= (x == '0) && (y == '0);
  end

  loop_delay #(.WIDTH(1), .DEPTH(STEPS), .RESET(1'b1)) u_zero_delay (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (zero_q),
    .q     (zero_last)
  );

  // normalize so the leading one sits at bit LEAD
  assign x_shifted = x_q << shift_q;
  assign y_shifted = y_q <<< shift_q;
  assign y_normal = y_shifted[IN_W:DROP];

  always_ff @(posedge clk) begin
    x_stage[0] <= W'(x_shifted[IN_W-1:DROP]);
    y_stage[0] <= W'(y_normal);
    z_stage[0] <= ZW'(1 << (GUARD - 1));
  end

  // vectoring iterations
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    logic signed [ZW-1:0] z_next;

    always_comb begin
      if (!y_stage[i][W-1])
        z_next = z_stage[i] + ZW'(TABLE[i]);
      else
        z_next = z_stage[i] - ZW'(TABLE[i]);
    end

    always_ff @(posedge clk) begin
      if (!y_stage[i][W-1]) begin
        x_stage[i+1] <= x_stage[i] + (y_stage[i] >>> i);
        y_stage[i+1] <= y_stage[i] - (x_stage[i] >>> i);
      end else begin
        x_stage[i+1] <= x_stage[i] - (y_stage[i] >>> i);
        y_stage[i+1] <= y_stage[i] + (x_stage[i] >>> i);
      end
      if (i == STEPS - 1 && zero_last)
        z_stage[i+1] <= '0;
      else
        z_stage[i+1] <= z_next;
    end
  end

  assign angle = z_stage[STEPS][ZW-1:GUARD];

endmodule
