module host_regs
  import tdcp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_rst_n,

  input  logic        req,
  input  logic [13:2] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        ready,
  output logic        irq_line,

  input  logic [1:0]       post_gray,
  input  logic [1:0][40:0] post_entry,
  output logic [1:0]       post_read_gray,

  output cfg_t        cfg,

  output logic                        chw_valid,
  output logic [CH_W-1:0]             chw_ch,
  output logic [3:0]                  chw_addr,
  output logic [31:0]                 chw_data,
  output logic [3:0]                  chr_addr,
  input  logic [NUM_CHANNELS-1:0][31:0] chr_data,

  output logic        los_wr_valid,
  output logic [7:0]  los_wr_addr,
  output logic [31:0] los_wr_data,
  output logic        los_commit,

  output logic        ring_rd_req,
  output logic [10:0] ring_rd_addr,
  input  logic        ring_rd_ack,
  input  logic [31:0] ring_rd_data,

  input  pd_status_t  pd_status,
  input  sv_status_t  sv_status,
  input  le_status_t  le_status,
  input  logic [15:0] dma_status,
  input  irq_events_t pd_events,
  input  irq_events_t sv_events,
  input  irq_events_t le_events
);

  localparam int N = NUM_CHANNELS;
  localparam int GROUPS = NUM_GROUPS;

  // global register word offsets
  localparam logic [4:0] REG_ID = 5'd0;
  localparam logic [4:0] REG_VERSION = 5'd1;
  localparam logic [4:0] REG_CONTROL = 5'd2;
  localparam logic [4:0] REG_STATUS = 5'd3;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'd4;
  localparam logic [4:0] REG_IRQ_STATUS = 5'd5;
  localparam logic [4:0] REG_LOS_COMMIT = 5'd6;
  localparam logic [4:0] REG_SAMPLES_EXPECTED = 5'd7;
  localparam logic [4:0] REG_SAMPLES_TOLERANCE = 5'd8;
  localparam logic [4:0] REG_CHI2_THRESHOLD = 5'd9;
  localparam logic [4:0] REG_PIVOT_FLOOR = 5'd10;
  localparam logic [4:0] REG_LOOP_GAINS = 5'd11;
  localparam logic [4:0] REG_LOCK_MIN_AMP = 5'd12;
  localparam logic [4:0] REG_EPOCH = 5'd16;
  localparam logic [4:0] REG_DROPPED_MARKS = 5'd17;
  localparam logic [4:0] REG_LAST_SAMPLES = 5'd18;
  localparam logic [4:0] REG_RING_MASK = 5'd19;
  localparam logic [4:0] REG_VEL_X = 5'd20;
  localparam logic [4:0] REG_VEL_Y = 5'd21;
  localparam logic [4:0] REG_VEL_Z = 5'd22;
  localparam logic [4:0] REG_DRIFT = 5'd23;
  localparam logic [4:0] REG_CHI2 = 5'd24;
  localparam logic [4:0] REG_SOL_INFO = 5'd25;
  localparam logic [4:0] REG_SOL_EPOCH = 5'd26;
  localparam logic [4:0] REG_SOLVE_CYCLES = 5'd27;
  localparam logic [4:0] REG_SOL_DROPS = 5'd28;
  localparam logic [4:0] REG_PROMPT_DROPS = 5'd29;
  localparam logic [4:0] REG_DUMPS = 5'd30;
  localparam logic [4:0] REG_RECORDS = 5'd31;

  localparam logic [31:0] BLOCK_ID = 32'h5444_4350;
  localparam logic [28:0] LOOP_GAINS_RESET = 29'h0947_2A2B;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    SELECT,
    RING,
    DONE
  } state_t;

  state_t      state;
  logic        answer;
  logic        req_sync;
  logic [13:2] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // after a core reset, requests are ignored until the ahb side has seen that reset through its
  // synchronizer and withdrawn any request it raised before, so a transfer it answers with ERROR
  // never takes effect in the new core state. An ahb reset sets the count back to four cycles
  // before its end, so that ready stays low long enough for the ahb side to sample it.
  logic [3:0] holdoff;
  logic       start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      holdoff <= '0;
    else if (!ahb_rst_n && holdoff >= 4'd11)
      holdoff <= 4'd11;
    else if (holdoff != 4'hF)
      holdoff <= holdoff + 4'd1;
  end

  // ready to the ahb side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= ahb_rst_n && holdoff == 4'hF;
  end

  // posted writes from the ahb side's queue go first, though the ahb side raises a request only once
  // the queue is empty
  logic [1:0] post_gray_sync;
  logic [1:0] post_read_bin;
  logic       post_pending;
  logic       start_post;
  logic       posted;

  sync_2ff #(.WIDTH(2)) u_post_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (post_gray),
    .q     (post_gray_sync)
  );

  assign post_pending = post_read_gray != post_gray_sync;
  assign start_post = state == IDLE && post_pending && ahb_rst_n && ready;
  assign start = state == IDLE && req_sync && ahb_rst_n && ready && !post_pending;

  // access copy, taken while the held values are stable
  always_ff @(posedge clk) begin
    if (start_post) begin
      addr_q <= {3'b001, post_entry[post_read_bin[0]][40:32]};
      write_q <= 1'b1;
      wdata_q <= post_entry[post_read_bin[0]][31:0];
    end else if (start) begin
      addr_q <= req_addr;
      write_q <= req_write;
      wdata_q <= req_wdata;
    end
  end

  assign chw_ch = addr_q[10:6];
  assign chw_addr = addr_q[5:2];
  assign chw_data = wdata_q;
  assign chr_addr = addr_q[5:2];
  assign los_wr_addr = addr_q[9:2];
  assign los_wr_data = wdata_q;
  assign ring_rd_addr = addr_q[12:2];

  // address decode, registered while addr_q is held
  logic       in_global;
  logic       in_channel;
  logic       in_los;
  logic       in_ring;
  logic       channel_ok;
  logic       los_ok;
  logic       ring_ok;
  logic       channel_reserved;
  logic [4:0] index;
  logic       global_writable;

  assign in_global = addr_q[13:7] == 7'd0;
  assign in_channel = addr_q[13:11] == 3'b001;
  assign in_los = addr_q[13:12] == 2'b01;
  assign in_ring = addr_q[13];
  assign channel_ok = int'(addr_q[10:6]) < N;
  assign los_ok = int'(addr_q[11:4]) < N;
  assign ring_ok = int'(addr_q[8:4]) < N;
  assign channel_reserved = addr_q[5:2] > CH_SNAP_HI;
  assign index = addr_q[6:2];

  always_comb begin
    case (index)
      REG_CONTROL,
      REG_IRQ_ENABLE,
      REG_IRQ_STATUS,
      REG_LOS_COMMIT,
      REG_SAMPLES_EXPECTED,
      REG_SAMPLES_TOLERANCE,
      REG_CHI2_THRESHOLD,
      REG_PIVOT_FLOOR,
      REG_LOOP_GAINS,
      REG_LOCK_MIN_AMP: global_writable = 1'b1;
      default:          global_writable = 1'b0;
    endcase
  end

  logic        error_q;
  logic [31:0] select_q;
  logic        channel_read_q;
  logic        channel_write_q;
  logic        los_write_q;
  logic        ring_read_q;

  always_ff @(posedge clk) begin
    error_q <= (in_global & write_q & ~global_writable)
             | (in_channel & ~channel_ok)
             | (in_los & (~los_ok | (write_q & sv_status.commit_pending)))
             | (in_ring & (~ring_ok | write_q))
             | ~(in_global | in_channel | in_los | in_ring);
    select_q <= in_global ? 32'd1 << index : 32'd0;
    channel_read_q <= in_channel & channel_ok & ~write_q & ~channel_reserved;
    channel_write_q <= in_channel & channel_ok & write_q & ~channel_reserved;
    los_write_q <= in_los & los_ok & write_q & ~sv_status.commit_pending;
    ring_read_q <= in_ring & ring_ok & ~write_q;
  end

  // execute is a registered copy of the EXECUTE state, which keeps the state decode off the read
  // and write paths
  logic        execute;
  logic [31:0] write_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      execute <= 1'b0;
    else
      execute <= state == DECODE;
  end

  assign write_select = (execute & write_q) ? select_q : 32'd0;

  // global registers
  logic [4:0]  control;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;
  logic [16:0] samples_expected;
  logic [7:0]  samples_tolerance;
  logic [31:0] chi2_threshold;
  logic [31:0] pivot_floor;
  logic [28:0] loop_gains;
  logic [15:0] lock_min_amp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      irq_enable <= '0;
      samples_expected <= 17'd27000;
      samples_tolerance <= 8'd2;
      chi2_threshold <= 32'hFFFF_FFFF;
      pivot_floor <= 32'h0001_0000;
      loop_gains <= LOOP_GAINS_RESET;
      lock_min_amp <= '0;
    end else begin
      if (write_select[REG_CONTROL])
        control <= {wdata_q[4:3], tdcp_rev_pkg::INTEGRITY & wdata_q[2], wdata_q[1:0]};
      if (write_select[REG_IRQ_ENABLE])
        irq_enable <= wdata_q[4:0];
      if (write_select[REG_SAMPLES_EXPECTED])
        samples_expected <= wdata_q[16:0];
      if (write_select[REG_SAMPLES_TOLERANCE])
        samples_tolerance <= wdata_q[7:0];
      if (write_select[REG_CHI2_THRESHOLD])
        chi2_threshold <= wdata_q;
      if (write_select[REG_PIVOT_FLOOR])
        pivot_floor <= wdata_q;
      if (write_select[REG_LOOP_GAINS])
        loop_gains <= wdata_q[28:0];
      if (write_select[REG_LOCK_MIN_AMP])
        lock_min_amp <= wdata_q[15:0];
    end
  end

  assign cfg.solver_en = control[0];
  assign cfg.aid_en = control[1];
  assign cfg.integrity_en = control[2];
  assign cfg.prompt_stream_en = control[3];
  assign cfg.solution_stream_en = control[4];
  assign cfg.samples_expected = samples_expected;
  assign cfg.samples_tolerance = samples_tolerance;
  assign cfg.chi2_threshold = chi2_threshold;
  assign cfg.pivot_floor = pivot_floor;
  assign cfg.pll_kp_shift = loop_gains[4:0];
  assign cfg.pll_ki_shift = loop_gains[9:5];
  assign cfg.fll_kf_shift = loop_gains[14:10];
  assign cfg.dll_kp_shift = loop_gains[19:15];
  assign cfg.dll_ki_shift = loop_gains[24:20];
  assign cfg.lock_threshold = loop_gains[28:25];
  assign cfg.lock_min_amp = lock_min_amp;

  // interrupt status, an event wins over a clearing write in the same cycle
  irq_events_t events;
  logic [4:0]  event_bits;
  logic [4:0]  irq_clear;

  assign events = pd_events | sv_events | le_events;
  assign event_bits = {events.fifo_drop, events.epoch_invalid, events.mark_dropped,
                       events.no_solution, events.solution};
  assign irq_clear = write_select[REG_IRQ_STATUS] ? wdata_q[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_line <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_bits;
      irq_line <= |(irq_status & irq_enable);
    end
  end

  // global read
  logic [31:0][31:0] global_value;
  logic [31:0]       global_data;

  always_comb begin
    global_value = '0;
    global_value[REG_ID] = BLOCK_ID;
    global_value[REG_VERSION] = {16'd0, 8'(N), tdcp_rev_pkg::REVISION};
    global_value[REG_CONTROL] = {27'd0, control};
    global_value[REG_STATUS] = {27'd0, sv_status.commit_pending, sv_status.front_index,
                                sv_status.front_valid, pd_status.last_epoch_valid, pd_status.busy};
    global_value[REG_IRQ_ENABLE] = {27'd0, irq_enable};
    global_value[REG_IRQ_STATUS] = {27'd0, irq_status};
    global_value[REG_LOS_COMMIT] = {31'd0, sv_status.commit_pending};
    global_value[REG_SAMPLES_EXPECTED] = {15'd0, samples_expected};
    global_value[REG_SAMPLES_TOLERANCE] = {24'd0, samples_tolerance};
    global_value[REG_CHI2_THRESHOLD] = chi2_threshold;
    global_value[REG_PIVOT_FLOOR] = pivot_floor;
    global_value[REG_LOOP_GAINS] = {3'd0, loop_gains};
    global_value[REG_LOCK_MIN_AMP] = {16'd0, lock_min_amp};
    global_value[REG_EPOCH] = {16'd0, pd_status.epoch};
    global_value[REG_DROPPED_MARKS] = {16'd0, pd_status.dropped_marks};
    global_value[REG_LAST_SAMPLES] = {15'd0, pd_status.last_samples};
    global_value[REG_RING_MASK] = {16'd0, pd_status.ring_mask};
    global_value[REG_VEL_X] = sv_status.vel_x;
    global_value[REG_VEL_Y] = sv_status.vel_y;
    global_value[REG_VEL_Z] = sv_status.vel_z;
    global_value[REG_DRIFT] = sv_status.drift;
    global_value[REG_CHI2] = sv_status.chi2;
    global_value[REG_SOL_INFO] = {sv_status.sol_code, sv_status.used, sv_status.excluded, 8'd0};
    global_value[REG_SOL_EPOCH] = {16'd0, sv_status.sol_epoch};
    global_value[REG_SOLVE_CYCLES] = {sv_status.vel_cycles, sv_status.solve_cycles};
    global_value[REG_SOL_DROPS] = {16'd0, sv_status.sol_drops};
    global_value[REG_PROMPT_DROPS] = {16'd0, le_status.prompt_drops};
    global_value[REG_DUMPS] = {16'd0, le_status.dumps};
    global_value[REG_RECORDS] = {16'd0, dma_status};
  end

  always_comb begin
    global_data = '0;
    for (int i = 0; i < 32; i++)
      global_data = global_data | ({32{select_q[i] & ~write_q}} & global_value[i]);
  end

  // channel read select
  // Each group stage loads in the decode cycle, the first with the address on chr_addr, and holds
  // its value through the select state, so a read samples the channels' registers in that cycle.
  logic [GROUPS-1:0][31:0] group_q;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_q[g] <= '0;
        for (int m = 0; m < GROUP_SIZE; m++)
          if (g * GROUP_SIZE + m < N && int'(addr_q[10:6]) % GROUP_SIZE == m)
            group_q[g] <= chr_data[g * GROUP_SIZE + m];
      end
    end
  end

  logic [31:0] channel_data;

  always_comb begin
    channel_data = '0;
    for (int g = 0; g < GROUPS; g++)
      if (int'(addr_q[10:6]) / GROUP_SIZE == g)
        channel_data = group_q[g];
  end

  // access engine
  logic access_end;
  logic respond;

  always_comb begin
    case (state)
      EXECUTE: access_end = !channel_read_q && !ring_read_q;
      SELECT:  access_end = 1'b1;
      RING:    access_end = ring_rd_ack;
      default: access_end = 1'b0;
    endcase
  end

  // an access orphaned by an ahb reset runs to its end but is never acknowledged
  assign respond = access_end & answer & ahb_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DONE;
      answer <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_post) begin
            answer <= 1'b0;
            state <= DECODE;
          end else if (start) begin
            answer <= 1'b1;
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (channel_read_q)
            state <= SELECT;
          else if (ring_read_q)
            state <= RING;
        end

        DONE: begin
          if (!req_sync || !ahb_rst_n) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: ;
      endcase

      if (access_end) begin
        ack <= respond;
        state <= respond ? DONE : IDLE;
      end

      if (!ahb_rst_n) begin
        answer <= 1'b0;
        ack <= 1'b0;
      end
    end
  end

  // a posted write leaves the queue once it has been performed, and while ready is low the read
  // pointer follows the write pointer, which empties the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      posted <= 1'b0;
    else if (start_post)
      posted <= 1'b1;
    else if (start)
      posted <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_read_bin <= '0;
      post_read_gray <= '0;
    end else if (!ready) begin
      post_read_bin <= {post_gray_sync[1], ^post_gray_sync};
      post_read_gray <= post_gray_sync;
    end else if (access_end && posted) begin
      post_read_bin <= post_read_bin + 2'd1;
      post_read_gray <= (post_read_bin + 2'd1) ^ ((post_read_bin + 2'd1) >> 1);
    end
  end

  // response data, no reset so that a core reset never moves it under the ahb side
  always_ff @(posedge clk) begin
    if (execute) begin
      ack_rdata <= global_data;
      ack_error <= error_q;
    end else if (state == SELECT) begin
      ack_rdata <= channel_data;
    end else if (state == RING && ring_rd_ack) begin
      ack_rdata <= ring_rd_data;
    end
  end

  // one-cycle requests to the other units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chw_valid <= 1'b0;
      los_wr_valid <= 1'b0;
      los_commit <= 1'b0;
      ring_rd_req <= 1'b0;
    end else begin
      chw_valid <= execute & channel_write_q;
      los_wr_valid <= execute & los_write_q;
      los_commit <= write_select[REG_LOS_COMMIT] & wdata_q[0];
      ring_rd_req <= execute & ring_read_q;
    end
  end

endmodule
