module solver_filter
  import tdcp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               load,
  input  logic signed [31:0] value,
  output logic signed [31:0] filtered
);

  localparam int W = 32 + AID_SHIFT;
  localparam int LOW = W / 2;

  // acc' = acc + x - (acc >>> AID_SHIFT), or x << AID_SHIFT on a load
  logic [W-1:0]     acc_q;
  logic             high_q;
  logic             carry_q;
  logic             spill_q;
  logic [W-1:0]     row_value;
  logic [W-1:0]     row_decay;
  logic [W-1:0]     row_sum;
  logic [W:0]       row_carry;
  logic [LOW:0]     low_sum;
  logic [W-LOW-1:0] high_sum;

  assign row_value = W'(value);
  assign row_decay = ~W'($signed(acc_q) >>> AID_SHIFT);
  assign row_sum = acc_q ^ row_value ^ row_decay;
  assign row_carry = {(acc_q & row_value) | (acc_q & row_decay) | (row_value & row_decay), 1'b1};

  // the low half is written first; the high half only reads acc bits that the low half leaves alone
  assign low_sum = {1'b0, row_sum[LOW-1:0]} + {1'b0, row_carry[LOW-1:0]};
  assign high_sum = row_sum[W-1:LOW] + {row_carry[W-1:LOW+1], spill_q} + (W - LOW)'(carry_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      high_q <= 1'b0;
    else
      high_q <= start & ~load;
  end

  always_ff @(posedge clk) begin
    if (start && load) begin
      acc_q <= {value, AID_SHIFT'(0)};
    end else if (start) begin
      acc_q[LOW-1:0] <= low_sum[LOW-1:0];
      carry_q <= low_sum[LOW];
      spill_q <= row_carry[LOW];
    end
    if (high_q)
      acc_q[W-1:LOW] <= high_sum;
  end

  assign filtered = acc_q[W-1:AID_SHIFT];

endmodule
