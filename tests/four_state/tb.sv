`timescale 1ns / 1ps

module tb;
  localparam int SETTLE_ADC_CYCLES = 8;
  localparam int RESET_ADC_CYCLES = 24;
  localparam int RUN_NS = 7000;
  localparam int MARK_CYCLES = 300;
  localparam int REPORTED = 10;

  // clocks, the ADC clock slightly off its nominal period so that the domains drift
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic clk_adc = 1'b0;
  always #4.6295 clk_core = ~clk_core;
  always #9.259 clk_ahb = ~clk_ahb;
  always #18.5191 clk_adc = ~clk_adc;

  logic rst_core_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  logic [1:0]  adc_i = 2'b00;
  logic [1:0]  adc_q = 2'b00;
  logic        ahb_sel = 1'b0;
  logic [13:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        irq;
  logic        dma_valid;
  logic [31:0] dma_data;
  logic        dma_last;
  logic        dma_ready = 1'b0;
  logic        epoch_mark = 1'b0;
  logic [15:0] scan_out;

  // one slave on the bus, so HREADY is its own HREADYOUT
  tdcp dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_adc      (clk_adc),
    .rst_adc_n    (rst_adc_n),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .clk_ahb      (clk_ahb),
    .rst_ahb_n    (rst_ahb_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .irq          (irq),
    .dma_valid    (dma_valid),
    .dma_data     (dma_data),
    .dma_last     (dma_last),
    .dma_ready    (dma_ready),
    .epoch_mark   (epoch_mark),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // x checks, armed once the first reset has acted
  string phase = "power-up";
  bit armed = 1'b0;
  int unknowns = 0;
  int phase_unknowns = 0;
  int ahb_checks = 0;
  int core_checks = 0;
  int passed = 0;
  int failed = 0;
  int words = 0;
  int irq_edges = 0;

  task automatic unknown(string name, logic value);
    unknowns++;
    phase_unknowns++;
    if (unknowns <= REPORTED)
      $error("%s is %b at %0t, %s", name, value, $realtime, phase);
  endtask

  always @(negedge clk_ahb) begin
    if (armed) begin
      ahb_checks++;
      if ($isunknown(ahb_readyout)) unknown("ahb_readyout", ahb_readyout);
      if ($isunknown(ahb_resp)) unknown("ahb_resp", ahb_resp);
      if ($isunknown(irq)) unknown("irq", irq);
    end
  end

  always @(negedge clk_core) begin
    if (armed) begin
      core_checks++;
      if ($isunknown(dma_valid)) unknown("dma_valid", dma_valid);
      if ($isunknown(dma_last)) unknown("dma_last", dma_last);
    end
  end

  // samples, DMA back-pressure and epoch marks
  int seed = 7;

  always @(negedge clk_adc) begin
    adc_i <= 2'($random(seed));
    adc_q <= 2'($random(seed));
  end

  int core_cycles = 0;

  always @(negedge clk_core) begin
    core_cycles++;
    dma_ready <= ($random(seed) & 3) != 0;
    epoch_mark <= core_cycles % MARK_CYCLES == 0;
  end

  // host traffic
  int transfers = 0;
  int errors = 0;

  task automatic transfer(logic write, logic [13:0] addr, logic [31:0] wdata, logic [2:0] size);
    int wait_cycles = 0;

    @(negedge clk_ahb);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr = addr;
    ahb_size = size;
    do @(posedge clk_ahb); while (ahb_readyout !== 1'b1 && ++wait_cycles < 100);

    @(negedge clk_ahb);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    do @(posedge clk_ahb); while (ahb_readyout !== 1'b1 && ++wait_cycles < 100);
    transfers++;
    if (ahb_resp === 1'b1) errors++;
  endtask

  // records on, every interrupt enabled, a short expected count so that epochs miss it, then reads,
  // a bad size, an unaligned address, a reserved offset and a ring read
  initial begin
    @(posedge rst_ahb_n);
    repeat (4) @(posedge clk_ahb);
    forever begin
      transfer(1'b1, 14'h0008, 32'h0000_0018, 3'd2);
      transfer(1'b1, 14'h0010, 32'h0000_001f, 3'd2);
      transfer(1'b1, 14'h001c, 32'h0000_0064, 3'd2);
      transfer(1'b0, 14'h0000, 32'h0, 3'd2);
      transfer(1'b0, 14'h000c, 32'h0, 3'd2);
      transfer(1'b0, 14'h0014, 32'h0, 3'd2);
      transfer(1'b0, 14'h0040, 32'h0, 3'd1);
      transfer(1'b0, 14'h0042, 32'h0, 3'd2);
      transfer(1'b1, 14'h0038, 32'h0000_0001, 3'd2);
      transfer(1'b0, 14'h0810, 32'h0, 3'd2);
      transfer(1'b0, 14'h2000, 32'h0, 3'd2);
      repeat (40) @(posedge clk_ahb);
      transfer(1'b1, 14'h0014, 32'h0000_001f, 3'd2);
    end
  end

  // reset sequence
  task automatic finish_phase();
    if (phase_unknowns == 0) passed++;
    else failed++;
    $display("%s: %0d unknown values", phase, phase_unknowns);
    phase_unknowns = 0;
  endtask

  task automatic apply(string name, bit core, bit adc, bit ahb);
    finish_phase();
    phase = name;
    #1.3;
    if (core) rst_core_n = 1'b0;
    if (adc) rst_adc_n = 1'b0;
    if (ahb) rst_ahb_n = 1'b0;
    repeat (RESET_ADC_CYCLES) @(posedge clk_adc);
    release_resets();
    #RUN_NS;
  endtask

  // rst_ahb_n is released on clk_ahb as the SoC does, the others at any time
  task automatic release_resets();
    rst_core_n = 1'b1;
    #3.1;
    rst_adc_n = 1'b1;
    @(posedge clk_ahb);
    #1;
    rst_ahb_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (SETTLE_ADC_CYCLES) @(posedge clk_adc);
    armed = 1'b1;
    repeat (RESET_ADC_CYCLES - SETTLE_ADC_CYCLES) @(posedge clk_adc);
    release_resets();
    #RUN_NS;

    apply("rst_core_n", 1'b1, 1'b0, 1'b0);
    apply("rst_adc_n", 1'b0, 1'b1, 1'b0);
    apply("rst_ahb_n", 1'b0, 1'b0, 1'b1);
    apply("all resets", 1'b1, 1'b1, 1'b1);
    finish_phase();

    $display("%0d transfers (%0d errors), %0d record words seen, %0d irq edges", transfers, errors,
             words, irq_edges);
    $display("%0d clk_ahb and %0d clk_core cycles checked", ahb_checks, core_checks);
    if (words == 0 || irq_edges == 0 || transfers == 0)
      $error("the outputs never moved, so the run shows nothing");
    $display("four-state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // activity seen, so that a silent design cannot pass
  always @(posedge clk_core) if (dma_valid === 1'b1 && dma_ready === 1'b1) words++;
  always @(posedge irq) irq_edges++;

endmodule
