module loop_arbiter #(
  parameter int N = 20,
  parameter int CH_W = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [N-1:0]    pending,
  input  logic            record_en,
  output logic            take,
  output logic [CH_W-1:0] take_ch,
  output logic            take_record
);

  logic [N-1:0]    taken_q;
  logic [N-1:0]    above_q;
  logic [N-1:0]    request;
  logic [N-1:0]    upper;
  logic [N-1:0]    pool;
  logic [N-1:0]    grant;
  logic [N-1:0]    grant_above;
  logic [CH_W-1:0] grant_ch;

  // the channel taken in this cycle still shows its pending bit, so it is masked
  assign request = pending & ~taken_q;
  assign upper = request & above_q;
  assign pool = (|upper) ? upper : request;

  always_comb begin
    grant = '0;
    grant_ch = '0;
    for (int k = N - 1; k >= 0; k--) begin
      if (pool[k]) begin
        grant = '0;
        grant[k] = 1'b1;
        grant_ch = CH_W'(k);
      end
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < N; k++) begin
      grant_above[k] = seen;
      seen = seen | grant[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= '0;
      above_q <= '0;
      take <= 1'b0;
      take_ch <= '0;
      take_record <= 1'b0;
    end else begin
      taken_q <= grant;
      take <= |grant;
      take_ch <= grant_ch;
      take_record <= record_en;
      if (|grant)
        above_q <= grant_above;
    end
  end

endmodule
