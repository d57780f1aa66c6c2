module solver_mul (
  input  logic               clk,
  input  logic signed [35:0] a,
  input  logic signed [35:0] b,
  output logic signed [71:0] product
);

  localparam int W = 72;
  localparam int DIGITS = 18;

  logic signed [35:0] a_q;
  logic signed [35:0] b_q;

  // booth radix-4 partial products
  logic [DIGITS:0][W-1:0] rows;
  logic [37:0] b_ext;

  assign b_ext = {b_q[35], b_q, 1'b0};

  always_comb begin
    logic [2:0] group;
    logic [W-1:0] multiple;
    logic negate;
    rows[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      group = b_ext[2*digit +: 3];
      negate = group[2] & ~(group[1] & group[0]);
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = W'(a_q);
        3'b011, 3'b100: multiple = W'(a_q) << 1;
        default: multiple = '0;
      endcase
      if (negate)
        multiple = ~multiple;
      rows[digit] = multiple << (2 * digit);
      rows[DIGITS][2*digit] = negate;
    end
  end

  // stage 1: three compressor levels
  logic [5:0][W-1:0] stage1;
  logic [5:0][W-1:0] stage1_q;

  solver_csa #(.W(W), .ROWS(DIGITS + 1), .LEVELS(3), .OUT_ROWS(6)) u_tree1 (
    .in  (rows),
    .out (stage1)
  );

  // stage 2: down to two rows
  logic [1:0][W-1:0] stage2;
  logic [1:0][W-1:0] stage2_q;

  solver_csa #(.W(W), .ROWS(6), .LEVELS(3), .OUT_ROWS(2)) u_tree2 (
    .in  (stage1_q),
    .out (stage2)
  );

  // stage 3: low half carry-propagate
  logic [36:0] low_sum;
  logic [35:0] low_q;
  logic        carry_q;
  logic [35:0] high_a_q;
  logic [35:0] high_b_q;

  assign low_sum = {1'b0, stage2_q[0][35:0]} + {1'b0, stage2_q[1][35:0]};

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    stage1_q <= stage1;
    stage2_q <= stage2;
    low_q <= low_sum[35:0];
    carry_q <= low_sum[36];
    high_a_q <= stage2_q[0][71:36];
    high_b_q <= stage2_q[1][71:36];
  end

  // high half, used by the consumer in the same cycle
  assign product = {high_a_q + high_b_q + 36'(carry_q), low_q};

endmodule
