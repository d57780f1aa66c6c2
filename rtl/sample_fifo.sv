module sample_fifo (
  input  logic       clk_adc,
  input  logic       adc_rst_n,
  input  logic       core_rst_adc_n,
  input  logic [1:0] adc_i,
  input  logic [1:0] adc_q,

  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       adc_rst_core_n,
  output logic       out_valid,
  output logic [1:0] out_i,
  output logic [1:0] out_q
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  // write side
  logic [3:0] capture;
  logic       write_run;
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] entry [8];

  always_ff @(posedge clk_adc) begin
    capture <= {adc_i, adc_q};
  end

  // the adc reset clears the write side at once, and the core reset's adc copy clears it on the
  // clock edge, on which that copy is also asserted
  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_run <= 1'b0;
      write_bin <= '0;
      write_gray <= '0;
    end else if (!core_rst_adc_n) begin
      write_run <= 1'b0;
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_run <= 1'b1;
      if (write_run) begin
        write_bin <= write_bin + 4'd1;
        write_gray <= to_gray(write_bin + 4'd1);
      end
    end
  end

  always_ff @(posedge clk_adc) begin
    if (write_run && core_rst_adc_n)
      entry[write_bin[2:0]] <= capture;
  end

  // read side
  logic       run_sync;
  logic [3:0] write_gray_sync;
  logic       reset_seen;
  logic       read_open;
  logic [3:0] read_bin;
  logic [3:0] read_gray;
  logic       pop;

  // not cleared by the core reset, so a short core reset still waits for the write side to restart
  sync_2ff #(.WIDTH(5)) u_write_sync (
    .clk   (clk_core),
    .rst_n (adc_rst_core_n),
    .d     ({write_run, write_gray}),
    .q     ({run_sync, write_gray_sync})
  );

  // the read side opens only after it has seen the write side held and then running again
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      reset_seen <= 1'b0;
    else if (!adc_rst_core_n)
      reset_seen <= 1'b0;
    else if (!run_sync)
      reset_seen <= 1'b1;
  end

  assign read_open = reset_seen && run_sync;
  assign pop = read_open && (read_gray != write_gray_sync);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
    end else if (!adc_rst_core_n) begin
      read_bin <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop;
      if (!read_open) begin
        read_bin <= '0;
        read_gray <= '0;
      end else if (pop) begin
        read_bin <= read_bin + 4'd1;
        read_gray <= to_gray(read_bin + 4'd1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop)
      {out_i, out_q} <= entry[read_bin[2:0]];
  end

endmodule
