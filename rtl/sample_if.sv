module sample_if
  import tdcp_pkg::*;
(
  input  logic                        clk_adc,
  input  logic                        adc_rst_n,
  input  logic                        core_rst_adc_n,
  input  logic [1:0]                  adc_i,
  input  logic [1:0]                  adc_q,

  input  logic                        clk_core,
  input  logic                        core_rst_n,
  input  logic                        adc_rst_core_n,
  output logic [NUM_GROUPS-1:0]       smp_valid,
  output logic [NUM_GROUPS-1:0][1:0]  smp_i,
  output logic [NUM_GROUPS-1:0][1:0]  smp_q,
  output logic [NUM_GROUPS-1:0][15:0] smp_time
);

  logic        out_valid;
  logic [1:0]  out_i;
  logic [1:0]  out_q;
  logic [15:0] sample_count;
  logic [15:0] count_next;

  sample_fifo u_fifo (
    .clk_adc        (clk_adc),
    .adc_rst_n      (adc_rst_n),
    .core_rst_adc_n (core_rst_adc_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .adc_rst_core_n (adc_rst_core_n),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q)
  );

  // samples delivered since the core left reset, counted at the group stage because a sample
  // that an adc reset stops there in its first cycle never reaches a channel
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      sample_count <= '0;
    else
      sample_count <= count_next;
  end

  assign count_next = sample_count + {15'd0, smp_valid[0]};

  // one repeater per channel group; the copies are kept apart so each drives only its own group
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    (* keep *) logic group_valid;
    (* keep *) logic [1:0] group_i;
    (* keep *) logic [1:0] group_q;
    (* keep *) logic [15:0] group_time;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n)
        group_valid <= 1'b0;
      else if (!adc_rst_core_n)
        group_valid <= 1'b0;
      else
        group_valid <= out_valid;
    end

    always_ff @(posedge clk_core) begin
      group_i <= out_i;
      group_q <= out_q;
      group_time <= count_next;
    end

    // the adc reset's core copy clears the stage on the next edge, so it also holds back a
    // sample already in the stage in its first cycle
    assign smp_valid[g] = group_valid && adc_rst_core_n;
    assign smp_i[g] = group_i;
    assign smp_q[g] = group_q;
    assign smp_time[g] = group_time;
  end

endmodule
