module solver_engine
  import solver_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  output logic                             busy,
  output logic                             done,
  output logic                             fail,
  output logic [REG_W-1:0]                 cvt_source,
  input  logic [CVT_W-1:0]                 cvt_value,
  output logic [NUM_FIX-1:0][FIX_W-1:0]    fixed,
  output logic signed [MANT-1:0]           mul_a,
  output logic signed [MANT-1:0]           mul_b,
  input  logic signed [2*MANT-1:0]         mul_product
);

  localparam int FW = MANT + EXP_W;
  localparam int DONE_AT = PROGRAM_LENGTH + 2;

  // program counter and fetch
  logic [PC_W:0]  step_q;
  logic [PC_W-1:0] pc;
  prog_word_t     fetched;
  prog_word_t     word_q;

  assign pc = step_q[PC_W-1:0];

  solver_program u_program (
    .pc   (pc),
    .word (fetched)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step_q <= '0;
      word_q <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      word_q <= '0;
      if (start) begin
        busy <= 1'b1;
        step_q <= '0;
      end else if (busy) begin
        if (int'(step_q) < PROGRAM_LENGTH)
          word_q <= fetched;
        step_q <= step_q + 1'b1;
        if (int'(step_q) == DONE_AT) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // register file with the constants above the working set
  localparam int SPARE = 2 ** REG_W - NUM_REGS - NUM_CONSTS;

  logic [NUM_REGS-1:0][FW-1:0] regs;
  logic [2**REG_W-1:0][FW-1:0] operands;

  // every index of a source field names an entry, and the unused ones read 0
  assign operands = {{SPARE{FW'(0)}}, CONSTS, regs};

  // multiply, on the shared lane
  logic [FW-1:0]          mul_op_a;
  logic [FW-1:0]          mul_op_b;
  logic [3:0]             mul_valid_q;
  logic [3:0][REG_W-1:0]  mul_dst_q;
  logic [3:0][EXP_W-1:0]  mul_exp_q;
  logic [3:0]             mul_zero_q;

  assign mul_op_a = operands[word_q.mul.src_a];
  assign mul_op_b = operands[word_q.mul.src_b];
  assign mul_a = mul_op_a[FW-1:EXP_W];
  assign mul_b = mul_op_b[FW-1:EXP_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mul_valid_q <= '0;
    else
      mul_valid_q <= {mul_valid_q[2:0], word_q.mul.valid};
  end

  always_ff @(posedge clk) begin
    mul_dst_q <= {mul_dst_q[2:0], word_q.mul.dst};
    mul_exp_q <= {mul_exp_q[2:0], EXP_W'(mul_op_a[EXP_W-1:0] + mul_op_b[EXP_W-1:0])};
    mul_zero_q <= {mul_zero_q[2:0], (mul_a == '0) || (mul_b == '0)};
  end

  logic [2:0]      top_bits;
  logic [MANT-1:0] mul_mant;
  logic [EXP_W-1:0] mul_exp;
  logic [FW-1:0]   mul_result;

  assign top_bits = mul_product[2*MANT-1 -: 3];

  always_comb begin
    if (top_bits == 3'b000 || top_bits == 3'b111) begin
      mul_mant = mul_product[2*MANT-3 -: MANT];
      mul_exp = mul_exp_q[3] + EXP_W'(MANT - 2);
    end else if (top_bits == 3'b001 || top_bits == 3'b110) begin
      mul_mant = mul_product[2*MANT-2 -: MANT];
      mul_exp = mul_exp_q[3] + EXP_W'(MANT - 1);
    end else begin
      mul_mant = mul_product[2*MANT-1 -: MANT];
      mul_exp = mul_exp_q[3] + EXP_W'(MANT);
    end
    mul_result = mul_zero_q[3] ? {MANT'(0), EXP_ZERO} : {mul_mant, mul_exp};
  end

  // add and subtract
  logic [FW-1:0]         add_op_a;
  logic [FW-1:0]         add_result;
  logic [3:0]            add_valid_q;
  logic [3:0]            add_check_q;
  logic [3:0][REG_W-1:0] add_dst_q;

  solver_fadd u_fadd (
    .clk      (clk),
    .subtract (word_q.add.subtract),
    .a        (add_op_a),
    .b        (operands[word_q.add.src_b]),
    .result   (add_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid_q <= '0;
      add_check_q <= '0;
    end else begin
      add_valid_q <= {add_valid_q[2:0], word_q.add.valid & ~word_q.add.check};
      add_check_q <= {add_check_q[2:0], word_q.add.valid & word_q.add.check};
    end
  end

  always_ff @(posedge clk) begin
    add_dst_q <= {add_dst_q[2:0], word_q.add.dst};
  end

  // pivot check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (start)
      fail <= 1'b0;
    else if (add_check_q[3] && add_result[FW-1])
      fail <= 1'b1;
  end

  // the seed and the fixed-point result read the adder's first port, which the program shares
  // between them and an addition only for the same register
  assign add_op_a = operands[word_q.add.src_a];

  // reciprocal seed
  logic [FW-1:0] seed_result;
  logic          seed_valid;

  assign seed_valid = (word_q.misc.kind == 2'd2);
  assign seed_result = {1'b0, seed_value(add_op_a[FW-3 -: 8]), {(MANT - 11){1'b0}},
                        EXP_W'(-add_op_a[EXP_W-1:0] - EXP_W'(2 * MANT - 3))};

  // integer to float
  logic [1:0]              cvt_valid_q;
  logic [1:0][REG_W-1:0]   cvt_dst_q;
  logic signed [CVT_W-1:0] cvt_value_q;
  logic signed [CVT_W-1:0] cvt_value2_q;
  logic signed [6:0]       cvt_offset_q;
  logic [6:0]              cvt_count;
  logic                    cvt_zero;
  logic [6:0]              cvt_count_q;
  logic                    cvt_zero_q;
  logic [EXP_W-1:0]        cvt_exp_q;
  logic [CVT_W-1:0]        cvt_shifted;
  logic [FW-1:0]           cvt_result;

  // the solver returns the source selected by cvt_source in the same cycle, 0 above the last one
  assign cvt_source = word_q.misc.src;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cvt_valid_q <= '0;
    else
      cvt_valid_q <= {cvt_valid_q[0], word_q.misc.kind == 2'd1};
  end

  solver_norm #(.W(CVT_W), .COUNT_W(7)) u_cvt_norm (
    .value (cvt_value_q),
    .count (cvt_count),
    .zero  (cvt_zero)
  );

  always_ff @(posedge clk) begin
    cvt_dst_q <= {cvt_dst_q[0], word_q.misc.dst};
    cvt_value_q <= cvt_value;
    cvt_offset_q <= word_q.misc.shift;
    cvt_value2_q <= cvt_value_q;
    cvt_count_q <= cvt_count;
    cvt_zero_q <= cvt_zero;
    cvt_exp_q <= EXP_W'(cvt_offset_q) + EXP_W'(CVT_W - MANT);
  end

  assign cvt_shifted = cvt_value2_q << cvt_count_q;
  assign cvt_result = cvt_zero_q ? {MANT'(0), EXP_ZERO}
                                 : {cvt_shifted[CVT_W-1 -: MANT], cvt_exp_q - EXP_W'(cvt_count_q)};

  // float to fixed point
  logic                    fix_valid_q;
  logic [REG_W-1:0]        fix_dst_q;
  logic signed [MANT-1:0]  fix_mant_q;
  logic signed [6:0]       fix_amount_q;
  logic signed [EXP_W:0]   fix_amount;
  logic signed [MANT+14:0] fix_left;
  logic signed [MANT-1:0]  fix_right;
  logic signed [FIX_W-1:0] fix_result;

  assign fix_amount = (EXP_W + 1)'($signed(add_op_a[EXP_W-1:0])) + (EXP_W + 1)'(word_q.misc.shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fix_valid_q <= 1'b0;
    else
      fix_valid_q <= (word_q.misc.kind == 2'd3);
  end

  always_ff @(posedge clk) begin
    fix_dst_q <= word_q.misc.dst;
    fix_mant_q <= add_op_a[FW-1:EXP_W];
    if (fix_amount > 15)
      fix_amount_q <= 7'sd15;
    else if (fix_amount < -63)
      fix_amount_q <= -7'sd63;
    else
      fix_amount_q <= 7'(fix_amount);
  end

  assign fix_left = (MANT + 15)'(fix_mant_q) <<< fix_amount_q[3:0];
  assign fix_right = fix_mant_q >>> 6'(-fix_amount_q);

  // a mantissa wider than the result saturates on both shifts
  always_comb begin
    if (fix_amount_q[6] && fix_right[MANT-1:FIX_W-1] != {(MANT + 1 - FIX_W){fix_right[MANT-1]}})
      fix_result = {fix_right[MANT-1], {(FIX_W - 1){~fix_right[MANT-1]}}};
    else if (fix_amount_q[6])
      fix_result = FIX_W'(fix_right);
    else if (fix_left[MANT+14:FIX_W-1] != {(MANT + 16 - FIX_W){fix_left[MANT+14]}})
      fix_result = {fix_left[MANT+14], {(FIX_W - 1){~fix_left[MANT+14]}}};
    else
      fix_result = FIX_W'(fix_left);
  end

  always_ff @(posedge clk) begin
    if (fix_valid_q)
      fixed[fix_dst_q] <= fix_result;
  end

  // register writes
  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_REGS; index++) begin
      if (mul_valid_q[3] && int'(mul_dst_q[3]) == index)
        regs[index] <= mul_result;
      if (add_valid_q[3] && int'(add_dst_q[3]) == index)
        regs[index] <= add_result;
      if (seed_valid && int'(word_q.misc.dst) == index)
        regs[index] <= seed_result;
      if (cvt_valid_q[1] && int'(cvt_dst_q[1]) == index)
        regs[index] <= cvt_result;
    end
  end

endmodule
