module solver_aid (
  input  logic               clk,
  input  logic [2:0][15:0]   los_h,
  input  logic [2:0][31:0]   scaled,
  input  logic [31:0]        rate,
  input  logic [47:0]        drift_term,
  output logic [31:0]        aid_rate
);

  localparam int W = 48;
  localparam int DIGITS = 8;
  localparam int ROWS = 3 * (DIGITS + 1);

  // booth radix-4 on the los component, one correction row per product
  logic [ROWS-1:0][W-1:0] rows;

  always_comb begin
    logic [16:0] h_ext;
    logic [2:0] group;
    logic [W-1:0] multiple;
    logic negate;
    rows = '0;
    for (int term = 0; term < 3; term++) begin
      h_ext = {los_h[term], 1'b0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        group = h_ext[2*digit +: 3];
        negate = group[2] & ~(group[1] & group[0]);
        case (group)
          3'b001, 3'b010, 3'b101, 3'b110: multiple = W'($signed(scaled[term]));
          3'b011, 3'b100: multiple = W'($signed(scaled[term])) << 1;
          default: multiple = '0;
        endcase
        if (negate)
          multiple = ~multiple;
        rows[term*(DIGITS+1)+digit] = multiple << (2 * digit);
        rows[term*(DIGITS+1)+DIGITS][2*digit] = negate;
      end
    end
  end

  // partial products
  logic [5:0][W-1:0] stage1;
  logic [5:0][W-1:0] stage1_q;

  solver_csa #(.W(W), .ROWS(ROWS), .LEVELS(4), .OUT_ROWS(6)) u_tree1 (
    .in  (rows),
    .out (stage1)
  );

  // reduction with the nominal rate and the drift term
  logic [7:0][W-1:0] stage2_in;
  logic [1:0][W-1:0] stage2;
  logic [1:0][W-1:0] stage2_q;

  assign stage2_in = {stage1_q, {rate, 16'd0}, drift_term};

  solver_csa #(.W(W), .ROWS(8), .LEVELS(4), .OUT_ROWS(2)) u_tree2 (
    .in  (stage2_in),
    .out (stage2)
  );

  // carry-propagate add, rounded to the rate unit
  logic [W-1:0] sum;

  assign sum = stage2_q[0] + stage2_q[1];

  always_ff @(posedge clk) begin
    stage1_q <= stage1;
    stage2_q <= stage2;
    aid_rate <= sum[W-1:16];
  end

endmodule
