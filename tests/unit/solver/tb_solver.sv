`timescale 1ns / 1ps
module tb_solver;
  import tdcp_pkg::*;

  localparam int N = NUM_CHANNELS;
  localparam int CYCLE_BOUND = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.6295 clk = ~clk;

  cfg_t                      cfg;
  logic                      snap_en;
  logic                      ep_start;
  logic [15:0]               ep_number;
  logic                      ep_samples_ok;
  logic signed [17:0]        ep_samples_diff;
  logic                      dlt_valid;
  logic                      dlt_ready;
  logic [CH_W-1:0]           dlt_ch;
  logic signed [DELTA_W-1:0] dlt_delta;
  logic                      dlt_ok;
  logic                      dlt_system;
  logic                      dlt_last;
  logic                      dlt_replay;
  logic                      replay_req;
  logic                      solve_done;
  logic                      los_wr_valid;
  logic [7:0]                los_wr_addr;
  logic [31:0]               los_wr_data;
  logic                      los_commit;
  logic [1:0]                los_p0_en;
  logic [1:0]                los_p0_we;
  logic [1:0][LOS_AW-1:0]    los_p0_addr;
  logic [1:0][31:0]          los_p0_wdata;
  logic [1:0][31:0]          los_p0_rdata;
  logic [1:0]                los_p1_en;
  logic [1:0][LOS_AW-1:0]    los_p1_addr;
  logic [1:0][31:0]          los_p1_rdata;
  logic                      sol_p0_en;
  logic [SOL_AW-1:0]         sol_p0_addr;
  logic [31:0]               sol_p0_wdata;
  logic [SOL_AW:0]           sol_wptr;
  logic [SOL_AW:0]           sol_rptr;
  logic                      aid_valid;
  logic [CH_W-1:0]           aid_ch;
  logic [31:0]               aid_rate;
  sv_status_t                status;
  irq_events_t               events;

  solver dut (.*, .clk(clk), .rst_n(rst_n));

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_los
    sram_256x32 u_los (
      .clk      (clk),
      .p0_en    (los_p0_en[buffer]),
      .p0_we    (los_p0_we[buffer]),
      .p0_addr  (los_p0_addr[buffer]),
      .p0_wdata (los_p0_wdata[buffer]),
      .p0_rdata (los_p0_rdata[buffer]),
      .p1_en    (los_p1_en[buffer]),
      .p1_addr  (los_p1_addr[buffer]),
      .p1_rdata (los_p1_rdata[buffer])
    );
  end

  // record fifo contents and the reader
  logic [31:0] sol_mem [256];
  int          fifo_hold;

  always_ff @(posedge clk) begin
    if (sol_p0_en)
      sol_mem[sol_p0_addr] <= sol_p0_wdata;
  end

  assign sol_rptr = sol_wptr - (SOL_AW + 1)'(fifo_hold);

  // aid and event monitors
  int unsigned aid_seen_ch [$];
  int unsigned aid_seen_rate [$];
  int          solution_events;
  int          no_solution_events;
  int          drop_events;
  int          replay_events;

  always @(negedge clk) begin
    if (rst_n) begin
      if (aid_valid) begin
        aid_seen_ch.push_back(aid_ch);
        aid_seen_rate.push_back(aid_rate);
      end
      solution_events += int'(events.solution);
      no_solution_events += int'(events.no_solution);
      drop_events += int'(events.fifo_drop);
      replay_events += int'(replay_req);
      assert (!(events.mark_dropped || events.epoch_invalid));
    end
  end

  int errors;
  int schedule_faults;

  // the slot schedule: one operand source per lane and per sum adder in every cycle, and no
  // convert while either adder still writes a sum
  function automatic int ones(input logic [31:0] bits);
    return $countones(bits);
  endfunction

  function automatic int max_ones(input int a, input int b, input int c, input int d);
    int most;
    most = a > b ? a : b;
    most = most > c ? most : c;
    return most > d ? most : d;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      logic [31:0] valid;
      logic        adders_busy;
      int          lane_sources;
      valid = 32'(dut.tag_valid);
      if (dut.residual_mode)
        lane_sources = max_ones(ones({valid[11], valid[1], valid[0]}), ones({valid[19], valid[2:0]}), 0, 0);
      else
        lane_sources = max_ones(ones(valid[13:7]), ones({valid[13:11], valid[3:0]}), ones(valid[18:12]),
                                ones({valid[18:16], valid[8:5]}));
      adders_busy = dut.u_sums_wide.low_en_q || dut.u_sums_wide.high_en_q
                    || dut.u_sums_narrow.low_en_q || dut.u_sums_narrow.high_en_q;
      if (lane_sources > 1) begin
        schedule_faults++;
        if (schedule_faults <= 5)
          $display("%t: two slots drive one lane or adder, tags %b", $time, valid);
      end
      if (dut.u_engine.word_q.misc.kind == 2'd1 && adders_busy) begin
        schedule_faults++;
        if (schedule_faults <= 5)
          $display("%t: convert of source %0d while a sum adder is busy", $time, dut.u_engine.word_q.misc.src);
      end
    end
  end

  int checks;
  int epochs;
  int worst_cycles;
  int filter_loads;
  int filter_reloads;
  int filter_updates;
  int filter_clears;

  // line-of-sight mirror and filtered solution for the aided-rate formula
  localparam real AID_LIMIT = 4.0;
  localparam real BDS_RATIO = 1561098.0 / 1575420.0;

  logic [31:0] los_front [256];
  logic [31:0] los_back [256];
  logic        commit_seen;
  int          filtered_now [4];
  int          formula_checks;
  real         worst_formula;

  function automatic real aid_formula(input int ch, input logic system);
    real motion;
    motion = $itor($signed(los_front[4*ch][31:16])) * $itor(filtered_now[0])
             + $itor($signed(los_front[4*ch][15:0])) * $itor(filtered_now[1])
             + $itor($signed(los_front[4*ch+1][31:16])) * $itor(filtered_now[2]);
    motion = motion / 4194304.0 + (system ? BDS_RATIO : 1.0) * $itor(filtered_now[3]);
    return $itor($signed(los_front[4*ch+3])) + motion * 65536.0 / $itor(cfg.samples_expected);
  endfunction

  task automatic check_formula(input int ch, input logic system, input logic [31:0] got);
    real error;
    error = $itor(got) - aid_formula(ch, system);
    error = error - 4294967296.0 * $floor(error / 4294967296.0 + 0.5);
    error = error < 0.0 ? -error : error;
    checks++;
    formula_checks++;
    if (error > worst_formula)
      worst_formula = error;
    if (error > AID_LIMIT) begin
      errors++;
      $display("epoch %0d: aid rate of channel %0d is %.2f units from the formula at N = %0d", epochs, ch, error,
               cfg.samples_expected);
    end
  endtask

  task automatic check(input string what, input longint got, input longint want);
    checks++;
    if (got != want) begin
      errors++;
      $display("epoch %0d: %s is %h, expected %h", epochs, what, got, want);
    end
  endtask

  // stimulus
  logic [47:0] deltas [N];
  int          labels [N];
  logic        oks [N];
  logic        systems [N];
  int          gaps;

  task automatic stream(input logic replay);
    for (int ch = 0; ch < N; ch++) begin
      dlt_valid = 1'b1;
      dlt_ch = CH_W'(labels[ch]);
      dlt_delta = deltas[ch];
      dlt_ok = oks[ch];
      dlt_system = systems[ch];
      dlt_last = (ch == N - 1);
      dlt_replay = replay;
      while (!dlt_ready)
        @(negedge clk);
      @(negedge clk);
      dlt_valid = 1'b0;
      dlt_ch = 'x;
      dlt_delta = 'x;
      repeat ($urandom_range(gaps, 0))
        @(negedge clk);
    end
    dlt_replay = 1'b0;
  endtask

  initial begin
    string path;
    string keyword;
    string header;
    int fd;
    int code;
    int unsigned field [12];
    logic [SOL_AW:0] wptr_before;
    int drops_before;

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/solver_base.txt";
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    code = $fgets(header, fd);

    cfg = '0;
    snap_en = 1'b0;
    ep_start = 1'b0;
    ep_number = '0;
    ep_samples_ok = 1'b0;
    ep_samples_diff = '0;
    dlt_valid = 1'b0;
    dlt_replay = 1'b0;
    dlt_ch = '0;
    dlt_delta = '0;
    dlt_ok = 1'b0;
    dlt_system = 1'b0;
    dlt_last = 1'b0;
    los_wr_valid = 1'b0;
    los_wr_addr = '0;
    los_wr_data = '0;
    los_commit = 1'b0;
    fifo_hold = 0;
    commit_seen = 1'b0;
    formula_checks = 0;
    worst_formula = 0.0;
    errors = 0;
    checks = 0;
    epochs = 0;
    worst_cycles = 0;
    filter_loads = 0;
    filter_reloads = 0;
    filter_updates = 0;
    filter_clears = 0;
    solution_events = 0;
    no_solution_events = 0;
    drop_events = 0;
    replay_events = 0;

    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (3)
      @(negedge clk);

    while ($fscanf(fd, "%s", keyword) == 1) begin
      case (keyword)
        "los": begin
          code = $fscanf(fd, "%h %h", field[0], field[1]);
          los_wr_valid = 1'b1;
          los_wr_addr = 8'(field[0]);
          los_wr_data = 32'(field[1]);
          los_back[8'(field[0])] = 32'(field[1]);
          @(negedge clk);
          los_wr_valid = 1'b0;
          @(negedge clk);
        end
        "commit": begin
          commit_seen = 1'b1;
          los_commit = 1'b1;
          @(negedge clk);
          los_commit = 1'b0;
          @(negedge clk);
        end
        "cfg": begin
          code = $fscanf(fd, "%h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5],
                         field[6]);
          cfg.solver_en = field[0][0];
          cfg.aid_en = field[1][0];
          cfg.integrity_en = field[2][0];
          cfg.solution_stream_en = field[3][0];
          cfg.samples_expected = 17'(field[4]);
          cfg.pivot_floor = 32'(field[5]);
          cfg.chi2_threshold = 32'(field[6]);
        end
        "fifo": begin
          code = $fscanf(fd, "%h", field[0]);
          fifo_hold = field[0];
        end
        "epoch": begin
          code = $fscanf(fd, "%h %h %h %h", field[0], field[1], field[2], field[3]);
          gaps = field[3];
          for (int ch = 0; ch < N; ch++) begin
            code = $fscanf(fd, "%s %h %h %h %h", keyword, field[4], deltas[ch], field[5], field[6]);
            labels[ch] = int'(field[4]);
            oks[ch] = field[5][0];
            systems[ch] = field[6][0];
          end
          if ($test$plusargs("verbose"))
            $display("epoch %0d at %0t", field[0], $time);
          aid_seen_ch.delete();
          aid_seen_rate.delete();
          solution_events = 0;
          no_solution_events = 0;
          drop_events = 0;
          replay_events = 0;
          wptr_before = sol_wptr;
          drops_before = int'(status.sol_drops);
          if (commit_seen) begin
            for (int index = 0; index < 256; index++) begin
              logic [31:0] word;
              word = los_front[index];
              los_front[index] = los_back[index];
              los_back[index] = word;
            end
            commit_seen = 1'b0;
          end
          @(negedge clk);
          snap_en = 1'b1;
          @(negedge clk);
          snap_en = 1'b0;
          repeat (3)
            @(negedge clk);
          ep_start = 1'b1;
          ep_number = 16'(field[0]);
          ep_samples_ok = field[1][0];
          ep_samples_diff = 18'(field[2]);
          @(negedge clk);
          ep_start = 1'b0;
          stream(1'b0);
          while (!solve_done) begin
            if (replay_req) begin
              @(negedge clk);
              stream(1'b1);
            end else begin
              @(negedge clk);
            end
          end
          @(negedge clk);
        end
        "expect": begin
          code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4],
                         field[5], field[6], field[7], field[8], field[9], field[10]);
          check("code", status.sol_code, field[0]);
          check("used", status.used, field[1]);
          check("excluded", status.excluded, field[2]);
          check("chi2", status.chi2, 32'(field[4]));
          if (field[0] <= 1) begin
            check("vel_x", status.vel_x, 32'(field[5]));
            check("vel_y", status.vel_y, 32'(field[6]));
            check("vel_z", status.vel_z, 32'(field[7]));
            check("drift", status.drift, 32'(field[8]));
          end
          check("solution event", solution_events, field[0] <= 1);
          check("no-solution event", no_solution_events, field[0] > 1);
          check("replay", replay_events, field[9]);
          if (field[10]) begin
            check("records", 9'(sol_wptr - wptr_before), 8);
            check("record 0", sol_mem[8'(wptr_before)], {REC_SOLUTION, 8'(field[0]), 16'(epochs)});
            for (int index = 0; index < 4; index++)
              check("record vel", sol_mem[8'(wptr_before + index + 1)], field[0] <= 1 ? 32'(field[5 + index]) : 0);
            check("record chi2", sol_mem[8'(wptr_before + 5)], 32'(field[4]));
            check("record 6", sol_mem[8'(wptr_before + 6)], {8'(field[2]), 8'(field[1]), status.solve_cycles});
            check("record mask", sol_mem[8'(wptr_before + 7)], 32'(field[3]));
          end else begin
            check("records", 9'(sol_wptr - wptr_before), 0);
          end
          check("drop", drop_events, fifo_hold > 248 && cfg.solution_stream_en);
          check("drop count", int'(status.sol_drops) - drops_before, fifo_hold > 248 && cfg.solution_stream_en);
          if (int'(status.solve_cycles) > worst_cycles)
            worst_cycles = int'(status.solve_cycles);
          field[11] = 0;
        end
        "filter": begin
          code = $fscanf(fd, "%h %h %h %h %h", field[0], field[1], field[2], field[3], field[4]);
          case (field[0])
            0: filter_clears++;
            1: if (filter_loads++ > 0) filter_reloads++;
            default: filter_updates++;
          endcase
          check("filter valid", longint'(dut.filter_valid_q), longint'(field[0] != 0));
          if (field[0] != 0)
            for (int index = 0; index < 4; index++) begin
              check("filtered", longint'($unsigned(dut.filtered[index])), longint'(field[1 + index]));
              filtered_now[index] = int'(field[1 + index]);
            end
        end
        "aid": begin
          code = $fscanf(fd, "%h %h", field[0], field[1]);
          if (field[11] < aid_seen_ch.size()) begin
            check("aid channel", aid_seen_ch[field[11]], field[0]);
            check("aid rate", aid_seen_rate[field[11]], 32'(field[1]));
            if (cfg.samples_expected >= 17'd1024)
              check_formula(int'(aid_seen_ch[field[11]]), systems[aid_seen_ch[field[11]]],
                            32'(aid_seen_rate[field[11]]));
          end
          field[11]++;
        end
        "end": begin
          check("aid count", aid_seen_ch.size(), field[11]);
          epochs++;
        end
        default: $fatal(1, "unknown line %s", keyword);
      endcase
    end

    $display("epochs %0d, checks %0d, worst SOLVE_CYCLES %0d", epochs, checks, worst_cycles);
    $display("aid filter: %0d loads (%0d after an epoch without a solution), %0d updates, %0d clears",
             filter_loads, filter_reloads, filter_updates, filter_clears);
    if (worst_cycles > CYCLE_BOUND)
      errors++;
    if (filter_loads < 2 || filter_reloads == 0 || filter_updates == 0 || filter_clears == 0)
      errors++;
    $display("aided rates against the scaling formula: %0d, worst %.3f units of 2^-32 cycle per sample",
             formula_checks, worst_formula);
    $display("schedule faults: %0d", schedule_faults);
    if (schedule_faults != 0)
      errors++;
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $error("solver bench failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "timeout");
  end

endmodule
