module tb;
  import tdcp_pkg::*;

  localparam int N = NUM_CHANNELS;
  localparam int LINES_MAX = 4096;
  localparam int LATENCY = 18;
  localparam int WORD_A_CYCLE = 6;
  localparam int WORD_B_CYCLE = 16;
  localparam int STALL_FIRST = 24;
  localparam int STALL_LAST = 39;
  localparam int FIFO_RECORDS = (1 << PROMPT_AW) / PROMPT_WORDS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  cfg_t cfg;
  logic [N-1:0] dump_pending;
  dump_t [N-1:0] dump_rec;
  logic dump_take;
  logic [CH_W-1:0] dump_take_ch;
  logic lup_valid;
  logic [CH_W-1:0] lup_ch;
  logic lup_int_we;
  logic [31:0] lup_int;
  logic [31:0] lup_prop;
  logic [31:0] lup_code_rate;
  logic lup_locked;
  logic [1:0] loopst_p0_en;
  logic [1:0][LOOPST_AW-1:0] loopst_p0_addr;
  logic [1:0][31:0] loopst_p0_wdata;
  logic [1:0] loopst_p1_en;
  logic [1:0][LOOPST_AW-1:0] loopst_p1_addr;
  logic [1:0][31:0] loopst_p1_rdata;
  logic prompt_p0_en;
  logic [PROMPT_AW-1:0] prompt_p0_addr;
  logic [31:0] prompt_p0_wdata;
  logic [PROMPT_AW:0] prompt_wptr;
  logic [PROMPT_AW:0] prompt_rptr;
  logic prompt_p1_en;
  logic [PROMPT_AW-1:0] prompt_p1_addr;
  logic [31:0] prompt_p1_rdata;
  le_status_t status;
  irq_events_t events;

  loop_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg            (cfg),
    .dump_pending   (dump_pending),
    .dump_rec       (dump_rec),
    .dump_take      (dump_take),
    .dump_take_ch   (dump_take_ch),
    .lup_valid      (lup_valid),
    .lup_ch         (lup_ch),
    .lup_int_we     (lup_int_we),
    .lup_int        (lup_int),
    .lup_prop       (lup_prop),
    .lup_code_rate  (lup_code_rate),
    .lup_locked     (lup_locked),
    .loopst_p0_en   (loopst_p0_en),
    .loopst_p0_addr (loopst_p0_addr),
    .loopst_p0_wdata(loopst_p0_wdata),
    .loopst_p1_en   (loopst_p1_en),
    .loopst_p1_addr (loopst_p1_addr),
    .loopst_p1_rdata(loopst_p1_rdata),
    .prompt_p0_en   (prompt_p0_en),
    .prompt_p0_addr (prompt_p0_addr),
    .prompt_p0_wdata(prompt_p0_wdata),
    .prompt_wptr    (prompt_wptr),
    .prompt_rptr    (prompt_rptr),
    .status         (status),
    .events         (events)
  );

  // memories
  sram_256x32 loopst_a (
    .clk      (clk),
    .p0_en    (loopst_p0_en[0]),
    .p0_we    (loopst_p0_en[0]),
    .p0_addr  (loopst_p0_addr[0]),
    .p0_wdata (loopst_p0_wdata[0]),
    .p0_rdata (),
    .p1_en    (loopst_p1_en[0]),
    .p1_addr  (loopst_p1_addr[0]),
    .p1_rdata (loopst_p1_rdata[0])
  );

  sram_256x32 loopst_b (
    .clk      (clk),
    .p0_en    (loopst_p0_en[1]),
    .p0_we    (loopst_p0_en[1]),
    .p0_addr  (loopst_p0_addr[1]),
    .p0_wdata (loopst_p0_wdata[1]),
    .p0_rdata (),
    .p1_en    (loopst_p1_en[1]),
    .p1_addr  (loopst_p1_addr[1]),
    .p1_rdata (loopst_p1_rdata[1])
  );

  sram_512x32 prompt_fifo (
    .clk      (clk),
    .p0_en    (prompt_p0_en),
    .p0_we    (prompt_p0_en),
    .p0_addr  (prompt_p0_addr),
    .p0_wdata (prompt_p0_wdata),
    .p0_rdata (),
    .p1_en    (prompt_p1_en),
    .p1_addr  (prompt_p1_addr),
    .p1_rdata (prompt_p1_rdata)
  );

  // vectors
  logic [511:0] vectors [LINES_MAX];
  int lines;
  int rounds;
  int round_index;

  function automatic logic [511:0] line_of(int round_number, int ch);
    return vectors[round_number * N + ch];
  endfunction

  int passed;
  int failed;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // channels: pending clears in the cycle after the take
  int take_cycle [N];
  int cycle;
  int takes_this_round;
  int back_to_back;
  logic last_take;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_take <= dump_take;
    if (dump_take) begin
      check(dump_pending[dump_take_ch] === 1'b1, $sformatf("take of channel %0d without a pending dump", dump_take_ch));
      dump_pending[dump_take_ch] <= 1'b0;
      take_cycle[dump_take_ch] <= cycle;
      takes_this_round <= takes_this_round + 1;
      if (last_take) begin
        back_to_back <= back_to_back + 1;
      end
    end
  end

  // loop updates and state writes
  int updates_this_round;
  int words_a_this_round;
  int words_b_this_round;
  int updates_total;
  logic [N-1:0] updated;
  typedef struct {
    int ch;
    logic locked;
    logic [7:0] count;
    logic [31:0] word;
  } record_t;
  record_t expected_records [$];
  record_t read_records [$];

  always @(posedge clk) begin
    if (lup_valid) begin
      automatic logic [511:0] line = line_of(round_index, int'(lup_ch));
      automatic logic [255:0] expect_word = line[255:0];
      check(!updated[lup_ch], $sformatf("second update for channel %0d", lup_ch));
      check(cycle - take_cycle[lup_ch] == LATENCY,
            $sformatf("channel %0d update %0d cycles after the take", lup_ch, cycle - take_cycle[lup_ch]));
      check(lup_int_we == expect_word[193], $sformatf("round %0d ch %0d int_we", round_index, lup_ch));
      check(lup_locked == expect_word[192], $sformatf("round %0d ch %0d locked", round_index, lup_ch));
      check(lup_int == expect_word[191:160],
            $sformatf("round %0d ch %0d loop_int %h expected %h", round_index, lup_ch, lup_int, expect_word[191:160]));
      check(lup_prop == expect_word[159:128],
            $sformatf("round %0d ch %0d loop_prop %h expected %h", round_index, lup_ch, lup_prop, expect_word[159:128]));
      check(lup_code_rate == expect_word[127:96],
            $sformatf("round %0d ch %0d code_rate %h expected %h", round_index, lup_ch, lup_code_rate, expect_word[127:96]));
      updated[lup_ch] <= 1'b1;
      updates_this_round <= updates_this_round + 1;
      updates_total <= updates_total + 1;
      if (line[448]) begin
        expected_records.push_back('{
          ch: int'(lup_ch),
          locked: expect_word[192],
          count: 8'(updates_total + 1),
          word: expect_word[31:0]
        });
      end
    end
    // word a is written in cycle 6 and word b in cycle 16, each at its own address
    if (loopst_p0_en[0]) begin
      automatic logic [255:0] expect_word = line_of(round_index, int'(loopst_p0_addr[0]))[255:0];
      check(cycle - take_cycle[loopst_p0_addr[0]] == WORD_A_CYCLE,
            $sformatf("channel %0d word a %0d cycles after the take", loopst_p0_addr[0], cycle - take_cycle[loopst_p0_addr[0]]));
      check(loopst_p0_wdata[0] == expect_word[95:64],
            $sformatf("round %0d ch %0d state a %h expected %h", round_index, loopst_p0_addr[0], loopst_p0_wdata[0], expect_word[95:64]));
      words_a_this_round <= words_a_this_round + 1;
    end
    if (loopst_p0_en[1]) begin
      automatic logic [255:0] expect_word = line_of(round_index, int'(loopst_p0_addr[1]))[255:0];
      check(cycle - take_cycle[loopst_p0_addr[1]] == WORD_B_CYCLE,
            $sformatf("channel %0d word b %0d cycles after the take", loopst_p0_addr[1], cycle - take_cycle[loopst_p0_addr[1]]));
      check(loopst_p0_wdata[1] == expect_word[63:32],
            $sformatf("round %0d ch %0d state b %h expected %h", round_index, loopst_p0_addr[1], loopst_p0_wdata[1], expect_word[63:32]));
      words_b_this_round <= words_b_this_round + 1;
    end
  end

  // prompt reader: one word per cycle unless stalled
  logic reader_stall;
  logic [PROMPT_AW:0] read_issue;
  logic [1:0] read_pipe;
  logic read_second;
  logic [31:0] read_header;
  int drop_pulses;

  assign prompt_p1_en = !reader_stall && (read_issue != prompt_wptr);
  assign prompt_p1_addr = read_issue[PROMPT_AW-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= '0;
      prompt_rptr <= '0;
      read_pipe <= '0;
      read_second <= 1'b0;
      drop_pulses <= 0;
    end else begin
      if (prompt_p1_en)
        read_issue <= read_issue + 1'b1;
      read_pipe <= {read_pipe[0], prompt_p1_en};
      if (read_pipe[1]) begin
        prompt_rptr <= prompt_rptr + 1'b1;
        read_second <= !read_second;
        if (!read_second) begin
          read_header <= prompt_p1_rdata;
        end else begin
          check(read_header[31:24] == REC_PROMPT && read_header[23:21] == 3'b000 && read_header[15:9] == 7'd0,
                $sformatf("prompt header %h", read_header));
          read_records.push_back('{
            ch: int'(read_header[20:16]),
            locked: read_header[8],
            count: read_header[7:0],
            word: prompt_p1_rdata
          });
        end
      end
      if (events.fifo_drop)
        drop_pulses <= drop_pulses + 1;
      check(events.solution == 1'b0 && events.no_solution == 1'b0 && events.mark_dropped == 1'b0
            && events.epoch_invalid == 1'b0, "event other than fifo_drop");
    end
  end

  // stimulus
  task automatic run_round(input int round_number);
    automatic logic [511:0] first = line_of(round_number, 0);
    automatic int delay [N];
    automatic int spread;
    automatic int waited;

    cfg = '0;
    cfg.pll_kp_shift = first[448+45:448+41];
    cfg.pll_ki_shift = first[448+40:448+36];
    cfg.fll_kf_shift = first[448+35:448+31];
    cfg.dll_kp_shift = first[448+30:448+26];
    cfg.dll_ki_shift = first[448+25:448+21];
    cfg.lock_threshold = first[448+20:448+17];
    cfg.lock_min_amp = first[448+16:448+1];
    cfg.prompt_stream_en = first[448];
    reader_stall = (round_number >= STALL_FIRST && round_number <= STALL_LAST);

    for (int k = 0; k < N; k++) begin
      automatic logic [511:0] line = line_of(round_number, k);
      dump_rec[k] = line[256 +: $bits(dump_t)];
    end

    // every third round raises all channels at once, others spread them out
    spread = (round_number % 3 == 0) ? 0 : $urandom_range(60, 1);
    for (int k = 0; k < N; k++)
      delay[k] = (spread == 0) ? 0 : $urandom_range(spread, 0);

    updated = '0;
    updates_this_round = 0;
    words_a_this_round = 0;
    words_b_this_round = 0;
    takes_this_round = 0;
    round_index = round_number;
    for (int t = 0; t <= spread; t++) begin
      @(negedge clk);
      for (int k = 0; k < N; k++)
        if (delay[k] == t)
          dump_pending[k] = 1'b1;
    end

    waited = 0;
    while (updates_this_round < N && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check(updates_this_round == N, $sformatf("round %0d: %0d updates", round_number, updates_this_round));
    check(words_a_this_round == N && words_b_this_round == N,
          $sformatf("round %0d: %0d writes of word a, %0d of word b", round_number, words_a_this_round, words_b_this_round));
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int expected_drops;
    int skipped;
    int matched;
    int stall_records;

    // unused lines keep all ones, which no vector has in its configuration field
    foreach (vectors[i])
      vectors[i] = '1;
    $readmemh("tests/cases/loop_engine_vectors.hex", vectors);
    lines = 0;
    while (lines < LINES_MAX && vectors[lines] !== '1)
      lines++;
    rounds = lines / N;
    $display("%0d rounds of %0d channels", rounds, N);

    passed = 0;
    failed = 0;
    cycle = 0;
    back_to_back = 0;
    dump_pending = '0;
    cfg = '0;
    reader_stall = 1'b0;
    round_index = 0;
    updates_total = 0;
    last_take = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int r = 0; r < rounds; r++) begin
      // the fifo is empty before the stalled rounds
      if (r == STALL_FIRST) begin
        while (prompt_rptr != prompt_wptr)
          @(negedge clk);
      end
      run_round(r);
    end
    reader_stall = 1'b0;
    repeat (1200) @(negedge clk);

    // records in order, with the dropped ones missing
    stall_records = (STALL_LAST - STALL_FIRST + 1) * N;
    expected_drops = stall_records > FIFO_RECORDS ? stall_records - FIFO_RECORDS : 0;
    skipped = 0;
    matched = 0;
    foreach (read_records[i]) begin
      while (expected_records.size() > 0 && (expected_records[0].ch != read_records[i].ch
             || expected_records[0].count != read_records[i].count)) begin
        void'(expected_records.pop_front());
        skipped++;
      end
      if (expected_records.size() == 0) begin
        check(1'b0, $sformatf("record of channel %0d count %0d not expected", read_records[i].ch, read_records[i].count));
        break;
      end
      check(expected_records[0].locked == read_records[i].locked && expected_records[0].word == read_records[i].word,
            $sformatf("record of channel %0d count %0d: %h", read_records[i].ch, read_records[i].count, read_records[i].word));
      void'(expected_records.pop_front());
      matched++;
    end
    skipped += expected_records.size();
    $display("records read %0d, dropped %0d, drop pulses %0d, back-to-back takes %0d", matched, skipped,
             drop_pulses, back_to_back);
    check(skipped == expected_drops, $sformatf("%0d records dropped, %0d expected", skipped, expected_drops));
    check(status.prompt_drops == 16'(expected_drops), $sformatf("PROMPT_DROPS %0d", status.prompt_drops));
    check(drop_pulses == expected_drops, $sformatf("%0d drop events", drop_pulses));
    check(status.dumps == 16'(rounds * N), $sformatf("DUMPS %0d", status.dumps));
    check(back_to_back > 0, "no back-to-back takes seen");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "loop_engine bench failed");
    $finish;
  end

endmodule
