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
  localparam int PAIRS = 7;
  localparam int GUARD = 4;
  localparam int W = LEAD + 4;
  localparam int XW = W - 1;
  localparam int ZW = 16 + GUARD;
  localparam int DROP = IN_W - 1 - LEAD;

  // atan(2^-i) in units of 2^-20 cycle
  localparam int TABLE [STEPS] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5
  };

  // z = 8 + sum d(i) A(i) = (8 - sum A(i)) + sum b(i) 2 A(i), modulo 2^ZW
  localparam logic [ZW-1:0] Z_BASE = ZW'(757660);

  // sum of b(first + k) 2 A(first + k) over four direction bits
  function automatic logic [ZW-1:0] group_angle(input logic [3:0] bits, input int first);
    logic [ZW-1:0] sum;
    sum = '0;
    for (int k = 0; k < 4; k++)
      if (bits[k])
        sum = sum + ZW'(2 * TABLE[first + k]);
    return sum;
  endfunction

  logic        [IN_W-1:0]         magnitude;
  logic        [$clog2(IN_W)-1:0] shift;
  logic        [IN_W-1:0]         x_shifted;
  logic signed [IN_W:0]           y_shifted;
  logic signed [LEAD+1:0]         y_normal;

  logic        [LEAD:0]       x_first;
  logic signed [LEAD+1:0]     y_first;
  logic        [XW-1:0]       x_stage [1:PAIRS];
  logic        [PAIRS:0]      zero_stage;
  logic        [ZW-1:0]       z_partial;
  logic signed [7:0]          y_last;
  logic        [3:0]          dir_last;
  logic        [ZW-1:0]       z_last;

  // leading one of the larger component, then the scaling
  assign magnitude = x | (y[IN_W] ? ~y[IN_W-1:0] : y[IN_W-1:0]);

  always_comb begin
    shift = $clog2(IN_W)'(IN_W - 1);
    for (int k = 0; k < IN_W; k++)
      if (magnitude[k])
        shift = $clog2(IN_W)'(IN_W - 1 - k);
  end

  assign x_shifted = x << shift;
  assign y_shifted = y <<< shift;
  assign y_normal = y_shifted[IN_W:DROP];

  always_ff @(posedge clk) begin
    x_first <= x_shifted[IN_W-1:DROP];
    y_first <= y_normal;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      zero_stage[0] <= 1'b0;
    else
      zero_stage[0] <= (x == '0) && (y == '0);
  end

  // iterations 2p and 2p + 1 in stage p; x is never negative, and y before iteration i >= 1
  // fits 23 - i signed bits, so each y is formed only to that width
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int I0 = 2 * p;
    localparam int I1 = 2 * p + 1;
    localparam int YW_IN = (p == 0) ? LEAD + 2 : 23 - I0;
    localparam int YW_MID = 22 - I0;
    localparam int YW_OUT = 21 - I0;

    logic signed [W-1:0]      x_in;
    logic signed [YW_IN-1:0]  y_in;
    logic signed [W-1:0]      x_mid;
    logic signed [YW_MID-1:0] y_mid;
    logic signed [W-1:0]      x_out;
    logic signed [YW_OUT-1:0] y_out;
    logic signed [YW_OUT-1:0] y_q;
    logic                     up_0;
    logic                     up_1;
    logic [I1:0]              dirs;

    if (p == 0) begin : g_first
      assign x_in = W'(x_first);
      assign y_in = y_first;
    end else begin : g_next
      assign x_in = W'(x_stage[p]);
      assign y_in = g_pair[p-1].y_q;
    end

    assign up_0 = !y_in[YW_IN-1];

    always_comb begin
      if (up_0) begin
        x_mid = x_in + (W'(y_in) >>> I0);
        y_mid = YW_MID'(y_in - (x_in >>> I0));
      end else begin
        x_mid = x_in - (W'(y_in) >>> I0);
        y_mid = YW_MID'(y_in + (x_in >>> I0));
      end
    end

    assign up_1 = !y_mid[YW_MID-1];

    always_comb begin
      if (up_1) begin
        x_out = x_mid + (W'(y_mid) >>> I1);
        y_out = YW_OUT'(y_mid - (x_mid >>> I1));
      end else begin
        x_out = x_mid - (W'(y_mid) >>> I1);
        y_out = YW_OUT'(y_mid + (x_mid >>> I1));
      end
    end

    always_ff @(posedge clk) begin
      x_stage[p+1] <= XW'(x_out);
      y_q <= y_out;
      dirs[I1] <= up_1;
      dirs[I0] <= up_0;
    end

    if (p > 0) begin : g_carry
      always_ff @(posedge clk)
        dirs[I0-1:0] <= g_pair[p-1].dirs[I0-1:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        zero_stage[p+1] <= 1'b0;
      else
        zero_stage[p+1] <= zero_stage[p];
    end
  end

  // the first twelve directions are known beside iterations 12 and 13
  always_ff @(posedge clk) begin
    z_partial <= Z_BASE
               + group_angle(g_pair[PAIRS-2].dirs[3:0], 0)
               + group_angle(g_pair[PAIRS-2].dirs[7:4], 4)
               + group_angle(g_pair[PAIRS-2].dirs[11:8], 8);
  end

  // iteration 14 on y alone gives the last direction
  assign dir_last[0] = g_pair[PAIRS-1].dirs[12];
  assign dir_last[1] = g_pair[PAIRS-1].dirs[13];
  assign dir_last[2] = !g_pair[PAIRS-1].y_q[8];
  assign y_last = dir_last[2] ? 8'(g_pair[PAIRS-1].y_q - $signed({1'b0, x_stage[PAIRS][XW-1:14]}))
                              : 8'(g_pair[PAIRS-1].y_q + $signed({1'b0, x_stage[PAIRS][XW-1:14]}));
  assign dir_last[3] = !y_last[7];
  assign z_last = z_partial + group_angle(dir_last, 12);

  always_ff @(posedge clk) begin
    if (zero_stage[PAIRS])
      angle <= '0;
    else
      angle <= z_last[ZW-1:GUARD];
  end

endmodule
