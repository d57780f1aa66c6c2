`timescale 1ns / 1ps

module tb;
  import tdcp_pkg::*;

  localparam int N = NUM_CHANNELS;

  // clocks and reset pins
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  real  ahb_phase = 3.1;
  real  ahb_half = 9.259;
  real  ahb_slip = 0.0;

  always #4.6295 clk_core = ~clk_core;

  // a slip stretches one low phase of clk_ahb, which moves its edges against clk_core
  initial begin
    #(ahb_phase);
    forever begin
      #(ahb_half);
      clk_ahb = ~clk_ahb;
      if (!clk_ahb && ahb_slip != 0.0) begin
        #(ahb_slip);
        ahb_slip = 0.0;
      end
    end
  end

  logic core_rst_n;
  logic core_rst_ahb_n;
  logic ahb_rst_core_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_ahb (
    .clk       (clk_ahb),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_ahb_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_ahb_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_ahb_n),
    .scan_mode (1'b0),
    .rst_out_n (ahb_rst_core_n)
  );

  // device under test
  logic        ahb_sel = 1'b0;
  logic [13:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        irq;

  cfg_t        cfg;
  logic        chw_valid;
  logic [CH_W-1:0] chw_ch;
  logic [3:0]  chw_addr;
  logic [31:0] chw_data;
  logic [3:0]  chr_addr;
  logic [N-1:0][31:0] chr_data;
  logic        los_wr_valid;
  logic [7:0]  los_wr_addr;
  logic [31:0] los_wr_data;
  logic        los_commit;
  logic        ring_rd_req;
  logic [10:0] ring_rd_addr;
  logic        ring_rd_ack = 1'b0;
  logic [31:0] ring_rd_data = '0;
  pd_status_t  pd_status = '0;
  sv_status_t  sv_status = '0;
  le_status_t  le_status = '0;
  logic [15:0] dma_status = '0;
  irq_events_t pd_events = '0;
  irq_events_t sv_events = '0;
  irq_events_t le_events = '0;

  host_if dut (
    .clk_ahb        (clk_ahb),
    .rst_ahb_n      (rst_ahb_n),
    .core_rst_ahb_n (core_rst_ahb_n),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .irq            (irq),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .ahb_rst_core_n (ahb_rst_core_n),
    .cfg            (cfg),
    .chw_valid      (chw_valid),
    .chw_ch         (chw_ch),
    .chw_addr       (chw_addr),
    .chw_data       (chw_data),
    .chr_addr       (chr_addr),
    .chr_data       (chr_data),
    .los_wr_valid   (los_wr_valid),
    .los_wr_addr    (los_wr_addr),
    .los_wr_data    (los_wr_data),
    .los_commit     (los_commit),
    .ring_rd_req    (ring_rd_req),
    .ring_rd_addr   (ring_rd_addr),
    .ring_rd_ack    (ring_rd_ack),
    .ring_rd_data   (ring_rd_data),
    .pd_status      (pd_status),
    .sv_status      (sv_status),
    .le_status      (le_status),
    .dma_status     (dma_status),
    .pd_events      (pd_events),
    .sv_events      (sv_events),
    .le_events      (le_events)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // stand-ins for the channels, the los buffer and the ring
  function automatic logic [31:0] channel_value(int channel, int offset);
    return (32'(channel) * 32'h0100_0193) ^ (32'(offset) * 32'h9E37_79B9) ^ 32'hA5A5_0000;
  endfunction

  function automatic logic [31:0] ring_value(logic [10:0] address);
    return 32'(address) * 32'h2545_F491 + 32'h0123_4567;
  endfunction

  // the channel stand-in keeps written values only where a part asks for it, because the vectors
  // expect the fixed read data
  bit          channel_store = 1'b0;
  logic [31:0] channel_regs [N][16];

  // in the moving part every register takes a new value in every core cycle
  bit channel_moving = 1'b0;
  int core_cycle = 0;

  function automatic logic [31:0] moving_value(int cycle, int channel, int offset);
    return 32'(cycle) * 32'h9E37_79B9 + channel_value(channel, offset);
  endfunction

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always_comb begin
    for (int k = 0; k < N; k++)
      if (channel_moving)
        chr_data[k] = moving_value(core_cycle, k, int'(chr_addr));
      else
        chr_data[k] = channel_store ? channel_regs[k][chr_addr] : channel_value(k, int'(chr_addr));
  end

  always_ff @(posedge clk_core) begin
    if (channel_store && chw_valid)
      channel_regs[chw_ch][chw_addr] <= chw_data;
  end

  function automatic void clear_channel_regs();
    for (int k = 0; k < N; k++)
      for (int offset = 0; offset < 16; offset++)
        channel_regs[k][offset] = offset <= 10 ? channel_value(k, offset) : 32'h0;
  endfunction

  string   effects[$];
  realtime effect_times[$];

  function automatic void note_effect(string effect);
    effects.push_back(effect);
    effect_times.push_back($realtime);
  endfunction

  always @(posedge clk_core) begin
    if (chw_valid)
      note_effect($sformatf("chw:%0x:%0x:%08x", chw_ch, chw_addr, chw_data));
    if (los_wr_valid)
      note_effect($sformatf("los:%02x:%08x", los_wr_addr, los_wr_data));
    if (los_commit)
      note_effect("commit");
    if (ring_rd_req)
      note_effect($sformatf("ring:%03x", ring_rd_addr));
  end

  // effects owed by completed transfers, in order. A posted write carries its OKAY time, so that
  // its latency can be measured, and owes its effect only by the next handshaken completion.
  string   expected[$];
  realtime expected_okay[$];

  // entries queued before a reset, which may still be performed up to the deadline but no later
  string   stale[$];
  realtime stale_deadline = 0;
  realtime stale_from = 0;
  int      stale_taken = 0;
  int      stale_started_after = 0;
  real     stale_late = 0.0;

  localparam real CORE_PERIOD = 9.259;

  real post_delay_min = 1.0e9;
  real post_delay_max = 0.0;
  real post_delay_low = 1.0e9;
  real post_delay_high = 0.0;

  // bound of the interface chapter at clk_ahb 54 MHz, from the OKAY edge to the channel's load
  localparam real POSTED_BOUND = 8.0;
  real post_delay_54 = 0.0;
  int  post_late_54 = 0;
  int  posted_count = 0;
  int  postable_waited = 0;

  function automatic void forget_effects();
    effects.delete();
    effect_times.delete();
    expected.delete();
    expected_okay.delete();
    stale.delete();
  endfunction

  function automatic void match_effects(string what, bit drained);
    real delay;

    while (stale.size() && effects.size() && effects[0] == stale[0]
           && effect_times[0] <= stale_deadline) begin
      // chw_valid comes three core edges after the start, so a later one started after the pin
      if (effect_times[0] - stale_from > 3 * CORE_PERIOD)
        stale_started_after++;
      if ((effect_times[0] - stale_from) / CORE_PERIOD > stale_late)
        stale_late = (effect_times[0] - stale_from) / CORE_PERIOD;
      void'(stale.pop_front());
      void'(effects.pop_front());
      void'(effect_times.pop_front());
      stale_taken++;
    end
    if ($realtime > stale_deadline)
      stale.delete();

    while (effects.size() && expected.size()) begin
      if (effects[0] != expected[0]) begin
        check(1'b0, $sformatf("%s: effect %s, expected %s", what, effects[0], expected[0]));
        forget_effects();
        return;
      end
      if (expected_okay[0] > 0) begin
        delay = (effect_times[0] - expected_okay[0]) / CORE_PERIOD;
        post_delay_min = delay < post_delay_min ? delay : post_delay_min;
        post_delay_max = delay > post_delay_max ? delay : post_delay_max;
        post_delay_low = delay < post_delay_low ? delay : post_delay_low;
        post_delay_high = delay > post_delay_high ? delay : post_delay_high;
        if (ahb_half > 9.0) begin
          post_delay_54 = delay > post_delay_54 ? delay : post_delay_54;
          post_late_54 += delay > POSTED_BOUND;
        end
      end
      void'(effects.pop_front());
      void'(effect_times.pop_front());
      void'(expected.pop_front());
      void'(expected_okay.pop_front());
    end

    if (effects.size()) begin
      check(1'b0, $sformatf("%s: unexpected %s", what, effects[0]));
      forget_effects();
    end else if (drained && expected.size()) begin
      check(1'b0, $sformatf("%s: effect none, expected %s", what, expected[0]));
      forget_effects();
    end
  endfunction

  int          ring_delay_min = 0;
  int          ring_delay_max = 30;
  int          ring_countdown = -1;
  int          channel;
  logic [10:0] ring_address;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_countdown <= -1;
      ring_rd_ack <= 1'b0;
    end else begin
      ring_rd_ack <= 1'b0;
      ring_rd_data <= $urandom;
      if (ring_rd_req) begin
        check(ring_countdown < 0, "ring request while one is open");
        ring_address <= ring_rd_addr;
        ring_countdown <= ring_delay_min + int'($urandom_range(ring_delay_max - ring_delay_min));
      end else if (ring_countdown == 0) begin
        ring_rd_ack <= 1'b1;
        ring_rd_data <= ring_value(ring_address);
        ring_countdown <= -1;
      end else if (ring_countdown > 0) begin
        ring_countdown <= ring_countdown - 1;
      end
    end
  end

  // ahb master with a second slave beside the unit
  typedef struct {
    bit          write;
    logic [13:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          error;
    logic [31:0] rdata;
    string       effect;
    bit          behind;
  } transfer_t;

  function automatic bit postable(transfer_t t);
    return t.write && t.size == 3'd2 && t.addr[1:0] == 2'd0 && t.addr[13:11] == 3'b001
           && int'(t.addr[10:6]) < N;
  endfunction

  logic data_us = 1'b0;
  logic other_ready = 1'b1;
  int   other_wait = 0;
  int   max_wait = 0;
  int   max_wait_ring = 0;
  int   max_wait_behind = 0;
  bit   random_gaps = 1'b1;
  int   pace = 1;
  bit   drain_at_end = 1'b1;
  int   waits_log[$];
  bit   resp_log[$];
  bit   check_effects = 1'b1;
  bit   check_responses = 1'b1;
  bit   last_error = 1'b0;
  logic [31:0] last_rdata;

  assign ahb_ready = data_us ? ahb_readyout : other_ready;

  realtime last_ahb_edge = 0;
  realtime last_core_edge = 0;

  always @(posedge clk_core)
    last_core_edge = $realtime;

  always @(posedge clk_ahb)
    last_ahb_edge = $realtime;

  task automatic drive_idle();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_addr = 14'($urandom);
    ahb_write = 1'($urandom);
  endtask

  task automatic drive_address(transfer_t t);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = t.addr;
    ahb_write = t.write;
    ahb_size = t.size;
  endtask

  task automatic complete(transfer_t t, logic resp, logic [31:0] rdata, bit error_first,
                          int waits, realtime okay_time);
    string what;
    bit    posted;
    bit    requested;
    what = $sformatf("%s %04x size %0d", t.write ? "write" : "read", t.addr, t.size);
    last_error = resp;
    last_rdata = rdata;
    waits_log.push_back(waits);
    resp_log.push_back(resp);

    // an ERROR in the first data cycle had no request, and a posted write answers at once
    posted = postable(t) && !resp && waits == 0;
    requested = !posted && !(resp && waits <= 1);
    if (posted)
      posted_count++;
    else if (postable(t) && !resp)
      postable_waited++;
    if (resp)
      check(error_first, $sformatf("%s: error response without its first cycle", what));
    if (!check_responses)
      return;
    check(resp == t.error, $sformatf("%s: response %0d, expected %0d", what, resp, t.error));
    if (!t.write && !t.error && !channel_moving)
      check(rdata == t.rdata, $sformatf("%s: read %08x, expected %08x", what, rdata, t.rdata));
    if (channel_moving && requested)
      check_moving_read(t, rdata);
    if (!t.error && t.effect.substr(0, 3) != "ring" && !t.behind)
      max_wait = waits > max_wait ? waits : max_wait;
    if (!t.error && t.effect.substr(0, 3) != "ring" && t.behind)
      max_wait_behind = waits > max_wait_behind ? waits : max_wait_behind;
    if (!t.error && t.effect.substr(0, 3) == "ring")
      max_wait_ring = waits > max_wait_ring ? waits : max_wait_ring;
    if (check_effects) begin
      if (t.effect != "-") begin
        expected.push_back(t.effect);
        expected_okay.push_back(posted ? okay_time : 0.0);
      end
      match_effects(what, requested);
    end
  endtask

  // posted effects owed at the end of a run are awaited here
  task automatic drain_effects(string what);
    for (int cycle = 0; cycle < 64 && expected.size() > effects.size(); cycle++) begin
      @(posedge clk_core);
      #0.1;
    end
    match_effects(what, 1'b1);
  endtask

  // runs the transfers pipelined, the first address phase from the current cycle
  task automatic run(transfer_t list[$]);
    int        next = 0;
    int        present = 0;
    bit        data_active = 1'b0;
    bit        data_other = 1'b0;
    transfer_t data;
    logic      ready;
    logic      resp;
    logic      previous_error_first = 1'b0;
    logic [31:0] rdata;
    int        waits = 0;
    int        gap = 0;
    realtime   edge_time;

    // the master drives just after a rising edge
    if ($realtime - last_ahb_edge > 2.0) begin
      @(posedge clk_ahb);
      #1;
    end

    // present: 0 idle, 1 next transfer, 2 other slave, 3 busy
    present = list.size() ? 1 : 0;
    gap = pace - 1;
    if (present == 1)
      drive_address(list[0]);
    else
      drive_idle();

    while (next < list.size() || data_active || data_other) begin
      @(negedge clk_ahb);
      ready = ahb_ready;
      resp = ahb_resp;
      rdata = ahb_rdata;
      if (!data_active)
        check(ahb_readyout && !ahb_resp, $sformatf("unit not idle outside its data phase (%b %b %s)", ahb_readyout, ahb_resp, dut.u_ahb_slave.state.name()));

      @(posedge clk_ahb);
      edge_time = $realtime;
      #1;
      if (ready) begin
        if (data_active)
          complete(data, resp, rdata, previous_error_first, waits, edge_time);
        data_active = 1'b0;
        data_other = 1'b0;
        data_us = 1'b0;
        previous_error_first = 1'b0;
        waits = 0;
        if (present == 1) begin
          data = list[next];
          next++;
          if (check_effects)
            match_effects($sformatf("before %04x", data.addr), 1'b0);
          data.behind = expected.size() > 0;
          data_active = 1'b1;
          data_us = 1'b1;
          ahb_wdata = data.write ? data.wdata : $urandom;
        end else if (present == 2) begin
          data_other = 1'b1;
          other_wait = $urandom_range(3);
          other_ready = other_wait == 0;
        end

        present = 0;
        if (next < list.size()) begin
          present = 1;
          if (random_gaps) begin
            case ($urandom_range(19))
              0, 1:    present = 0;
              2:       present = 2;
              3:       present = 3;
              default: present = 1;
            endcase
          end else if (gap > 0) begin
            present = 0;
            gap--;
          end
          if (present == 1)
            gap = pace - 1;
        end
        case (present)
          1: drive_address(list[next]);
          2: begin
            drive_idle();
            ahb_trans = 2'b10;
          end
          3: begin
            drive_idle();
            ahb_sel = 1'b1;
            ahb_trans = 2'b01;
          end
          default: drive_idle();
        endcase
      end else begin
        if (data_active)
          waits++;
        if (data_other) begin
          other_wait--;
          other_ready = other_wait <= 0;
        end
        previous_error_first = data_active && resp;
        // the master may withdraw the next transfer in the first error cycle
        if (previous_error_first && present == 1 && random_gaps && $urandom_range(1) == 0) begin
          present = 0;
          drive_idle();
        end
      end
    end
    drive_idle();
    if (drain_at_end && check_effects && expected.size())
      drain_effects("posted writes at the end of a run");
  endtask

  function automatic transfer_t make(bit write, logic [13:0] addr, logic [31:0] wdata,
                                     bit error, logic [31:0] rdata, string effect);
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.size = 3'd2;
    t.wdata = wdata;
    t.error = error;
    t.rdata = rdata;
    t.effect = effect;
    t.behind = 1'b0;
    return t;
  endfunction

  task automatic single(bit write, logic [13:0] addr, logic [31:0] wdata, bit error,
                        logic [31:0] rdata, string effect);
    transfer_t list[$];
    list.push_back(make(write, addr, wdata, error, rdata, effect));
    run(list);
  endtask

  // vectors from the reference model
  task automatic run_vectors(string path);
    int          file;
    string       line;
    transfer_t   list[$];
    transfer_t   t;
    string       kind;
    string       direction;
    int          size;
    int          error;
    int          value;
    logic [66:0]  pd_bits;
    logic [250:0] sv_bits;
    logic [31:0]  le_bits;
    logic [15:0]  dma_bits;
    logic [4:0]   pd_event;
    logic [4:0]   sv_event;
    logic [4:0]   le_event;

    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      kind = line.substr(0, 0);
      if (kind != "T" && list.size()) begin
        run(list);
        list.delete();
      end
      case (kind)
        "T": begin
          void'($sscanf(line, "T %s %h %d %h %d %h %s", direction, t.addr, size, t.wdata, error,
                        t.rdata, t.effect));
          t.write = direction == "W";
          t.size = 3'(size);
          t.error = error != 0;
          list.push_back(t);
        end
        "S": begin
          void'($sscanf(line, "S %h %h %h %h", pd_bits, sv_bits, le_bits, dma_bits));
          @(posedge clk_core);
          #1;
          pd_status = pd_bits;
          sv_status = sv_bits;
          le_status = le_bits;
          dma_status = dma_bits;
          repeat (2) @(posedge clk_core);
        end
        "E": begin
          void'($sscanf(line, "E %h %h %h", pd_event, sv_event, le_event));
          @(posedge clk_core);
          #1;
          pd_events = pd_event;
          sv_events = sv_event;
          le_events = le_event;
          @(posedge clk_core);
          #1;
          pd_events = '0;
          sv_events = '0;
          le_events = '0;
          repeat (2) @(posedge clk_core);
        end
        "Q": begin
          void'($sscanf(line, "Q %d", value));
          repeat (8) @(posedge clk_ahb);
          check(irq == 1'(value), $sformatf("irq %0d, expected %0d", irq, value));
        end
        "I": begin
          void'($sscanf(line, "I %d", value));
          repeat (value) @(posedge clk_ahb);
          #1;
        end
        default: check(1'b0, $sformatf("bad vector line: %s", line));
      endcase
    end
    if (list.size())
      run(list);
    $fclose(file);
  endtask

  // resets
  realtime reset_offset;

  task automatic reset_ahb(int cycles = 1);
    @(posedge clk_ahb);
    reset_offset = $realtime - last_core_edge;
    #1;
    rst_ahb_n = 1'b0;
    drive_idle();
    data_us = 1'b0;
    other_ready = 1'b1;
    #1;
    check(ahb_readyout && !ahb_resp, "unit not idle at once in ahb reset");
    repeat (cycles) @(posedge clk_ahb);
    #1;
    rst_ahb_n = 1'b1;
  endtask

  // presents one transfer and returns after the given number of wait cycles of its data phase
  task automatic start_and_wait(transfer_t t, int cycles);
    drive_address(t);
    @(posedge clk_ahb);
    #1;
    data_us = 1'b1;
    ahb_wdata = t.wdata;
    drive_idle();
    repeat (cycles) begin
      @(posedge clk_ahb);
      #1;
    end
  endtask

  localparam logic [13:0] CHI2_THRESHOLD = 14'h024;
  localparam logic [13:0] IRQ_ENABLE = 14'h010;
  localparam logic [13:0] IRQ_STATUS = 14'h014;

  task automatic test_ahb_reset();
    transfer_t t;
    logic [31:0] value;

    // ring read left waiting, then a register and a ring read in the first cycle after
    ring_delay_min = 300;
    ring_delay_max = 300;
    check_effects = 1'b0;
    for (int variant = 0; variant < 2; variant++) begin
      t = make(1'b0, 14'h2000 + 14'(4 * (128 * 3 + 4 * 5 + 1)), 0, 1'b0, 0, "-");
      start_and_wait(t, 12);
      check(!ahb_readyout, "ring read not waiting");
      reset_ahb();
      forget_effects();
      if (variant == 0) begin
        single(1'b0, 14'h000, 0, 1'b0, 32'h5444_4350, "-");
      end else begin
        ring_delay_min = 0;
        ring_delay_max = 10;
        single(1'b0, 14'h2000 + 14'(4 * (128 * 7 + 4 * 2 + 3)), 0, 1'b0,
               ring_value(11'(128 * 7 + 4 * 2 + 3)), "-");
      end
      check(effects.size() <= 1, "more than one ring request after the ahb reset");
      ring_delay_min = 300;
      ring_delay_max = 300;
    end
    ring_delay_min = 0;
    ring_delay_max = 30;
    repeat (100) @(posedge clk_core);

    // reset at every point of the handshake of a register write, then a write and read back
    for (int cycles = 0; cycles < 14; cycles++) begin
      value = $urandom;
      t = make(1'b1, CHI2_THRESHOLD, ~value, 1'b0, 0, "-");
      start_and_wait(t, cycles);
      reset_ahb();
      single(1'b1, CHI2_THRESHOLD, value, 1'b0, 0, "-");
      single(1'b0, CHI2_THRESHOLD, 0, 1'b0, value, "-");
      check(cfg.chi2_threshold == value, "cfg.chi2_threshold after ahb reset");
    end

    // reset at every point of a channel write, which must reach the channel at most once
    for (int cycles = 0; cycles < 14; cycles++) begin
      value = $urandom;
      forget_effects();
      channel = cycles % NUM_CHANNELS;
      t = make(1'b1, 14'h0800 + 14'h40 * 14'(channel) + 14'h4, value, 1'b0, 0, "-");
      start_and_wait(t, cycles);
      reset_ahb();
      single(1'b0, 14'h0800 + 14'h40 * 14'(channel) + 14'h8, 0, 1'b0, channel_value(channel, 2),
             "-");
      check(effects.size() <= 1, "channel write repeated after ahb reset");
      if (effects.size() == 1)
        check(effects[0] == $sformatf("chw:%0x:1:%08x", channel, value), "orphaned write altered");
      forget_effects();
    end
    check_effects = 1'b1;
  endtask

  // a request never rises before the core side has left the last ahb reset
  realtime ahb_reset_fall = 0;
  realtime core_side_release = 0;

  always @(negedge rst_ahb_n)
    ahb_reset_fall = $realtime;

  always @(posedge ahb_rst_core_n)
    core_side_release = $realtime;

  always @(posedge dut.req)
    check(ahb_rst_core_n && core_side_release > ahb_reset_fall,
          "request raised before the core side left the ahb reset");

  // short ahb resets at every phase against clk_core, each followed by a write in the first
  // cycle after the reset and a read back
  localparam int PHASES = 16;

  task automatic test_ahb_reset_phases(real half);
    transfer_t t;
    logic [31:0] value;
    realtime offset;
    int bin;
    int cases = 0;
    int first_wait = 0;
    bit [PHASES-1:0] seen;

    ahb_half = half;
    for (int length = 1; length <= 3; length++) begin
      seen = '0;
      for (int phase = 0; phase < PHASES || (!(&seen) && phase < 4 * PHASES); phase++) begin
        @(posedge clk_ahb);
        offset = $realtime - last_core_edge;
        ahb_slip = (phase + 0.5) * 9.259 / PHASES - offset;
        if (ahb_slip <= 0.0)
          ahb_slip += 9.259;
        repeat (2) @(posedge clk_ahb);
        #1;

        // nothing in flight, a write of another value, or a read, cut at some point
        value = $urandom;
        forget_effects();
        case (phase % 3)
          1: begin
            t = make(1'b1, CHI2_THRESHOLD, ~value, 1'b0, 0, "-");
            start_and_wait(t, (phase + length) % 12);
          end
          2: begin
            t = make(1'b0, CHI2_THRESHOLD, 0, 1'b0, 0, "-");
            start_and_wait(t, (phase + length) % 12);
          end
          default: ;
        endcase

        reset_ahb(length);
        bin = int'($floor(reset_offset / (9.259 / PHASES))) % PHASES;
        seen[bin] = 1'b1;
        max_wait = 0;
        single(1'b1, CHI2_THRESHOLD, value, 1'b0, 0, "-");
        first_wait = max_wait > first_wait ? max_wait : first_wait;
        single(1'b0, CHI2_THRESHOLD, 0, 1'b0, value, "-");
        check(cfg.chi2_threshold == value,
              $sformatf("cfg.chi2_threshold after a %0d-cycle ahb reset at phase %0d", length, bin));
        cases++;
      end
      check(&seen, $sformatf("phases of %0d-cycle resets: %b", length, seen));
    end
    ahb_half = 9.259;
    $display("ahb reset phases, clk_ahb %.3f ns: %0d cases, first write after the reset waits at most %0d cycles",
             2.0 * half, cases, first_wait);
  endtask

  // core reset pulse started beside the transfers
  int      pulse_delay;
  realtime pulse_width;
  event    pulse_start;

  initial begin
    forever begin
      @(pulse_start);
      repeat (pulse_delay) @(posedge clk_ahb);
      #3;
      rst_core_n = 1'b0;
      #(pulse_width);
      rst_core_n = 1'b1;
    end
  end

  task automatic test_core_reset();
    transfer_t t;
    int cycles;

    // core reset while a ring read waits, the transfer ends with an error
    ring_delay_min = 200;
    ring_delay_max = 200;
    check_effects = 1'b0;
    single(1'b1, CHI2_THRESHOLD, 32'h1357_9BDF, 1'b0, 0, "-");
    pulse_delay = 10;
    pulse_width = 40.0;
    -> pulse_start;
    single(1'b0, 14'h2010, 0, 1'b1, 0, "-");
    ring_delay_min = 0;
    ring_delay_max = 30;

    // every transfer errs until the ahb side sees the core out of reset, with no effect
    forget_effects();
    check_effects = 1'b1;
    cycles = 0;
    while (!core_rst_ahb_n) begin
      single(1'b1, 14'h0800, 32'hFFFF_FFFF, 1'b1, 0, "-");
      cycles++;
    end
    check(cycles > 0, "no transfer saw the core in reset");

    // a short pulse in the middle of traffic, whose transfers may end either way
    for (int offset = 0; offset < 12; offset++) begin
      check_effects = 1'b0;
      check_responses = 1'b0;
      pulse_delay = offset;
      pulse_width = 3.0;
      -> pulse_start;
      single(1'b1, CHI2_THRESHOLD, 32'h0, 1'b0, 0, "-");
      single(1'b0, 14'h0840, 0, 1'b0, channel_value(1, 0), "-");
      repeat (12) @(posedge clk_ahb);
      check_responses = 1'b1;
      wait (core_rst_ahb_n);
      repeat (4) @(posedge clk_ahb);
      #1;
      forget_effects();
      check_effects = 1'b1;
      single(1'b0, CHI2_THRESHOLD, 0, 1'b0, 32'hFFFF_FFFF, "-");
      check_reset_cfg();
    end

    // the first cycle after the pin rises still errs, by the synchronizer delay
    @(posedge clk_ahb);
    #1;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_ahb);
    #1;
    rst_core_n = 1'b1;
    single(1'b0, 14'h000, 0, 1'b1, 0, "-");
    wait (core_rst_ahb_n);
    repeat (4) @(posedge clk_ahb);
    #1;

    // a transfer in the first cycle after the ahb side sees the core leave reset
    single(1'b1, CHI2_THRESHOLD, 32'h0, 1'b0, 0, "-");
    @(posedge clk_ahb);
    #1;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_ahb);
    #1;
    rst_core_n = 1'b1;
    @(posedge core_rst_ahb_n);
    #1;
    single(1'b0, CHI2_THRESHOLD, 0, 1'b0, 32'hFFFF_FFFF, "-");
    single(1'b0, 14'h000, 0, 1'b0, 32'h5444_4350, "-");
  endtask

  task automatic check_reset_cfg();
    check(!cfg.solver_en && !cfg.aid_en && !cfg.integrity_en && !cfg.prompt_stream_en
          && !cfg.solution_stream_en, "cfg control bits after core reset");
    check(cfg.samples_expected == 17'd27000 && cfg.samples_tolerance == 8'd2
          && cfg.chi2_threshold == 32'hFFFF_FFFF && cfg.pivot_floor == 32'h0001_0000
          && cfg.lock_min_amp == 16'd0, "cfg words after core reset");
    check(cfg.pll_kp_shift == 5'd11 && cfg.pll_ki_shift == 5'd17 && cfg.fll_kf_shift == 5'd10
          && cfg.dll_kp_shift == 5'd14 && cfg.dll_ki_shift == 5'd20 && cfg.lock_threshold == 4'd4,
          "cfg loop gains after core reset");
  endtask

  task automatic test_irq_and_cfg();
    logic [31:0] value;

    // an event in the cycle of the clearing write leaves the bit set
    single(1'b1, IRQ_STATUS, 32'h1F, 1'b0, 0, "-");
    single(1'b1, IRQ_ENABLE, 32'h00, 1'b0, 0, "-");
    sv_events.solution = 1'b1;
    le_events.fifo_drop = 1'b1;
    single(1'b1, IRQ_STATUS, 32'h11, 1'b0, 0, "-");
    single(1'b0, IRQ_STATUS, 0, 1'b0, 32'h11, "-");
    sv_events = '0;
    le_events = '0;
    single(1'b1, IRQ_STATUS, 32'h01, 1'b0, 0, "-");
    single(1'b0, IRQ_STATUS, 0, 1'b0, 32'h10, "-");
    single(1'b1, IRQ_ENABLE, 32'h10, 1'b0, 0, "-");
    repeat (8) @(posedge clk_ahb);
    check(irq, "irq for an enabled pending bit");
    single(1'b1, IRQ_STATUS, 32'h10, 1'b0, 0, "-");
    repeat (8) @(posedge clk_ahb);
    check(!irq, "irq after clearing");

    // configuration fields
    repeat (20) begin
      value = $urandom;
      single(1'b1, 14'h008, value, 1'b0, 0, "-");
      single(1'b1, 14'h01C, ~value, 1'b0, 0, "-");
      single(1'b1, 14'h020, value, 1'b0, 0, "-");
      single(1'b1, 14'h028, ~value, 1'b0, 0, "-");
      single(1'b1, 14'h02C, value, 1'b0, 0, "-");
      single(1'b1, 14'h030, ~value, 1'b0, 0, "-");
      check(cfg.solver_en == value[0] && cfg.aid_en == value[1]
            && cfg.integrity_en == (tdcp_rev_pkg::INTEGRITY && value[2])
            && cfg.prompt_stream_en == value[3] && cfg.solution_stream_en == value[4],
            "cfg control bits");
      check(cfg.samples_expected == ~value[16:0] && cfg.samples_tolerance == value[7:0]
            && cfg.pivot_floor == ~value && cfg.lock_min_amp == ~value[15:0], "cfg words");
      check(cfg.pll_kp_shift == value[4:0] && cfg.pll_ki_shift == value[9:5]
            && cfg.fll_kf_shift == value[14:10] && cfg.dll_kp_shift == value[19:15]
            && cfg.dll_ki_shift == value[24:20] && cfg.lock_threshold == value[28:25],
            "cfg loop gains");
    end
  endtask

  // posted channel writes
  logic [31:0] shadow [N][16];
  realtime     core_side_rise = 0;

  always @(posedge core_rst_ahb_n)
    core_side_rise = $realtime;

  function automatic logic [13:0] channel_address(int channel, int offset);
    return 14'h0800 + 14'(64 * channel + 4 * offset);
  endfunction

  function automatic transfer_t channel_write(int channel, int offset, logic [31:0] value);
    string effect;
    effect = channel < N && offset <= 10 ? $sformatf("chw:%0x:%0x:%08x", channel, offset, value)
                                         : "-";
    if (channel < N && offset <= 10)
      shadow[channel][offset] = value;
    return make(1'b1, channel_address(channel, offset), value, channel >= N, 0, effect);
  endfunction

  function automatic transfer_t channel_read(int channel, int offset);
    return make(1'b0, channel_address(channel, offset), 0, 1'b0, shadow[channel][offset], "-");
  endfunction

  task automatic start_channel_store();
    @(posedge clk_core);
    #1;
    clear_channel_regs();
    shadow = channel_regs;
    channel_store = 1'b1;
  endtask

  task automatic random_phase();
    @(posedge clk_ahb);
    ahb_slip = ($urandom_range(99) + 0.5) * CORE_PERIOD / 100.0;
    repeat (2) @(posedge clk_ahb);
    #1;
  endtask

  task automatic test_posted();
    transfer_t list[$];
    transfer_t t;
    int channel;
    int offset;
    int waited;
    int longest;
    logic [31:0] value;

    start_channel_store();
    sv_status.commit_pending = 1'b0;
    repeat (4) @(posedge clk_core);
    forget_effects();
    post_delay_min = 1.0e9;
    post_delay_max = 0.0;

    // single writes into an empty queue
    longest = 0;
    repeat (32) begin
      random_phase();
      list.delete();
      list.push_back(channel_write($urandom_range(N - 1), $urandom_range(15), $urandom));
      waits_log.delete();
      run(list);
      check(waits_log[0] == 0,
            $sformatf("posted write into an empty queue waited %0d cycles", waits_log[0]));
      longest = waits_log[0] > longest ? waits_log[0] : longest;
    end
    $display("posted write into an empty queue: at most %0d wait cycles, OKAY to chw_valid %.1f to %.1f clk_core cycles",
             longest, post_delay_min, post_delay_max);

    // reads right behind posted writes, and ordering against los and global writes
    repeat (16) begin
      channel = $urandom_range(N - 1);
      offset = $urandom_range(10);
      value = $urandom;
      list.delete();
      list.push_back(channel_write(channel, offset, $urandom));
      list.push_back(channel_write(channel, (offset + 1) % 11, $urandom));
      list.push_back(channel_read(channel, offset));
      list.push_back(channel_read(channel, (offset + 1) % 11));
      list.push_back(channel_write(channel, offset, ~value));
      list.push_back(make(1'b1, 14'h1000 + 14'(16 * channel + 4 * (offset % 4)), value, 1'b0, 0,
                          $sformatf("los:%02x:%08x", 4 * channel + offset % 4, value)));
      list.push_back(channel_write((channel + 1) % N, offset, value));
      list.push_back(make(1'b1, CHI2_THRESHOLD, value, 1'b0, 0, "-"));
      list.push_back(channel_write(channel, (offset + 1) % 11, value));
      list.push_back(make(1'b0, CHI2_THRESHOLD, 0, 1'b0, value, "-"));
      list.push_back(channel_read(channel, offset));
      list.push_back(channel_read((channel + 1) % N, offset));
      list.push_back(channel_read(channel, (offset + 1) % 11));
      random_gaps = $urandom_range(1);
      run(list);
      random_gaps = 1'b1;
    end

    // back-to-back bursts at one write every one to four cycles
    for (int gap = 1; gap <= 4; gap++) begin
      random_phase();
      list.delete();
      for (int k = 0; k < 30; k++)
        list.push_back(channel_write(k % N, k % 11, $urandom));
      waits_log.delete();
      resp_log.delete();
      random_gaps = 1'b0;
      pace = gap;
      run(list);
      pace = 1;
      random_gaps = 1'b1;
      waited = 0;
      longest = 0;
      foreach (waits_log[k]) begin
        waited += waits_log[k] > 0;
        longest = waits_log[k] > longest ? waits_log[k] : longest;
      end
      check(waits_log[0] == 0 && waits_log[1] == 0,
            $sformatf("burst every %0d cycles: first two writes waited %0d and %0d cycles", gap,
                      waits_log[0], waits_log[1]));
      if (gap == 1)
        check(waits_log[2] > 0, "third back-to-back write completed with the queue full");
      if (gap >= 3)
        check(waited == 0, $sformatf("burst every %0d cycles: %0d writes waited", gap, waited));
      check(resp_log.sum() with (int'(item)) == 0, "burst write with an ERROR response");
      $display("posted burst of 30 writes, one every %0d clk_ahb cycles: %0d waited, at most %0d cycles",
               gap, waited, longest);
      list.delete();
      for (int k = 0; k < 30; k++)
        list.push_back(channel_read(k % N, k % 11));
      run(list);
    end

    // channel field out of range, wrong size and alignment, between posted writes
    repeat (4) begin
      value = $urandom;
      list.delete();
      list.push_back(channel_write(0, 1, value));
      list.push_back(channel_write(N, 1, ~value));
      list.push_back(channel_write(1, 2, value + 1));
      t = make(1'b1, channel_address(2, 3), ~value, 1'b1, 0, "-");
      t.size = 3'd1;
      list.push_back(t);
      list.push_back(make(1'b1, channel_address(3, 4) + 14'd2, value, 1'b1, 0, "-"));
      list.push_back(channel_write(31, 0, value));
      list.push_back(channel_write(4, 5, value + 2));
      t = make(1'b1, channel_address(5, 6), value, 1'b1, 0, "-");
      t.size = 3'd3;
      list.push_back(t);
      list.push_back(make(1'b0, channel_address(N, 0), 0, 1'b1, 0, "-"));
      list.push_back(channel_read(0, 1));
      list.push_back(channel_read(1, 2));
      list.push_back(channel_read(2, 3));
      list.push_back(channel_read(3, 4));
      list.push_back(channel_read(4, 5));
      list.push_back(channel_read(5, 6));
      random_gaps = $urandom_range(1);
      run(list);
      random_gaps = 1'b1;
    end
    channel_store = 1'b0;
  endtask

  // what the stand-in presented in each core cycle, and its entry for the decode cycle of each
  // handshaken access
  localparam int HISTORY = 8;

  typedef struct {
    int                 cycle;
    logic [3:0]         addr;
    logic [N-1:0][31:0] data;
  } presented_t;

  presented_t presented [HISTORY];
  presented_t decodes[$];
  logic       ack_before = 1'b0;
  int         moving_reads = 0;
  int         moving_channels[int];
  int         moving_offsets[int];

  always @(posedge clk_core) begin
    presented[core_cycle % HISTORY].cycle = core_cycle;
    presented[core_cycle % HISTORY].addr = chr_addr;
    presented[core_cycle % HISTORY].data = chr_data;
  end

  // ack rises at the end of cycle 3 of a channel read, so it is first seen high in cycle 4 and
  // the access was in DECODE three cycles earlier. A write that takes the handshake acks a cycle
  // sooner, and its entry is only dropped.
  always @(posedge clk_core) begin
    if (channel_moving && dut.ack && !ack_before)
      decodes.push_back(presented[(core_cycle - 3) % HISTORY]);
    ack_before <= dut.ack;
  end

  function automatic void check_moving_read(transfer_t t, logic [31:0] rdata);
    presented_t decode;
    int channel;
    int offset;
    string what;

    if (t.write)
      what = $sformatf("write %04x", t.addr);
    else
      what = $sformatf("read %04x", t.addr);
    if (!decodes.size()) begin
      check(1'b0, $sformatf("%s: completed without an ack", what));
      return;
    end
    decode = decodes.pop_front();
    if (t.write)
      return;
    channel = int'(t.addr[10:6]);
    offset = int'(t.addr[5:2]);
    check(decode.addr == 4'(offset),
          $sformatf("%s: chr_addr %0d in the decode cycle %0d", what, decode.addr, decode.cycle));
    check(rdata == decode.data[channel],
          $sformatf("%s: read %08x, presented %08x in the decode cycle %0d", what, rdata,
                    decode.data[channel], decode.cycle));
    moving_reads++;
    moving_channels[channel] = 1;
    moving_offsets[offset] = 1;
  endfunction

  function automatic transfer_t moving_read(int channel, int offset);
    return make(1'b0, channel_address(channel, offset), 0, 1'b0, 0, "-");
  endfunction

  task automatic test_moving_reads(real half);
    transfer_t list[$];
    int channel;
    int offset;
    int reads = 0;

    ahb_half = half;
    @(posedge clk_core);
    #1;
    decodes.delete();
    moving_reads = 0;
    moving_channels.delete();
    moving_offsets.delete();
    forget_effects();
    channel_moving = 1'b1;

    // single reads at random phases, every third one of the last channel
    for (int k = 0; k < 33; k++) begin
      random_phase();
      channel = k % 3 == 0 ? N - 1 : $urandom_range(N - 1);
      single(1'b0, channel_address(channel, k % 11), 0, 1'b0, 0, "-");
      reads++;
    end

    // back-to-back reads
    for (int burst = 0; burst < 8; burst++) begin
      random_phase();
      list.delete();
      for (int k = 0; k < 12; k++)
        list.push_back(moving_read(k % 4 == 0 ? N - 1 : $urandom_range(N - 1), $urandom_range(10)));
      list.push_back(moving_read(burst % N, 10));
      list.push_back(moving_read(burst % N, 10));
      random_gaps = 1'b0;
      run(list);
      random_gaps = 1'b1;
      reads += list.size();
    end

    // reads right behind a posted write, the write ahead of them must not wait
    for (int k = 0; k < 16; k++) begin
      random_phase();
      channel = k % 2 == 0 ? N - 1 : $urandom_range(N - 1);
      offset = $urandom_range(10);
      list.delete();
      list.push_back(channel_write(channel, offset, $urandom));
      list.push_back(moving_read(channel, offset));
      list.push_back(moving_read($urandom_range(N - 1), $urandom_range(10)));
      waits_log.delete();
      random_gaps = 1'b0;
      run(list);
      random_gaps = 1'b1;
      check(waits_log[0] == 0, $sformatf("write %04x ahead of the read was not posted",
                                         list[0].addr));
      reads += 2;
    end

    channel_moving = 1'b0;
    ahb_half = 9.259;
    check(moving_reads == reads, $sformatf("%0d of %0d moving reads checked", moving_reads, reads));
    check(decodes.size() == 0, $sformatf("%0d acks left without a transfer", decodes.size()));
    check(moving_channels.exists(N - 1) && moving_offsets.num() == 11,
          "moving reads missed the last channel or a register");
    $display("moving channel registers, clk_ahb %.3f ns: %0d reads of %0d channels and %0d registers, each the value of its decode cycle",
             2.0 * half, moving_reads, moving_channels.num(), moving_offsets.num());
  endtask

  // posted writes queued when rst_ahb_n or rst_core_n asserts, at phases against clk_core
  task automatic test_posted_reset_phases(real half, bit core_reset);
    transfer_t list[$];
    realtime offset;
    realtime reset_time;
    int bin;
    int cases = 0;
    int first_wait = 0;
    int queued = 0;
    int performed = 0;
    int window_okay = 0;
    int channel;
    string kind;
    bit [PHASES-1:0] seen;

    ahb_half = half;
    kind = core_reset ? "core" : "ahb";
    stale_late = 0.0;
    stale_started_after = 0;
    start_channel_store();
    for (int length = 1; length <= 3; length++) begin
      seen = '0;
      for (int phase = 0; phase < PHASES || (!(&seen) && phase < 4 * PHASES); phase++) begin
        @(posedge clk_ahb);
        offset = $realtime - last_core_edge;
        ahb_slip = (phase + 0.5) * CORE_PERIOD / PHASES - offset;
        if (ahb_slip <= 0.0)
          ahb_slip += CORE_PERIOD;
        repeat (2) @(posedge clk_ahb);
        #1;

        // two posted writes, the reset up to three cycles after the second OKAY
        channel = phase % N;
        forget_effects();
        list.delete();
        list.push_back(channel_write(channel, 1, $urandom));
        list.push_back(channel_write(channel, 2, $urandom));
        waits_log.delete();
        random_gaps = 1'b0;
        drain_at_end = 1'b0;
        run(list);
        drain_at_end = 1'b1;
        check(waits_log.size() == 2 && waits_log[0] == 0 && waits_log[1] == 0,
              "writes before the reset not posted");
        repeat ((phase + length) % 4) begin
          @(posedge clk_ahb);
          #1;
        end
        reset_offset = $realtime - last_core_edge;
        reset_time = $realtime;
        match_effects("before the reset", 1'b0);
        stale = expected;
        expected.delete();
        expected_okay.delete();
        queued += stale.size();
        stale_taken = 0;
        stale_from = reset_time;
        if (core_reset) begin
          // the engine resets at once, so nothing queued may follow the pin
          stale_deadline = reset_time;
          rst_core_n = 1'b0;
          fork
            begin
              #(length * 2.0 * half);
              rst_core_n = 1'b1;
            end
          join_none

          // a write the ahb side takes before it sees the reset is refused or discarded
          check_effects = 1'b0;
          check_responses = 1'b0;
          single(1'b1, channel_address(channel, 3), $urandom, 1'b0, 0, "-");
          window_okay += !last_error;
          check_responses = 1'b1;
          check_effects = 1'b1;
          if (core_side_rise < reset_time) begin
            wait (!core_rst_ahb_n);
            @(posedge core_rst_ahb_n);
            #1;
          end
        end else begin
          // an access started up to two core edges after the pin still runs to its end
          stale_deadline = reset_time + 5 * CORE_PERIOD;
          rst_ahb_n = 1'b0;
          drive_idle();
          data_us = 1'b0;
          other_ready = 1'b1;
          #1;
          check(ahb_readyout && !ahb_resp, "unit not idle at once in ahb reset");
          repeat (length) @(posedge clk_ahb);
          #1;
          rst_ahb_n = 1'b1;
        end
        bin = int'($floor(reset_offset / (CORE_PERIOD / PHASES))) % PHASES;
        seen[bin] = 1'b1;

        // the first write after the reset takes the handshake, the next one is posted again
        list.delete();
        list.push_back(channel_write(channel, 4, $urandom));
        list.push_back(channel_write(channel, 5, $urandom));
        waits_log.delete();
        run(list);
        random_gaps = 1'b1;
        check(waits_log.size() == 2 && waits_log[0] > 0,
              $sformatf("first write after a %0d-cycle %s reset at phase %0d was posted", length,
                        kind, bin));
        check(waits_log.size() == 2 && waits_log[1] == 0,
              $sformatf("second write after a %0d-cycle %s reset at phase %0d waited", length,
                        kind, bin));
        if (waits_log.size())
          first_wait = waits_log[0] > first_wait ? waits_log[0] : first_wait;
        performed += stale_taken;

        // the queued writes were performed or dropped whole, the new ones read back
        shadow[channel][1] = channel_regs[channel][1];
        shadow[channel][2] = channel_regs[channel][2];
        list.delete();
        for (int k = 1; k <= 5; k++)
          list.push_back(channel_read(channel, k));
        run(list);
        cases++;
      end
      check(&seen, $sformatf("phases of %0d-cycle %s resets: %b", length,
                             kind, seen));
    end
    ahb_half = 9.259;
    channel_store = 1'b0;
    $display("posted writes before a %s reset, clk_ahb %.3f ns: %0d cases, %0d of %0d queued writes performed (%0d started after the pin), the last %.1f clk_core cycles after the pin, first write after the reset waits at most %0d cycles",
             kind, 2.0 * half, cases, performed, queued, stale_started_after, stale_late, first_wait);
    if (core_reset)
      $display("write in the cycle after rst_core_n asserts: OKAY and discarded in %0d of %0d cases",
               window_okay, cases);
  endtask

  initial begin
    string vectors;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "tests/cases/host_if_base.txt";

    drive_idle();
    #50;
    rst_core_n = 1'b1;
    #7;
    rst_ahb_n = 1'b1;
    wait (core_rst_ahb_n);
    @(posedge clk_ahb);
    #1;

    // the first transfer also waits for the core side to report ready
    single(1'b0, 14'h000, 0, 1'b0, 32'h5444_4350, "-");
    $display("first transfer after reset: %0d clk_ahb wait cycles", max_wait);
    max_wait = 0;

    run_vectors(vectors);
    $display("max wait %0d clk_ahb cycles, %0d behind posted writes, %0d with the ring", max_wait,
             max_wait_behind, max_wait_ring);
    $display("vectors: %0d writes posted, %0d channel writes took the handshake, OKAY to chw_valid %.1f to %.1f clk_core cycles",
             posted_count, postable_waited, post_delay_min, post_delay_max);
    check(max_wait <= 12, $sformatf("wait of %0d cycles", max_wait));
    check(max_wait_behind <= 12, $sformatf("wait of %0d cycles behind posted writes", max_wait_behind));
    test_irq_and_cfg();
    test_posted();
    test_ahb_reset();
    test_ahb_reset_phases(9.259);
    test_ahb_reset_phases(3.472);
    test_posted_reset_phases(9.259, 1'b0);
    test_posted_reset_phases(3.472, 1'b0);
    test_posted_reset_phases(9.259, 1'b1);
    test_posted_reset_phases(3.472, 1'b1);
    test_core_reset();
    test_moving_reads(9.259);
    test_moving_reads(3.472);

    // nothing owed or left over at the end
    repeat (100) @(posedge clk_core);
    #1;
    match_effects("end of the bench", 1'b1);
    $display("%0d writes posted in all, OKAY to chw_valid %.1f to %.1f clk_core cycles",
             posted_count, post_delay_low, post_delay_high);
    check(post_late_54 == 0 && post_delay_54 > 0.0,
          $sformatf("%0d posted writes at 54 MHz took effect more than %.1f clk_core cycles after their OKAY, the latest %.2f",
                    post_late_54, POSTED_BOUND, post_delay_54));
    $display("posted writes at 54 MHz: the latest took effect %.2f clk_core cycles after its OKAY", post_delay_54);

    $display("host_if: %0d passed, %0d failed", passed, failed);
    if (failed)
      $error("host_if bench failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("host_if: %0d passed, %0d failed", passed, failed + 1);
    $error("timeout");
    $finish;
  end

endmodule
