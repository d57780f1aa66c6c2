module solver_fadd
  import solver_pkg::*;
(
  input  logic                    clk,
  input  logic                    subtract,
  input  logic [MANT+EXP_W-1:0]   a,
  input  logic [MANT+EXP_W-1:0]   b,
  output logic [MANT+EXP_W-1:0]   result
);

  localparam int GUARD = 3;
  localparam int AW = MANT + GUARD;
  localparam int SW = AW + 1;
  localparam int LOW = SW / 2;
  localparam int HIGH = SW - LOW;

  logic signed [MANT-1:0]  a_mant_q;
  logic signed [MANT-1:0]  b_mant_q;
  logic signed [EXP_W-1:0] a_exp_q;
  logic signed [EXP_W-1:0] b_exp_q;
  logic                    subtract_q;
  logic signed [EXP_W:0]   difference_q;

  always_ff @(posedge clk) begin
    difference_q <= (EXP_W + 1)'($signed(a[EXP_W-1:0])) - (EXP_W + 1)'($signed(b[EXP_W-1:0]));
    a_mant_q <= a[MANT+EXP_W-1:EXP_W];
    a_exp_q <= a[EXP_W-1:0];
    b_mant_q <= b[MANT+EXP_W-1:EXP_W];
    b_exp_q <= b[EXP_W-1:0];
    subtract_q <= subtract;
  end

  // stage 1: align the operand with the smaller exponent, and invert b for a subtraction
  logic [5:0]              shift;
  logic signed [AW-1:0]    a_wide;
  logic signed [AW-1:0]    b_wide;
  logic signed [AW-1:0]    a_aligned_q;
  logic signed [AW-1:0]    b_aligned_q;
  logic signed [EXP_W-1:0] exp1_q;
  logic                    subtract1_q;

  assign a_wide = {a_mant_q, GUARD'(0)};
  assign b_wide = {b_mant_q, GUARD'(0)};

  always_comb begin
    if (difference_q[EXP_W])
      shift = (-difference_q > 63) ? 6'd63 : 6'(-difference_q);
    else
      shift = (difference_q > 63) ? 6'd63 : 6'(difference_q);
  end

  always_ff @(posedge clk) begin
    if (difference_q[EXP_W]) begin
      a_aligned_q <= a_wide >>> shift;
      b_aligned_q <= subtract_q ? ~b_wide : b_wide;
      exp1_q <= b_exp_q;
    end else begin
      a_aligned_q <= a_wide;
      b_aligned_q <= subtract_q ? ~(b_wide >>> shift) : b_wide >>> shift;
      exp1_q <= a_exp_q;
    end
    subtract1_q <= subtract_q;
  end

  // stage 2: lower half with its carry, upper half for both carries
  logic [SW-1:0]           a_sum;
  logic [SW-1:0]           b_sum;
  logic [LOW:0]            low_sum;
  logic [LOW-1:0]          low_q;
  logic                    carry_q;
  logic [HIGH-1:0]         high0_q;
  logic [HIGH-1:0]         high1_q;
  logic signed [EXP_W-1:0] exp2_q;

  assign a_sum = SW'(a_aligned_q);
  assign b_sum = SW'(b_aligned_q);
  assign low_sum = {1'b0, a_sum[LOW-1:0]} + {1'b0, b_sum[LOW-1:0]} + (LOW + 1)'(subtract1_q);

  always_ff @(posedge clk) begin
    low_q <= low_sum[LOW-1:0];
    carry_q <= low_sum[LOW];
    high0_q <= a_sum[SW-1:LOW] + b_sum[SW-1:LOW];
    high1_q <= a_sum[SW-1:LOW] + b_sum[SW-1:LOW] + HIGH'(1);
    exp2_q <= exp1_q;
  end

  // stage 3: carry select and leading sign count
  logic signed [SW-1:0]    sum_q;
  logic [5:0]              count;
  logic                    zero;
  logic signed [SW-1:0]    sum3_q;
  logic [5:0]              count_q;
  logic                    zero_q;
  logic signed [EXP_W-1:0] exp3_q;

  solver_norm #(.W(SW), .COUNT_W(6)) u_norm (
    .value (sum_q),
    .count (count),
    .zero  (zero)
  );

  assign sum_q = {carry_q ? high1_q : high0_q, low_q};

  always_ff @(posedge clk) begin
    sum3_q <= sum_q;
    count_q <= count;
    zero_q <= zero;
    exp3_q <= exp2_q + EXP_W'(1);
  end

  // stage 4: shift into the register file
  logic [SW-1:0]    shifted;
  logic [EXP_W-1:0] exponent;

  assign shifted = sum3_q << count_q;
  assign exponent = exp3_q - EXP_W'(count_q);
  assign result = zero_q ? {MANT'(0), EXP_ZERO} : {shifted[SW-1 -: MANT], exponent};

endmodule
