module solver_acc #(
  parameter int W = 54
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         en,
  input  logic         negate,
  input  logic [W-1:0] value,
  output logic [W-1:0] total
);

  localparam int PARTS = (W + 31) / 32;
  localparam int PART_W = (W + PARTS - 1) / PARTS;

  // the operand is held while its parts are added one per cycle, low part first, because a sum
  // takes at most one operand every four cycles
  logic [W-1:0]     operand_q;
  logic [PARTS-1:0] pending_q;
  logic [PARTS-1:0] carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_q <= '0;
    else if (clear)
      pending_q <= '0;
    else
      pending_q <= (pending_q << 1) | PARTS'(en);
  end

  always_ff @(posedge clk) begin
    if (en) begin
      operand_q <= negate ? ~value : value;
      carry_q[0] <= negate;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    localparam int LSB = part * PART_W;
    localparam int MSB = (LSB + PART_W > W) ? W - 1 : LSB + PART_W - 1;
    localparam int PW = MSB - LSB + 1;

    logic [PW:0] part_sum;

    assign part_sum = {1'b0, total[MSB:LSB]} + {1'b0, operand_q[MSB:LSB]} + (PW + 1)'(carry_q[part]);

    always_ff @(posedge clk) begin
      if (clear)
        total[MSB:LSB] <= '0;
      else if (pending_q[part])
        total[MSB:LSB] <= part_sum[PW-1:0];
    end

    if (part + 1 < PARTS) begin : g_carry
      always_ff @(posedge clk) begin
        if (pending_q[part])
          carry_q[part+1] <= part_sum[PW];
      end
    end
  end

endmodule
