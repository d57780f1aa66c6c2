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
  localparam int TAGS = tdcp_rev_pkg::INTEGRITY ? 26 : 20;
  localparam int USED_TAGS = tdcp_rev_pkg::INTEGRITY ? 25 : 19;
  localparam int SYSTEM_TAGS = 14;
  localparam int NEGATE_TAGS = 19;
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

  // slot phase: 7-cycle slots for the sums, 4-cycle slots for the residuals; each pass starts in
  // the last phase, so that its first los read goes out at once
  logic [2:0] phase_q;
  logic       phase_end;
  logic       residual_mode;
  logic       start_stream;
  logic       start_exclude;

  assign phase_end = residual_mode ? (phase_q == 3'd3) : (phase_q == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_q <= '0;
    else if (start_stream)
      phase_q <= (state == S_SOLVE) ? 3'd3 : 3'd6;
    else if (start_exclude)
      phase_q <= 3'd6;
    else if (phase_end)
      phase_q <= '0;
    else
      phase_q <= phase_q + 3'd1;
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
  assign dlt_ready = (state == S_DRAIN) || (stream_mode && phase_end && fetch_ready_q);
  assign beat = stream_mode && phase_end && fetch_ready_q && dlt_valid;
  assign inject = (state == S_EXCLUDE) && phase_end && fetch_ready_q;
  assign take = beat | inject;
  assign fetch_need_next = beat ? ~dlt_last : (inject ? 1'b0 : fetch_need_q);
  assign fetch_ch_next = beat ? fetch_ch_q + 1'b1 : fetch_ch_q;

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
        if (phase_end) begin
          fetch_need_q <= 1'b0;
          fetch_ch_q <= fetch_ch_next;
          fetch_active_q <= fetch_need_next;
        end
        if (phase_q == 3'd2 && fetch_active_q) begin
          fetch_ready_q <= 1'b1;
          fetch_active_q <= 1'b0;
        end
        if (take)
          fetch_ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == 3'd2 && fetch_active_q) begin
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
    if (phase_end && fetch_need_next && (stream_mode || state == S_EXCLUDE)) begin
      read0_en = 1'b1;
      read1_en = 1'b1;
      read0_addr = LOS_AW'({fetch_ch_next, 2'd0});
      read1_addr = LOS_AW'({fetch_ch_next, 2'd1});
    end else if (phase_q == 3'd0 && fetch_active_q) begin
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
  logic [15:0]        stage_b_weight;
  logic [N-1:0]       mask_q;
  logic [N-1:0]       system_q;
  logic [2**CH_W-1:0] system_flags;
  logic [4:0]         used_count_q;
  logic signed [41:0] worst_y_q;

  // indexed by any channel number, with 0 past the last channel
  assign system_flags = (2 ** CH_W)'(system_q);

  // a beat is paired with the los words of the solver's own channel count; a beat that names
  // another channel is not used, so its delta never meets the wrong line of sight
  logic stream_match;

  assign stream_match = (dlt_ch == fetch_ch_q);

  // tags, each field only as deep as it is read
  logic                   valid_next;
  logic                   used_next;
  logic                   system_next;
  logic [TAGS-1:0]        tag_valid;
  logic [TAGS-1:0]        tag_last;
  logic [USED_TAGS-1:0]   tag_used;
  logic [SYSTEM_TAGS-1:0] tag_system;
  logic [NEGATE_TAGS-1:0] tag_negate;

  assign valid_next = take;

  always_comb begin
    used_next = 1'b1;
    system_next = system_flags[worst_ch_q];
    if (beat) begin
      system_next = dlt_system;
      if (state == S_ACC)
        used_next = stream_match && dlt_ok && fetch_word1_q[15:0] != 16'd0;
      else
        used_next = stream_match && mask_q[fetch_ch_q[CH_BITS-1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last <= '0;
      tag_used <= '0;
      tag_system <= '0;
      tag_negate <= '0;
    end else begin
      tag_valid <= {tag_valid[TAGS-2:0], valid_next};
      tag_last <= {tag_last[TAGS-2:0], inject || (beat && dlt_last)};
      tag_used <= {tag_used[USED_TAGS-2:0], take && used_next};
      tag_system <= {tag_system[SYSTEM_TAGS-2:0], take && system_next};
      tag_negate <= {tag_negate[NEGATE_TAGS-2:0], inject};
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
    if (phase_end) begin
      stage_b_h <= stage_a_h;
      stage_b_weight <= stage_a_weight;
    end
  end

  // lane W, MANT x MANT for the solve engine's mantissas and the 42-bit observation, and lane N,
  // 36 x 18; the residual square and the aid scaling take operands of 36 bits or fewer, whose
  // products fit in bits [71:0]
  logic signed [MANT-1:0] wide_a;
  logic signed [MANT-1:0] wide_b;
  logic signed [2*MANT-1:0] wide_product;
  logic signed [2*MANT-1:0] wide_q;
  logic signed [35:0] narrow_a;
  logic signed [17:0] narrow_b;
  logic signed [53:0] narrow_product;
  logic signed [53:0] narrow_q;
  logic signed [MANT-1:0] engine_a;
  logic signed [MANT-1:0] engine_b;
  logic signed [31:0] scale_a;
  logic signed [35:0] scale_b;

  solver_mul #(.A_W(MANT), .B_W(MANT)) u_mul_wide (
    .clk     (clk),
    .a       (wide_a),
    .b       (wide_b),
    .product (wide_product)
  );

  solver_mul #(.B_W(18)) u_mul_narrow (
    .clk     (clk),
    .a       (narrow_a),
    .b       (narrow_b),
    .product (narrow_product)
  );

  always_ff @(posedge clk) begin
    wide_q <= wide_product;
    narrow_q <= narrow_product;
  end

  logic signed [31:0] vel_fix [3];
  logic signed [31:0] drift_fix;
  logic [NUM_FIX-1:0][FIX_W-1:0] fixed;
  logic signed [32:0] wh_q [3];
  logic signed [41:0] y_q;
  logic signed [35:0] residual_q;
  logic signed [35:0] square_q;
  logic [15:0]        ring_weight_read;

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

  // a lane's offsets differ modulo the slot length, so at most one tag below selects its operands
  always_comb begin
    wide_a = '0;
    wide_b = '0;
    narrow_a = '0;
    narrow_b = '0;
    if (state == S_SOLVE) begin
      wide_a = engine_a;
      wide_b = engine_b;
    end else if (state == S_SCALE) begin
      wide_a = MANT'(scale_a);
      wide_b = scale_b;
    end else if (residual_mode) begin
      if (tag_valid[0]) begin
        wide_a = MANT'(stage_a_h[0]);
        wide_b = MANT'(vel_fix[0]);
        narrow_a = 36'(stage_a_rate);
        narrow_b = samples_diff_q;
      end
      if (tag_valid[1]) begin
        wide_a = tag_system[1] ? 36'(DRIFT_BDS) : 36'(DRIFT_GPS);
        wide_b = MANT'(drift_fix);
        narrow_a = 36'(vel_fix[1]);
        narrow_b = 18'(stage_a_h[1]);
      end
      if (tag_valid[2]) begin
        narrow_a = 36'(vel_fix[2]);
        narrow_b = 18'(stage_a_h[2]);
      end
      if (tag_valid[11]) begin
        wide_a = residual_q;
        wide_b = residual_q;
      end
      if (tag_valid[19]) begin
        narrow_a = square_q;
        narrow_b = {2'b00, ring_weight_read};
      end
    end else begin
      if (tag_valid[0]) begin
        narrow_a = 36'(stage_a_rate);
        narrow_b = samples_diff_q;
      end
      for (int index = 0; index < 3; index++) begin
        if (tag_valid[1 + index]) begin
          narrow_a = 36'(stage_a_h[index]);
          narrow_b = {2'b00, stage_a_weight};
        end
      end
      if (tag_valid[7]) begin
        wide_a = MANT'(wh_q[0]);
        wide_b = MANT'(stage_b_h[0]);
      end
      if (tag_valid[8]) begin
        wide_a = y_q;
        wide_b = MANT'(stage_b_weight);
      end
      for (int index = 0; index < 3; index++) begin
        if (tag_valid[9 + index]) begin
          wide_a = MANT'(wh_q[index]);
          wide_b = y_q;
        end
      end
      if (tag_valid[11]) begin
        narrow_a = 36'(wh_q[1]);
        narrow_b = 18'(stage_b_h[1]);
      end
      if (tag_valid[12]) begin
        wide_a = MANT'(wh_q[0]);
        wide_b = MANT'(stage_b_h[1]);
        narrow_a = 36'(wh_q[1]);
        narrow_b = 18'(stage_b_h[2]);
      end
      if (tag_valid[13]) begin
        wide_a = MANT'(wh_q[0]);
        wide_b = MANT'(stage_b_h[2]);
        narrow_a = 36'(wh_q[2]);
        narrow_b = 18'(stage_b_h[2]);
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

  assign rate_term = narrow_q[51:0];
  assign y_low = {1'b0, y_first_q[25:0]} + {1'b0, ~rate_term[25:0]} + 27'd1;

  always_ff @(posedge clk) begin
    if (tag_valid[1])
      {y_first_carry_q, y_first_low_q} <= {1'b0, stage_a_delta[33:16]} + {1'b0, ~stage_a_pred[17:0]} + 19'd1;
    if (tag_valid[2])
      y_first_q <= {18'($signed(stage_a_delta[47:34])) + {{4{~stage_a_pred[31]}}, ~stage_a_pred[31:18]}
                    + 18'(y_first_carry_q),
                    y_first_low_q, stage_a_delta[15:0]};
    if (tag_valid[5]) begin
      y_low_q <= y_low[25:0];
      y_borrow_q <= y_low[26];
      y_high_a_q <= y_first_q[51:26];
      y_high_b_q <= ~rate_term[51:26];
    end
    if (tag_valid[6])
      y_full_q <= {y_high_a_q + y_high_b_q + 26'(y_borrow_q), y_low_q};
    if (tag_valid[7]) begin
      if (tag_negate[7])
        y_q <= worst_y_q;
      else if (y_full_q[51:43] != {9{y_full_q[51]}})
        y_q <= {y_full_q[51], {41{~y_full_q[51]}}};
      else
        y_q <= y_full_q[43:2];
    end
  end

  // normal equation sums, each changed by the adder of the lane whose products it takes; the
  // sum numbers are the convert operation's source numbers
  localparam logic [4:0] SUM_YG = 5'd17;
  localparam logic [4:0] SUM_YB = 5'd18;
  localparam logic [4:0] SUM_WG = 5'd12;
  localparam logic [4:0] SUM_WB = 5'd13;
  localparam logic [4:0] SUM_SWG = 5'd6;
  localparam logic [4:0] SUM_SWB = 5'd9;

  logic              acc_clear;
  logic              acc_clear_q;
  logic              accumulating;
  logic              wide_sum_en;
  logic              wide_sum_negate;
  logic [4:0]        wide_sum_index;
  logic              narrow_sum_en;
  logic              narrow_sum_negate;
  logic [4:0]        narrow_sum_index;
  logic [53:0]       narrow_sum_value;
  logic [4:0]        cvt_source;
  logic [78:0]       wide_read;
  logic [53:0]       narrow_read;
  logic [CVT_W-1:0]  cvt_value;

  assign accumulating = !residual_mode;

  // a used observation beyond the range of y is not the epoch's own, so no solution can be shown
  // to meet the accuracy and the solve fails
  logic clipped_q;
  logic solve_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clipped_q <= 1'b0;
    else if (acc_clear)
      clipped_q <= 1'b0;
    else if (tag_valid[7] && accumulating && tag_used[7] && !tag_negate[7]
             && y_full_q[51:43] != {9{y_full_q[51]}})
      clipped_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++)
      if (tag_valid[6 + index])
        wh_q[index] <= narrow_q[32:0];
  end

  // the sums clear one cycle after ep_start, long before the first product arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acc_clear_q <= 1'b0;
    else
      acc_clear_q <= acc_clear;
  end

  // lane W products reach the sums at offsets 12 to 18
  always_comb begin
    wide_sum_en = 1'b0;
    wide_sum_negate = 1'b0;
    wide_sum_index = '0;
    for (int offset = 12; offset <= 18; offset++) begin
      if (tag_valid[offset]) begin
        wide_sum_en = accumulating && tag_used[offset];
        wide_sum_negate = tag_negate[offset];
      end
    end
    if (tag_valid[13])
      wide_sum_index = tag_system[13] ? SUM_YB : SUM_YG;
    else if (tag_valid[14])
      wide_sum_index = 5'd14;
    else if (tag_valid[15])
      wide_sum_index = 5'd15;
    else if (tag_valid[16])
      wide_sum_index = 5'd16;
    else if (tag_valid[17])
      wide_sum_index = 5'd1;
    else if (tag_valid[18])
      wide_sum_index = 5'd2;
  end

  // lane N products and the weight reach the sums at offsets 5 to 8 and 16 to 18
  always_comb begin
    narrow_sum_en = 1'b0;
    narrow_sum_negate = 1'b0;
    narrow_sum_index = '0;
    narrow_sum_value = narrow_q;
    for (int offset = 5; offset <= 18; offset++) begin
      if (tag_valid[offset] && (offset <= 8 || offset >= 16)) begin
        narrow_sum_en = accumulating && tag_used[offset];
        narrow_sum_negate = tag_negate[offset];
      end
    end
    if (tag_valid[5]) begin
      narrow_sum_index = tag_system[5] ? SUM_WB : SUM_WG;
      narrow_sum_value = 54'(stage_a_weight);
    end else if (tag_valid[6]) begin
      narrow_sum_index = tag_system[6] ? SUM_SWB : SUM_SWG;
    end else if (tag_valid[7]) begin
      narrow_sum_index = tag_system[7] ? SUM_SWB + 5'd1 : SUM_SWG + 5'd1;
    end else if (tag_valid[8]) begin
      narrow_sum_index = tag_system[8] ? SUM_SWB + 5'd2 : SUM_SWG + 5'd2;
    end else if (tag_valid[16]) begin
      narrow_sum_index = 5'd3;
    end else if (tag_valid[17]) begin
      narrow_sum_index = 5'd4;
    end else if (tag_valid[18]) begin
      narrow_sum_index = 5'd5;
    end
  end

  solver_sum_lane #(
    .W       (79),
    .LOW     (40),
    .SUMS    (8),
    .WIDTHS  ({8'd54, 8'd54, 8'd54, 8'd79, 8'd79, 8'd79, 8'd64, 8'd64}),
    .SOURCES ({5'd0, 5'd1, 5'd2, 5'd14, 5'd15, 5'd16, SUM_YG, SUM_YB})
  ) u_sums_wide (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (acc_clear_q),
    .en         (wide_sum_en),
    .negate     (wide_sum_negate),
    .index      (wide_sum_index),
    .value      (79'(wide_q)),
    .read_index (cvt_source),
    .read_value (wide_read)
  );

  solver_sum_lane #(
    .W       (54),
    .LOW     (27),
    .SUMS    (11),
    .WIDTHS  ({8'd54, 8'd54, 8'd54, 8'd38, 8'd38, 8'd38, 8'd38, 8'd38, 8'd38, 8'd22, 8'd22}),
    .SOURCES ({5'd3, 5'd4, 5'd5, SUM_SWG, SUM_SWG + 5'd1, SUM_SWG + 5'd2, SUM_SWB, SUM_SWB + 5'd1,
               SUM_SWB + 5'd2, SUM_WG, SUM_WB})
  ) u_sums_narrow (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (acc_clear_q),
    .en         (narrow_sum_en),
    .negate     (narrow_sum_negate),
    .index      (narrow_sum_index),
    .value      (narrow_sum_value),
    .read_index (cvt_source),
    .read_value (narrow_read)
  );

  // residuals and chi-square, final revision only
  logic [31:0]     chi2_q;
  logic            chi2_fail;

  if (tdcp_rev_pkg::INTEGRITY) begin : g_integrity
    logic signed [47:0] hv_q;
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
    logic [3:0][41:0] ring_y;
    logic [3:0][15:0] ring_weight;
    logic [1:0]       ring_y_ch_q;
    logic [1:0]       ring_write_ch_q;
    logic [1:0]       ring_weight_ch_q;
    logic [CH_W-1:0]  chi2_ch_q;
    logic [52:0]      weighted;
    logic [52:0]      worst_value_q;
    logic             worst_seen_q;
    logic             new_worst;
    logic [32:0]      chi2_sum;

    // the replay takes every channel in order, so each stage that needs the channel counts it; a
    // ring entry is written again four slots later, at or after its last read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_write_ch_q <= '0;
        ring_y_ch_q <= '0;
        ring_weight_ch_q <= '0;
        chi2_ch_q <= '0;
      end else if (start_stream) begin
        ring_write_ch_q <= '0;
        ring_y_ch_q <= '0;
        ring_weight_ch_q <= '0;
        chi2_ch_q <= '0;
      end else begin
        ring_write_ch_q <= ring_write_ch_q + 2'(tag_valid[3]);
        ring_y_ch_q <= ring_y_ch_q + 2'(tag_valid[9]);
        ring_weight_ch_q <= ring_weight_ch_q + 2'(tag_valid[19]);
        chi2_ch_q <= chi2_ch_q + CH_W'(tag_valid[24]);
      end
    end

    assign ring_weight_read = ring_weight[ring_weight_ch_q];

    solver_csa #(.W(62), .ROWS(3), .LEVELS(1), .OUT_ROWS(2)) u_hv (
      .in  ({62'(hv_q) << 3, 62'($signed(narrow_q[47:0])) << 3, 62'($signed(wide_q[58:0]))}),
      .out (partial)
    );

    solver_csa #(.W(62), .ROWS(3), .LEVELS(1), .OUT_ROWS(2)) u_gx (
      .in  ({partial_q[0], partial_q[1], 62'($signed(narrow_q[47:0])) << 3}),
      .out (sum_rows)
    );

    assign sum_low = {1'b0, sum_rows[0][30:0]} + {1'b0, sum_rows[1][30:0]};
    assign weighted = narrow_q[52:0];
    assign chi2_sum = {1'b0, chi2_q} + {1'b0, weighted[31:0]};
    assign new_worst = residual_mode && tag_valid[24] && tag_used[24] && (!worst_seen_q || weighted > worst_value_q);

    always_ff @(posedge clk) begin
      if (tag_valid[3])
        ring_weight[ring_write_ch_q] <= stage_a_weight;
      if (tag_valid[5])
        hv_q <= wide_q[47:0];
      if (tag_valid[6])
        partial_q <= partial;
      if (tag_valid[7]) begin
        sum_low_q <= sum_low[30:0];
        sum_carry_q <= sum_low[31];
        sum_high_a_q <= sum_rows[0][61:31];
        sum_high_b_q <= sum_rows[1][61:31];
      end
      if (tag_valid[8])
        gsum_q <= {sum_high_a_q + sum_high_b_q + 31'(sum_carry_q), sum_low_q};
      if (tag_valid[9]) begin
        residual_full_q <= 46'($signed(y_q[41:6])) - 46'($signed(gsum_q[61:17]));
        ring_y[ring_y_ch_q] <= y_q;
      end
      if (tag_valid[10]) begin
        if (residual_full_q[45:35] != {11{residual_full_q[45]}})
          residual_q <= {residual_full_q[45], {35{~residual_full_q[45]}}};
        else
          residual_q <= residual_full_q[35:0];
      end
      if (tag_valid[16]) begin
        if (wide_q[71:67] != 5'd0)
          square_q <= {1'b0, {35{1'b1}}};
        else
          square_q <= {1'b0, wide_q[66:32]};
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
      end else if (residual_mode && tag_valid[24] && tag_used[24]) begin
        if (weighted[52:32] != '0 || chi2_sum[32])
          chi2_q <= 32'hFFFF_FFFF;
        else
          chi2_q <= chi2_sum[31:0];
        if (new_worst) begin
          worst_value_q <= weighted;
          worst_ch_q <= chi2_ch_q;
          worst_seen_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (new_worst)
        worst_y_q <= ring_y[chi2_ch_q[1:0]];
    end

    assign chi2_fail = chi2_q > cfg.chi2_threshold;
  end else begin : g_no_integrity
    assign chi2_q = '0;
    assign chi2_fail = 1'b0;
    assign worst_ch_q = '0;
    assign worst_y_q = '0;
    assign residual_q = '0;
    assign square_q = '0;
    assign ring_weight_read = '0;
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
  logic engine_start;
  logic engine_done;
  logic engine_fail;

  assign solve_fail = engine_fail | clipped_q;

  // convert sources: the sums through the adders' read multiplexers, which return 0 for a number
  // that is not theirs, then the pivot floor and N_r
  always_comb begin
    cvt_value = CVT_W'($signed(wide_read)) | CVT_W'($signed(narrow_read));
    if (cvt_source == 5'd19)
      cvt_value = (cfg.pivot_floor == 32'd0) ? CVT_W'(1) : CVT_W'(cfg.pivot_floor);
    else if (cvt_source == 5'd20)
      cvt_value = CVT_W'(recip_source_q);
  end

  solver_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (engine_start),
    .busy        (),
    .done        (engine_done),
    .fail        (engine_fail),
    .cvt_source  (cvt_source),
    .cvt_value   (cvt_value),
    .fixed       (fixed),
    .mul_a       (engine_a),
    .mul_b       (engine_b),
    .mul_product (wide_product)
  );

  // aid filter, updated in the finish state of every epoch with a solution
  logic               filter_valid_q;
  logic               filter_start;
  logic signed [3:0][31:0] filtered;

  assign filter_start = (state == S_FINISH) && solution_q;

  solver_filter u_filter (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (filter_start),
    .load     (!filter_valid_q),
    .values   ({drift_fix, vel_fix[2], vel_fix[1], vel_fix[0]}),
    .filtered (filtered)
  );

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
  assign scaled_velocity = short_epoch_q ? wide_q[65:34] : wide_q[69:38];
  assign scaled_drift = short_epoch_q ? wide_q[59:12] : wide_q[63:16];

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
        5'd12: aid_triple_q[0] <= wide_q[AID_MW-1:0];
        5'd13: aid_triple_q[1] <= wide_q[AID_MW-1:0];
        5'd14: aid_triple_q[2] <= wide_q[AID_MW-1:0];
        5'd15: aid_negative_q[0] <= wide_q[AID_MW-1:0];
        5'd16: aid_negative_q[1] <= wide_q[AID_MW-1:0];
        5'd17: aid_negative_q[2] <= wide_q[AID_MW-1:0];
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
                        || (state == S_SOLVE && engine_done && !solve_fail && integrity_q && !second_q
                            && used_count_q >= 5'd5);
  assign start_exclude = (state == S_RES_FLUSH) && tag_valid[TAGS-1] && tag_last[TAGS-1] && chi2_fail
                         && used_count_q >= 5'd6;
  assign engine_start = (state == S_ACC_FLUSH && tag_valid[19] && tag_last[19] && used_count_q >= 5'd4)
                        || (state == S_EXCLUDE && tag_valid[19] && tag_last[19]);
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
        mask_q[fetch_ch_q[CH_BITS-1:0]] <= used_next;
        system_q[fetch_ch_q[CH_BITS-1:0]] <= dlt_system;
        used_count_q <= used_count_q + 5'(used_next);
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
          if (tag_valid[19] && tag_last[19]) begin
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
            if (solve_fail) begin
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
          if (tag_valid[TAGS-1] && tag_last[TAGS-1]) begin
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
          if (tag_valid[19] && tag_last[19]) begin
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
