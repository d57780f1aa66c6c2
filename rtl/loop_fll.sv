module loop_fll (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [19:0] ip,
  input  logic signed [19:0] qp,
  input  logic signed [11:0] prev_i,
  input  logic signed [11:0] prev_q,
  input  logic               prev_valid,
  output logic signed [11:0] cur_i,
  output logic signed [11:0] cur_q,
  output logic signed [15:0] ef
);

  logic        [8:0]  fits;
  logic        [3:0]  shift;
  logic signed [19:0] i_shifted;
  logic signed [19:0] q_shifted;
  logic signed [11:0] last_i;
  logic signed [11:0] last_q;
  logic signed [23:0] prod_ii;
  logic signed [23:0] prod_qq;
  logic signed [23:0] prod_iq;
  logic signed [23:0] prod_qi;
  logic signed [24:0] dot_product;
  logic signed [24:0] cross_product;
  logic        [23:0] x_q;
  logic signed [24:0] y_q;

  // least right shift that fits both components in 12 bits
  for (genvar s = 0; s < 9; s++) begin : g_fits
    assign fits[s] = (ip[19:11+s] == {(9-s){ip[19]}}) && (qp[19:11+s] == {(9-s){qp[19]}});
  end

  always_comb begin
    shift = 4'd8;
    for (int s = 7; s >= 0; s--)
      if (fits[s])
        shift = 4'(s);
  end

  assign i_shifted = ip >>> shift;
  assign q_shifted = qp >>> shift;

  // an invalid previous prompt gives dot_product = cross_product = 0, so ef = 0
  always_ff @(posedge clk) begin
    cur_i <= i_shifted[11:0];
    cur_q <= q_shifted[11:0];
    last_i <= prev_valid ? prev_i : 12'sd0;
    last_q <= prev_valid ? prev_q : 12'sd0;
  end

  // each sum of two products is one reduction
  assign prod_ii = last_i * cur_i;
  assign prod_qq = last_q * cur_q;
  assign prod_iq = last_i * cur_q;
  assign prod_qi = last_q * cur_i;

  always_ff @(posedge clk) begin
    dot_product <= 25'(prod_ii) + 25'(prod_qq);
    cross_product <= 25'(prod_iq) - 25'(prod_qi);
  end

  // fold into the right half-plane, sgn(0) = +1
  always_ff @(posedge clk) begin
    if (dot_product[24]) begin
      x_q <= 24'(-dot_product);
      y_q <= -cross_product;
    end else begin
      x_q <= 24'(dot_product);
      y_q <= cross_product;
    end
  end

  loop_cordic #(.IN_W(24)) u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .x     (x_q),
    .y     (y_q),
    .angle (ef)
  );

endmodule
