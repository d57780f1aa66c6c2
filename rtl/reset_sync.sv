module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;
  logic       rst_sync_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // a reset entering another domain is also asserted on that domain's edge, and a short pulse is
  // stretched by the first pair, so running logic there never sees an asynchronous change
  if (SYNC_ASSERT) begin : g_sync_assert
    logic [1:0] hold;

    always_ff @(posedge clk) begin
      hold <= {hold[0], stage[1]};
    end

    assign rst_sync_n = hold[1];
  end else begin : g_async_assert
    assign rst_sync_n = stage[1];
  end

  // scan controls every reset from its pin
  assign rst_out_n = scan_mode ? rst_in_n : rst_sync_n;

endmodule
