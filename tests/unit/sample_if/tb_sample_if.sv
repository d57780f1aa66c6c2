`timescale 1ns / 1ps

module tb_sample_if;
  import tdcp_pkg::*;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic scan_mode = 1'b0;
  logic [1:0] adc_i = '0;
  logic [1:0] adc_q = '0;

  logic core_rst_n;
  logic adc_rst_n;
  logic adc_rst_core_n;
  logic core_rst_adc_n;

  logic [NUM_GROUPS-1:0]       smp_valid;
  logic [NUM_GROUPS-1:0][1:0]  smp_i;
  logic [NUM_GROUPS-1:0][1:0]  smp_q;
  logic [NUM_GROUPS-1:0][15:0] smp_time;

  // the adc clock is slightly slow, so its phase sweeps across the core clock
  always #4.6295 clk_core = !clk_core;
  always #18.55 clk_adc = !clk_adc;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_adc_reset (
    .clk       (clk_adc),
    .rst_in_n  (rst_adc_n),
    .scan_mode (scan_mode),
    .rst_out_n (adc_rst_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_adc_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_adc_n),
    .scan_mode (scan_mode),
    .rst_out_n (adc_rst_core_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_adc (
    .clk       (clk_adc),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_adc_n)
  );

  sample_if dut (
    .clk_adc        (clk_adc),
    .adc_rst_n      (adc_rst_n),
    .core_rst_adc_n (core_rst_adc_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .adc_rst_core_n (adc_rst_core_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_time       (smp_time)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30)
        $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // adc source: a new random sample after every adc edge
  logic [3:0] sent [$];

  always @(negedge clk_adc) begin
    logic [3:0] value;
    value = 4'($urandom);
    {adc_i, adc_q} = value;
    sent.push_back(value);
  end

  // core monitor
  logic [3:0]  got [$];
  logic [15:0] expected_time = '0;
  int          delivered = 0;
  int          group_mismatch = 0;
  int          time_errors = 0;
  int          reset_leaks = 0;
  int          adc_reset_age = 0;

  always @(posedge clk_core) begin
    if (!adc_rst_n)
      adc_reset_age++;
    else
      adc_reset_age = 0;
  end

  always @(negedge clk_core) begin
    for (int g = 1; g < NUM_GROUPS; g++)
      if (smp_valid[g] != smp_valid[0] || (smp_valid[0] && (smp_i[g] != smp_i[0] || smp_q[g] != smp_q[0]
          || smp_time[g] != smp_time[0])))
        group_mismatch++;
    if (!core_rst_n)
      expected_time = '0;
    if (smp_valid[0]) begin
      // samples written before an adc reset may still cross within the synchronizer latency
      if (!core_rst_n || !adc_rst_core_n || adc_reset_age > 4)
        reset_leaks++;
      if (smp_time[0] != expected_time) begin
        time_errors++;
        $display("time %0d, expected %0d at %0t", smp_time[0], expected_time, $time);
      end
      expected_time = smp_time[0] + 16'd1;
      got.push_back({smp_i[0], smp_q[0]});
      delivered++;
    end
  end

  // latency in the normal flow, in core edges after each sample's write and capture edges
  realtime core_edges[$];
  realtime adc_edges[$];
  realtime write_edges[$];
  realtime capture_edges[$];
  bit      latency_on = 1'b0;
  int      latency_samples = 0;
  int      latency_wrong = 0;
  int      capture_count[10];
  real     capture_least = 1.0e9;
  real     capture_most = 0.0;

  always @(posedge clk_core) begin
    core_edges.push_back($realtime);
    if (core_edges.size() > 16)
      void'(core_edges.pop_front());
  end

  always @(posedge clk_adc) begin
    if (latency_on && dut.u_fifo.write_run && core_rst_adc_n && adc_rst_n) begin
      write_edges.push_back($realtime);
      capture_edges.push_back(adc_edges[$]);
    end
    adc_edges.push_back($realtime);
    if (adc_edges.size() > 4)
      void'(adc_edges.pop_front());
  end

  function automatic int edges_after(realtime from);
    int count;
    count = 0;
    foreach (core_edges[k])
      if (core_edges[k] > from)
        count++;
    return count;
  endfunction

  always @(negedge clk_core) begin
    if (smp_valid[0] && write_edges.size()) begin
      int after_write;
      int after_capture;
      after_write = edges_after(write_edges.pop_front());
      after_capture = edges_after(capture_edges[0]);
      if (after_write != 4) begin
        latency_wrong++;
        if (latency_wrong < 10)
          $display("smp_valid at core edge %0d after its write edge, at %0t", after_write, $time);
      end
      if (after_capture < 10)
        capture_count[after_capture]++;
      if ((core_edges[$] - capture_edges[0]) / 9.259 < capture_least)
        capture_least = (core_edges[$] - capture_edges[0]) / 9.259;
      if ((core_edges[$] - capture_edges[0]) / 9.259 > capture_most)
        capture_most = (core_edges[$] - capture_edges[0]) / 9.259;
      void'(capture_edges.pop_front());
      latency_samples++;
    end
  end

  // the delivered run must be a contiguous run of the adc samples
  task automatic check_segment(input string what, input int least);
    int found;
    found = -1;
    for (int start = 0; start + got.size() <= sent.size() && found < 0; start++) begin
      bit same;
      same = 1'b1;
      for (int n = 0; n < got.size() && same; n++)
        if (got[n] != sent[start + n])
          same = 1'b0;
      if (same)
        found = start;
    end
    check(got.size() >= least, $sformatf("%s: %0d samples delivered, at least %0d expected", what, got.size(), least));
    check(found >= 0, $sformatf("%s: delivered samples are a contiguous run of the adc stream", what));
    got.delete();
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  initial begin
    core_cycles(5);
    rst_adc_n = 1'b1;
    core_cycles(7);
    rst_core_n = 1'b1;

    // normal flow
    latency_on = 1'b1;
    core_cycles(7980);
    latency_on = 1'b0;
    core_cycles(20);
    check(latency_samples > 1900 && write_edges.size() == 0 && latency_wrong == 0,
          $sformatf("%0d samples timed, %0d undelivered, %0d not at the 4th core edge after the write",
                    latency_samples, write_edges.size(), latency_wrong));
    $display("capture edge to smp_valid: %0d samples at the 8th core edge, %0d at the 9th, %0d other, %.2f to %.2f clk_core cycles",
             capture_count[8], capture_count[9], latency_samples - capture_count[8] - capture_count[9],
             capture_least, capture_most);
    check(delivered > 1900 && delivered < 2010, $sformatf("%0d samples in 8000 core cycles", delivered));
    check_segment("first run", 1900);

    // adc reset: time runs on, stream realigns
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    core_cycles(40);
    got.delete();
    rst_adc_n = 1'b1;
    core_cycles(4000);
    check_segment("after adc reset", 900);

    // short adc reset pulse
    #3;
    rst_adc_n = 1'b0;
    #4;
    rst_adc_n = 1'b1;
    core_cycles(40);
    got.delete();
    core_cycles(2000);
    check_segment("after short adc reset", 400);

    // long core reset: time restarts at 0
    #1;
    rst_core_n = 1'b0;
    core_cycles(30);
    check(smp_valid == '0, "no sample during core reset");
    got.delete();
    rst_core_n = 1'b1;
    core_cycles(3);
    check(smp_time[0] == 16'd0, "time restarts at 0");
    core_cycles(3000);
    check_segment("after core reset", 700);

    // short core reset pulse, shorter than an adc period
    #2;
    rst_core_n = 1'b0;
    #6;
    rst_core_n = 1'b1;
    got.delete();
    core_cycles(3000);
    check_segment("after short core reset", 700);

    // both resets overlapping
    rst_core_n = 1'b0;
    #50;
    rst_adc_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    #200;
    rst_adc_n = 1'b1;
    got.delete();
    core_cycles(3000);
    check_segment("after both resets", 700);

    check(group_mismatch == 0, $sformatf("%0d cycles where groups differ", group_mismatch));
    check(time_errors == 0, $sformatf("%0d samples with a wrong time", time_errors));
    check(reset_leaks == 0, $sformatf("%0d samples delivered during reset", reset_leaks));

    $display("sample_if: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("sample_if bench failed");
    $finish;
  end

endmodule
