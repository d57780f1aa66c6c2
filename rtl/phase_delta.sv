module phase_delta
  import tdcp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  // only the sample count settings are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                      cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      epoch_mark,
  input  logic                      smp_valid,
  output logic                      snap_en,
  input  snap_t [NUM_CHANNELS-1:0]  snap_rec,
  output logic                      ep_start,
  output logic [15:0]               ep_number,
  output logic                      ep_samples_ok,
  output logic signed [17:0]        ep_samples_diff,
  output logic                      dlt_valid,
  input  logic                      dlt_ready,
  output logic [CH_W-1:0]           dlt_ch,
  output logic signed [DELTA_W-1:0] dlt_delta,
  output logic                      dlt_ok,
  output logic                      dlt_system,
  output logic                      dlt_last,
  output logic                      dlt_replay,
  input  logic                      replay_req,
  input  logic                      solve_done,
  output logic [3:0]                ring_p0_en,
  output logic [3:0]                ring_p0_we,
  output logic [RING_AW-1:0]        ring_p0_addr,
  output logic [3:0][31:0]          ring_p0_wdata,
  input  logic [3:0][31:0]          ring_p0_rdata,
  output logic                      ring_p1_en,
  output logic [RING_AW-1:0]        ring_p1_addr,
  input  logic [3:0][31:0]          ring_p1_rdata,
  input  logic                      ring_rd_req,
  input  logic [10:0]               ring_rd_addr,
  output logic                      ring_rd_ack,
  output logic [31:0]               ring_rd_data,
  output pd_status_t                status,
  output irq_events_t               events
);

  localparam int N = NUM_CHANNELS;
  localparam int DEPTH = 4;
  localparam int FREE_W = 3;
  localparam logic [CH_W-1:0] LAST_CH = CH_W'(N - 1);

  // epoch strobe
  logic mark_q;
  logic busy;
  logic accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mark_q <= 1'b0;
    else
      mark_q <= epoch_mark;
  end

  assign accept = mark_q & ~busy;
  assign snap_en = accept;

  // sample count between accepted strobes
  logic [16:0] sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_count <= '0;
    else if (accept)
      sample_count <= {16'b0, smp_valid};
    else if (smp_valid && sample_count != '1)
      sample_count <= sample_count + 17'd1;
  end

  // epoch number and ring slots
  logic        started;
  logic [15:0] epoch;
  logic [3:0]  prev_slot;
  logic [3:0]  prev_tag;
  logic [3:0]  read_slot;
  logic        prev_in_mask;
  logic [15:0] ring_mask;

  assign prev_slot = started ? epoch[3:0] : 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      epoch <= '0;
    end else if (accept) begin
      started <= 1'b1;
      epoch <= started ? epoch + 16'd1 : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      prev_tag <= started ? epoch[7:4] : 4'hF;
      prev_in_mask <= ring_mask[prev_slot];
    end
  end

  // sample count check
  logic [1:0]         accept_pipe;
  logic [16:0]        last_samples;
  logic signed [17:0] samples_diff;
  logic signed [17:0] tolerance;
  logic               count_in_range;
  logic               samples_ok;

  assign tolerance = $signed({10'b0, cfg.samples_tolerance});
  assign count_in_range = samples_diff <= tolerance && samples_diff >= -tolerance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_pipe <= '0;
      last_samples <= '0;
      samples_ok <= 1'b0;
      ep_start <= 1'b0;
    end else begin
      accept_pipe <= {accept_pipe[0], accept};
      if (accept)
        last_samples <= sample_count;
      if (accept_pipe[1])
        samples_ok <= count_in_range;
      ep_start <= accept_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (accept_pipe[0])
      samples_diff <= $signed({1'b0, last_samples}) - $signed({1'b0, cfg.samples_expected});
  end

  assign ep_number = epoch;
  assign ep_samples_ok = samples_ok;
  assign ep_samples_diff = samples_diff;

  // pass control
  logic                     pass_active;
  logic                     pass_replay;
  logic                     write_active;
  logic                     replay_pending;
  logic                     solve_seen;
  logic [CH_W-1:0]          launch_ch;
  logic [CH_W-1:0]          write_ch;
  logic [CH_W-1:0]          stream_ch;
  logic [FREE_W-1:0]        buffer_free;
  logic                     launch;
  logic                     write;
  logic                     pop;
  logic                     idle;
  logic                     replay_start;
  logic                     flight1;
  logic                     flight2;
  logic                     a_valid;
  logic                     b_valid;
  logic                     c_valid;

  assign write = c_valid;
  assign launch = pass_active && buffer_free != '0 && !write;
  assign idle = !pass_active && !write_active && !replay_pending && buffer_free == FREE_W'(DEPTH);
  assign replay_start = replay_pending && !pass_active && !write_active && buffer_free == FREE_W'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      solve_seen <= 1'b0;
      pass_active <= 1'b0;
      pass_replay <= 1'b0;
      write_active <= 1'b0;
      replay_pending <= 1'b0;
      launch_ch <= '0;
      write_ch <= '0;
      stream_ch <= '0;
      buffer_free <= FREE_W'(DEPTH);
      ring_mask <= '0;
      read_slot <= '0;
    end else begin
      if (accept)
        busy <= 1'b1;
      else if ((solve_done || solve_seen) && idle)
        busy <= 1'b0;

      if (accept)
        solve_seen <= 1'b0;
      else if (solve_done)
        solve_seen <= 1'b1;

      if (tdcp_rev_pkg::INTEGRITY && replay_req && busy)
        replay_pending <= 1'b1;
      else if (replay_start)
        replay_pending <= 1'b0;

      if (accept || replay_start) begin
        pass_active <= 1'b1;
        pass_replay <= replay_start;
        launch_ch <= '0;
        read_slot <= replay_start ? epoch[3:0] : prev_slot;
      end else if (launch) begin
        launch_ch <= launch_ch + 1'b1;
        if (launch_ch == LAST_CH)
          pass_active <= 1'b0;
      end

      if (accept) begin
        write_active <= 1'b1;
        write_ch <= '0;
      end else if (write) begin
        write_ch <= write_ch + 1'b1;
        if (write_ch == LAST_CH) begin
          write_active <= 1'b0;
          ring_mask[epoch[3:0]] <= 1'b1;
        end
      end

      if (accept || replay_start)
        stream_ch <= '0;
      else if (pop)
        stream_ch <= stream_ch + 1'b1;

      buffer_free <= buffer_free - FREE_W'(launch) + FREE_W'(pop);
    end
  end

  // read pipeline valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight1 <= 1'b0;
      flight2 <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      flight1 <= launch;
      flight2 <= flight1;
      a_valid <= flight2 && !pass_replay;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  // snapshot read
  snap_t snap;

  chan_mux #(
    .WIDTH ($bits(snap_t)),
    .N     (N),
    .GROUP (GROUP_SIZE),
    .SEL_W (CH_W)
  ) u_snap_mux (
    .clk (clk),
    .sel (launch_ch),
    .in  (snap_rec),
    .out (snap)
  );

  // stage a: low half of the difference
  logic [32:0] low_diff;
  logic [63:0] a_phase;
  logic [31:0] a_prev_hi;
  logic [31:0] a_diff_lo;
  logic        a_borrow;
  logic [3:0]  a_prev_tag;
  logic        a_prev_enabled;
  logic        a_track_ok;
  logic        a_enabled;
  logic        a_aided;
  logic        a_system;

  assign low_diff = {1'b0, snap.phase[31:0]} - {1'b0, ring_p0_rdata[0]};

  always_ff @(posedge clk) begin
    a_phase <= snap.phase;
    a_prev_hi <= ring_p0_rdata[1];
    a_diff_lo <= low_diff[31:0];
    a_borrow <= low_diff[32];
    a_prev_tag <= ring_p0_rdata[3][31:28];
    a_prev_enabled <= ring_p0_rdata[3][22];
    a_track_ok <= snap.track_ok;
    a_enabled <= snap.enabled;
    a_aided <= snap.aided;
    a_system <= snap.system;
  end

  // stage b: high half and the previous entry check
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] high_diff;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] b_phase;
  logic [31:0] b_diff_lo;
  logic [31:0] b_diff_hi;
  logic        b_prev_ok;
  logic        b_track_ok;
  logic        b_enabled;
  logic        b_aided;
  logic        b_system;

  // the borrow enters as the low bit of a 33-bit subtract
  assign high_diff = {a_phase[63:32], 1'b0} - {a_prev_hi, a_borrow};

  always_ff @(posedge clk) begin
    b_phase <= a_phase;
    b_diff_lo <= a_diff_lo;
    b_diff_hi <= high_diff[32:1];
    b_prev_ok <= prev_in_mask && a_prev_tag == prev_tag && a_prev_enabled;
    b_track_ok <= a_track_ok;
    b_enabled <= a_enabled;
    b_aided <= a_aided;
    b_system <= a_system;
  end

  // stage c: validity and the new entry
  logic        fits;
  logic        delta_ok;
  logic [31:0] c_word3;
  logic [31:0] c_word2;
  logic [63:0] c_phase;

  assign fits = &b_diff_hi[31:15] || !(|b_diff_hi[31:15]);
  assign delta_ok = samples_ok && b_track_ok && b_prev_ok && fits;

  // a previous slot not written since reset counts as phase 0, so the entry never carries the
  // ring's power-up contents
  always_ff @(posedge clk) begin
    c_phase <= b_phase;
    c_word2 <= prev_in_mask ? b_diff_lo : b_phase[31:0];
    c_word3 <= {epoch[7:4], delta_ok, b_track_ok, samples_ok, b_system, b_aided, b_enabled,
                6'b0, prev_in_mask ? b_diff_hi[15:0] : b_phase[47:32]};
  end

  // ring port 0, reads on launch and writes from stage c
  assign ring_p0_en = {4{launch || write}};
  assign ring_p0_we = {4{write}};
  assign ring_p0_addr = write ? {epoch[3:0], write_ch} : {read_slot, launch_ch};
  assign ring_p0_wdata = {c_word3, c_word2, c_phase[63:32], c_phase[31:0]};

  // delta stream buffer
  localparam int ITEM_W = DELTA_W + 2;

  logic [DEPTH-1:0][ITEM_W-1:0] item;
  logic [ITEM_W-1:0]            push_item;
  logic                         push;
  logic [2:0]                   fifo_wr;
  logic [2:0]                   fifo_rd;

  // a replay takes the stored words straight from the ring, without the delta pipeline
  assign push = pass_replay ? flight2 : c_valid;
  assign push_item = pass_replay ?
      {ring_p0_rdata[3][15:0], ring_p0_rdata[2], ring_p0_rdata[3][27], ring_p0_rdata[3][24]} :
      {c_word3[15:0], c_word2, c_word3[27], c_word3[24]};

  always_ff @(posedge clk) begin
    if (push)
      item[fifo_wr[1:0]] <= push_item;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
    end else begin
      if (push)
        fifo_wr <= fifo_wr + 3'd1;
      if (pop)
        fifo_rd <= fifo_rd + 3'd1;
    end
  end

  assign dlt_valid = fifo_wr != fifo_rd;
  assign pop = dlt_valid && dlt_ready;
  assign {dlt_delta, dlt_ok, dlt_system} = item[fifo_rd[1:0]];
  assign dlt_ch = stream_ch;
  assign dlt_last = stream_ch == LAST_CH;
  assign dlt_replay = pass_replay;

  // host reads on port 1
  logic        read_pending;
  logic [10:0] read_addr;
  logic        read_blocked;
  logic        host_flight1;
  logic        host_flight2;

  assign read_blocked = write_active && read_addr[10:7] == epoch[3:0];
  assign ring_p1_en = read_pending && !read_blocked;
  assign ring_p1_addr = read_addr[10:2];

  always_ff @(posedge clk) begin
    if (ring_rd_req)
      read_addr <= ring_rd_addr;
    if (host_flight2)
      ring_rd_data <= ring_p1_rdata[read_addr[1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      host_flight1 <= 1'b0;
      host_flight2 <= 1'b0;
      ring_rd_ack <= 1'b0;
    end else begin
      if (ring_rd_req)
        read_pending <= 1'b1;
      else if (ring_p1_en)
        read_pending <= 1'b0;
      host_flight1 <= ring_p1_en;
      host_flight2 <= host_flight1;
      ring_rd_ack <= host_flight2;
    end
  end

  // status and events
  logic [15:0] dropped_marks;
  logic        mark_dropped;
  logic        epoch_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_marks <= '0;
      mark_dropped <= 1'b0;
      epoch_invalid <= 1'b0;
    end else begin
      if (mark_q && busy && dropped_marks != '1)
        dropped_marks <= dropped_marks + 16'd1;
      mark_dropped <= mark_q && busy;
      epoch_invalid <= accept_pipe[1] && !count_in_range;
    end
  end

  assign status.epoch = epoch;
  assign status.dropped_marks = dropped_marks;
  assign status.last_samples = last_samples;
  assign status.last_epoch_valid = samples_ok;
  assign status.busy = busy;
  assign status.ring_mask = ring_mask;

  assign events.solution = 1'b0;
  assign events.no_solution = 1'b0;
  assign events.mark_dropped = mark_dropped;
  assign events.epoch_invalid = epoch_invalid;
  assign events.fifo_drop = 1'b0;

  // protocol checks start in the second cycle out of reset, because a reset held low from
  // power-up clears nothing before the first clock edge
  /* verilator lint_off SYNCASYNCNET */
  buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> !(push && fifo_wr == {~fifo_rd[2], fifo_rd[1:0]}));

  host_overlap: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> !(ring_rd_req && (read_pending || host_flight1 || host_flight2)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
