module loop_dll (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [19:0] ie,
  input  logic signed [19:0] qe,
  input  logic signed [19:0] il,
  input  logic signed [19:0] ql,
  output logic signed [16:0] ed
);

  logic [19:0] abs_ie;
  logic [19:0] abs_qe;
  logic [19:0] abs_il;
  logic [19:0] abs_ql;
  logic [19:0] early;
  logic [19:0] late;
  logic [20:0] early_less;
  logic [20:0] late_less;
  logic [20:0] num;
  logic [20:0] den;
  logic        negative;
  logic        negative_last;
  logic [15:0] quot;
  logic signed [16:0] quot_signed;

  function automatic logic [19:0] magnitude(input logic signed [19:0] value);
    return value[19] ? 20'(-21'(value)) : value;
  endfunction

  always_ff @(posedge clk) begin
    abs_ie <= magnitude(ie);
    abs_qe <= magnitude(qe);
    abs_il <= magnitude(il);
    abs_ql <= magnitude(ql);
  end

  // max plus half the min of each pair
  always_ff @(posedge clk) begin
    if (abs_ie >= abs_qe)
      early <= abs_ie + (abs_qe >> 1);
    else
      early <= abs_qe + (abs_ie >> 1);
    if (abs_il >= abs_ql)
      late <= abs_il + (abs_ql >> 1);
    else
      late <= abs_ql + (abs_il >> 1);
  end

  // |E - L| over E + L; a zero denominator becomes 1 so the quotient is 0
  assign early_less = {1'b0, late} - {1'b0, early};
  assign late_less = {1'b0, early} - {1'b0, late};

  always_ff @(posedge clk) begin
    num <= late_less[20] ? early_less : late_less;
    den <= ({1'b0, early} + {1'b0, late}) | 21'((early == '0) && (late == '0));
  end

  always_ff @(posedge clk) begin
    negative <= late_less[20];
  end

  loop_divider #(.W(21), .Q(16)) u_divider (
    .clk  (clk),
    .num  (num),
    .den  (den),
    .quot (quot)
  );

  loop_delay #(.WIDTH(1), .DEPTH(8)) u_sign_delay (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (negative),
    .q     (negative_last)
  );

  assign quot_signed = {1'b0, quot};

  always_ff @(posedge clk) begin
    ed <= negative_last ? -quot_signed : quot_signed;
  end

endmodule
