`timescale 1ns / 1ps

module tb;
  import tdcp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // unit under test
  cfg_t                 cfg = '0;
  logic                 prompt_p0_en = 1'b0;
  logic [PROMPT_AW-1:0] prompt_p0_addr = '0;
  logic [31:0]          prompt_p0_wdata = '0;
  logic                 prompt_p1_en;
  logic [PROMPT_AW-1:0] prompt_p1_addr;
  logic [31:0]          prompt_p1_rdata;
  logic [PROMPT_AW:0]   prompt_wptr = '0;
  logic [PROMPT_AW:0]   prompt_rptr;
  logic                 sol_p0_en = 1'b0;
  logic [SOL_AW-1:0]    sol_p0_addr = '0;
  logic [31:0]          sol_p0_wdata = '0;
  logic                 sol_p1_en;
  logic [SOL_AW-1:0]    sol_p1_addr;
  logic [31:0]          sol_p1_rdata;
  logic [SOL_AW:0]      sol_wptr = '0;
  logic [SOL_AW:0]      sol_rptr;
  logic                 dma_valid;
  logic [31:0]          dma_data;
  logic                 dma_last;
  logic                 dma_ready = 1'b0;
  logic [15:0]          status;

  dma_stream dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .prompt_p1_en    (prompt_p1_en),
    .prompt_p1_addr  (prompt_p1_addr),
    .prompt_p1_rdata (prompt_p1_rdata),
    .prompt_wptr     (prompt_wptr),
    .prompt_rptr     (prompt_rptr),
    .sol_p1_en       (sol_p1_en),
    .sol_p1_addr     (sol_p1_addr),
    .sol_p1_rdata    (sol_p1_rdata),
    .sol_wptr        (sol_wptr),
    .sol_rptr        (sol_rptr),
    .dma_valid       (dma_valid),
    .dma_data        (dma_data),
    .dma_last        (dma_last),
    .dma_ready       (dma_ready),
    .status          (status)
  );

  sram_512x32 prompt_fifo (
    .clk (clk), .p0_en (prompt_p0_en), .p0_we (prompt_p0_en), .p0_addr (prompt_p0_addr),
    .p0_wdata (prompt_p0_wdata), .p0_rdata (),
    .p1_en (prompt_p1_en), .p1_addr (prompt_p1_addr), .p1_rdata (prompt_p1_rdata)
  );

  sram_256x32 sol_fifo (
    .clk (clk), .p0_en (sol_p0_en), .p0_we (sol_p0_en), .p0_addr (sol_p0_addr),
    .p0_wdata (sol_p0_wdata), .p0_rdata (),
    .p1_en (sol_p1_en), .p1_addr (sol_p1_addr), .p1_rdata (sol_p1_rdata)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic cycle;
    @(posedge clk);
    #1;
  endtask

  // records written and not yet seen on the stream, in order
  logic [31:0] prompt_expected [$];
  logic [31:0] sol_expected [$];
  int prompt_written = 0;
  int sol_written = 0;
  int prompt_dropped = 0;
  int sol_dropped = 0;
  int received = 0;
  int received_words = 0;
  int prompt_rate = 8;
  int sol_rate = 40;
  int ready_rate = 50;
  bit writers_on = 1'b0;
  bit prompt_busy = 1'b0;
  bit sol_busy = 1'b0;
  int sequence_number = 0;

  // prompt record writer, a word a cycle at most, pointer advanced per word
  initial begin
    forever begin
      cycle();
      if (writers_on && rst_n && $urandom_range(99) < prompt_rate) begin
        logic [9:0] fill;
        logic [31:0] words [2];
        prompt_busy = 1'b1;
        fill = prompt_wptr - prompt_rptr;
        words[0] = {REC_PROMPT, 3'b0, 5'($urandom_range(19)), 7'b0, 1'($urandom), 8'(sequence_number)};
        words[1] = $urandom;
        sequence_number++;
        if (512 - int'(fill) < PROMPT_WORDS) begin
          prompt_dropped++;
        end else begin
          for (int w = 0; w < PROMPT_WORDS; w++) begin
            prompt_p0_en = 1'b1;
            prompt_p0_addr = prompt_wptr[PROMPT_AW-1:0];
            prompt_p0_wdata = words[w];
            cycle();
            prompt_p0_en = 1'b0;
            prompt_wptr = prompt_wptr + 1'b1;
            prompt_expected.push_back(words[w]);
            repeat ($urandom_range(3)) cycle();
          end
          prompt_written++;
        end
        prompt_busy = 1'b0;
      end
    end
  end

  // solution record writer
  initial begin
    forever begin
      cycle();
      if (writers_on && rst_n && $urandom_range(999) < sol_rate) begin
        logic [8:0] fill;
        logic [31:0] words [8];
        sol_busy = 1'b1;
        fill = sol_wptr - sol_rptr;
        words[0] = {REC_SOLUTION, 8'($urandom_range(7)), 16'(sequence_number)};
        for (int w = 1; w < SOLUTION_WORDS; w++)
          words[w] = $urandom;
        sequence_number++;
        if (256 - int'(fill) < SOLUTION_WORDS) begin
          sol_dropped++;
        end else begin
          for (int w = 0; w < SOLUTION_WORDS; w++) begin
            sol_p0_en = 1'b1;
            sol_p0_addr = sol_wptr[SOL_AW-1:0];
            sol_p0_wdata = words[w];
            cycle();
            sol_p0_en = 1'b0;
            sol_wptr = sol_wptr + 1'b1;
            sol_expected.push_back(words[w]);
            repeat ($urandom_range(2)) cycle();
          end
          sol_written++;
        end
        sol_busy = 1'b0;
      end
    end
  end

  // stream sink
  logic [31:0] held_data;
  logic        held_last;
  bit          held = 1'b0;
  int          record_left = 0;
  bit          record_sol = 1'b0;
  int          order_prompt_after = 0;
  bit          directed = 1'b0;
  bit          directed_prompt_seen = 1'b0;
  bit          directed_sol_seen = 1'b0;
  int          leading_prompts = 0;
  int          directed_records = 0;
  int          priority_errors = 0;
  int          bubbles = 0;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      dma_ready = $urandom_range(99) < ready_rate;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      check(!dma_valid, "dma_valid during reset");
      held = 1'b0;
      record_left = 0;
    end else begin
      if (held)
        check(dma_valid && dma_data == held_data && dma_last == held_last,
              "word changed before it was taken");
      if (directed && record_left != 0 && !dma_valid)
        bubbles++;
      held = dma_valid && !dma_ready;
      held_data = dma_data;
      held_last = dma_last;
      if (dma_valid && dma_ready) begin
        logic [31:0] expected;
        received_words++;
        if (record_left == 0) begin
          record_sol = dma_data[31:24] == REC_SOLUTION;
          check(dma_data[31:24] == REC_SOLUTION || dma_data[31:24] == REC_PROMPT,
                $sformatf("record type %h", dma_data[31:24]));
          record_left = record_sol ? SOLUTION_WORDS : PROMPT_WORDS;
          // records already committed when the sink stalled may lead, at most three prompts
          if (directed) begin
            directed_records++;
            if (record_sol)
              directed_sol_seen = 1'b1;
            else if (!directed_sol_seen)
              leading_prompts++;
            else
              directed_prompt_seen = 1'b1;
            if (record_sol && directed_prompt_seen)
              priority_errors++;
          end
        end
        if (record_sol) begin
          check(sol_expected.size() != 0, "solution word with none written");
          expected = sol_expected.size() != 0 ? sol_expected.pop_front() : 'x;
        end else begin
          check(prompt_expected.size() != 0, "prompt word with none written");
          expected = prompt_expected.size() != 0 ? prompt_expected.pop_front() : 'x;
        end
        check(dma_data == expected,
              $sformatf("%s word %h expected %h", record_sol ? "solution" : "prompt", dma_data,
                        expected));
        record_left--;
        check(dma_last == (record_left == 0), "dma_last placement");
        if (record_left == 0)
          received++;
      end
    end
  end

  task automatic drain(input int limit);
    int count;
    count = 0;
    while ((prompt_expected.size() != 0 || sol_expected.size() != 0 || dma_valid) &&
           count < limit) begin
      cycle();
      count++;
    end
    check(count < limit, "stream did not drain");
  endtask

  task automatic quiet_writers;
    writers_on = 1'b0;
    while (prompt_busy || sol_busy)
      cycle();
  endtask

  initial begin
    int base_received;

    repeat (3) cycle();
    rst_n = 1'b1;
    cycle();

    // random traffic
    writers_on = 1'b1;
    repeat (20000) cycle();

    // a stalled sink fills both fifos, so records drop
    ready_rate = 0;
    prompt_rate = 60;
    sol_rate = 300;
    repeat (6000) cycle();
    check(prompt_dropped > 0 && sol_dropped > 0, "both fifos filled and dropped");
    quiet_writers();
    ready_rate = 70;
    drain(20000);
    check(status == 16'(received), $sformatf("status %0d for %0d records", status, received));

    // solution records go ahead of prompt records that wait with them
    ready_rate = 0;
    prompt_rate = 30;
    sol_rate = 60;
    writers_on = 1'b1;
    repeat (3000) cycle();
    quiet_writers();
    directed = 1'b1;
    ready_rate = 100;
    drain(20000);
    directed = 1'b0;
    check(bubbles == 0, $sformatf("%0d idle cycles inside records with dma_ready high", bubbles));
    check(leading_prompts <= 3, $sformatf("%0d prompt records ahead of waiting solution records",
                                         leading_prompts));
    check(priority_errors == 0,
          $sformatf("%0d solution records sent after a waiting prompt record", priority_errors));

    // reset with records in flight
    ready_rate = 50;
    prompt_rate = 20;
    sol_rate = 100;
    writers_on = 1'b1;
    repeat (500) cycle();
    quiet_writers();
    ready_rate = 0;
    repeat (20) cycle();
    rst_n = 1'b0;
    prompt_wptr = '0;
    sol_wptr = '0;
    prompt_expected.delete();
    sol_expected.delete();
    repeat (3) cycle();
    check(prompt_rptr == '0 && sol_rptr == '0 && status == '0, "pointers after reset");
    rst_n = 1'b1;
    base_received = received;
    ready_rate = 60;
    prompt_rate = 8;
    sol_rate = 40;
    writers_on = 1'b1;
    repeat (10000) cycle();
    quiet_writers();
    drain(20000);
    check(int'(status) == received - base_received, "status counts records after reset");

    $display("records written: %0d prompt, %0d solution; dropped: %0d prompt, %0d solution",
             prompt_written, sol_written, prompt_dropped, sol_dropped);
    $display("records received %0d, words %0d, directed records %0d with %0d leading prompts",
             received, received_words, directed_records, leading_prompts);
    $display("tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "dma_stream bench failed");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "timeout");
  end

endmodule
