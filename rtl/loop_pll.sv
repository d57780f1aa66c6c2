module loop_pll (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [19:0] ip,
  input  logic signed [19:0] qp,
  output logic signed [15:0] ep
);

  logic        [19:0] x_q;
  logic signed [20:0] y_q;

  // costas: fold the prompt into the right half-plane, sgn(0) = +1
  always_ff @(posedge clk) begin
    if (ip[19]) begin
      x_q <= 20'(-21'(ip));
      y_q <= -21'(qp);
    end else begin
      x_q <= ip;
      y_q <= 21'(qp);
    end
  end

  loop_cordic #(.IN_W(20)) u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .x     (x_q),
    .y     (y_q),
    .angle (ep)
  );

endmodule
