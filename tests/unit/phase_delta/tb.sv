`timescale 1ns / 1ps

module tb;
  import tdcp_pkg::*;

  localparam int N = NUM_CHANNELS;
  localparam int MAX_OPS = 1024;
  localparam int MAX_BLOCKS = 256;
  localparam int OP_CONFIG = 0;
  localparam int OP_RESET = 1;
  localparam int OP_POKE = 2;
  localparam int OP_EPOCH = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // unit under test
  cfg_t               cfg;
  logic               epoch_mark = 1'b0;
  logic               smp_valid = 1'b0;
  logic               snap_en;
  snap_t [N-1:0]      snap_rec;
  snap_t [N-1:0]      snap_next;
  logic               ep_start;
  logic [15:0]        ep_number;
  logic               ep_samples_ok;
  logic signed [17:0] ep_samples_diff;
  logic               dlt_valid;
  logic               dlt_ready = 1'b0;
  logic [CH_W-1:0]    dlt_ch;
  logic signed [DELTA_W-1:0] dlt_delta;
  logic               dlt_ok;
  logic               dlt_system;
  logic               dlt_last;
  logic               dlt_replay;
  logic               replay_req = 1'b0;
  logic               solve_done = 1'b0;
  logic [3:0]         ring_p0_en;
  logic [3:0]         ring_p0_we;
  logic [RING_AW-1:0] ring_p0_addr;
  logic [3:0][31:0]   ring_p0_wdata;
  logic [3:0][31:0]   ring_p0_rdata;
  logic               ring_p1_en;
  logic [RING_AW-1:0] ring_p1_addr;
  logic [3:0][31:0]   ring_p1_rdata;
  logic               ring_rd_req = 1'b0;
  logic [10:0]        ring_rd_addr = '0;
  logic               ring_rd_ack;
  logic [31:0]        ring_rd_data;
  pd_status_t         status;
  irq_events_t        events;

  phase_delta dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .epoch_mark      (epoch_mark),
    .smp_valid       (smp_valid),
    .snap_en         (snap_en),
    .snap_rec        (snap_rec),
    .ep_start        (ep_start),
    .ep_number       (ep_number),
    .ep_samples_ok   (ep_samples_ok),
    .ep_samples_diff (ep_samples_diff),
    .dlt_valid       (dlt_valid),
    .dlt_ready       (dlt_ready),
    .dlt_ch          (dlt_ch),
    .dlt_delta       (dlt_delta),
    .dlt_ok          (dlt_ok),
    .dlt_system      (dlt_system),
    .dlt_last        (dlt_last),
    .dlt_replay      (dlt_replay),
    .replay_req      (replay_req),
    .solve_done      (solve_done),
    .ring_p0_en      (ring_p0_en),
    .ring_p0_we      (ring_p0_we),
    .ring_p0_addr    (ring_p0_addr),
    .ring_p0_wdata   (ring_p0_wdata),
    .ring_p0_rdata   (ring_p0_rdata),
    .ring_p1_en      (ring_p1_en),
    .ring_p1_addr    (ring_p1_addr),
    .ring_p1_rdata   (ring_p1_rdata),
    .ring_rd_req     (ring_rd_req),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_ack     (ring_rd_ack),
    .ring_rd_data    (ring_rd_data),
    .status          (status),
    .events          (events)
  );

  sram_512x32 ring_0 (
    .clk (clk), .p0_en (ring_p0_en[0]), .p0_we (ring_p0_we[0]), .p0_addr (ring_p0_addr),
    .p0_wdata (ring_p0_wdata[0]), .p0_rdata (ring_p0_rdata[0]),
    .p1_en (ring_p1_en), .p1_addr (ring_p1_addr), .p1_rdata (ring_p1_rdata[0])
  );

  sram_512x32 ring_1 (
    .clk (clk), .p0_en (ring_p0_en[1]), .p0_we (ring_p0_we[1]), .p0_addr (ring_p0_addr),
    .p0_wdata (ring_p0_wdata[1]), .p0_rdata (ring_p0_rdata[1]),
    .p1_en (ring_p1_en), .p1_addr (ring_p1_addr), .p1_rdata (ring_p1_rdata[1])
  );

  sram_512x32 ring_2 (
    .clk (clk), .p0_en (ring_p0_en[2]), .p0_we (ring_p0_we[2]), .p0_addr (ring_p0_addr),
    .p0_wdata (ring_p0_wdata[2]), .p0_rdata (ring_p0_rdata[2]),
    .p1_en (ring_p1_en), .p1_addr (ring_p1_addr), .p1_rdata (ring_p1_rdata[2])
  );

  sram_512x32 ring_3 (
    .clk (clk), .p0_en (ring_p0_en[3]), .p0_we (ring_p0_we[3]), .p0_addr (ring_p0_addr),
    .p0_wdata (ring_p0_wdata[3]), .p0_rdata (ring_p0_rdata[3]),
    .p1_en (ring_p1_en), .p1_addr (ring_p1_addr), .p1_rdata (ring_p1_rdata[3])
  );

  // channel snapshot registers
  always_ff @(posedge clk) begin
    if (snap_en)
      snap_rec <= snap_next;
  end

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

  // vectors
  int               op_kind [MAX_OPS];
  int               op_a [MAX_OPS];
  int               op_b [MAX_OPS];
  int               op_c [MAX_OPS];
  logic [31:0]      op_value [MAX_OPS];
  int               op_count = 0;

  int               blk_count [MAX_BLOCKS];
  int               blk_drops [MAX_BLOCKS];
  int               blk_replay [MAX_BLOCKS];
  snap_t            blk_snap [MAX_BLOCKS][N];
  int               blk_number [MAX_BLOCKS];
  int               blk_samples_ok [MAX_BLOCKS];
  int               blk_diff [MAX_BLOCKS];
  logic [47:0]      blk_delta [MAX_BLOCKS][N];
  int               blk_ok [MAX_BLOCKS][N];
  int               blk_system [MAX_BLOCKS][N];
  int               blk_slot [MAX_BLOCKS];
  logic [127:0]     blk_entry [MAX_BLOCKS][N];
  int               blk_epoch [MAX_BLOCKS];
  int               blk_last_samples [MAX_BLOCKS];
  int               blk_last_valid [MAX_BLOCKS];
  logic [15:0]      blk_mask [MAX_BLOCKS];
  int               blk_dropped [MAX_BLOCKS];
  int               block_count = 0;
  int               total_invalid = 0;

  task automatic load_vectors(input string path);
    int fd;
    string line;
    string keyword;
    int a, b, c, d, e, f;
    logic [63:0] wide;
    logic [31:0] w0, w1, w2, w3;
    int block;

    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    block = -1;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "config") begin
        void'($sscanf(line, "%s %d %d", keyword, a, b));
        op_kind[op_count] = OP_CONFIG;
        op_a[op_count] = a;
        op_b[op_count] = b;
        op_count++;
      end else if (keyword == "reset") begin
        op_kind[op_count] = OP_RESET;
        op_count++;
      end else if (keyword == "poke") begin
        void'($sscanf(line, "%s %d %d %d %h", keyword, a, b, c, w0));
        op_kind[op_count] = OP_POKE;
        op_a[op_count] = a;
        op_b[op_count] = b;
        op_c[op_count] = c;
        op_value[op_count] = w0;
        op_count++;
      end else if (keyword == "epoch") begin
        void'($sscanf(line, "%s %d %d %d", keyword, a, b, c));
        block++;
        blk_count[block] = a;
        blk_drops[block] = b;
        blk_replay[block] = c;
        op_kind[op_count] = OP_EPOCH;
        op_a[op_count] = block;
        op_count++;
      end else if (keyword == "snap") begin
        void'($sscanf(line, "%s %d %h %d %d %d %d", keyword, a, wide, b, c, d, e));
        blk_snap[block][a] = '{phase: wide, track_ok: b[0], enabled: c[0], aided: d[0],
                               system: e[0]};
      end else if (keyword == "start") begin
        void'($sscanf(line, "%s %d %d %d", keyword, a, b, c));
        blk_number[block] = a;
        blk_samples_ok[block] = b;
        blk_diff[block] = c;
      end else if (keyword == "delta") begin
        void'($sscanf(line, "%s %d %h %d %d", keyword, a, wide, b, c));
        blk_delta[block][a] = wide[47:0];
        blk_ok[block][a] = b;
        blk_system[block][a] = c;
      end else if (keyword == "entry") begin
        void'($sscanf(line, "%s %d %d %h %h %h %h", keyword, a, b, w0, w1, w2, w3));
        blk_slot[block] = a;
        blk_entry[block][b] = {w3, w2, w1, w0};
      end else if (keyword == "status") begin
        void'($sscanf(line, "%s %d %d %d %h %d", keyword, a, b, c, w0, f));
        blk_epoch[block] = a;
        blk_last_samples[block] = b;
        blk_last_valid[block] = c;
        blk_mask[block] = w0[15:0];
        blk_dropped[block] = f;
      end else if (keyword == "end") begin
        void'($sscanf(line, "%s %d", keyword, a));
        total_invalid = a;
      end
    end
    $fclose(fd);
    block_count = block + 1;
  endtask

  // shared state between the processes
  int  current = -1;
  int  feed_left = 0;
  bit  hold_done = 1'b0;
  bit  host_enable = 1'b0;
  bit  host_busy = 1'b0;
  bit  stub_busy = 1'b0;
  int  sent = 0;
  int  strobes = 0;
  int  starts = 0;
  int  drop_events = 0;
  int  invalid_events = 0;
  int  writes = 0;
  int  host_reads = 0;
  int  streamed = 0;
  int  replayed = 0;
  int  blocked_cycles = 0;
  int  ready_percent = 67;
  int  pace = 0;
  int  strobe_time = 0;
  int  stream_cycles = 0;
  int  cycle_count = 0;
  logic [127:0] shadow [512];

  // sample source, one pulse at most every cycle while a count is owed
  always @(negedge clk) begin
    if (feed_left > 0 && $urandom_range(3) != 0) begin
      smp_valid <= 1'b1;
      feed_left <= feed_left - 1;
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // samples counted by the testbench between strobes
  always @(posedge clk) begin
    if (!rst_n)
      sent <= 0;
    else if (snap_en)
      sent <= int'(smp_valid);
    else
      sent <= sent + int'(smp_valid);
  end

  // event counters
  always @(negedge clk) begin
    if (rst_n) begin
      strobes += int'(snap_en);
      starts += int'(ep_start);
      drop_events += int'(events.mark_dropped);
      invalid_events += int'(events.epoch_invalid);
      if (events.solution || events.no_solution || events.fifo_drop)
        check(1'b0, "unexpected event bit");
    end
  end

  // longest time from the strobe to the last delta of an epoch
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (snap_en)
      strobe_time <= cycle_count;
    if (dlt_valid && dlt_ready && dlt_last && !dlt_replay && cycle_count - strobe_time + 1 > stream_cycles)
      stream_cycles <= cycle_count - strobe_time + 1;
  end

  // coverage of host reads held behind the write pass
  always @(negedge clk) begin
    if (rst_n && dut.read_pending && !ring_p1_en)
      blocked_cycles++;
  end

  // ring port 0 writes against the model entries
  always @(negedge clk) begin
    if (rst_n && ring_p0_en[0] && ring_p0_we[0]) begin
      int channel;
      channel = int'(ring_p0_addr[4:0]);
      check(ring_p0_en == 4'hF && ring_p0_we == 4'hF, "ring write enables differ");
      check(current >= 0 && channel < N, "ring write outside an epoch");
      if (current >= 0 && channel < N) begin
        check(int'(ring_p0_addr[8:5]) == blk_slot[current], "ring write slot");
        check(ring_p0_wdata == blk_entry[current][channel],
              $sformatf("ring entry block %0d channel %0d: %h expected %h", current, channel,
                        ring_p0_wdata, blk_entry[current][channel]));
        shadow[ring_p0_addr] = blk_entry[current][channel];
      end
      writes++;
    end
  end

  // solver side of the delta stream
  task automatic receive(input int block, input bit replay);
    int channel;
    channel = 0;
    while (channel < N) begin
      @(posedge clk);
      #1;
      if (pace > 0)
        dlt_ready = cycle_count % pace == 0;
      else
        dlt_ready = $urandom_range(99) < ready_percent;
      @(negedge clk);
      if (dlt_valid && dlt_ready) begin
        check(int'(dlt_ch) == channel, $sformatf("dlt_ch %0d expected %0d", dlt_ch, channel));
        check(dlt_delta == blk_delta[block][channel],
              $sformatf("delta block %0d channel %0d: %h expected %h", block, channel,
                        dlt_delta, blk_delta[block][channel]));
        check(int'(dlt_ok) == blk_ok[block][channel],
              $sformatf("ok block %0d channel %0d", block, channel));
        check(int'(dlt_system) == blk_system[block][channel], "system");
        check(dlt_last == (channel == N - 1), "dlt_last");
        check(dlt_replay == replay, "dlt_replay");
        channel++;
      end
    end
    @(posedge clk);
    #1;
    dlt_ready = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && ep_start) begin
        int block;
        stub_busy = 1'b1;
        block = current;
        check(int'(ep_number) == blk_number[block], "ep_number");
        check(int'(ep_samples_ok) == blk_samples_ok[block], "ep_samples_ok");
        check(int'(ep_samples_diff) == blk_diff[block],
              $sformatf("ep_samples_diff %0d expected %0d", ep_samples_diff, blk_diff[block]));
        receive(block, 1'b0);
        streamed++;
        if (blk_replay[block] != 0) begin
          repeat ($urandom_range(12)) @(posedge clk);
          #1;
          replay_req = 1'b1;
          @(posedge clk);
          #1;
          replay_req = 1'b0;
          if (tdcp_rev_pkg::INTEGRITY) begin
            receive(block, 1'b1);
            replayed++;
          end else begin
            repeat (30) begin
              @(negedge clk);
              check(!dlt_valid, "stream after a replay request in the base revision");
            end
          end
        end
        while (hold_done)
          @(posedge clk);
        repeat ($urandom_range(10)) @(posedge clk);
        #1;
        solve_done = 1'b1;
        @(posedge clk);
        #1;
        solve_done = 1'b0;
        stub_busy = 1'b0;
      end else if (rst_n && dlt_valid && !stub_busy) begin
        check(1'b0, "dlt_valid before ep_start");
      end
    end
  end

  // host reads of random ring words, checked against the entries written so far
  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (host_enable && $urandom_range(15) == 0) begin
        logic [10:0] address;
        int waited;
        host_busy = 1'b1;
        address = {4'($urandom_range(15)), 5'($urandom_range(N - 1)), 2'($urandom_range(3))};
        if ($urandom_range(1) == 0 && current >= 0)
          address[10:7] = 4'(blk_slot[current]);
        ring_rd_req = 1'b1;
        ring_rd_addr = address;
        @(posedge clk);
        #1;
        ring_rd_req = 1'b0;
        waited = 0;
        do begin
          @(negedge clk);
          waited++;
        end while (!ring_rd_ack && waited < 500);
        check(ring_rd_ack, "host read not acknowledged");
        check(ring_rd_data == shadow[address[10:2]][32 * address[1:0] +: 32],
              $sformatf("host read %h: %h expected %h", address, ring_rd_data,
                        shadow[address[10:2]][32 * address[1:0] +: 32]));
        host_reads++;
        host_busy = 1'b0;
      end
    end
  end

  task automatic cycle;
    @(posedge clk);
    #1;
  endtask

  task automatic wait_idle;
    int limit;
    limit = 0;
    while ((status.busy || stub_busy) && limit < 20000) begin
      cycle();
      limit++;
    end
    check(limit < 20000, "epoch did not complete");
  endtask

  task automatic pause_host;
    host_enable = 1'b0;
    while (host_busy)
      cycle();
  endtask

  // feed the next epoch's samples as soon as its count is known
  function automatic int next_feed(input int index);
    for (int i = index + 1; i < op_count; i++) begin
      if (op_kind[i] == OP_EPOCH)
        return blk_count[op_a[i]];
      if (op_kind[i] == OP_RESET)
        return -1;
    end
    return -1;
  endfunction

  initial begin
    string path;
    bit fed;
    int total_drops;
    int accepted;

    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("pace=%d", pace));
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/phase_delta_seed1.txt";
    load_vectors(path);
    $display("%s: %0d operations, %0d epochs", path, op_count, block_count);

    for (int i = 0; i < 512; i++) begin
      ring_0.u_sram.mem[i] = '0;
      ring_1.u_sram.mem[i] = '0;
      ring_2.u_sram.mem[i] = '0;
      ring_3.u_sram.mem[i] = '0;
      shadow[i] = '0;
    end
    cfg = '0;
    snap_next = '0;
    fed = 1'b0;
    total_drops = 0;
    accepted = 0;

    repeat (3) cycle();
    rst_n = 1'b1;
    host_enable = 1'b1;

    for (int i = 0; i < op_count; i++) begin
      case (op_kind[i])
        OP_CONFIG: begin
          wait_idle();
          cfg.samples_expected = 17'(op_a[i]);
          cfg.samples_tolerance = 8'(op_b[i]);
        end

        OP_RESET: begin
          wait_idle();
          pause_host();
          while (feed_left != 0)
            cycle();
          rst_n = 1'b0;
          repeat (3) cycle();
          rst_n = 1'b1;
          cycle();
          check(status == '0, "status after reset");
          host_enable = 1'b1;
        end

        OP_POKE: begin
          logic [8:0] address;
          wait_idle();
          pause_host();
          address = {4'(op_a[i]), 5'(op_b[i])};
          case (op_c[i])
            0: ring_0.u_sram.mem[address] = op_value[i];
            1: ring_1.u_sram.mem[address] = op_value[i];
            2: ring_2.u_sram.mem[address] = op_value[i];
            default: ring_3.u_sram.mem[address] = op_value[i];
          endcase
          shadow[address][32 * op_c[i] +: 32] = op_value[i];
          host_enable = 1'b1;
        end

        default: begin
          int block;
          block = op_a[i];
          wait_idle();
          if (!fed)
            feed_left = blk_count[block];
          while (feed_left != 0)
            cycle();
          cycle();

          // accepted mark
          for (int k = 0; k < N; k++)
            snap_next[k] = blk_snap[block][k];
          current = block;
          epoch_mark = 1'b1;
          cycle();
          epoch_mark = 1'b0;
          check(snap_en == 1'b1, "snap_en after an idle mark");
          check(sent == blk_count[block],
                $sformatf("testbench sent %0d samples, expected %0d", sent, blk_count[block]));
          accepted++;

          // next epoch's samples may start in the strobe cycle
          feed_left = next_feed(i);
          fed = feed_left >= 0;
          if (feed_left < 0)
            feed_left = 0;
          cycle();
          check(status.busy, "busy after acceptance");

          // marks while busy are dropped
          if (blk_drops[block] > 0) begin
            hold_done = 1'b1;
            for (int d = 0; d < blk_drops[block]; d++) begin
              repeat ($urandom_range(40)) cycle();
              check(status.busy, "busy while marks are dropped");
              epoch_mark = 1'b1;
              cycle();
              epoch_mark = 1'b0;
              check(!snap_en, "snap_en on a dropped mark");
              total_drops++;
            end
            repeat (2) cycle();
            hold_done = 1'b0;
          end

          wait_idle();
          check(int'(status.epoch) == blk_epoch[block], "status epoch");
          check(int'(status.last_samples) == blk_last_samples[block],
                $sformatf("last_samples %0d expected %0d", status.last_samples,
                          blk_last_samples[block]));
          check(int'(status.last_epoch_valid) == blk_last_valid[block], "last_epoch_valid");
          check(status.ring_mask == blk_mask[block],
                $sformatf("ring_mask %h expected %h", status.ring_mask, blk_mask[block]));
          check(int'(status.dropped_marks) == blk_dropped[block], "dropped_marks");
        end
      endcase
    end

    wait_idle();
    pause_host();
    repeat (10) cycle();

    // whole ring against the model
    for (int a = 0; a < 512; a++) begin
      logic [127:0] stored;
      stored = {ring_3.u_sram.mem[a], ring_2.u_sram.mem[a], ring_1.u_sram.mem[a],
                ring_0.u_sram.mem[a]};
      check(stored == shadow[a], $sformatf("ring address %0d", a));
    end
    check(strobes == accepted, $sformatf("%0d strobes for %0d accepted marks", strobes, accepted));
    check(starts == accepted, "one ep_start per epoch");
    check(streamed == accepted, "one stream per epoch");
    check(drop_events == total_drops, "mark_dropped events");
    check(invalid_events == total_invalid,
          $sformatf("epoch_invalid events %0d expected %0d", invalid_events, total_invalid));
    check(writes == accepted * N, "ring writes");

    $display("epochs %0d, replays %0d, ring writes %0d, host reads %0d (%0d cycles held), dropped marks %0d",
             accepted, replayed, writes, host_reads, blocked_cycles, total_drops);
    if (pace > 0)
      $display("longest stream %0d cycles from the strobe to the last delta, one item every %0d cycles",
               stream_cycles, pace);
    else
      $display("longest stream %0d cycles from the strobe to the last delta, dlt_ready at %0d%%",
               stream_cycles, ready_percent);
    $display("tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "phase_delta bench failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
