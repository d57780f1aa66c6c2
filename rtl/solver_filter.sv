module solver_filter
  import tdcp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     load,
  input  logic signed [3:0][31:0]  values,
  output logic signed [3:0][31:0]  filtered
);

  localparam int W = 32 + AID_SHIFT;
  localparam int LOW = W / 2;

  // acc' = acc + x - (acc >>> AID_SHIFT), or x << AID_SHIFT on a load; the four accumulators take
  // the adder in turn, the lower half of one beside the upper half of the one before
  logic [3:0][W-1:0] acc_q;
  logic [3:0]        low_step;
  logic [3:0]        low_step_q;
  logic [3:0]        high_step_q;
  logic              carry_q;
  logic              spill_q;

  assign low_step = {low_step_q[2:0], start & ~load};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_step_q <= '0;
      high_step_q <= '0;
    end else begin
      low_step_q <= low_step;
      high_step_q <= low_step;
    end
  end

  logic [W-1:0] low_acc;
  logic [W-1:0] low_value;
  logic [W-1:0] high_acc;
  logic [W-1:0] high_value;

  always_comb begin
    low_acc = '0;
    low_value = '0;
    high_acc = '0;
    high_value = '0;
    for (int index = 0; index < 4; index++) begin
      if (low_step[index]) begin
        low_acc = low_acc | acc_q[index];
        low_value = low_value | W'($signed(values[index]));
      end
      if (high_step_q[index]) begin
        high_acc = high_acc | acc_q[index];
        high_value = high_value | W'($signed(values[index]));
      end
    end
  end

  // the high half only reads acc bits that the low half leaves alone
  logic [LOW-1:0]   low_row_sum;
  logic [LOW:0]     low_row_carry;
  logic [LOW:0]     low_sum;
  logic [W-1:0]     low_decay;
  logic [W-1:0]     high_decay;
  logic [W-LOW-1:0] high_row_sum;
  logic [W-LOW-1:0] high_row_carry;
  logic [W-LOW-1:0] high_sum;

  assign low_decay = ~W'($signed(low_acc) >>> AID_SHIFT);
  assign low_row_sum = low_acc[LOW-1:0] ^ low_value[LOW-1:0] ^ low_decay[LOW-1:0];
  assign low_row_carry = {(low_acc[LOW-1:0] & low_value[LOW-1:0]) | (low_acc[LOW-1:0] & low_decay[LOW-1:0])
                          | (low_value[LOW-1:0] & low_decay[LOW-1:0]), 1'b1};
  assign low_sum = {1'b0, low_row_sum} + {1'b0, low_row_carry[LOW-1:0]};

  assign high_decay = ~W'($signed(high_acc) >>> AID_SHIFT);
  assign high_row_sum = high_acc[W-1:LOW] ^ high_value[W-1:LOW] ^ high_decay[W-1:LOW];
  assign high_row_carry = (high_acc[W-2:LOW] & high_value[W-2:LOW]) | (high_acc[W-2:LOW] & high_decay[W-2:LOW])
                          | (high_value[W-2:LOW] & high_decay[W-2:LOW]);
  assign high_sum = high_row_sum + {high_row_carry, spill_q} + (W - LOW)'(carry_q);

  always_ff @(posedge clk) begin
    if (|low_step) begin
      carry_q <= low_sum[LOW];
      spill_q <= low_row_carry[LOW];
    end
    for (int index = 0; index < 4; index++) begin
      if (start && load)
        acc_q[index] <= {values[index], AID_SHIFT'(0)};
      else if (low_step[index])
        acc_q[index][LOW-1:0] <= low_sum[LOW-1:0];
      if (high_step_q[index])
        acc_q[index][W-1:LOW] <= high_sum;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_out
    assign filtered[index] = acc_q[index][W-1:AID_SHIFT];
  end

endmodule
