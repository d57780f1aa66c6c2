module solver_sum_lane #(
  parameter int                       W = 73,
  parameter int                       LOW = 37,
  parameter int                       SUMS = 8,
  parameter logic [SUMS-1:0][7:0]     WIDTHS = '0,
  parameter logic [SUMS-1:0][4:0]     SOURCES = '0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                en,
  input  logic                negate,
  input  logic [4:0]          index,
  input  logic [W-1:0]        value,
  input  logic [4:0]          read_index,
  output logic [W-1:0]        read_value
);

  localparam int HIGH = W - LOW;

  // operand registered, inverted for a subtraction
  logic            low_en_q;
  logic [4:0]      low_index_q;
  logic [W-1:0]    operand_q;
  logic            negate_q;

  // upper part one cycle behind the lower
  logic            high_en_q;
  logic [4:0]      high_index_q;
  logic [HIGH-1:0] high_operand_q;
  logic            carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_en_q <= 1'b0;
      high_en_q <= 1'b0;
    end else begin
      low_en_q <= en;
      high_en_q <= low_en_q;
    end
  end

  logic [LOW-1:0]  low_read;
  logic [HIGH-1:0] high_read;
  logic [LOW:0]    low_sum;
  logic [HIGH-1:0] high_sum;
  logic [4:0]      low_select;
  logic [4:0]      high_select;

  assign low_sum = {1'b0, low_read} + {1'b0, operand_q[LOW-1:0]} + (LOW + 1)'(negate_q);
  assign high_sum = high_read + high_operand_q + HIGH'(carry_q);

  always_ff @(posedge clk) begin
    if (en) begin
      operand_q <= negate ? ~value : value;
      negate_q <= negate;
      low_index_q <= index;
    end
    if (low_en_q) begin
      high_operand_q <= operand_q[W-1:LOW];
      carry_q <= low_sum[LOW];
      high_index_q <= low_index_q;
    end
  end

  // the read multiplexers serve the adder first and the convert operation when the adder is idle
  assign low_select = low_en_q ? low_index_q : read_index;
  assign high_select = high_en_q ? high_index_q : read_index;

  logic [SUMS-1:0][LOW-1:0]  low_terms;
  logic [SUMS-1:0][HIGH-1:0] high_terms;

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    localparam int SW = int'(WIDTHS[sum]);
    localparam logic [4:0] SOURCE = SOURCES[sum];
    localparam int LW = (SW < LOW) ? SW : LOW;

    logic [SW-1:0] total;

    if (SW > LOW) begin : g_split
      assign low_terms[sum] = (low_select == SOURCE) ? total[LOW-1:0] : '0;
      assign high_terms[sum] = (high_select == SOURCE) ? HIGH'($signed(total[SW-1:LOW])) : '0;

      always_ff @(posedge clk) begin
        if (clear) begin
          total <= '0;
        end else begin
          if (low_en_q && low_index_q == SOURCE)
            total[LOW-1:0] <= low_sum[LOW-1:0];
          if (high_en_q && high_index_q == SOURCE)
            total[SW-1:LOW] <= high_sum[SW-LOW-1:0];
        end
      end
    end else begin : g_low
      assign low_terms[sum] = (low_select == SOURCE) ? LOW'($signed(total)) : '0;
      assign high_terms[sum] = (high_select == SOURCE) ? {HIGH{total[SW-1]}} : '0;

      always_ff @(posedge clk) begin
        if (clear)
          total <= '0;
        else if (low_en_q && low_index_q == SOURCE)
          total <= low_sum[LW-1:0];
      end
    end
  end

  always_comb begin
    low_read = '0;
    high_read = '0;
    for (int sum = 0; sum < SUMS; sum++) begin
      low_read = low_read | low_terms[sum];
      high_read = high_read | high_terms[sum];
    end
  end

  assign read_value = {high_read, low_read};

endmodule
