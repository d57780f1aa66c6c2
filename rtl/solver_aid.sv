module solver_aid #(
  parameter int MW = 34
) (
  input  logic                 clk,
  input  logic [2:0][15:0]     los_h,
  input  logic [2:0][MW-1:0]   single,
  input  logic [2:0][MW-1:0]   triple,
  input  logic [2:0][MW-1:0]   negative,
  input  logic [47:0]          drift_term,
  input  logic [31:0]          rate,
  output logic [31:0]          aid_rate
);

  localparam int W = 48;
  localparam int DIGITS = 6;
  localparam int ROWS = 3 * DIGITS + 2;

  // the sign extension of every row is replaced by its inverted sign bit and one constant row
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] total;
    total = '0;
    for (int term = 0; term < 3; term++)
      for (int digit = 0; digit < DIGITS; digit++)
        total = total - (W'(1) << (MW - 1 + 3 * digit));
    return total;
  endfunction

  // booth radix-8 on the los component; the top digit is -1, 0 or 1 and takes the stored -v,
  // so that no row is left with a lone negation bit; bits above 47 of the upper rows are dropped,
  // because the sum is only needed modulo 2^48
  logic [ROWS-1:0][W-1:0] rows;

  always_comb begin
    logic [18:0]   h_ext;
    logic [3:0]    group;
    logic [2:0]    magnitude;
    logic          negate;
    logic [MW-1:0] multiple;
    logic [W-1:0]  placed;
    rows = '0;
    for (int term = 0; term < 3; term++) begin
      h_ext = {{2{los_h[term][15]}}, los_h[term], 1'b0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        group = h_ext[3*digit +: 4];
        if (digit == DIGITS - 1) begin
          negate = 1'b0;
          if (group[1] & ~group[0])
            multiple = negative[term];
          else if (group[0] & ~group[1])
            multiple = single[term];
          else
            multiple = '0;
        end else begin
          negate = group[3] & ~(group[2] & group[1] & group[0]);
          magnitude = group[3] ? ~group[2:0] : group[2:0];
          case (magnitude)
            3'd1, 3'd2: multiple = single[term];
            3'd3, 3'd4: multiple = single[term] << 1;
            3'd5, 3'd6: multiple = triple[term];
            3'd7: multiple = single[term] << 2;
            default: multiple = '0;
          endcase
          if (negate)
            multiple = ~multiple;
        end
        placed = W'({~multiple[MW-1], multiple[MW-2:0]}) << (3 * digit);
        rows[term*DIGITS+digit] = rows[term*DIGITS+digit] | placed;
        if (digit < DIGITS - 1)
          rows[term*DIGITS+digit+1][3*digit] = negate;
      end
    end
    rows[3*DIGITS] = sign_constant();
    rows[3*DIGITS+1] = drift_term;
  end

  // partial products and the drift term
  logic [6:0][W-1:0] stage1;
  logic [6:0][W-1:0] stage1_q;

  solver_csa #(.W(W), .ROWS(ROWS), .LEVELS(3), .OUT_ROWS(7)) u_tree1 (
    .in  (rows),
    .out (stage1)
  );

  // reduction with the nominal rate; the rounding constant 2^15 rides in its empty low half
  logic [7:0][W-1:0] stage2_in;
  logic [1:0][W-1:0] stage2;
  logic [1:0][W-1:0] stage2_q;

  assign stage2_in = {stage1_q, {rate, 16'h8000}};

  solver_csa #(.W(W), .ROWS(8), .LEVELS(4), .OUT_ROWS(2)) u_tree2 (
    .in  (stage2_in),
    .out (stage2)
  );

  // carry-propagate add in two halves, bits [47:16] kept
  logic [24:0] low_sum;
  logic [7:0]  low_q;
  logic        carry_q;
  logic [23:0] high_a_q;
  logic [23:0] high_b_q;

  assign low_sum = {1'b0, stage2_q[0][23:0]} + {1'b0, stage2_q[1][23:0]};

  always_ff @(posedge clk) begin
    stage1_q <= stage1;
    stage2_q <= stage2;
    low_q <= low_sum[23:16];
    carry_q <= low_sum[24];
    high_a_q <= stage2_q[0][47:24];
    high_b_q <= stage2_q[1][47:24];
    aid_rate <= {high_a_q + high_b_q + 24'(carry_q), low_q};
  end

endmodule
