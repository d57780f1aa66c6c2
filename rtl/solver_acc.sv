module solver_acc #(
  parameter int W = 54
) (
  input  logic         clk,
  input  logic         clear,
  input  logic         en,
  input  logic         negate,
  input  logic [W-1:0] value,
  output logic [W-1:0] total
);

  localparam int LOW = W / 2;
  localparam int HIGH = W - LOW;

  // the operand is registered, then the lower half is added, then the upper half with the carry
  logic [W-1:0]    operand_q;
  logic            negate_q;
  logic            low_pending_q;
  logic            high_pending_q;
  logic [LOW-1:0]  low_q;
  logic [HIGH-1:0] high_q;
  logic [HIGH-1:0] value_high_q;
  logic            carry_q;
  logic [LOW:0]    low_sum;

  assign low_sum = {1'b0, low_q} + {1'b0, operand_q[LOW-1:0]} + (LOW + 1)'(negate_q);

  always_ff @(posedge clk) begin
    operand_q <= negate ? ~value : value;
    negate_q <= negate;
    if (clear) begin
      low_q <= '0;
      high_q <= '0;
      low_pending_q <= 1'b0;
      high_pending_q <= 1'b0;
    end else begin
      low_pending_q <= en;
      high_pending_q <= low_pending_q;
      if (low_pending_q) begin
        low_q <= low_sum[LOW-1:0];
        carry_q <= low_sum[LOW];
        value_high_q <= operand_q[W-1:LOW];
      end
      if (high_pending_q)
        high_q <= high_q + value_high_q + HIGH'(carry_q);
    end
  end

  assign total = {high_q, low_q};

endmodule
