// bound into tdcp; every name below resolves in the design's own scopes
module tdcp_busy_probe;

  localparam int SOLVER_PARTS = 22;
  localparam int LOOP_PARTS = 12;
  // a dump's place in the loop engine, in cycles after the arbiter takes it
  localparam int LAST_STAGE = 28;

  typedef string names_t [];

  localparam names_t SOLVER_NAMES = '{
    "multiplier lane 0",
    "multiplier lane 1",
    "multiplier lane 2",
    "multiplier lane 3 (18-bit Booth operand)",
    "floating-point adder",
    "engine register file",
    "engine product normalization",
    "engine conversions and fixed results",
    "microprogram and fetch",
    "normal-equation sums",
    "observation and weighted-row registers",
    "LOS stage registers",
    "tag pipeline",
    "residual pipeline",
    "sequencer and epoch parameters",
    "LOS buffer control and host writes",
    "aid filters",
    "aid scaling",
    "aid dot product",
    "aid sequence and bus",
    "records and status",
    "SRAM wrappers (los_0, los_1, sol_fifo)"
  };

  localparam names_t LOOP_NAMES = '{
    "arbiter",
    "dump multiplexer",
    "PLL CORDIC",
    "FLL CORDIC",
    "DLL divider",
    "other discriminator logic",
    "lock detector",
    "loop filters",
    "filter operand delay lines",
    "tag, prompt and update delay lines",
    "prompt writer",
    "SRAM wrappers (loopst_a, loopst_b, prompt_fifo)"
  };

  logic [SOLVER_PARTS-1:0] solver_busy;
  logic [LOOP_PARTS-1:0]   loop_busy;
  logic [LAST_STAGE:0]     stage_valid;
  logic                    tag_valid [24];
  logic                    any_tag;
  logic                    residual_present;
  logic                    residual_busy;
  logic [16:0]             sum_pending;
  logic                    normal_sums_busy;

  // lane operands, as the solver's lane multiplexer chooses them
  logic engine_feed;
  logic scaling;
  logic residual;
  logic streaming;

  assign engine_feed = u_solver.u_engine.word_q.mul.valid;
  assign scaling = u_solver.state == u_solver.S_SCALE;
  assign residual = u_solver.residual_mode;
  assign streaming = !(u_solver.state == u_solver.S_SOLVE) && !scaling && !residual;

  always_comb begin
    for (int offset = 0; offset < 24; offset++)
      tag_valid[offset] = u_solver.tags[offset].valid;
    any_tag = 1'b0;
    for (int offset = 0; offset < 24; offset++)
      any_tag |= tag_valid[offset];
  end

  always_comb begin
    solver_busy = '0;
    solver_busy[0] = engine_feed || scaling || (residual && (tag_valid[0] || tag_valid[1]))
                     || (streaming && (tag_valid[0] || tag_valid[6] || tag_valid[7] || tag_valid[9]));
    solver_busy[1] = (residual && (tag_valid[0] || tag_valid[10]))
                     || (streaming && (tag_valid[0] || tag_valid[6] || tag_valid[7] || tag_valid[9]));
    solver_busy[2] = (residual && (tag_valid[0] || tag_valid[17]))
                     || (streaming && (tag_valid[0] || tag_valid[6] || tag_valid[9]));
    solver_busy[3] = (residual && tag_valid[0]) || (streaming && (tag_valid[0] || tag_valid[6] || tag_valid[9]));
    solver_busy[4] = u_solver.u_engine.word_q.add.valid;
    solver_busy[5] = u_solver.u_engine.word_q.mul.valid || u_solver.u_engine.word_q.add.valid
                     || u_solver.u_engine.word_q.misc.kind != 2'd0 || u_solver.u_engine.mul_valid_q[3]
                     || u_solver.u_engine.add_valid_q[3] || u_solver.u_engine.cvt_valid_q[1];
    solver_busy[6] = u_solver.u_engine.mul_valid_q[3];
    solver_busy[7] = u_solver.u_engine.word_q.misc.kind == 2'd1 || u_solver.u_engine.word_q.misc.kind == 2'd3;
    solver_busy[8] = u_solver.u_engine.busy;
    solver_busy[9] = normal_sums_busy;
    solver_busy[10] = tag_valid[1] || tag_valid[2] || tag_valid[5] || tag_valid[6] || tag_valid[7];
    solver_busy[11] = u_solver.take || (u_solver.phase_q == 2'd2 && u_solver.fetch_active_q);
    solver_busy[12] = any_tag;
    solver_busy[13] = residual_busy;
    solver_busy[14] = !(u_solver.state == u_solver.S_IDLE);
    solver_busy[15] = u_solver.read0_en_q || u_solver.read1_en_q || u_solver.host_write_q;
    solver_busy[16] = u_solver.filter_start || u_solver.g_filter[0].u_filter.high_q;
    solver_busy[17] = scaling;
    solver_busy[18] = |u_solver.aid_tag_q;
    solver_busy[19] = u_solver.aid_issue || u_solver.aid_bus_valid_q || u_solver.aid_valid;
    solver_busy[20] = u_solver.state == u_solver.S_RECORD;
    solver_busy[21] = |u_solver.los_p0_en || |u_solver.los_p1_en || u_solver.sol_p0_en;
  end

  // normal-equation sums: any accumulator adding a part
  for (genvar index = 0; index < 6; index++) begin : g_ahh_probe
    assign sum_pending[index] = |u_solver.g_ahh[index].u_acc.pending_q;
  end

  for (genvar index = 0; index < 3; index++) begin : g_bh_probe
    assign sum_pending[6 + index] = |u_solver.g_bh[index].u_acc.pending_q;
    assign sum_pending[9 + index] = |u_solver.g_system[0].g_sw[index].u_acc.pending_q;
    assign sum_pending[12 + index] = |u_solver.g_system[1].g_sw[index].u_acc.pending_q;
  end

  assign sum_pending[15] = |u_solver.g_system[0].u_weight.pending_q || |u_solver.g_system[1].u_weight.pending_q;
  assign sum_pending[16] = |u_solver.g_system[0].u_yw.pending_q || |u_solver.g_system[1].u_yw.pending_q;
  assign normal_sums_busy = |sum_pending;

  // residual pipeline of the final revision: a residual-mode tag in flight
  if (tdcp_rev_pkg::INTEGRITY) begin : g_residual_probe
    assign residual_present = 1'b1;
    assign residual_busy = residual && any_tag;
  end else begin : g_no_residual_probe
    assign residual_present = 1'b0;
    assign residual_busy = 1'b0;
  end

  // a dump's valid at each cycle after the take
  always_comb begin
    stage_valid[0] = u_loop_engine.take;
    stage_valid[1] = u_loop_engine.u_take_valid.stage[0];
    stage_valid[2] = u_loop_engine.tag_2.valid;
    for (int stage = 0; stage < 4; stage++)
      stage_valid[3 + stage] = u_loop_engine.u_valid_6.stage[stage];
    for (int stage = 0; stage < 20; stage++)
      stage_valid[7 + stage] = u_loop_engine.u_valid_26.stage[stage];
    for (int stage = 0; stage < 2; stage++)
      stage_valid[27 + stage] = u_loop_engine.u_update_valid.stage[stage];
  end

  function automatic logic held(input logic [LAST_STAGE:0] valid, input int first, input int last);
    held = 1'b0;
    for (int stage = first; stage <= last; stage++)
      held |= valid[stage];
  endfunction

  // a discriminator is busy from its dump (cycle 2) to its output: lock count 6, ep 21, ed 23, ef 24;
  // its CORDIC or divider is counted over the same span
  always_comb begin
    loop_busy[0] = stage_valid[0];
    loop_busy[1] = held(stage_valid, 0, 2);
    loop_busy[2] = held(stage_valid, 2, 21);
    loop_busy[3] = held(stage_valid, 2, 24);
    loop_busy[4] = held(stage_valid, 2, 23);
    loop_busy[5] = held(stage_valid, 2, 24);
    loop_busy[6] = held(stage_valid, 2, 6);
    loop_busy[7] = held(stage_valid, 21, 26);
    loop_busy[8] = held(stage_valid, 2, 25);
    loop_busy[9] = held(stage_valid, 1, LAST_STAGE);
    loop_busy[10] = u_loop_engine.u_prompt_writer.valid;
    loop_busy[11] = |u_loop_engine.loopst_p0_en || |u_loop_engine.loopst_p1_en || u_loop_engine.prompt_p0_en;
  end

  // epochs run from one snapshot strobe to the next; an epoch is accepted when the solver streams
  // its deltas, and its solver figures are taken once the solver is done
  int   solver_count [SOLVER_PARTS];
  int   loop_count [LOOP_PARTS];
  int   solver_most [SOLVER_PARTS];
  int   loop_most [LOOP_PARTS];
  longint solver_total [SOLVER_PARTS];
  longint loop_total [LOOP_PARTS];
  int   epoch_cycles;
  int   shortest_epoch;
  int   longest_epoch;
  int   solver_epochs;
  int   loop_epochs;
  bit   accepted;
  bit   solver_done;
  bit   started;

  initial begin
    foreach (solver_most[part]) begin
      solver_most[part] = 0;
      solver_total[part] = 0;
      solver_count[part] = 0;
    end
    foreach (loop_most[part]) begin
      loop_most[part] = 0;
      loop_total[part] = 0;
      loop_count[part] = 0;
    end
    shortest_epoch = 0;
    longest_epoch = 0;
    solver_epochs = 0;
    loop_epochs = 0;
    accepted = 0;
    solver_done = 0;
    started = 0;
    epoch_cycles = 0;
  end

  function automatic void close_solver();
    foreach (solver_count[part]) begin
      solver_total[part] += solver_count[part];
      if (solver_count[part] > solver_most[part])
        solver_most[part] = solver_count[part];
    end
    solver_epochs++;
  endfunction

  function automatic void close_loop();
    foreach (loop_count[part]) begin
      loop_total[part] += loop_count[part];
      if (loop_count[part] > loop_most[part])
        loop_most[part] = loop_count[part];
    end
    if (loop_epochs == 0 || epoch_cycles < shortest_epoch)
      shortest_epoch = epoch_cycles;
    if (epoch_cycles > longest_epoch)
      longest_epoch = epoch_cycles;
    loop_epochs++;
  endfunction

  always @(posedge u_solver.clk) begin
    if (u_solver.rst_n !== 1'b1) begin
      started <= 0;
      accepted <= 0;
      solver_done <= 0;
    end else begin
      if (u_solver.snap_en) begin
        if (started && accepted) begin
          if (!solver_done)
            close_solver();
          close_loop();
        end
        foreach (solver_count[part])
          solver_count[part] = 0;
        foreach (loop_count[part])
          loop_count[part] = 0;
        epoch_cycles = 0;
        started <= 1;
        accepted <= 0;
        solver_done <= 0;
      end
      epoch_cycles++;
      foreach (loop_count[part])
        loop_count[part] += int'(loop_busy[part]);
      if (!solver_done)
        foreach (solver_count[part])
          solver_count[part] += int'(solver_busy[part]);
      if (u_solver.state == u_solver.S_ACC)
        accepted <= 1;
      if (u_solver.solve_done && (accepted || u_solver.state == u_solver.S_ACC) && started && !solver_done) begin
        solver_done <= 1;
        close_solver();
      end
    end
  end

  final begin
    $display("BUSY epochs solver %0d loop %0d shortest %0d longest %0d", solver_epochs, loop_epochs,
             shortest_epoch, longest_epoch);
    foreach (solver_most[part])
      if (part != 13 || residual_present)
        $display("BUSY solver | %s | %0d | %0d", SOLVER_NAMES[part], solver_most[part],
                 solver_epochs ? (solver_total[part] + solver_epochs / 2) / solver_epochs : 0);
      else
        $display("BUSY solver | %s | absent | absent", SOLVER_NAMES[part]);
    foreach (loop_most[part])
      $display("BUSY loop | %s | %0d | %0d", LOOP_NAMES[part], loop_most[part],
               loop_epochs ? (loop_total[part] + loop_epochs / 2) / loop_epochs : 0);
  end

endmodule

bind tdcp tdcp_busy_probe u_busy_probe();
