// bound into tdcp; every name below resolves in the design's own scopes
module tdcp_busy_probe;

  localparam int SOLVER_PARTS = 20;
  localparam int LOOP_PARTS = 12;
  localparam int RESIDUAL_PART = 11;

  typedef string names_t [];

  localparam names_t SOLVER_NAMES = '{
    "multiplier lane W (42 x 42)",
    "multiplier lane N (18-bit Booth operand)",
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
    "dump multiplexers",
    "PLL CORDIC",
    "FLL CORDIC",
    "DLL divider",
    "other discriminator logic",
    "lock detector",
    "loop filters",
    "operand delay lines",
    "tag, prompt and update delay lines",
    "prompt writer",
    "SRAM wrappers (loopst_a, loopst_b, prompt_fifo)"
  };

  logic [SOLVER_PARTS-1:0] solver_busy;
  logic [LOOP_PARTS-1:0]   loop_busy;
  logic                    residual_present;
  logic                    residual_busy;

  // lane operand multiplexer modes
  logic solving;
  logic scaling;
  logic replaying;
  logic streaming;

  assign solving = u_solver.state == u_solver.S_SOLVE;
  assign scaling = u_solver.state == u_solver.S_SCALE;
  assign replaying = u_solver.residual_mode;
  assign streaming = !solving && !scaling && !replaying;

  // the scale state issues in steps 1 to 5 and 7 to 12
  logic scale_issue;

  assign scale_issue = scaling && (u_solver.scale_step_q inside {[5'd1:5'd5], [5'd7:5'd12]});

  // a part is busy in a cycle in which it issues, writes or holds a channel's work
  always_comb begin
    // lane W
    solver_busy[0] = (solving && u_solver.u_engine.word_q.mul.valid) || scale_issue
                     || (replaying && (u_solver.tag_valid[0] || u_solver.tag_valid[1] || u_solver.tag_valid[11]))
                     || (streaming && |u_solver.tag_valid[13:7]);
    // lane N
    solver_busy[1] = (replaying && (|u_solver.tag_valid[2:0] || u_solver.tag_valid[19]))
                     || (streaming && (|u_solver.tag_valid[3:0] || |u_solver.tag_valid[13:11]));
    // adder issue
    solver_busy[2] = u_solver.u_engine.word_q.add.valid;
    // register file reads and writes
    solver_busy[3] = u_solver.u_engine.word_q.mul.valid || u_solver.u_engine.word_q.add.valid
                     || u_solver.u_engine.word_q.misc.kind != 2'd0 || u_solver.u_engine.mul_valid_q[3]
                     || u_solver.u_engine.add_valid_q[3] || u_solver.u_engine.cvt_valid_q[1];
    // product write-back
    solver_busy[4] = u_solver.u_engine.mul_valid_q[3];
    // convert and fixed-point issue
    solver_busy[5] = u_solver.u_engine.word_q.misc.kind == 2'd1 || u_solver.u_engine.word_q.misc.kind == 2'd3;
    // microprogram
    solver_busy[6] = u_solver.u_engine.busy;
    // either sum adder on its lower or upper part
    solver_busy[7] = u_solver.u_sums_wide.low_en_q || u_solver.u_sums_wide.high_en_q
                     || u_solver.u_sums_narrow.low_en_q || u_solver.u_sums_narrow.high_en_q;
    // y at offsets 1, 2 and 5 to 7, w h_i at 6 to 8 of the accumulation
    solver_busy[8] = u_solver.tag_valid[1] || u_solver.tag_valid[2] || |u_solver.tag_valid[7:5]
                     || (!replaying && u_solver.tag_valid[8]);
    // take, prefetch capture, stage b at offset 6
    solver_busy[9] = u_solver.take || (u_solver.phase_q == 3'd2 && u_solver.fetch_active_q)
                     || (!replaying && u_solver.tag_valid[6]);
    // any tag
    solver_busy[10] = |u_solver.tag_valid;
    solver_busy[11] = residual_busy;
    // sequencer
    solver_busy[12] = u_solver.state != u_solver.S_IDLE;
    // LOS reads and host writes
    solver_busy[13] = u_solver.read0_en_q || u_solver.read1_en_q || u_solver.host_write_q;
    // filter start and the four upper halves
    solver_busy[14] = u_solver.filter_start || |u_solver.u_filter.high_step_q;
    // aid scaling
    solver_busy[15] = scaling;
    // aid tags
    solver_busy[16] = |u_solver.aid_tag_q;
    // aid issue and bus
    solver_busy[17] = u_solver.aid_issue || u_solver.aid_bus_valid_q || u_solver.aid_valid;
    // status in finish, record push
    solver_busy[18] = u_solver.state == u_solver.S_FINISH || u_solver.state == u_solver.S_RECORD;
    // SRAM ports
    solver_busy[19] = |u_solver.los_p0_en || |u_solver.los_p1_en || u_solver.sol_p0_en;
  end

  // replay tags, final revision only
  if (tdcp_rev_pkg::INTEGRITY) begin : g_residual_probe
    assign residual_present = 1'b1;
    assign residual_busy = replaying && |u_solver.tag_valid;
  end else begin : g_no_residual_probe
    assign residual_present = 1'b0;
    assign residual_busy = 1'b0;
  end

  // dump valid by cycle after the take (take = cycle 0, update bus = cycle 18)
  logic [18:0] dump_at;

  assign dump_at = {u_loop_engine.u_update_valid.stage, u_loop_engine.u_valid_16.stage,
                    u_loop_engine.u_valid_13.stage, u_loop_engine.u_valid_6.stage, u_loop_engine.take};

  always_comb begin
    // grant, cycle -1
    loop_busy[0] = |u_loop_engine.u_arbiter.grant;
    // u_dump_mux at 0 and 1, u_late_mux at 13 and 14, u_prompt_mux from a record's select to its header
    loop_busy[1] = dump_at[0] || dump_at[1] || dump_at[13] || dump_at[14]
                   || u_loop_engine.u_prompt_writer.select || u_loop_engine.u_prompt_writer.header;
    // PLL CORDIC, 3 to 11
    loop_busy[2] = |dump_at[11:3];
    // FLL CORDIC, 5 to 13
    loop_busy[3] = |dump_at[13:5];
    // divider, 5 to 12
    loop_busy[4] = |dump_at[12:5];
    // folds, FLL products, DLL magnitudes and sign, 2 to 13
    loop_busy[5] = |dump_at[13:2];
    // lock, 2 to 5
    loop_busy[6] = |dump_at[5:2];
    // gain terms and sums, 14 and 15
    loop_busy[7] = dump_at[14] || dump_at[15];
    // prompt, ep and locked carried, 4 to 16
    loop_busy[8] = |dump_at[16:4];
    // tag and update bus, 1 to 18
    loop_busy[9] = |dump_at[18:1];
    // count in 6, then until the record's second word is loaded
    loop_busy[10] = u_loop_engine.u_prompt_writer.valid || u_loop_engine.u_prompt_writer.waiting != '0
                    || u_loop_engine.u_prompt_writer.second;
    // SRAM ports
    loop_busy[11] = |u_loop_engine.loopst_p0_en || |u_loop_engine.loopst_p1_en || u_loop_engine.prompt_p0_en;
  end

  // epochs run from one snapshot strobe to the next; an epoch is accepted when the solver streams
  // its deltas, and its solver figures are taken once the solver is done
  int     solver_count [SOLVER_PARTS];
  int     loop_count [LOOP_PARTS];
  int     solver_most [SOLVER_PARTS];
  int     loop_most [LOOP_PARTS];
  longint solver_total [SOLVER_PARTS];
  longint loop_total [LOOP_PARTS];
  int     epoch_cycles;
  int     shortest_epoch;
  int     longest_epoch;
  int     solver_epochs;
  int     loop_epochs;
  int     unknown_cycles;
  bit     accepted;
  bit     solver_done;
  bit     started;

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
    unknown_cycles = 0;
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
      // an unknown condition would count as idle, so it is reported and fails the run
      if ($isunknown({solver_busy, loop_busy})) begin
        if (unknown_cycles == 0)
          $error("BUSY unknown condition: solver %b loop engine %b", solver_busy, loop_busy);
        unknown_cycles++;
      end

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
        loop_count[part] += int'(loop_busy[part] === 1'b1);
      if (!solver_done)
        foreach (solver_count[part])
          solver_count[part] += int'(solver_busy[part] === 1'b1);
      if (u_solver.state == u_solver.S_ACC)
        accepted <= 1;
      if (u_solver.solve_done && (accepted || u_solver.state == u_solver.S_ACC) && started && !solver_done) begin
        solver_done <= 1;
        close_solver();
      end
    end
  end

  function automatic string mean(longint total, int epochs);
    return epochs ? $sformatf("%0d", (total + epochs / 2) / epochs) : "none";
  endfunction

  final begin
    $display("BUSY epochs solver %0d loop %0d shortest %0d longest %0d unknown %0d", solver_epochs, loop_epochs,
             shortest_epoch, longest_epoch, unknown_cycles);
    foreach (solver_most[part])
      if (part != RESIDUAL_PART || residual_present)
        $display("BUSY solver | %s | %0d | %s", SOLVER_NAMES[part], solver_most[part],
                 mean(solver_total[part], solver_epochs));
      else
        $display("BUSY solver | %s | absent | absent", SOLVER_NAMES[part]);
    foreach (loop_most[part])
      $display("BUSY loop engine | %s | %0d | %s", LOOP_NAMES[part], loop_most[part],
               mean(loop_total[part], loop_epochs));
  end

endmodule

bind tdcp tdcp_busy_probe u_busy_probe();
