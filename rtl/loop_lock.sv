module loop_lock (
  input  logic               clk,
  input  logic signed [19:0] ip,
  input  logic signed [19:0] qp,
  input  logic [3:0]         count,
  input  logic               locked,
  input  logic [15:0]        min_amp,
  input  logic [3:0]         threshold,
  output logic [3:0]         count_next,
  output logic               locked_next
);

  logic [19:0] abs_ip;
  logic [19:0] abs_qp;
  logic [20:0] amplitude;
  logic        dominant;
  logic        good;
  logic [3:0]  count_last;
  logic        locked_last;
  logic [3:0]  count_new;

  always_ff @(posedge clk) begin
    abs_ip <= ip[19] ? 20'(-21'(ip)) : ip;
    abs_qp <= qp[19] ? 20'(-21'(qp)) : qp;
  end

  always_ff @(posedge clk) begin
    amplitude <= {1'b0, abs_ip} + {1'b0, abs_qp};
    dominant <= {1'b0, abs_ip} >= {abs_qp, 1'b0};
  end

  always_ff @(posedge clk) begin
    good <= dominant && (amplitude >= 21'(min_amp));
  end

  loop_delay #(.WIDTH(5), .DEPTH(3)) u_state_delay (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({locked, count}),
    .q     ({locked_last, count_last})
  );

  // up by 1 to 15 on a good dump, down by 2 to 0 otherwise
  always_comb begin
    if (good)
      count_new = (count_last == 4'd15) ? 4'd15 : count_last + 4'd1;
    else
      count_new = (count_last < 4'd2) ? 4'd0 : count_last - 4'd2;
  end

  always_ff @(posedge clk) begin
    count_next <= count_new;
    if (count_new == 4'd0)
      locked_next <= 1'b0;
    else if (count_new >= threshold)
      locked_next <= 1'b1;
    else
      locked_next <= locked_last;
  end

endmodule
