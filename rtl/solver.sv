module solver
  import tdcp_pkg::*;
  import solver_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  cfg_t                      cfg,
  input  logic                      snap_en,

  input  logic                      ep_start,
  input  logic [15:0]               ep_number,
  input  logic                      ep_samples_ok,
  input  logic signed [17:0]        ep_samples_diff,
  input  logic                      dlt_valid,
  output logic                      dlt_ready,
  input  logic [CH_W-1:0]           dlt_ch,
  input  logic signed [DELTA_W-1:0] dlt_delta,
  input  logic                      dlt_ok,
  input  logic                      dlt_system,
  input  logic                      dlt_last,
  input  logic                      dlt_replay,
  output logic                      replay_req,
  output logic                      solve_done,

  input  logic                      los_wr_valid,
  input  logic [7:0]                los_wr_addr,
  input  logic [31:0]               los_wr_data,
  input  logic                      los_commit,
  output logic [1:0]                los_p0_en,
  output logic [1:0]                los_p0_we,
  output logic [1:0][LOS_AW-1:0]    los_p0_addr,
  output logic [1:0][31:0]          los_p0_wdata,
  input  logic [1:0][31:0]          los_p0_rdata,
  output logic [1:0]                los_p1_en,
  output logic [1:0][LOS_AW-1:0]    los_p1_addr,
  input  logic [1:0][31:0]          los_p1_rdata,

  output logic                      sol_p0_en,
  output logic [SOL_AW-1:0]         sol_p0_addr,
  output logic [31:0]               sol_p0_wdata,
  output logic [SOL_AW:0]           sol_wptr,
  input  logic [SOL_AW:0]           sol_rptr,

  output logic                      aid_valid,
  output logic [CH_W-1:0]           aid_ch,
  output logic [31:0]               aid_rate,

  output sv_status_t                status,
  output irq_events_t               events
);

  localparam int N = NUM_CHANNELS;
  localparam int CH_BITS = $clog2(N);
  localparam int TAGS = 24;
  localparam logic [26:0] DRIFT_GPS = 27'd33554432;
  localparam logic [26:0] DRIFT_BDS = 27'd33249392;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DRAIN,
    S_ACC,
    S_ACC_FLUSH,
    S_SOLVE,
    S_REPLAY,
    S_RES_FLUSH,
    S_EXCLUDE,
    S_FINISH,
    S_SCALE,
    S_AID,
    S_AID_FLUSH,
    S_RECORD,
    S_DONE
  } state_t;

  typedef struct packed {
    logic           valid;
    logic           last;
    logic           used;
    logic           system;
    logic           negate;
    logic           inject;
    logic [CH_W-1:0] ch;
  } tag_t;

  state_t state;
  logic   solution_q;

  // epoch cycle counter, cycle 0 is the snap_en cycle
  logic [15:0] cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle_q <= '0;
    else if (snap_en)
      cycle_q <= 16'd1;
    else if (cycle_q != 16'hFFFF)
      cycle_q <= cycle_q + 16'd1;
  end

  // los double buffer
  logic front_index;
  logic front_valid;
  logic commit_pending;
  logic swap;

  assign swap = snap_en & commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_index <= 1'b0;
      front_valid <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (swap) begin
        front_index <= ~front_index;
        front_valid <= 1'b1;
      end
      commit_pending <= los_commit | (commit_pending & ~swap);
    end
  end

  // host writes land on the back buffer one cycle later
  logic              host_write_q;
  logic              host_buffer_q;
  logic [LOS_AW-1:0] host_addr_q;
  logic [31:0]       host_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      host_write_q <= 1'b0;
    else
      host_write_q <= los_wr_valid;
  end

  always_ff @(posedge clk) begin
    if (los_wr_valid) begin
      host_buffer_q <= ~front_index;
      host_addr_q <= los_wr_addr;
      host_data_q <= los_wr_data;
    end
  end

  // front buffer read requests, registered onto the ports
  logic              read0_en_q;
  logic [LOS_AW-1:0] read0_addr_q;
  logic              read1_en_q;
  logic [LOS_AW-1:0] read1_addr_q;
  logic              read0_en;
  logic [LOS_AW-1:0] read0_addr;
  logic              read1_en;
  logic [LOS_AW-1:0] read1_addr;
  logic [31:0]       front_rdata0;
  logic [31:0]       front_rdata1;

  assign front_rdata0 = los_p0_rdata[front_index];
  assign front_rdata1 = los_p1_rdata[front_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_en_q <= 1'b0;
      read1_en_q <= 1'b0;
    end else begin
      read0_en_q <= read0_en;
      read1_en_q <= read1_en;
    end
  end

  always_ff @(posedge clk) begin
    read0_addr_q <= read0_addr;
    read1_addr_q <= read1_addr;
  end

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (host_write_q && host_buffer_q == buffer[0]) begin
        los_p0_en[buffer] = 1'b1;
        los_p0_we[buffer] = 1'b1;
        los_p0_addr[buffer] = host_addr_q;
      end else begin
        los_p0_en[buffer] = read0_en_q && front_index == buffer[0];
        los_p0_we[buffer] = 1'b0;
        los_p0_addr[buffer] = read0_addr_q;
      end
      los_p0_wdata[buffer] = host_data_q;
      los_p1_en[buffer] = read1_en_q && front_index == buffer[0];
      los_p1_addr[buffer] = read1_addr_q;
    end
  end

  // epoch parameters
  logic [15:0]        epoch_q;
  logic signed [17:0] samples_diff_q;
  logic               short_epoch_q;
  logic [20:0]        recip_source_q;
  logic               aid_en_q;
  logic               integrity_q;
  logic               stream_en_q;
  logic [7:0]         code_q;
  logic               second_q;

  // slot phase, one channel start per four cycles
  logic [1:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_q <= '0;
    else
      phase_q <= phase_q + 2'd1;
  end

  // prefetch of the next channel's los words
  logic            stream_mode;
  logic            fetch_need_q;
  logic            fetch_active_q;
  logic            fetch_ready_q;
  logic [CH_W-1:0] fetch_ch_q;
  logic [31:0]     fetch_word0_q;
  logic [31:0]     fetch_word1_q;
  logic            beat;
  logic            inject;
  logic            take;
  logic            fetch_need_next;
  logic [CH_W-1:0] fetch_ch_next;
  logic [CH_W-1:0] worst_ch_q;

  assign stream_mode = (state == S_ACC) || (state == S_REPLAY);
  assign dlt_ready = (state == S_DRAIN) || (stream_mode && phase_q == 2'd3 && fetch_ready_q);
  assign beat = stream_mode && phase_q == 2'd3 && fetch_ready_q && dlt_valid;
  assign inject = (state == S_EXCLUDE) && phase_q == 2'd3 && fetch_ready_q;
  assign take = beat | inject;
  assign fetch_need_next = beat ? ~dlt_last : (inject ? 1'b0 : fetch_need_q);
  assign fetch_ch_next = beat ? fetch_ch_q + 1'b1 : fetch_ch_q;

  logic start_stream;
  logic start_exclude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_need_q <= 1'b0;
      fetch_active_q <= 1'b0;
      fetch_ready_q <= 1'b0;
      fetch_ch_q <= '0;
    end else begin
      if (start_stream) begin
        fetch_need_q <= 1'b1;
        fetch_ch_q <= '0;
        fetch_ready_q <= 1'b0;
      end else if (start_exclude) begin
        fetch_need_q <= 1'b1;
        fetch_ch_q <= worst_ch_q;
        fetch_ready_q <= 1'b0;
      end else begin
        if (phase_q == 2'd3) begin
          fetch_need_q <= 1'b0;
          fetch_ch_q <= fetch_ch_next;
          fetch_active_q <= fetch_need_next;
        end
        if (phase_q == 2'd2 && fetch_active_q) begin
          fetch_ready_q <= 1'b1;
          fetch_active_q <= 1'b0;
        end
        if (take)
          fetch_ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == 2'd2 && fetch_active_q) begin
      fetch_word0_q <= front_rdata0;
      fetch_word1_q <= front_rdata1;
    end
  end

  // aid read sequence
  logic [CH_W:0]   aid_step_q;
  logic            aid_issue;
  logic [CH_W-1:0] aid_issue_ch;

  assign aid_issue = (state == S_AID);
  assign aid_issue_ch = aid_step_q[CH_W:1];

  always_comb begin
    read0_en = 1'b0;
    read1_en = 1'b0;
    read0_addr = read0_addr_q;
    read1_addr = read1_addr_q;
    if (phase_q == 2'd3 && fetch_need_next && (stream_mode || state == S_EXCLUDE)) begin
      read0_en = 1'b1;
      read1_en = 1'b1;
      read0_addr = LOS_AW'({fetch_ch_next, 2'd0});
      read1_addr = LOS_AW'({fetch_ch_next, 2'd1});
    end else if (phase_q == 2'd0 && fetch_active_q) begin
      read0_en = 1'b1;
      read1_en = 1'b1;
      read0_addr = LOS_AW'({fetch_ch_q, 2'd2});
      read1_addr = LOS_AW'({fetch_ch_q, 2'd3});
    end else if (aid_issue && !aid_step_q[0]) begin
      read0_en = 1'b1;
      read1_en = 1'b1;
      read0_addr = LOS_AW'({aid_issue_ch, 2'd0});
      read1_addr = LOS_AW'({aid_issue_ch, 2'd1});
    end else if (aid_issue) begin
      read0_en = 1'b1;
      read0_addr = LOS_AW'({aid_issue_ch, 2'd3});
    end
  end

  // stage a holds the channel in its own slot, stage b in the next
  logic signed [15:0] stage_a_h [3];
  logic [15:0]        stage_a_weight;
  logic signed [31:0] stage_a_pred;
  logic signed [31:0] stage_a_rate;
  logic signed [DELTA_W-1:0] stage_a_delta;
  logic signed [15:0] stage_b_h [3];
  logic [7:0][15:0]   ring_weight;
  logic [N-1:0]       mask_q;
  logic [N-1:0]       system_q;
  logic [2**CH_W-1:0] system_flags;
  logic [4:0]         used_count_q;
  logic signed [35:0] worst_y_q;

  tag_t tag_next;
  tag_t tags [TAGS];

  // indexed by any channel number, with 0 past the last channel
  assign system_flags = (2 ** CH_W)'(system_q);

  // a beat is paired with the los words of the solver's own channel count; a beat that names
  // another channel is not used, so its delta never meets the wrong line of sight
  logic stream_match;

  assign stream_match = (dlt_ch == fetch_ch_q);

  always_comb begin
    tag_next = '0;
    if (beat) begin
      tag_next.valid = 1'b1;
      tag_next.last = dlt_last;
      tag_next.system = dlt_system;
      tag_next.ch = fetch_ch_q;
      if (state == S_ACC)
        tag_next.used = stream_match && dlt_ok && fetch_word1_q[15:0] != 16'd0;
      else
        tag_next.used = stream_match && mask_q[fetch_ch_q[CH_BITS-1:0]];
    end else if (inject) begin
      tag_next.valid = 1'b1;
      tag_next.last = 1'b1;
      tag_next.used = 1'b1;
      tag_next.system = system_flags[worst_ch_q];
      tag_next.negate = 1'b1;
      tag_next.inject = 1'b1;
      tag_next.ch = worst_ch_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int offset = 0; offset < TAGS; offset++)
        tags[offset] <= '0;
    end else begin
      tags[0] <= tag_next;
      for (int offset = 1; offset < TAGS; offset++)
        tags[offset] <= tags[offset-1];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_a_h[0] <= fetch_word0_q[31:16];
      stage_a_h[1] <= fetch_word0_q[15:0];
      stage_a_h[2] <= fetch_word1_q[31:16];
      stage_a_weight <= fetch_word1_q[15:0];
      stage_a_pred <= front_rdata0;
      stage_a_rate <= front_rdata1;
      stage_a_delta <= dlt_delta;
    end
    if (phase_q == 2'd3) begin
      stage_b_h <= stage_a_h;
    end
    if (tags[0].valid)
      ring_weight[tags[0].ch[2:0]] <= stage_a_weight;
  end

  // the four multipliers
  logic signed [3:0][35:0] lane_a;
  logic signed [3:0][35:0] lane_b;
  logic signed [3:0][71:0] lane_product;
  logic signed [3:0][71:0] product_q;
  logic signed [35:0]      engine_a;
  logic signed [35:0]      engine_b;
  logic                    residual_mode;
  logic signed [31:0]      scale_a;
  logic signed [35:0]      scale_b;

  // lane 3 only ever multiplies by a weight, a line-of-sight component or n - N, so its booth
  // operand is 18 bits wide
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    solver_mul u_mul (
      .clk     (clk),
      .a       (lane_a[lane]),
      .b       (lane_b[lane]),
      .product (lane_product[lane])
    );
  end

  logic signed [53:0] narrow_product;

  solver_mul #(.B_W(18)) u_mul_narrow (
    .clk     (clk),
    .a       (lane_a[3]),
    .b       (lane_b[3][17:0]),
    .product (narrow_product)
  );

  assign lane_product[3] = 72'(narrow_product);

  always_ff @(posedge clk) begin
    product_q <= lane_product;
  end

  logic signed [31:0] vel_fix [3];
  logic signed [31:0] drift_fix;
  logic [NUM_FIX-1:0][FIX_W-1:0] fixed;
  logic signed [32:0] wh_q [3];
  logic signed [35:0] y_q;
  logic signed [35:0] residual_q;
  logic signed [35:0] square_q;

  function automatic logic signed [31:0] saturate32(input logic [FIX_W-1:0] value);
    if (value[FIX_W-1:31] == {(FIX_W - 31){value[FIX_W-1]}})
      saturate32 = value[31:0];
    else
      saturate32 = {value[FIX_W-1], {31{~value[FIX_W-1]}}};
  endfunction

  always_comb begin
    for (int index = 0; index < 3; index++)
      vel_fix[index] = saturate32(fixed[index]);
    drift_fix = saturate32(fixed[3]);
  end

  assign residual_mode = (state == S_REPLAY) || (state == S_RES_FLUSH);

  always_comb begin
    lane_a = '0;
    lane_b = '0;
    if (state == S_SOLVE) begin
      lane_a[0] = engine_a;
      lane_b[0] = engine_b;
    end else if (state == S_SCALE) begin
      lane_a[0] = 36'(scale_a);
      lane_b[0] = scale_b;
    end else if (residual_mode) begin
      if (tags[0].valid) begin
        for (int index = 0; index < 3; index++) begin
          lane_a[index] = 36'(stage_a_h[index]);
          lane_b[index] = 36'(vel_fix[index]);
        end
        lane_a[3] = 36'(stage_a_rate);
        lane_b[3] = 36'(samples_diff_q);
      end
      if (tags[1].valid) begin
        lane_a[0] = tags[1].system ? 36'(DRIFT_BDS) : 36'(DRIFT_GPS);
        lane_b[0] = 36'(drift_fix);
      end
      if (tags[10].valid) begin
        lane_a[1] = residual_q;
        lane_b[1] = residual_q;
      end
      if (tags[17].valid) begin
        lane_a[2] = 36'(ring_weight[tags[17].ch[2:0]]);
        lane_b[2] = square_q;
      end
    end else begin
      if (tags[0].valid) begin
        for (int index = 0; index < 3; index++) begin
          lane_a[index] = 36'(stage_a_weight);
          lane_b[index] = 36'(stage_a_h[index]);
        end
        lane_a[3] = 36'(stage_a_rate);
        lane_b[3] = 36'(samples_diff_q);
      end
      if (tags[6].valid) begin
        lane_a[0] = 36'(wh_q[0]);
        lane_b[0] = 36'(stage_b_h[0]);
        lane_a[1] = 36'(wh_q[0]);
        lane_b[1] = 36'(stage_b_h[1]);
        lane_a[2] = 36'(wh_q[0]);
        lane_b[2] = 36'(stage_b_h[2]);
        lane_a[3] = 36'(wh_q[1]);
        lane_b[3] = 36'(stage_b_h[1]);
      end
      if (tags[7].valid) begin
        lane_a[0] = 36'(wh_q[1]);
        lane_b[0] = 36'(stage_b_h[2]);
        lane_a[1] = 36'(wh_q[2]);
        lane_b[1] = 36'(stage_b_h[2]);
      end
      if (tags[9].valid) begin
        for (int index = 0; index < 3; index++) begin
          lane_a[index] = 36'(wh_q[index]);
          lane_b[index] = y_q;
        end
        lane_a[3] = y_q;
        lane_b[3] = 36'(ring_weight[tags[9].ch[2:0]]);
      end
    end
  end

  // observation y = delta - pred - (n - N) rate, 24 fraction bits
  logic [17:0]        y_first_low_q;
  logic               y_first_carry_q;
  logic signed [51:0] y_first_q;
  logic [25:0]        y_low_q;
  logic               y_borrow_q;
  logic [25:0]        y_high_a_q;
  logic [25:0]        y_high_b_q;
  logic signed [51:0] y_full_q;
  logic [26:0]        y_low;
  logic signed [51:0] rate_term;

  assign rate_term = product_q[3][51:0];
  assign y_low = {1'b0, y_first_q[25:0]} + {1'b0, ~rate_term[25:0]} + 27'd1;

  always_ff @(posedge clk) begin
    if (tags[1].valid)
      {y_first_carry_q, y_first_low_q} <= {1'b0, stage_a_delta[33:16]} + {1'b0, ~stage_a_pred[17:0]} + 19'd1;
    if (tags[2].valid)
      y_first_q <= {18'($signed(stage_a_delta[47:34])) + {{4{~stage_a_pred[31]}}, ~stage_a_pred[31:18]}
                    + 18'(y_first_carry_q),
                    y_first_low_q, stage_a_delta[15:0]};
    if (tags[5].valid) begin
      y_low_q <= y_low[25:0];
      y_borrow_q <= y_low[26];
      y_high_a_q <= y_first_q[51:26];
      y_high_b_q <= ~rate_term[51:26];
    end
    if (tags[6].valid)
      y_full_q <= {y_high_a_q + y_high_b_q + 26'(y_borrow_q), y_low_q};
    if (tags[7].valid) begin
      if (tags[7].inject)
        y_q <= worst_y_q;
      else if (y_full_q[51:43] != {9{y_full_q[51]}})
        y_q <= {y_full_q[51], {35{~y_full_q[51]}}};
      else
        y_q <= y_full_q[43:8];
    end
  end

  // normal equation sums
  logic              acc_clear;
  logic              acc_clear_q;
  logic [5:0][53:0]  ahh_total;
  logic [1:0][2:0][37:0] sw_total;
  logic [1:0][21:0]  w_total;
  logic [2:0][72:0]  bh_total;
  logic [1:0][57:0]  yw_total;
  logic              accumulating;

  assign accumulating = !residual_mode;

  always_ff @(posedge clk) begin
    if (tags[5].valid)
      for (int index = 0; index < 3; index++)
        wh_q[index] <= product_q[index][32:0];
  end

  // the sums clear one cycle after ep_start, long before the first product arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acc_clear_q <= 1'b0;
    else
      acc_clear_q <= acc_clear;
  end

  for (genvar index = 0; index < 6; index++) begin : g_ahh
    localparam int LANE = (index < 4) ? index : index - 4;
    localparam int OFFSET = (index < 4) ? 11 : 12;
    solver_acc #(.W(54)) u_acc (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (acc_clear_q),
      .en     (accumulating && tags[OFFSET].valid && tags[OFFSET].used),
      .negate (tags[OFFSET].negate),
      .value  (product_q[LANE][53:0]),
      .total  (ahh_total[index])
    );
  end

  for (genvar system = 0; system < 2; system++) begin : g_system
    for (genvar index = 0; index < 3; index++) begin : g_sw
      solver_acc #(.W(38)) u_acc (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (acc_clear_q),
        .en     (accumulating && tags[5].valid && tags[5].used && tags[5].system == system[0]),
        .negate (tags[5].negate),
        .value  (product_q[index][37:0]),
        .total  (sw_total[system][index])
      );
    end

    solver_acc #(.W(22)) u_weight (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (acc_clear_q),
      .en     (accumulating && tags[5].valid && tags[5].used && tags[5].system == system[0]),
      .negate (tags[5].negate),
      .value  (22'(ring_weight[tags[5].ch[2:0]])),
      .total  (w_total[system])
    );

    solver_acc #(.W(58)) u_yw (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (acc_clear_q),
      .en     (accumulating && tags[14].valid && tags[14].used && tags[14].system == system[0]),
      .negate (tags[14].negate),
      .value  (product_q[3][57:0]),
      .total  (yw_total[system])
    );
  end

  for (genvar index = 0; index < 3; index++) begin : g_bh
    solver_acc #(.W(73)) u_acc (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (acc_clear_q),
      .en     (accumulating && tags[14].valid && tags[14].used),
      .negate (tags[14].negate),
      .value  (73'($signed(product_q[index]))),
      .total  (bh_total[index])
    );
  end

  // residuals and chi-square, final revision only
  logic [31:0]     chi2_q;
  logic            chi2_fail;

  if (tdcp_rev_pkg::INTEGRITY) begin : g_integrity
    logic [1:0][61:0] partial;
    logic [1:0][61:0] partial_q;
    logic [1:0][61:0] sum_rows;
    logic [31:0]      sum_low;
    logic [30:0]      sum_low_q;
    logic             sum_carry_q;
    logic [30:0]      sum_high_a_q;
    logic [30:0]      sum_high_b_q;
    logic signed [61:0] gsum_q;
    logic signed [45:0] residual_full_q;
    logic [7:0][35:0] ring_y;
    logic [52:0]      weighted;
    logic [52:0]      worst_value_q;
    logic             worst_seen_q;
    logic             new_worst;
    logic [32:0]      chi2_sum;

    solver_csa #(.W(62), .ROWS(3), .LEVELS(1), .OUT_ROWS(2)) u_hv (
      .in  ({62'($signed(product_q[0][47:0])), 62'($signed(product_q[1][47:0])), 62'($signed(product_q[2][47:0]))}),
      .out (partial)
    );

    solver_csa #(.W(62), .ROWS(3), .LEVELS(1), .OUT_ROWS(2)) u_gx (
      .in  ({partial_q[0] << 3, partial_q[1] << 3, 62'($signed(product_q[0][58:0]))}),
      .out (sum_rows)
    );

    assign sum_low = {1'b0, sum_rows[0][30:0]} + {1'b0, sum_rows[1][30:0]};
    assign weighted = product_q[2][52:0];
    assign chi2_sum = {1'b0, chi2_q} + {1'b0, weighted[31:0]};
    assign new_worst = residual_mode && tags[22].valid && tags[22].used && (!worst_seen_q || weighted > worst_value_q);

    always_ff @(posedge clk) begin
      if (tags[5].valid)
        partial_q <= partial;
      if (tags[6].valid) begin
        sum_low_q <= sum_low[30:0];
        sum_carry_q <= sum_low[31];
        sum_high_a_q <= sum_rows[0][61:31];
        sum_high_b_q <= sum_rows[1][61:31];
      end
      if (tags[7].valid)
        gsum_q <= {sum_high_a_q + sum_high_b_q + 31'(sum_carry_q), sum_low_q};
      if (tags[8].valid) begin
        residual_full_q <= 46'(y_q) - 46'($signed(gsum_q[61:17]));
        ring_y[tags[8].ch[2:0]] <= y_q;
      end
      if (tags[9].valid) begin
        if (residual_full_q[45:35] != {11{residual_full_q[45]}})
          residual_q <= {residual_full_q[45], {35{~residual_full_q[45]}}};
        else
          residual_q <= residual_full_q[35:0];
      end
      if (tags[15].valid) begin
        if (product_q[1][71:67] != 5'd0)
          square_q <= {1'b0, {35{1'b1}}};
        else
          square_q <= {1'b0, product_q[1][66:32]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chi2_q <= '0;
        worst_value_q <= '0;
        worst_ch_q <= '0;
        worst_seen_q <= 1'b0;
      end else if (acc_clear) begin
        chi2_q <= '0;
        worst_value_q <= '0;
        worst_ch_q <= '0;
        worst_seen_q <= 1'b0;
      end else if (residual_mode && tags[22].valid && tags[22].used) begin
        if (weighted[52:32] != '0 || chi2_sum[32])
          chi2_q <= 32'hFFFF_FFFF;
        else
          chi2_q <= chi2_sum[31:0];
        if (new_worst) begin
          worst_value_q <= weighted;
          worst_ch_q <= tags[22].ch;
          worst_seen_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (new_worst)
        worst_y_q <= ring_y[tags[22].ch[2:0]];
    end

    assign chi2_fail = chi2_q > cfg.chi2_threshold;
  end else begin : g_no_integrity
    assign chi2_q = '0;
    assign chi2_fail = 1'b0;
    assign worst_ch_q = '0;
    assign worst_y_q = '0;
    assign residual_q = '0;
    assign square_q = '0;
  end

  // below 8,192 samples the reciprocal is taken of 16 N, so that rn keeps at least 31 bits, and the
  // scaling shifts by 4 less; an epoch length below 1,024 is scaled as 1,024
  logic        short_epoch;
  logic [20:0] recip_source;

  assign short_epoch = cfg.samples_expected < 17'd8192;

  always_comb begin
    if (cfg.samples_expected < 17'd1024)
      recip_source = 21'd16384;
    else if (short_epoch)
      recip_source = {cfg.samples_expected, 4'd0};
    else
      recip_source = 21'(cfg.samples_expected);
  end

  // solve engine
  logic [NUM_CVT-1:0][CVT_W-1:0] sources;
  logic engine_start;
  logic engine_done;
  logic engine_fail;

  always_comb begin
    for (int index = 0; index < 6; index++)
      sources[index] = CVT_W'($signed(ahh_total[index]));
    for (int index = 0; index < 3; index++) begin
      sources[6 + index] = CVT_W'($signed(sw_total[0][index]));
      sources[9 + index] = CVT_W'($signed(sw_total[1][index]));
      sources[14 + index] = CVT_W'($signed(bh_total[index]));
    end
    sources[12] = CVT_W'($signed(w_total[0]));
    sources[13] = CVT_W'($signed(w_total[1]));
    sources[17] = CVT_W'($signed(yw_total[0]));
    sources[18] = CVT_W'($signed(yw_total[1]));
    sources[19] = (cfg.pivot_floor == 32'd0) ? CVT_W'(1) : CVT_W'(cfg.pivot_floor);
    sources[20] = CVT_W'(recip_source_q);
  end

  solver_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (engine_start),
    .busy        (),
    .done        (engine_done),
    .fail        (engine_fail),
    .sources     (sources),
    .fixed       (fixed),
    .mul_a       (engine_a),
    .mul_b       (engine_b),
    .mul_product (lane_product[0])
  );

  // aid filter, updated in the finish state of every epoch with a solution
  logic               filter_valid_q;
  logic               filter_start;
  logic signed [31:0] filter_in [4];
  logic signed [31:0] filtered [4];

  assign filter_start = (state == S_FINISH) && solution_q;
  assign filter_in = '{vel_fix[0], vel_fix[1], vel_fix[2], drift_fix};

  for (genvar index = 0; index < 4; index++) begin : g_filter
    solver_filter u_filter (
      .clk      (clk),
      .rst_n    (rst_n),
      .start    (filter_start),
      .load     (!filter_valid_q),
      .value    (filter_in[index]),
      .filtered (filtered[index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      filter_valid_q <= 1'b0;
    else if (state == S_FINISH)
      filter_valid_q <= solution_q;
  end

  // aid scaling on lane 0: v' = (x_f rn) >> 38, d' = (d_f rn) >> 16 modulo 2^48, both shifted by 4
  // less for a short epoch, then 3 v' and -v' for the radix-8 aid multipliers
  localparam int AID_MW = 34;

  logic [4:0]             scale_step_q;
  logic signed [35:0]     recip_gps;
  logic signed [35:0]     recip_bds;
  logic signed [31:0]     scaled_velocity;
  logic [47:0]            scaled_drift;
  logic signed [31:0]     aid_velocity_q [3];
  logic [2:0][AID_MW-1:0] aid_single;
  logic [2:0][AID_MW-1:0] aid_triple_q;
  logic [2:0][AID_MW-1:0] aid_negative_q;
  logic [47:0]            aid_drift_q [2];

  // the reciprocals are positive and at most 2^35 - 1 after the fixed-point saturation
  assign recip_gps = fixed[4];
  assign recip_bds = fixed[5];
  assign scaled_velocity = short_epoch_q ? product_q[0][65:34] : product_q[0][69:38];
  assign scaled_drift = short_epoch_q ? product_q[0][59:12] : product_q[0][63:16];

  always_comb begin
    scale_a = filtered[3];
    scale_b = recip_gps;
    case (scale_step_q)
      5'd1: scale_a = filtered[0];
      5'd2: scale_a = filtered[1];
      5'd3: scale_a = filtered[2];
      5'd5: scale_b = recip_bds;
      5'd7: begin
        scale_a = aid_velocity_q[0];
        scale_b = 36'sd3;
      end
      5'd8: begin
        scale_a = aid_velocity_q[1];
        scale_b = 36'sd3;
      end
      5'd9: begin
        scale_a = aid_velocity_q[2];
        scale_b = 36'sd3;
      end
      5'd10: begin
        scale_a = aid_velocity_q[0];
        scale_b = -36'sd1;
      end
      5'd11: begin
        scale_a = aid_velocity_q[1];
        scale_b = -36'sd1;
      end
      5'd12: begin
        scale_a = aid_velocity_q[2];
        scale_b = -36'sd1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == S_SCALE) begin
      case (scale_step_q)
        5'd6: aid_velocity_q[0] <= scaled_velocity;
        5'd7: aid_velocity_q[1] <= scaled_velocity;
        5'd8: aid_velocity_q[2] <= scaled_velocity;
        5'd9: aid_drift_q[0] <= scaled_drift;
        5'd10: aid_drift_q[1] <= scaled_drift;
        5'd12: aid_triple_q[0] <= product_q[0][AID_MW-1:0];
        5'd13: aid_triple_q[1] <= product_q[0][AID_MW-1:0];
        5'd14: aid_triple_q[2] <= product_q[0][AID_MW-1:0];
        5'd15: aid_negative_q[0] <= product_q[0][AID_MW-1:0];
        5'd16: aid_negative_q[1] <= product_q[0][AID_MW-1:0];
        5'd17: aid_negative_q[2] <= product_q[0][AID_MW-1:0];
        default: ;
      endcase
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_single
    assign aid_single[index] = AID_MW'(aid_velocity_q[index]);
  end

  // aided rates
  logic [5:0][CH_W-1:0] aid_ch_q;
  logic [5:0]           aid_tag_q;
  logic                 aid_bus_valid_q;
  logic [CH_W-1:0]      aid_bus_ch_q;
  logic [2:0][15:0]     aid_h;
  logic [31:0]          aid_bus_rate;

  assign aid_h = {front_rdata1[31:16], front_rdata0[15:0], front_rdata0[31:16]};

  // the aid unit's last register is the first aid bus stage
  solver_aid #(.MW(AID_MW)) u_aid (
    .clk        (clk),
    .los_h      (aid_h),
    .single     (aid_single),
    .triple     (aid_triple_q),
    .negative   (aid_negative_q),
    .drift_term (aid_drift_q[system_flags[aid_ch_q[2]]]),
    .rate       (front_rdata0),
    .aid_rate   (aid_bus_rate)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_tag_q <= '0;
      aid_bus_valid_q <= 1'b0;
      aid_valid <= 1'b0;
    end else begin
      aid_tag_q <= {aid_tag_q[4:0], aid_issue && !aid_step_q[0]};
      aid_bus_valid_q <= aid_tag_q[5];
      aid_valid <= aid_bus_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    aid_ch_q <= {aid_ch_q[4:0], aid_issue_ch};
    aid_bus_ch_q <= aid_ch_q[5];
    aid_ch <= aid_bus_ch_q;
    aid_rate <= aid_bus_rate;
  end

  // sequencer
  logic [15:0] solve_cycles_q;
  logic [3:0]  record_step_q;
  logic        record_push_q;
  logic [SOL_AW:0] fifo_used;

  assign acc_clear = ep_start;
  assign start_stream = (state == S_IDLE && ep_start && cfg.solver_en && front_valid && ep_samples_ok)
                        || (state == S_SOLVE && engine_done && !engine_fail && integrity_q && !second_q
                            && used_count_q >= 5'd5);
  assign start_exclude = (state == S_RES_FLUSH) && tags[TAGS-1].valid && tags[TAGS-1].last && chi2_fail
                         && used_count_q >= 5'd6;
  assign engine_start = (state == S_ACC_FLUSH && tags[17].valid && tags[17].last && used_count_q >= 5'd4)
                        || (state == S_EXCLUDE && tags[17].valid && tags[17].last);
  assign fifo_used = sol_wptr - sol_rptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      epoch_q <= '0;
      samples_diff_q <= '0;
      short_epoch_q <= 1'b0;
      recip_source_q <= '0;
      aid_en_q <= 1'b0;
      integrity_q <= 1'b0;
      stream_en_q <= 1'b0;
      code_q <= '0;
      second_q <= 1'b0;
      mask_q <= '0;
      system_q <= '0;
      used_count_q <= '0;
      replay_req <= 1'b0;
      solve_done <= 1'b0;
      solution_q <= 1'b0;
      solve_cycles_q <= '0;
      aid_step_q <= '0;
      scale_step_q <= '0;
      record_step_q <= '0;
      record_push_q <= 1'b0;
      sol_wptr <= '0;
      events <= '0;
      status <= '0;
    end else begin
      replay_req <= 1'b0;
      solve_done <= 1'b0;
      events <= '0;
      status.front_valid <= front_valid;
      status.front_index <= front_index;
      status.commit_pending <= commit_pending;
      if (aid_valid && aid_ch == CH_W'(N - 1)) begin
        solve_cycles_q <= cycle_q;
        status.solve_cycles <= cycle_q;
      end

      if (beat && state == S_ACC) begin
        mask_q[fetch_ch_q[CH_BITS-1:0]] <= tag_next.used;
        system_q[fetch_ch_q[CH_BITS-1:0]] <= dlt_system;
        used_count_q <= used_count_q + 5'(tag_next.used);
      end

      case (state)
        S_IDLE: begin
          if (ep_start) begin
            epoch_q <= ep_number;
            samples_diff_q <= ep_samples_diff;
            short_epoch_q <= short_epoch;
            recip_source_q <= recip_source;
            aid_en_q <= cfg.aid_en;
            integrity_q <= tdcp_rev_pkg::INTEGRITY & cfg.integrity_en;
            stream_en_q <= cfg.solution_stream_en;
            second_q <= 1'b0;
            solution_q <= 1'b0;
            mask_q <= '0;
            used_count_q <= '0;
            if (!cfg.solver_en) begin
              code_q <= 8'd7;
              state <= S_DRAIN;
            end else if (!front_valid) begin
              code_q <= 8'd6;
              state <= S_DRAIN;
            end else if (!ep_samples_ok) begin
              code_q <= 8'd5;
              state <= S_DRAIN;
            end else begin
              code_q <= 8'd0;
              state <= S_ACC;
            end
          end
        end

        S_DRAIN: begin
          if (dlt_valid && dlt_last)
            state <= S_FINISH;
        end

        S_ACC: begin
          if (beat && dlt_last)
            state <= S_ACC_FLUSH;
        end

        S_ACC_FLUSH: begin
          if (tags[17].valid && tags[17].last) begin
            if (used_count_q < 5'd4) begin
              code_q <= 8'd2;
              state <= S_FINISH;
            end else begin
              state <= S_SOLVE;
            end
          end
        end

        S_SOLVE: begin
          if (engine_done) begin
            if (engine_fail) begin
              code_q <= 8'd3;
              state <= S_FINISH;
            end else if (start_stream) begin
              replay_req <= 1'b1;
              state <= S_REPLAY;
            end else begin
              code_q <= second_q ? 8'd1 : 8'd0;
              solution_q <= 1'b1;
              state <= S_FINISH;
            end
          end
        end

        S_REPLAY: begin
          if (beat && dlt_last)
            state <= S_RES_FLUSH;
        end

        S_RES_FLUSH: begin
          if (tags[TAGS-1].valid && tags[TAGS-1].last) begin
            if (!chi2_fail) begin
              solution_q <= 1'b1;
              state <= S_FINISH;
            end else if (used_count_q == 5'd5) begin
              code_q <= 8'd4;
              state <= S_FINISH;
            end else begin
              state <= S_EXCLUDE;
            end
          end
        end

        S_EXCLUDE: begin
          if (tags[17].valid && tags[17].last) begin
            mask_q[worst_ch_q[CH_BITS-1:0]] <= 1'b0;
            used_count_q <= used_count_q - 5'd1;
            second_q <= 1'b1;
            state <= S_SOLVE;
          end
        end

        S_FINISH: begin
          status.sol_code <= code_q;
          status.used <= 8'(used_count_q);
          status.excluded <= second_q ? 8'(worst_ch_q) : 8'hFF;
          status.sol_epoch <= epoch_q;
          status.chi2 <= chi2_q;
          status.vel_cycles <= cycle_q;
          if (solution_q) begin
            status.vel_x <= vel_fix[0];
            status.vel_y <= vel_fix[1];
            status.vel_z <= vel_fix[2];
            status.drift <= drift_fix;
            events.solution <= 1'b1;
          end else begin
            events.no_solution <= 1'b1;
          end
          aid_step_q <= '0;
          scale_step_q <= '0;
          if (solution_q && aid_en_q) begin
            state <= S_SCALE;
          end else begin
            solve_cycles_q <= cycle_q;
            status.solve_cycles <= cycle_q;
            state <= S_RECORD;
          end
        end

        S_SCALE: begin
          scale_step_q <= scale_step_q + 5'd1;
          if (scale_step_q == 5'd17)
            state <= S_AID;
        end

        S_AID: begin
          aid_step_q <= aid_step_q + 1'b1;
          if (aid_step_q == (CH_W + 1)'(2 * N - 1))
            state <= S_AID_FLUSH;
        end

        S_AID_FLUSH: begin
          if (aid_valid && aid_ch == CH_W'(N - 1))
            state <= S_RECORD;
        end

        S_RECORD: begin
          if (!record_push_q && record_step_q == 4'd0) begin
            if (!stream_en_q) begin
              state <= S_DONE;
            end else if (fifo_used > (SOL_AW + 1)'(2 ** SOL_AW - SOLUTION_WORDS)) begin
              if (status.sol_drops != 16'hFFFF)
                status.sol_drops <= status.sol_drops + 16'd1;
              events.fifo_drop <= 1'b1;
              state <= S_DONE;
            end else begin
              record_push_q <= 1'b1;
            end
          end else if (record_push_q) begin
            record_step_q <= record_step_q + 4'd1;
            if (record_step_q == 4'd7)
              record_push_q <= 1'b0;
          end else begin
            record_step_q <= '0;
            sol_wptr <= sol_wptr + (SOL_AW + 1)'(SOLUTION_WORDS);
            state <= S_DONE;
          end
        end

        S_DONE: begin
          solve_done <= 1'b1;
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // record words
  logic [31:0] record_word;

  always_comb begin
    case (record_step_q[2:0])
      3'd0: record_word = {REC_SOLUTION, code_q, epoch_q};
      3'd1: record_word = solution_q ? vel_fix[0] : 32'd0;
      3'd2: record_word = solution_q ? vel_fix[1] : 32'd0;
      3'd3: record_word = solution_q ? vel_fix[2] : 32'd0;
      3'd4: record_word = solution_q ? drift_fix : 32'd0;
      3'd5: record_word = chi2_q;
      3'd6: record_word = {second_q ? 8'(worst_ch_q) : 8'hFF, 8'(used_count_q), solve_cycles_q};
      default: record_word = {8'd0, 24'(mask_q)};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sol_p0_en <= 1'b0;
    else
      sol_p0_en <= record_push_q;
  end

  always_ff @(posedge clk) begin
    sol_p0_addr <= sol_wptr[SOL_AW-1:0] + SOL_AW'(record_step_q);
    sol_p0_wdata <= record_word;
  end

endmodule
