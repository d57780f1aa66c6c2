module solver_mul #(
  parameter int A_W = 36,
  parameter int B_W = 36
) (
  input  logic                      clk,
  input  logic signed [A_W-1:0]     a,
  input  logic signed [B_W-1:0]     b,
  output logic signed [A_W+B_W-1:0] product
);

  localparam int W = A_W + B_W;
  localparam int DIGITS = B_W / 2;
  localparam int MW = A_W + 1;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS1 = 3;
  localparam int ROWS1 = rows_after(ROWS, LEVELS1);
  localparam int LEVELS2 = levels_to_two(ROWS1);

  // the sign extension of every row is replaced by its inverted sign bit and one constant row
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      total = total - (W'(1) << (MW - 1 + 2 * digit));
    return total;
  endfunction

  logic signed [A_W-1:0] a_q;
  logic signed [B_W-1:0] b_q;

  // booth radix-4 partial products
  logic [ROWS-1:0][W-1:0] rows;
  logic [B_W:0]           b_ext;

  assign b_ext = {b_q, 1'b0};

  always_comb begin
    logic [2:0]    group;
    logic [MW-1:0] multiple;
    logic          negate;
    rows = '0;
    rows[DIGITS] = sign_constant();
    for (int digit = 0; digit < DIGITS; digit++) begin
      group = b_ext[2*digit +: 3];
      negate = group[2] & ~(group[1] & group[0]);
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = MW'(a_q);
        3'b011, 3'b100: multiple = MW'(a_q) << 1;
        default: multiple = '0;
      endcase
      if (negate)
        multiple = ~multiple;
      rows[digit][2*digit +: MW] = {~multiple[MW-1], multiple[MW-2:0]};
      if (digit < DIGITS - 1)
        rows[digit+1][2*digit] = negate;
      else
        rows[DIGITS][2*digit] = negate;
    end
  end

  // stage 1: three compressor levels
  logic [ROWS1-1:0][W-1:0] stage1;
  logic [ROWS1-1:0][W-1:0] stage1_q;

  solver_csa #(.W(W), .ROWS(ROWS), .LEVELS(LEVELS1), .OUT_ROWS(ROWS1)) u_tree1 (
    .in  (rows),
    .out (stage1)
  );

  // stage 2: down to two rows
  logic [1:0][W-1:0] stage2;
  logic [1:0][W-1:0] stage2_q;

  solver_csa #(.W(W), .ROWS(ROWS1), .LEVELS(LEVELS2), .OUT_ROWS(2)) u_tree2 (
    .in  (stage1_q),
    .out (stage2)
  );

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    stage1_q <= stage1;
    stage2_q <= stage2;
  end

  // stage 3: the parts are added for both carries, and selected in the consumer's cycle
  localparam int PARTS = (W + 31) / 32;
  localparam int PART_W = (W + PARTS - 1) / PARTS;

  logic [PARTS:0] carry;

  assign carry[0] = 1'b0;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    localparam int LSB = part * PART_W;
    localparam int MSB = (LSB + PART_W > W) ? W - 1 : LSB + PART_W - 1;
    localparam int PW = MSB - LSB + 1;

    logic [PW:0] sum0_q;
    logic [PW:0] sum1_q;

    always_ff @(posedge clk) begin
      sum0_q <= {1'b0, stage2_q[0][MSB:LSB]} + {1'b0, stage2_q[1][MSB:LSB]};
      sum1_q <= {1'b0, stage2_q[0][MSB:LSB]} + {1'b0, stage2_q[1][MSB:LSB]} + (PW + 1)'(part != 0);
    end

    assign product[MSB:LSB] = carry[part] ? sum1_q[PW-1:0] : sum0_q[PW-1:0];
    assign carry[part+1] = carry[part] ? sum1_q[PW] : sum0_q[PW];
  end

endmodule
