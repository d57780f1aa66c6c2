`timescale 1ns / 1ps

module tb;
  localparam int CHAINS = 16;
  localparam int CHECKED = 128;

  // one 25 MHz shift clock drives all three clock ports, since no chain crosses a domain
  logic clk = 1'b0;
  always #20 clk = ~clk;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tdcp dut (
    .clk_core     (clk),
    .rst_core_n   (1'b1),
    .clk_adc      (clk),
    .rst_adc_n    (1'b1),
    .adc_i        (2'b00),
    .adc_q        (2'b00),
    .clk_ahb      (clk),
    .rst_ahb_n    (1'b1),
    .ahb_sel      (1'b0),
    .ahb_addr     (14'h0000),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'b000),
    .ahb_wdata    (32'h0000_0000),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_resp     (),
    .ahb_rdata    (),
    .irq          (),
    .dma_valid    (),
    .dma_data     (),
    .dma_last     (),
    .dma_ready    (1'b0),
    .epoch_mark   (1'b0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  string report;
  string domain [CHAINS];
  int length [CHAINS];
  bit sent [CHAINS][];
  logic seen [CHAINS][];
  int shifts;
  int passed;
  int failed;

  // chain lengths from the layout's scan report
  task automatic read_report();
    int file;
    int index;
    int count;
    string clock;
    string first;
    string last;
    int chains = 0;

    if (!$value$plusargs("chains=%s", report)) $fatal(1, "no +chains=FILE given");
    file = $fopen(report, "r");
    if (file == 0) $fatal(1, "cannot open %s", report);
    while ($fscanf(file, "%d %s %d %s %s", index, clock, count, first, last) == 5) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "%s names chain %0d", report, index);
      domain[index] = clock;
      length[index] = count;
      chains++;
    end
    $fclose(file);
    if (chains != CHAINS) $fatal(1, "%s lists %0d chains, not %0d", report, chains, CHAINS);
  endtask

  // the smallest shift count after which scan_out repeats the sent bits over the checked window
  function automatic int arrival(int chain);
    for (int delay = 1; delay + CHECKED <= shifts; delay++) begin
      bit match = 1'b1;
      for (int k = delay; k < delay + CHECKED && match; k++)
        match = seen[chain][k] === logic'(sent[chain][k - delay]);
      if (match) return delay;
    end
    return -1;
  endfunction

  // xorshift, so that no shift of the pattern repeats it
  function automatic int unsigned scramble(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int unsigned state;
    int longest;

    read_report();
    state = 32'h1234_5678;
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    shifts = longest + CHECKED;
    foreach (sent[chain]) begin
      sent[chain] = new[shifts];
      seen[chain] = new[shifts + 1];
      for (int k = 0; k < shifts; k++) begin
        state = scramble(state);
        sent[chain][k] = state[31];
      end
    end

    // after k shifts scan_out shows the bit sent at shift k - length
    for (int k = 0; k <= shifts; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        scan_in[chain] = k < shifts ? sent[chain][k] : 1'b0;
      end
    end

    foreach (length[chain]) begin
      int delay;
      bit whole;

      delay = arrival(chain);
      whole = delay == length[chain];
      for (int k = length[chain]; k <= shifts && whole; k++)
        whole = seen[chain][k] === logic'(sent[chain][k - length[chain]]);
      if (whole) begin
        passed++;
        $display("chain %0d %s %0d flops, pattern arrived after %0d shifts", chain, domain[chain],
                 length[chain], delay);
      end else begin
        failed++;
        if (delay < 0)
          $error("chain %0d %s %0d flops, pattern never arrived at scan_out[%0d]", chain,
                 domain[chain], length[chain], chain);
        else
          $error("chain %0d %s %0d flops, pattern arrived after %0d shifts", chain, domain[chain],
                 length[chain], delay);
      end
    end

    $display("scan-shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
