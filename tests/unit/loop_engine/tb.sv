module tb;
  import tdcp_pkg::*;

  localparam int N = NUM_CHANNELS;
  localparam int LINES_MAX = 8192;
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
  logic round_record;
  int round_takes [$];
  int round_take_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_take <= dump_take;
    if (dump_take) begin
      check(dump_pending[dump_take_ch] === 1'b1, $sformatf("take of channel %0d without a pending dump", dump_take_ch));
      dump_pending[dump_take_ch] <= 1'b0;
      take_cycle[dump_take_ch] <= cycle;
      takes_this_round <= takes_this_round + 1;
      round_takes.push_back(int'(dump_take_ch));
      round_take_cycles.push_back(cycle);
      if (last_take)
        back_to_back <= back_to_back + 1;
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

  // prompt fifo writes against the takes
  typedef struct {
    int ch;
    int round_number;
    logic locked;
    logic [7:0] count;
    logic [31:0] word;
  } taken_t;
  taken_t taken_records [$];
  int takes_total;
  logic [PROMPT_AW:0] write_head;
  logic [PROMPT_AW:0] last_wptr;
  logic [31:0] write_header;
  int records_written;
  int records_written_round;
  int records_unwritten;

  always @(posedge clk) begin
    if (dump_take) begin
      automatic logic [255:0] expect_word = line_of(round_index, int'(dump_take_ch))[255:0];
      takes_total++;
      if (round_record)
        taken_records.push_back('{
          ch: int'(dump_take_ch),
          round_number: round_index,
          locked: expect_word[192],
          count: 8'(takes_total),
          word: {16'(dump_rec[dump_take_ch].ip >>> 4), 16'(dump_rec[dump_take_ch].qp >>> 4)}
        });
    end

    // the pointer covers whole records whose words were written at earlier edges
    if (rst_n) begin
      automatic logic [PROMPT_AW:0] unshown = write_head - prompt_wptr;
      automatic logic [PROMPT_AW:0] advance = prompt_wptr - last_wptr;
      check(int'(prompt_wptr) % PROMPT_WORDS == 0, $sformatf("prompt_wptr %0d inside a record", prompt_wptr));
      check(unshown <= (1 << PROMPT_AW), $sformatf("prompt_wptr %0d ahead of the %0d words written", prompt_wptr,
                                                   write_head));
      check(advance <= (1 << PROMPT_AW), $sformatf("prompt_wptr from %0d back to %0d", last_wptr, prompt_wptr));
      last_wptr = prompt_wptr;
    end

    // records in take order, two words at consecutive addresses, and a gap in the order is a drop
    if (prompt_p0_en) begin
      check(prompt_p0_addr == write_head[PROMPT_AW-1:0],
            $sformatf("prompt word written at %0d, next word is %0d", prompt_p0_addr, write_head[PROMPT_AW-1:0]));
      if (!write_head[0]) begin
        write_header = prompt_p0_wdata;
      end else begin
        check(write_header[31:24] == REC_PROMPT && write_header[23:21] == 3'b000 && write_header[15:9] == 7'd0,
              $sformatf("prompt header %h written", write_header));
        while (taken_records.size() > 0 && (taken_records[0].ch != int'(write_header[20:16])
               || taken_records[0].count != write_header[7:0])) begin
          void'(taken_records.pop_front());
          records_unwritten++;
        end
        if (taken_records.size() == 0) begin
          check(1'b0, $sformatf("record of channel %0d count %0d written, not taken", write_header[20:16],
                                write_header[7:0]));
        end else begin
          check(taken_records[0].locked == write_header[8] && taken_records[0].word == prompt_p0_wdata,
                $sformatf("record of channel %0d count %0d written as %h %h, expected locked %b and %h",
                          taken_records[0].ch, taken_records[0].count, write_header, prompt_p0_wdata,
                          taken_records[0].locked, taken_records[0].word));
          records_written++;
          if (taken_records[0].round_number == round_index)
            records_written_round++;
          void'(taken_records.pop_front());
        end
      end
      write_head = write_head + 1'b1;
    end
  end

  // round-robin after the channel taken last
  function automatic int next_taken(input logic [N-1:0] waiting, input int previous);
    for (int step = 1; step <= N; step++)
      if (waiting[(previous + step) % N])
        return (previous + step) % N;
    return -1;
  endfunction

  // stimulus
  int dumps_expected;
  int last_taken;
  bit pair_taken [N][N];

  task automatic run_round(input int round_number);
    automatic logic [511:0] first = line_of(round_number, 0);
    automatic int delay [N];
    automatic int spread;
    automatic int waited;
    automatic logic [N-1:0] raise;
    automatic int takes_expected;
    automatic int previous;

    cfg = '0;
    cfg.pll_kp_shift = first[448+45:448+41];
    cfg.pll_ki_shift = first[448+40:448+36];
    cfg.fll_kf_shift = first[448+35:448+31];
    cfg.dll_kp_shift = first[448+30:448+26];
    cfg.dll_ki_shift = first[448+25:448+21];
    cfg.lock_threshold = first[448+20:448+17];
    cfg.lock_min_amp = first[448+16:448+1];
    cfg.prompt_stream_en = first[448];
    round_record = first[448];
    reader_stall = (round_number >= STALL_FIRST && round_number <= STALL_LAST);

    for (int k = 0; k < N; k++) begin
      automatic logic [511:0] line = line_of(round_number, k);
      dump_rec[k] = line[256 +: $bits(dump_t)];
      raise[k] = line[448+46];
    end
    takes_expected = $countones(raise);
    dumps_expected += takes_expected;

    // rounds marked in the vectors raise their channels at once, others spread them out
    spread = first[448+47] ? 0 : $urandom_range(60, 1);
    for (int k = 0; k < N; k++)
      delay[k] = (spread == 0) ? 0 : $urandom_range(spread, 0);

    updated = '0;
    updates_this_round = 0;
    words_a_this_round = 0;
    words_b_this_round = 0;
    takes_this_round = 0;
    records_written_round = 0;
    round_takes.delete();
    round_take_cycles.delete();
    round_index = round_number;
    for (int t = 0; t <= spread; t++) begin
      @(negedge clk);
      for (int k = 0; k < N; k++)
        if (raise[k] && delay[k] == t)
          dump_pending[k] = 1'b1;
    end

    waited = 0;
    while (updates_this_round < takes_expected && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check(updates_this_round == takes_expected, $sformatf("round %0d: %0d updates", round_number, updates_this_round));
    check(words_a_this_round == takes_expected && words_b_this_round == takes_expected,
          $sformatf("round %0d: %0d writes of word a, %0d of word b", round_number, words_a_this_round, words_b_this_round));

    // channels raised together are taken in consecutive cycles, each once, in round-robin order
    if (spread == 0) begin
      check(round_takes.size() == takes_expected, $sformatf("round %0d: %0d takes", round_number, round_takes.size()));
      previous = last_taken;
      foreach (round_takes[i]) begin
        automatic int expected_ch = (previous < 0) ? round_takes[i] : next_taken(raise, previous);
        check(round_takes[i] == expected_ch,
              $sformatf("round %0d: take %0d of channel %0d, round-robin gives %0d", round_number, i, round_takes[i],
                        expected_ch));
        if (i > 0)
          check(round_take_cycles[i] == round_take_cycles[i-1] + 1,
                $sformatf("round %0d: take %0d of channel %0d %0d cycles after the one before", round_number, i,
                          round_takes[i], round_take_cycles[i] - round_take_cycles[i-1]));
        if (round_takes[i] >= 0 && round_takes[i] < N)
          raise[round_takes[i]] = 1'b0;
        previous = round_takes[i];
      end
      check(raise == '0, $sformatf("round %0d: channels %b not taken", round_number, raise));
      if (takes_expected == 2 && round_takes.size() == 2 && round_take_cycles[1] == round_take_cycles[0] + 1)
        pair_taken[round_takes[0]][round_takes[1]] = 1'b1;
    end
    if (round_takes.size() > 0)
      last_taken = round_takes[round_takes.size() - 1];

    // every record of the round written and shown, unless the fifo was full during it
    if (round_record && (round_number < STALL_FIRST || round_number > STALL_LAST + 1)) begin
      waited = 0;
      while ((records_written_round < takes_expected || prompt_wptr != write_head) && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      check(records_written_round == takes_expected && prompt_wptr == write_head,
            $sformatf("round %0d: %0d of %0d records written, prompt_wptr %0d after %0d words", round_number,
                      records_written_round, takes_expected, prompt_wptr, write_head));
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int expected_drops;
    int skipped;
    int matched;
    int stall_records;
    int pairs;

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
    takes_total = 0;
    dumps_expected = 0;
    last_taken = -1;
    write_head = '0;
    last_wptr = '0;
    records_written = 0;
    records_unwritten = 0;
    dump_pending = '0;
    cfg = '0;
    reader_stall = 1'b0;
    round_index = 0;
    updates_total = 0;
    round_record = 1'b0;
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
    records_unwritten += taken_records.size();
    $display("records read %0d, dropped %0d, drop pulses %0d, back-to-back takes %0d", matched, skipped,
             drop_pulses, back_to_back);
    $display("records written %0d, not written %0d", records_written, records_unwritten);
    check(skipped == expected_drops, $sformatf("%0d records dropped, %0d expected", skipped, expected_drops));
    check(records_unwritten == expected_drops, $sformatf("%0d records not written, %0d expected", records_unwritten,
                                                         expected_drops));
    check(prompt_wptr == write_head, $sformatf("prompt_wptr %0d after %0d words written", prompt_wptr, write_head));
    check(status.prompt_drops == 16'(expected_drops), $sformatf("PROMPT_DROPS %0d", status.prompt_drops));
    check(drop_pulses == expected_drops, $sformatf("%0d drop events", drop_pulses));
    check(status.dumps == 16'(dumps_expected), $sformatf("DUMPS %0d", status.dumps));
    check(back_to_back > 0, "no back-to-back takes seen");

    // every ordered pair of channels taken back to back in a round of two
    pairs = 0;
    foreach (pair_taken[i, j])
      pairs += pair_taken[i][j];
    $display("ordered pairs taken back to back %0d", pairs);
    check(pairs == N * (N - 1), $sformatf("%0d ordered pairs taken back to back, %0d expected", pairs, N * (N - 1)));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "loop_engine bench failed");
    $finish;
  end

endmodule
