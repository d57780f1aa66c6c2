module tdcp_tb;
  import tdcp_tb_pkg::*;
  import gnss_code_pkg::*;
  import wls_model_pkg::*;
  import solver_ref_pkg::*;

  localparam int N = tdcp_pkg::NUM_CHANNELS;

  // clocks and resets
  real period_ns = 9.259;
  real ahb_period_ns = 18.518;
  real adc_period_ns = 37.037 / 1.00002;
  bit adc_clock_on = 1;
  string test = "workload";
  longint watchdog_cycles = 0;
  int solve_bound = 1000;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic clk_adc = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_adc_n = 1'b1;
  logic rst_ahb_n = 1'b1;

  // design ports
  logic [1:0] adc_i;
  logic [1:0] adc_q;
  logic ahb_sel;
  logic [13:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic irq;
  logic dma_valid;
  logic [31:0] dma_data;
  logic dma_last;
  logic dma_ready;
  logic epoch_mark = 1'b0;
  logic [15:0] scan_out;

  tdcp dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_adc      (clk_adc),
    .rst_adc_n    (rst_adc_n),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .clk_ahb      (clk_ahb),
    .rst_ahb_n    (rst_ahb_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .irq          (irq),
    .dma_valid    (dma_valid),
    .dma_data     (dma_data),
    .dma_last     (dma_last),
    .dma_ready    (dma_ready),
    .epoch_mark   (epoch_mark),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  ahb_master host (
    .clk      (clk_ahb),
    .rst_n    (rst_ahb_n),
    .sel      (ahb_sel),
    .addr     (ahb_addr),
    .trans    (ahb_trans),
    .write    (ahb_write),
    .size     (ahb_size),
    .wdata    (ahb_wdata),
    .readyout (ahb_readyout),
    .resp     (ahb_resp),
    .rdata    (ahb_rdata)
  );

  signal_source #(.MAX_SATELLITES(N)) source (
    .clk   (clk_adc),
    .adc_i (adc_i),
    .adc_q (adc_q)
  );

  record_sink #(.CHANNELS(N)) sink (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (dma_valid),
    .data  (dma_data),
    .last  (dma_last),
    .ready (dma_ready)
  );

  // clock generation on absolute edge times, so sub-picosecond periods do not drift
  task automatic run_clock(ref logic clk, input real first_edge, input real half, input int which);
    real edge_time;
    edge_time = first_edge;
    forever begin
      #(edge_time - $realtime);
      if (which != 2 || adc_clock_on)
        clk = ~clk;
      else
        clk = 1'b0;
      edge_time += half;
    end
  endtask

  // rising edges of clk_core so far, from the time, so that no process counts them
  function automatic longint cycle_count();
    return longint'($floor(($realtime - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  // timebase
  bit timebase_on = 0;
  longint mark_period = 108000;
  longint next_mark = 0;
  longint mark_shift = 0;
  int skip_marks = 0;
  longint extra_marks [$];
  int marks_issued = 0;
  longint mark_cycle [$];
  longint mark_index [$];
  event mark_event;

  // the timebase sleeps up to 16 cycles at a time and fires at a falling edge
  initial begin
    forever begin
      longint now;
      longint target;
      bit fire;
      @(negedge clk_core);
      now = cycle_count();
      target = now + 16;
      if (timebase_on && next_mark < target)
        target = next_mark;
      if (extra_marks.size() > 0 && extra_marks[0] < target)
        target = extra_marks[0];
      if (target > now + 1)
        #(real'(target - now - 1) * period_ns);
      if (target > now)
        @(negedge clk_core);
      now = cycle_count();
      fire = 0;
      if (timebase_on && now >= next_mark) begin
        next_mark = now + mark_period + mark_shift;
        mark_shift = 0;
        if (skip_marks > 0)
          skip_marks--;
        else
          fire = 1;
      end
      if (extra_marks.size() > 0 && extra_marks[0] <= now) begin
        void'(extra_marks.pop_front());
        fire = 1;
      end
      if (fire) begin
        epoch_mark = 1'b1;
        marks_issued++;
        mark_cycle.push_back(now);
        mark_index.push_back(source.index);
        -> mark_event;
        @(negedge clk_core);
        epoch_mark = 1'b0;
      end
    end
  end

  function automatic void forget_last_mark();
    marks_issued--;
    void'(mark_cycle.pop_back());
    void'(mark_index.pop_back());
  endfunction

  // long waits sleep on the clock period and only the last edge is waited for
  task automatic wait_cycles(longint count);
    if (count > 2)
      #(real'(count - 2) * period_ns);
    repeat (count > 2 ? 2 : count) @(negedge clk_core);
  endtask

  task automatic wait_until_cycle(longint cycle);
    if (cycle - cycle_count() > 3)
      #(real'(cycle - cycle_count() - 3) * period_ns);
    while (cycle_count() < cycle)
      @(negedge clk_core);
  endtask

  task automatic wait_index(longint index);
    if (index - source.index > 3)
      #(real'(index - source.index - 3) * adc_period_ns);
    while (source.index < index)
      @(negedge clk_core);
  endtask

  // revision and configuration seen by the host
  int revision = 0;
  bit final_rev = 0;
  logic [31:0] control = '0;
  int samples_expected = 27000;
  int samples_tolerance = 2;
  logic [31:0] chi2_threshold = 32'hFFFF_FFFF;
  logic [31:0] pivot_floor = PIVOT_FLOOR_RESET;
  logic [31:0] loop_gains = LOOP_GAINS_RESET;
  int lock_threshold = 4;

  task automatic set_control(logic [31:0] value);
    control = value;
    host.write_word(REG_CONTROL, value);
  endtask

  task automatic set_gains(int threshold);
    lock_threshold = threshold;
    loop_gains = (LOOP_GAINS_RESET & ~(32'hF << 25)) | (32'(threshold) << 25);
    host.write_word(REG_LOOP_GAINS, loop_gains);
  endtask

  task automatic set_samples(int expected, int tolerance);
    samples_expected = expected;
    samples_tolerance = tolerance;
    host.write_word(REG_SAMPLES_EXPECTED, 32'(expected));
    host.write_word(REG_SAMPLES_TOLERANCE, 32'(tolerance));
  endtask

  task automatic set_chi2_threshold(logic [31:0] value);
    chi2_threshold = value;
    host.write_word(REG_CHI2_THRESHOLD, value);
  endtask

  task automatic set_pivot_floor(logic [31:0] value);
    pivot_floor = value;
    host.write_word(REG_PIVOT_FLOOR, value);
  endtask

  // channel state kept by the host
  bit ch_enabled [N];
  bit ch_beidou [N];
  int ch_prn [N];
  bit ch_aid_allowed [N];
  int ch_armed_epoch [N];
  longint ch_lock_index [N];
  longint ch_start_index [N];
  int ch_satellite [N];
  logic [31:0] ch_carr_rate [N];

  task automatic write_ctrl(int channel, bit enable, bit beidou, int prn, bit aid_allowed);
    logic [31:0] value;
    value = {15'b0, aid_allowed, 2'b0, 6'(prn), 6'b0, beidou, enable};
    host.write_word(ch_addr(channel, CH_CTRL), value);
    ch_enabled[channel] = enable;
    ch_beidou[channel] = beidou;
    ch_prn[channel] = prn;
    ch_aid_allowed[channel] = aid_allowed;
  endtask

  task automatic disable_all();
    for (int k = 0; k < N; k++)
      if (ch_enabled[k])
        write_ctrl(k, 0, ch_beidou[k], ch_prn[k], ch_aid_allowed[k]);
  endtask

  // epoch bookkeeping
  int reset_base_mark = 0;
  int check_span = N;
  bit compare_samples = 1;
  longint core_release_index = 0;
  int epochs_accepted = 0;
  int processed_marks = 0;
  bit commit_pending = 0;
  bit front_valid = 0;
  bit front_index = 0;
  logic [31:0] ring_mask_seen = '0;
  bit prev_entry_ok [N];
  logic [31:0] prev_entry [N][4];
  int prev_entry_epoch = -1;
  logic [31:0] entry [N][4];
  int solved_epochs = 0;
  int worst_solve_cycles = 0;
  int worst_velocity_cycles = 0;
  int solution_codes [8];
  logic [31:0] last_vel [4];
  bit vel_written = 0;

  // aid filter, one accumulator per unknown with AID_SHIFT extra fraction bits
  localparam int AID_SHIFT = tdcp_pkg::AID_SHIFT;
  longint aid_accumulator [4];
  longint aid_filtered [4];
  bit aid_loaded = 0;
  bit ch_seen_aided [N];
  int first_aid_checks = 0;
  int aid_checks = 0;

  // LOS tables: back is being written, pending is committed, front is in use
  logic [15:0] back_hx [N];
  logic [15:0] back_hy [N];
  logic [15:0] back_hz [N];
  logic [15:0] back_w [N];
  logic [31:0] back_p [N];
  logic [31:0] back_f [N];
  logic [15:0] pend_hx [N];
  logic [15:0] pend_hy [N];
  logic [15:0] pend_hz [N];
  logic [15:0] pend_w [N];
  logic [31:0] pend_p [N];
  logic [31:0] pend_f [N];
  logic [15:0] front_hx [N];
  logic [15:0] front_hy [N];
  logic [15:0] front_hz [N];
  logic [15:0] front_w [N];
  logic [31:0] front_p [N];
  logic [31:0] front_f [N];

  // reference x velocity taken out of the predictions, in units of VEL_X
  longint x_reference = 0;
  longint back_reference = 0;
  longint pend_reference = 0;
  longint front_reference = 0;
  longint reference_accumulator = 0;

  // smallest LDL pivot of the back table in the units of PIVOT_FLOOR, every weighted channel used
  wls_model geometry = new(N);

  function automatic real table_pivot();
    for (int k = 0; k < N; k++) begin
      geometry.gx[k] = sreal32({{16{back_hx[k][15]}}, back_hx[k]}) / TWO22;
      geometry.gy[k] = sreal32({{16{back_hy[k][15]}}, back_hy[k]}) / TWO22;
      geometry.gz[k] = sreal32({{16{back_hz[k][15]}}, back_hz[k]}) / TWO22;
      geometry.ga[k] = ch_beidou[k] ? A_BDS : 1.0;
      geometry.w[k] = real'(back_w[k]);
      geometry.y[k] = 0.0;
      geometry.used[k] = back_w[k] != 0;
    end
    geometry.compute();
    return geometry.min_raw_pivot;
  endfunction

  // scenario: satellites, receiver motion and clock
  int sat_count = 0;
  bit sat_beidou [N];
  int sat_prn [N];
  real sat_elevation [N];
  real sat_azimuth [N];
  real sat_doppler [N];
  real sat_doppler_rate [N];
  real sat_amplitude [N];
  bit sat_data [N];
  bit sat_present [N];
  real sat_bias [N];
  real sat_weight [N];
  bit sat_flat [N];
  int sat_tilt [N];
  real truth_velocity [3];
  real truth_accel [3];
  real truth_drift = 0.0;
  real truth_drift_rate = 0.0;
  longint truth_origin = 0;
  longint j0 = 0;
  real if_gps = 4.092e6;
  real if_bds = 4.092e6 - (1575.42e6 - 1561.098e6);

  // m/s per unit of each velocity component, which the host sets through the LOS scale
  real velocity_unit [3] = '{1.0, 1.0, 1.0};

  function automatic real sat_frequency(int k);
    return sat_beidou[k] ? F_B1 : F_L1;
  endfunction

  function automatic real sat_if(int k);
    return sat_beidou[k] ? if_bds : if_gps;
  endfunction

  function automatic real sat_coefficient(int k);
    return sat_beidou[k] ? A_BDS : 1.0;
  endfunction

  function automatic real unit(int k, int axis);
    case (axis)
      0: return $cos(sat_elevation[k]) * $sin(sat_azimuth[k]);
      1: return $cos(sat_elevation[k]) * $cos(sat_azimuth[k]);
      default: return $sin(sat_elevation[k]);
    endcase
  endfunction

  function automatic real seconds(longint index);
    return real'(index - truth_origin) / FS;
  endfunction

  function automatic real velocity_at(int axis, longint index);
    return truth_velocity[axis] + truth_accel[axis] * seconds(index);
  endfunction

  function automatic real drift_at(longint index);
    return truth_drift + truth_drift_rate * seconds(index);
  endfunction

  // satellite Doppler without receiver motion or clock, Hz
  function automatic real sat_only(int k, longint index);
    return sat_doppler[k] + sat_doppler_rate[k] * seconds(index);
  endfunction

  function automatic real doppler_total(int k, longint index);
    real range_rate;
    range_rate = 0.0;
    for (int axis = 0; axis < 3; axis++)
      range_rate += unit(k, axis) * velocity_at(axis, index);
    return sat_only(k, index) + range_rate * sat_frequency(k) / LIGHT + sat_coefficient(k) * drift_at(index);
  endfunction

  function automatic real doppler_slope(int k);
    real range_accel;
    range_accel = 0.0;
    for (int axis = 0; axis < 3; axis++)
      range_accel += unit(k, axis) * truth_accel[axis];
    return sat_doppler_rate[k] + range_accel * sat_frequency(k) / LIGHT + sat_coefficient(k) * truth_drift_rate;
  endfunction

  function automatic real chip_rate(int k);
    return sat_beidou[k] ? 2.046e6 : 1.023e6;
  endfunction

  function automatic real carrier_rate_at(int k, longint index);
    return (sat_if(k) + doppler_total(k, index)) / FS;
  endfunction

  function automatic real code_rate_at(int k, longint index);
    return chip_rate(k) * (1.0 + doppler_total(k, index) / sat_frequency(k)) / FS;
  endfunction

  // moves the origin to the next sample and keeps every satellite continuous
  function automatic void rebase();
    longint now;
    real dt;
    now = source.index + 1;
    dt = seconds(now);
    for (int axis = 0; axis < 3; axis++)
      truth_velocity[axis] += truth_accel[axis] * dt;
    truth_drift += truth_drift_rate * dt;
    for (int k = 0; k < sat_count; k++)
      sat_doppler[k] += sat_doppler_rate[k] * dt;
    truth_origin = now;
  endfunction

  function automatic void retune_all();
    longint now;
    now = source.index + 1;
    for (int k = 0; k < sat_count; k++) begin
      if (!sat_present[k])
        continue;
      source.retune(k, carrier_rate_at(k, now), doppler_slope(k) / (FS * FS),
                    code_rate_at(k, now), chip_rate(k) * doppler_slope(k) / sat_frequency(k) / (FS * FS));
    end
  endfunction

  // a new velocity, acceleration or drift, applied at the next sample
  task automatic change_motion(real vx, real vy, real vz, real ax, real ay, real az, real drift, real drift_rate);
    @(negedge clk_adc);
    rebase();
    truth_velocity[0] = vx;
    truth_velocity[1] = vy;
    truth_velocity[2] = vz;
    truth_accel[0] = ax;
    truth_accel[1] = ay;
    truth_accel[2] = az;
    truth_drift = drift;
    truth_drift_rate = drift_rate;
    retune_all();
  endtask

  // a sky of count satellites, GPS and BeiDou alternating, spread in azimuth and elevation
  function automatic void make_sky(int count, bit mixed);
    sat_count = count;
    for (int k = 0; k < N; k++) begin
      sat_present[k] = 0;
      sat_bias[k] = 0.0;
      sat_flat[k] = 0;
      sat_tilt[k] = 0;
    end
    for (int k = 0; k < count; k++) begin
      sat_beidou[k] = mixed && (k % 2 == 1);
      sat_prn[k] = sat_beidou[k] ? 1 + (k * 7) % 37 : 1 + (k * 5) % 32;
      sat_elevation[k] = (10.0 + real'((k * 37) % 75)) * PI / 180.0;
      sat_azimuth[k] = real'((k * 137) % 360) * PI / 180.0;
      sat_doppler[k] = -3800.0 + real'((k * 1931) % 7600);
      sat_doppler_rate[k] = -0.9 + real'((k * 13) % 19) * 0.1;
      sat_amplitude[k] = 0.12;
      sat_data[k] = (k % 3 != 2);
      sat_present[k] = 1;
      sat_weight[k] = 20000.0 + 20000.0 * $sin(sat_elevation[k]);
    end
  endfunction

  // calibration: finds j0, the source index of the sample with smp_time 0
  task automatic calibrate_body(longint low, int span);
    int found;
    int hits;
    logic [31:0] status;
    longint start;
    longint origin;
    logic [31:0] saved_gains;
    found = -1;
    hits = 0;
    saved_gains = loop_gains;
    set_gains(1);
    host.write_word(REG_LOCK_MIN_AMP, 32'd4000);
    start = source.index - low + 1200 + span;
    origin = low + span + start;
    @(negedge clk_adc);
    source.pattern = gps_code(1);
    source.pattern_origin = origin;
    source.mode = 1;
    for (int c = 0; c < span; c++) begin
      host.write_word(ch_addr(c, CH_START), 32'((start + c) & 16'hFFFF));
      host.write_word(ch_addr(c, CH_CARR_RATE), 32'h0);
      host.write_word(ch_addr(c, CH_CODE_RATE), 32'hFFFF_FFFF);
      write_ctrl(c, 1, 0, 1, 0);
    end
    check(source.index < low + start, "calibration: channels armed too late");
    wait_index(low + span + start + 1023 + 80);
    wait_cycles(100);
    for (int c = 0; c < span; c++) begin
      host.read(ch_addr(c, CH_STATUS), status);
      if (status[2]) begin
        hits++;
        found = c;
      end
    end
    check(hits == 1, $sformatf("calibration: %0d channels found the pattern", hits));
    if (hits >= 1)
      j0 = low + span - 1 - found;
    note($sformatf("calibration: smp_time 0 is source sample %0d", j0));
    disable_all();
    source.mode = 0;
    host.write_word(REG_LOCK_MIN_AMP, 32'd0);
    host.write_word(REG_LOOP_GAINS, saved_gains);
    loop_gains = saved_gains;
    lock_threshold = int'(saved_gains[28:25]);
  endtask

  // arms every present satellite on its channel, each starting at its own code epoch
  task automatic arm_sky_body(longint margin, bit aid_allowed);
    longint now;
    longint first;
    longint starts [N];
    @(negedge clk_adc);
    now = source.index + 1;
    first = now - j0 + margin;
    for (int k = 0; k < sat_count; k++)
      starts[k] = first + longint'(k * 41);
    for (int k = 0; k < sat_count; k++) begin
      int channel;
      channel = ch_satellite[k];
      if (sat_present[k])
        source.place(k, sat_beidou[k], sat_prn[k], sat_amplitude[k], carrier_rate_at(k, now),
                     doppler_slope(k) / (FS * FS), code_rate_at(k, now),
                     chip_rate(k) * doppler_slope(k) / sat_frequency(k) / (FS * FS),
                     starts[k] + j0, 0.0, sat_data[k], 32'(k * 2654435761));
    end
    source.mode = 2;
    for (int k = 0; k < sat_count; k++) begin
      int channel;
      longint start_index;
      channel = ch_satellite[k];
      start_index = starts[k] + j0;
      ch_carr_rate[channel] = 32'(longint'($floor(carrier_rate_at(k, start_index) * TWO32 + 0.5)));
      host.write_word(ch_addr(channel, CH_START), 32'(starts[k] & 16'hFFFF));
      host.write_word(ch_addr(channel, CH_CARR_RATE), ch_carr_rate[channel]);
      host.write_word(ch_addr(channel, CH_CODE_RATE),
                      32'(longint'($floor(code_rate_at(k, start_index) * TWO32 + 0.5))));
      write_ctrl(channel, 1, sat_beidou[k], sat_prn[k], aid_allowed);
      ch_armed_epoch[channel] = epochs_accepted;
      ch_seen_aided[channel] = 0;
      ch_lock_index[channel] = start_index + longint'(lock_threshold) * 27000 + 2000;
      ch_start_index[channel] = start_index;
    end
    check(source.index - j0 < first, "arm: channels armed after their start");
  endtask

  // LOS words of every channel for the epoch that ends at the next accepted mark
  task automatic write_los_body(longint epoch_start_index);
    longint middle;
    longint end_index;
    real epoch_seconds;
    longint reference_filtered;
    epoch_seconds = real'(samples_expected) / FS;
    middle = epoch_start_index + samples_expected / 2;
    end_index = epoch_start_index + samples_expected;

    // the nominal rates carry the aid filter's response to the reference, so that the aided rates
    // follow the motion alone
    back_reference = x_reference;
    if (aid_loaded)
      reference_filtered = (reference_accumulator + x_reference - (reference_accumulator >>> AID_SHIFT)) >>> AID_SHIFT;
    else
      reference_filtered = x_reference;

    for (int channel = 0; channel < N; channel++) begin
      back_hx[channel] = '0;
      back_hy[channel] = '0;
      back_hz[channel] = '0;
      back_w[channel] = '0;
      back_p[channel] = '0;
      back_f[channel] = '0;
    end
    for (int k = 0; k < sat_count; k++) begin
      int channel;
      real scale;
      real advance;
      real reference_rate;
      channel = ch_satellite[k];
      scale = epoch_seconds * sat_frequency(k) / LIGHT * TWO22;
      back_hx[channel] = 16'(longint'($floor(unit(k, 0) * scale * velocity_unit[0] + 0.5)));
      back_hy[channel] = 16'(longint'($floor(unit(k, 1) * scale * velocity_unit[1] + 0.5)));
      back_hz[channel] = 16'(longint'($floor(unit(k, 2) * scale * velocity_unit[2] + 0.5)));
      if (sat_flat[k])
        back_hz[channel] = 16'(longint'($floor($sin(0.5) * scale * velocity_unit[2] + 0.5)) + sat_tilt[k]);
      back_w[channel] = 16'(longint'(sat_weight[k]));
      advance = real'(samples_expected) * (sat_if(k) + sat_only(k, middle)) / FS + sat_bias[k]
                + real'($signed(back_hx[channel])) * real'(x_reference) / TWO16 / TWO22;
      back_p[channel] = 32'(longint'($floor(advance * TWO16 + 0.5)));
      reference_rate = real'($signed(back_hx[channel])) * real'(reference_filtered) / 64.0 / real'(samples_expected);
      back_f[channel] = 32'(longint'($floor((sat_if(k) + sat_only(k, end_index)) / FS * TWO32 + reference_rate + 0.5)));
    end
    for (int channel = 0; channel < N; channel++) begin
      host.write_word(los_addr(channel, 0), {back_hx[channel], back_hy[channel]});
      host.write_word(los_addr(channel, 1), {back_hz[channel], back_w[channel]});
      host.write_word(los_addr(channel, 2), back_p[channel]);
      host.write_word(los_addr(channel, 3), back_f[channel]);
    end
  endtask

  task automatic commit_los();
    host.write_word(REG_LOS_COMMIT, 32'h1);
    commit_pending = 1;
    for (int channel = 0; channel < N; channel++) begin
      pend_hx[channel] = back_hx[channel];
      pend_hy[channel] = back_hy[channel];
      pend_hz[channel] = back_hz[channel];
      pend_w[channel] = back_w[channel];
      pend_p[channel] = back_p[channel];
      pend_f[channel] = back_f[channel];
    end
    pend_reference = back_reference;
  endtask

  // host side of an accepted mark: the committed table becomes the front
  bit commit_late = 0;

  function automatic void accept_epoch();
    epochs_accepted++;
    if (commit_late)
      commit_late = 0;
    else if (commit_pending) begin
      commit_pending = 0;
      front_valid = 1;
      front_index = !front_index;
      for (int channel = 0; channel < N; channel++) begin
        front_hx[channel] = pend_hx[channel];
        front_hy[channel] = pend_hy[channel];
        front_hz[channel] = pend_hz[channel];
        front_w[channel] = pend_w[channel];
        front_p[channel] = pend_p[channel];
        front_f[channel] = pend_f[channel];
      end
      front_reference = pend_reference;
    end
  endfunction

  // ring entry read by the tag protocol: word 3, the others, word 3 again
  task automatic read_entry(int slot, int channel, output logic [31:0] words [4], output int retries);
    logic [31:0] first;
    logic [31:0] again;
    retries = 0;
    forever begin
      host.read(ring_addr(slot, channel, 3), first);
      host.read(ring_addr(slot, channel, 0), words[0]);
      host.read(ring_addr(slot, channel, 1), words[1]);
      host.read(ring_addr(slot, channel, 2), words[2]);
      host.read(ring_addr(slot, channel, 3), again);
      words[3] = again;
      if (first[31:28] == again[31:28] || retries >= 3)
        break;
      retries++;
    end
    check(retries < 3, "ring: tag kept changing");
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      host.read(REG_STATUS, status);
      if (!status[0])
        break;
      polls++;
      if (polls > 200) begin
        check(0, "epoch stays busy");
        break;
      end
    end
  endtask

  // every accepted epoch must be over by the bound, with solve_done given and busy cleared. STATUS is
  // sampled in the core a few cycles after the read starts, which loosens this check by that much;
  // SOLVE_CYCLES gives the exact count.
  int done_within = 0;

  task automatic wait_epoch_done(int e, longint mark);
    logic [31:0] status;
    wait_until_cycle(mark + longint'(solve_bound));
    host.read(REG_STATUS, status);
    check(!status[0], $sformatf("epoch %0d: still busy %0d cycles after the mark", e, solve_bound));
    if (status[0])
      wait_not_busy();
    done_within = int'(cycle_count() - mark);
  endtask

  function automatic longint delta_value(logic [31:0] words [4]);
    return longint'({{16{words[3][15]}}, words[3][15:0], words[2]});
  endfunction

  // epoch results against the host's own model
  logic [31:0] reg_epoch;
  logic [31:0] reg_status;
  logic [31:0] reg_last_samples;
  logic [31:0] reg_ring_mask;
  logic [31:0] reg_vel [4];
  logic [31:0] reg_chi2;
  logic [31:0] reg_sol_info;
  logic [31:0] reg_sol_epoch;
  logic [31:0] reg_solve_cycles;
  int last_code = -1;
  real last_solution [4];
  wls_model model = new(N);
  solver_ref reference = new(N);
  bit exact = 0;
  int exact_epochs = 0;
  int exact_aids = 0;

  // expectations of the test for the epoch being checked
  bit expect_tracking [N];
  bit check_truth = 0;
  bit expect_aided = 0;

  // rate noise of a tracking channel
  // the FLL's gain of 0.41 on a cross-product discriminator at about 52 dB-Hz (amplitude 0.12
  // against unit noise, 2-bit samples) leaves about 6 Hz rms in the loop integrator, and an aided
  // channel stays below that. The truth bounds carry this noise over the epoch through the WLS.
  localparam real RATE_NOISE_HZ = 6.0;
  localparam real NOISE_SIGMAS = 5.0;

  // each FLL update keeps 1 - 27000 / 2^16 of the integrator's error at the default shift, and the
  // first dump after arming makes none
  function automatic real integrator_noise(longint updates);
    real keep;
    keep = 1.0 - 27000.0 / 65536.0;
    if (updates <= 0)
      return 0.0;
    return RATE_NOISE_HZ * $sqrt(1.0 - keep ** (2.0 * real'(updates)));
  endfunction

  task automatic read_results();
    host.read(REG_EPOCH, reg_epoch);
    host.read(REG_STATUS, reg_status);
    host.read(REG_LAST_SAMPLES, reg_last_samples);
    host.read(REG_RING_MASK, reg_ring_mask);
    for (int i = 0; i < 4; i++)
      host.read(REG_VEL_X + 14'(4 * i), reg_vel[i]);
    host.read(REG_CHI2, reg_chi2);
    host.read(REG_SOL_INFO, reg_sol_info);
    host.read(REG_SOL_EPOCH, reg_sol_epoch);
    host.read(REG_SOLVE_CYCLES, reg_solve_cycles);
  endtask

  task automatic check_epoch(int e, longint mark_start_index, longint mark_end_index);
    int slot;
    int n;
    bit samples_ok;
    int code;
    int used;
    int excluded;
    int expected_codes;
    bit solved;
    real xs [4];
    int retries;
    int tag;
    real floor_value;
    bit test_ran;

    slot = e % 16;
    floor_value = (pivot_floor == 0) ? 1.0 : real'(pivot_floor);
    read_results();
    n = int'(reg_last_samples[16:0]);
    samples_ok = (n - samples_expected <= samples_tolerance) && (samples_expected - n <= samples_tolerance);
    check(reg_epoch[15:0] == 16'(e), $sformatf("EPOCH reads %0d, expected %0d", reg_epoch[15:0], e));
    check(reg_epoch[31:16] == 0 && reg_last_samples[31:17] == 0 && reg_ring_mask[31:16] == 0,
          "epoch registers: reserved bits set");
    check(reg_status[1] == samples_ok,
          $sformatf("epoch %0d: STATUS sample count flag %0d with %0d samples", e, reg_status[1], n));
    check(reg_status[2] == front_valid && (!front_valid || reg_status[3] == front_index) && reg_status[4] == commit_pending,
          $sformatf("epoch %0d: STATUS 0x%02h, LOS front valid %0d index %0d commit %0d", e, reg_status[7:0],
                    front_valid, front_index, commit_pending));
    check(reg_ring_mask[slot] == 1'b1, $sformatf("epoch %0d: ring mask 0x%04h lacks slot %0d", e, reg_ring_mask, slot));
    if (mark_end_index > mark_start_index && compare_samples) begin
      longint expected_samples;
      expected_samples = mark_end_index - mark_start_index;
      check(n >= expected_samples - 1 && n <= expected_samples + 1,
            $sformatf("epoch %0d: LAST_SAMPLES %0d, source sent %0d", e, n, expected_samples));
    end

    // ring entries and delta validity
    tag = (e >> 4) & 15;
    for (int k = 0; k < check_span; k++) begin
      logic [31:0] words [4];
      longint phase;
      longint previous_phase;
      longint difference;
      bit previous_ok;
      bit fits;
      bit valid_expected;
      read_entry(slot, k, words, retries);
      for (int m = 0; m < 4; m++)
        entry[k][m] = words[m];
      phase = longint'({words[1], words[0]});
      check(int'(words[3][31:28]) == tag, $sformatf("ring %0d/%0d: tag %0d, expected %0d", e, k, words[3][31:28], tag));
      check(words[3][21:16] == 6'b0, $sformatf("ring %0d/%0d: reserved bits 0x%08h", e, k, words[3]));
      check(words[3][25] == samples_ok, $sformatf("ring %0d/%0d: sample count flag %0d", e, k, words[3][25]));
      check(words[3][22] == ch_enabled[k], $sformatf("ring %0d/%0d: enabled flag %0d", e, k, words[3][22]));
      if (ch_enabled[k])
        check(words[3][24] == ch_beidou[k], $sformatf("ring %0d/%0d: system flag %0d", e, k, words[3][24]));
      if (words[3][26])
        check(words[3][22] && ch_armed_epoch[k] < e, $sformatf("ring %0d/%0d: locked flag on a channel armed in the epoch", e, k));
      if (expect_tracking[k] && mark_start_index >= ch_lock_index[k] && mark_end_index > mark_start_index && samples_ok)
        check(words[3][26], $sformatf("ring %0d/%0d: channel did not hold lock through the epoch", e, k));
      previous_ok = (e > 0) && prev_entry_ok[k] && (prev_entry_epoch == e - 1)
                    && ring_mask_seen[(e + 15) % 16] && (int'(prev_entry[k][3][31:28]) == (((e - 1) >> 4) & 15))
                    && prev_entry[k][3][22];
      previous_phase = longint'({prev_entry[k][1], prev_entry[k][0]});
      difference = phase - previous_phase;
      fits = (difference >= -(64'sd1 <<< 47)) && (difference < (64'sd1 <<< 47));
      if (previous_ok) begin
        check(words[2] == difference[31:0] && words[3][15:0] == difference[47:32],
              $sformatf("ring %0d/%0d: delta 0x%04h%08h, phases give 0x%012h", e, k, words[3][15:0], words[2],
                        difference[47:0]));
      end
      valid_expected = samples_ok && words[3][26] && previous_ok && fits;
      if (e > 0 && prev_entry_epoch == e - 1)
        check(words[3][27] == valid_expected,
              $sformatf("ring %0d/%0d: delta valid %0d, expected %0d (flags 0x%02h)", e, k, words[3][27],
                        valid_expected, words[3][31:22]));
      else if (e == 0)
        check(!words[3][27], $sformatf("ring %0d/%0d: delta valid in the first epoch", e, k));
    end

    // model inputs and the solution that the design should give
    used = 0;
    for (int k = 0; k < N; k++) begin
      model.gx[k] = sreal32({{16{front_hx[k][15]}}, front_hx[k]}) / TWO22;
      model.gy[k] = sreal32({{16{front_hy[k][15]}}, front_hy[k]}) / TWO22;
      model.gz[k] = sreal32({{16{front_hz[k][15]}}, front_hz[k]}) / TWO22;
      model.ga[k] = entry[k][3][24] ? A_BDS : 1.0;
      model.w[k] = real'(front_w[k]);
      model.y[k] = real'(delta_value(entry[k])) / TWO32 - sreal32(front_p[k]) / TWO16
                   - real'(n - samples_expected) * sreal32(front_f[k]) / TWO32;
      model.used[k] = (k < check_span) && entry[k][3][27] && front_w[k] != 0;
      if (model.used[k])
        used++;
    end
    model.compute();
    model.residuals();

    // bit-accurate solve of the same inputs, where every channel's entry has been read
    exact = control[0] && front_valid && samples_ok && check_span == N;
    if (exact) begin
      for (int k = 0; k < N; k++) begin
        reference.hx[k] = int'($signed(front_hx[k]));
        reference.hy[k] = int'($signed(front_hy[k]));
        reference.hz[k] = int'($signed(front_hz[k]));
        reference.weight[k] = longint'(front_w[k]);
        reference.pred[k] = sext32(front_p[k]);
        reference.rate[k] = sext32(front_f[k]);
        reference.delta[k] = wide_t'(delta_value(entry[k]));
        reference.ok[k] = entry[k][3][27];
        reference.system[k] = entry[k][3][24];
      end
      reference.samples_diff = longint'(n - samples_expected);
      reference.samples_expected = longint'(samples_expected);
      reference.pivot_floor = longint'(pivot_floor);
      reference.chi2_threshold = longint'(chi2_threshold);
      reference.integrity = final_rev && control[2];
      reference.run();
      exact_epochs++;
    end

    excluded = -1;
    if (!control[0])
      expected_codes = 1 << SOL_DISABLED;
    else if (!front_valid && !samples_ok)
      expected_codes = (1 << SOL_NO_LOS) | (1 << SOL_SAMPLES);
    else if (!front_valid)
      expected_codes = 1 << SOL_NO_LOS;
    else if (!samples_ok)
      expected_codes = 1 << SOL_SAMPLES;
    else if (used < 4)
      expected_codes = 1 << SOL_FEW;
    else if (model.min_raw_pivot < 0.99 * floor_value)
      expected_codes = 1 << SOL_PIVOT;
    else if (model.min_raw_pivot < 1.01 * floor_value)
      expected_codes = (1 << SOL_PIVOT) | (1 << SOL_OK) | (1 << SOL_EXCLUDED) | (1 << SOL_CHI2);
    else if (final_rev && control[2] && used >= 5) begin
      real scaled;
      scaled = model.chi2 * TWO16;
      if (scaled > real'(chi2_threshold) * 1.02 + 64.0)
        expected_codes = (used >= 6) ? (1 << SOL_EXCLUDED) : (1 << SOL_CHI2);
      else if (scaled < real'(chi2_threshold) * 0.98 - 64.0)
        expected_codes = 1 << SOL_OK;
      else
        expected_codes = (used >= 6) ? ((1 << SOL_EXCLUDED) | (1 << SOL_OK)) : ((1 << SOL_CHI2) | (1 << SOL_OK));
    end else
      expected_codes = 1 << SOL_OK;

    code = int'(reg_sol_info[31:24]);
    if (code < 8)
      solution_codes[code]++;
    check(code < 8 && expected_codes[code], $sformatf("epoch %0d: solution code %0d, expected mask 0x%02h (used %0d, %0d samples)",
                                                      e, code, expected_codes, used, n));
    check(reg_sol_info[7:0] == 8'h00, $sformatf("epoch %0d: SOL_INFO reserved bits 0x%08h", e, reg_sol_info));
    solved = (code == SOL_OK || code == SOL_EXCLUDED);
    if (exact) begin
      check(code == reference.code && int'(reg_sol_info[15:8]) == reference.excluded && reg_chi2 == 32'(reference.chi2),
            $sformatf("epoch %0d: code %0d, excluded %0d, CHI2 %0d; exact solve gives %0d, %0d, %0d", e, code,
                      reg_sol_info[15:8], reg_chi2, reference.code, reference.excluded, reference.chi2));
      if (reference.code <= SOL_CHI2)
        check(int'(reg_sol_info[23:16]) == reference.used,
              $sformatf("epoch %0d: %0d channels used, exact solve %0d", e, reg_sol_info[23:16], reference.used));
      if (solved)
        for (int i = 0; i < 4; i++)
          check(reg_vel[i] == reference.velocity(i),
                $sformatf("epoch %0d: solution word %0d is 0x%08h, exact solve 0x%08h", e, i, reg_vel[i], reference.velocity(i)));
    end

    // integrity: chi-square of the first solve, then the worst channel out
    test_ran = final_rev && control[2] && used >= 5 && (code == SOL_OK || code == SOL_EXCLUDED || code == SOL_CHI2);
    if (test_ran) begin
      real low;
      real high;
      real margin;
      model.chi2_range(1.0 / 1024.0, 1.0 / 4096.0, low, high);
      margin = 0.002 * high + 16.0;
      if (verbose)
        note($sformatf("epoch %0d: CHI2 %0d, model range %0.1f to %0.1f, exact %0.1f", e, reg_chi2, low, high, model.chi2 * TWO16));
      if (low >= 4294967295.0)
        check(reg_chi2 == 32'hFFFF_FFFF, $sformatf("epoch %0d: CHI2 0x%08h should saturate", e, reg_chi2));
      else
        check(real'(reg_chi2) >= low - margin && (real'(reg_chi2) <= high + margin || (high >= 4294967295.0 && reg_chi2 == '1)),
              $sformatf("epoch %0d: CHI2 %0d, model %0.1f to %0.1f (exact sum %0.1f)", e, reg_chi2, low, high, model.chi2 * TWO16));
    end else begin
      check(reg_chi2 == 0, $sformatf("epoch %0d: CHI2 0x%08h with no test (code %0d, %0d used, CONTROL 0x%02h)", e, reg_chi2,
                                     code, used, control[7:0]));
    end

    if (code == SOL_EXCLUDED) begin
      real margin;
      int worst;
      worst = model.worst(margin);
      excluded = int'(reg_sol_info[15:8]);
      if (margin > 0.01)
        check(excluded == worst, $sformatf("epoch %0d: excluded channel %0d, model %0d", e, excluded, worst));
      if (excluded < N && model.used[excluded]) begin
        model.used[excluded] = 0;
        model.compute();
      end
      used--;
    end else begin
      check(reg_sol_info[15:8] == 8'hFF, $sformatf("epoch %0d: excluded field 0x%02h without exclusion", e, reg_sol_info[15:8]));
    end

    if (code <= SOL_CHI2)
      check(int'(reg_sol_info[23:16]) == used, $sformatf("epoch %0d: %0d channels used, model %0d", e, reg_sol_info[23:16], used));

    if (solved) begin
      real error;
      solved_epochs++;
      for (int i = 0; i < 4; i++)
        xs[i] = sreal32(reg_vel[i]) / TWO16;
      for (int i = 0; i < 3; i++) begin
        error = xs[i] - model.x[i];
        check(magnitude(error) <= 1.0 / 1024.0 + 1.0 / TWO16,
              $sformatf("epoch %0d: velocity %0d is %0.6f, model %0.6f", e, i, xs[i], model.x[i]));
      end
      error = xs[3] - model.x[3];
      check(magnitude(error) <= 1.0 / 4096.0 + 1.0 / TWO16,
            $sformatf("epoch %0d: drift is %0.6f, model %0.6f", e, xs[3], model.x[3]));
      if (check_truth) begin
        longint middle;
        real truth [4];
        real spread [4];
        real bound [4];
        middle = (mark_start_index + mark_end_index) / 2;
        for (int i = 0; i < 3; i++)
          truth[i] = velocity_at(i, middle) / velocity_unit[i];
        truth[0] -= real'(front_reference) / TWO16;
        truth[3] = drift_at(middle) * real'(samples_expected) / FS;
        model.spread(spread);
        for (int i = 0; i < 4; i++)
          bound[i] = NOISE_SIGMAS * RATE_NOISE_HZ * real'(samples_expected) / FS * spread[i];
        if (verbose)
          note($sformatf("epoch %0d: truth bounds %0.3f %0.3f %0.3f m/s, %0.4f cycles", e, bound[0], bound[1], bound[2], bound[3]));
        for (int i = 0; i < 3; i++)
          check(magnitude(xs[i] - truth[i]) <= bound[i],
                $sformatf("epoch %0d: velocity %0d is %0.3f m/s, truth %0.3f, bound %0.3f", e, i, xs[i], truth[i], bound[i]));
        check(magnitude(xs[3] - truth[3]) <= bound[3],
              $sformatf("epoch %0d: drift %0.4f cycles, truth %0.4f, bound %0.4f", e, xs[3], truth[3], bound[3]));
      end
      for (int i = 0; i < 4; i++) begin
        last_vel[i] = reg_vel[i];
        last_solution[i] = xs[i];
      end
      vel_written = 1;
      for (int i = 0; i < 4; i++) begin
        longint x;
        x = sext32(reg_vel[i]);
        if (aid_loaded)
          aid_accumulator[i] = aid_accumulator[i] + x - (aid_accumulator[i] >>> AID_SHIFT);
        else
          aid_accumulator[i] = x <<< AID_SHIFT;
        aid_filtered[i] = aid_accumulator[i] >>> AID_SHIFT;
      end
      if (aid_loaded)
        reference_accumulator = reference_accumulator + front_reference - (reference_accumulator >>> AID_SHIFT);
      else
        reference_accumulator = front_reference <<< AID_SHIFT;
      aid_loaded = 1;

      // cycle bounds
      begin
        int to_velocity;
        int to_last_aid;
        to_velocity = int'(reg_solve_cycles[31:16]);
        to_last_aid = int'(reg_solve_cycles[15:0]);
        if (to_last_aid > worst_solve_cycles) begin
          worst_solve_cycles = to_last_aid;
          worst_velocity_cycles = to_velocity;
        end
        check(to_last_aid <= solve_bound, $sformatf("epoch %0d: %0d cycles to the last aided rate, bound %0d", e, to_last_aid,
                                                     solve_bound));
        if (control[1]) begin
          check(to_velocity > 0 && to_velocity < to_last_aid,
                $sformatf("epoch %0d: velocity write at %0d, last aided rate at %0d", e, to_velocity, to_last_aid));
          check(to_last_aid - to_velocity <= 18 + 2 * N + 9,
                $sformatf("epoch %0d: %0d cycles from the velocity write to the last aided rate", e, to_last_aid - to_velocity));
        end
      end
    end else begin
      aid_loaded = 0;
      if (vel_written)
        for (int i = 0; i < 4; i++)
          check(reg_vel[i] == last_vel[i], $sformatf("epoch %0d: velocity register %0d changed without a solution", e, i));
    end
    if (!solved)
      check(int'(reg_solve_cycles[15:0]) <= solve_bound, $sformatf("epoch %0d: SOLVE_CYCLES 0x%08h", e, reg_solve_cycles));
    check(reg_solve_cycles[15:0] != 0 && int'(reg_solve_cycles[15:0]) <= done_within,
          $sformatf("epoch %0d: SOLVE_CYCLES %0d, but the epoch was seen done %0d cycles after the mark", e,
                    reg_solve_cycles[15:0], done_within));
    last_code = code;

    // the solution record of the epoch
    if (control[4]) begin
      logic [255:0] record;
      int waited;
      check(reg_sol_epoch[15:0] == 16'(e) && reg_sol_epoch[31:16] == 0,
            $sformatf("epoch %0d: SOL_EPOCH 0x%08h", e, reg_sol_epoch));
      waited = 0;
      while (sink.solutions.size() == 0 && waited < 4000 && !sink.hold_low) begin
        @(negedge clk_core);
        waited++;
      end
      if (!sink.hold_low) begin
        check(sink.solutions.size() > 0, $sformatf("epoch %0d: no solution record", e));
        if (sink.solutions.size() > 0) begin
          record = sink.solutions.pop_front();
          check(record[31:0] == {8'h53, 8'(code), 16'(e)},
                $sformatf("epoch %0d: record header 0x%08h", e, record[31:0]));
          for (int i = 0; i < 4; i++)
            check(record[32 * (i + 1) +: 32] == (solved ? reg_vel[i] : 32'h0),
                  $sformatf("epoch %0d: record word %0d is 0x%08h, register 0x%08h (code %0d)", e, i + 1,
                            record[32 * (i + 1) +: 32], reg_vel[i], code));
          check(record[32 * 5 +: 32] == reg_chi2, $sformatf("epoch %0d: record CHI2 0x%08h, register 0x%08h", e, record[32 * 5 +: 32], reg_chi2));
          check(record[32 * 6 +: 32] == {reg_sol_info[15:8], reg_sol_info[23:16], reg_solve_cycles[15:0]},
                $sformatf("epoch %0d: record word 6 0x%08h", e, record[32 * 6 +: 32]));
          if (solved)
            check(record[32 * 7 +: 24] == 24'(model.mask()),
                  $sformatf("epoch %0d: record mask 0x%06h, model 0x%06h", e, record[32 * 7 +: 24], model.mask()));
          if (solved && exact)
            check(record[32 * 7 +: 24] == 24'(reference.mask),
                  $sformatf("epoch %0d: record mask 0x%06h, exact solve 0x%06h", e, record[32 * 7 +: 24], reference.mask));
        end
      end
    end

    // keep this epoch's entries for the next delta check
    ring_mask_seen = reg_ring_mask;
    prev_entry_epoch = e;
    for (int k = 0; k < N; k++) begin
      prev_entry_ok[k] = 1;
      for (int m = 0; m < 4; m++)
        prev_entry[k][m] = entry[k][m];
    end
  endtask

  // aided rates and the NCO sum of every channel, after the epoch's results
  task automatic check_channels(int e, bit solved);
    for (int k = 0; k < N; k++) begin
      logic [31:0] status;
      logic [31:0] status_again;
      logic [31:0] carr_inc;
      logic [31:0] carr_inc_again;
      logic [31:0] loop_prop;
      logic [31:0] loop_int;
      logic [31:0] aid_rate;
      logic [31:0] snap_lo;
      logic [31:0] snap_hi;
      host.read(ch_addr(k, CH_STATUS), status);
      host.read(ch_addr(k, CH_CARR_INC), carr_inc);
      host.read(ch_addr(k, CH_LOOP_PROP), loop_prop);
      host.read(ch_addr(k, CH_LOOP_INT), loop_int);
      host.read(ch_addr(k, CH_AID_RATE), aid_rate);
      host.read(ch_addr(k, CH_CARR_INC), carr_inc_again);
      host.read(ch_addr(k, CH_STATUS), status_again);
      check(status[31:8] == 0, $sformatf("channel %0d: STATUS reserved bits 0x%08h", k, status));
      check(status[0] == ch_enabled[k], $sformatf("channel %0d: enabled bit %0d", k, status[0]));
      if (status[3])
        check(status[0] && status[1] && status[2] && ch_aid_allowed[k] && control[1],
              $sformatf("channel %0d: aided with STATUS 0x%02h", k, status[7:0]));
      if (status[1])
        check(status[0], $sformatf("channel %0d: started but not enabled", k));
      if (carr_inc == carr_inc_again && status[3] == status_again[3])
        check(carr_inc == loop_prop + (status[3] ? aid_rate : loop_int),
              $sformatf("channel %0d: CARR_INC 0x%08h, LOOP_PROP 0x%08h, %s 0x%08h", k, carr_inc, loop_prop,
                        status[3] ? "AID_RATE" : "LOOP_INT", status[3] ? aid_rate : loop_int));
      if (solved && status[3] && status_again[3]) begin
        real h [3];
        real exact;
        real drift_term;
        real difference;
        real limit;
        h[0] = sreal32({{16{front_hx[k][15]}}, front_hx[k]});
        h[1] = sreal32({{16{front_hy[k][15]}}, front_hy[k]});
        h[2] = sreal32({{16{front_hz[k][15]}}, front_hz[k]});
        drift_term = (ch_beidou[k] ? A_BDS : 1.0) * real'(aid_filtered[3]) * TWO16 / real'(samples_expected);
        exact = sreal32(front_f[k]) + drift_term;
        for (int i = 0; i < 3; i++)
          exact += h[i] * real'(aid_filtered[i]) / 64.0 / real'(samples_expected);
        difference = sreal32(aid_rate) - exact;
        if (difference > TWO32 / 2.0)
          difference -= TWO32;
        if (difference < -TWO32 / 2.0)
          difference += TWO32;

        // the final rounding, the floor of each scaled velocity and the reciprocals
        limit = 0.5 + (magnitude(h[0]) + magnitude(h[1]) + magnitude(h[2])) / TWO16 + 1.1;
        aid_checks++;
        if (exact) begin
          int words [3];
          logic [31:0] expected_rate;
          words = '{int'($signed(front_hx[k])), int'($signed(front_hy[k])), int'($signed(front_hz[k]))};
          expected_rate = reference.aid_rate(words, sext32(front_f[k]), entry[k][3][24], aid_filtered);
          check(aid_rate == expected_rate, $sformatf("channel %0d: AID_RATE 0x%08h, exact scaling 0x%08h", k, aid_rate, expected_rate));
          exact_aids++;
        end
        check(magnitude(difference) <= limit,
              $sformatf("channel %0d: AID_RATE %0d, formula %0.2f, limit %0.2f (nominal %0d, velocity %0.2f, drift %0.2f)", k,
                        sext32(aid_rate), exact, limit, sext32(front_f[k]), exact - sreal32(front_f[k]) - drift_term, drift_term));

        // the first aid after arming must not step the NCO, so it may differ from the loop integrator
        // by no more than the proportional term of a 0.25-cycle error, about 6 Hz, and the noise that
        // the FLL has left in the integrator
        if (!ch_seen_aided[k]) begin
          longint step;
          longint step_limit;
          longint updates;
          step = sext32(aid_rate) - sext32(loop_int);
          updates = (source.index - ch_start_index[k]) / 27000 - 1;
          step_limit = ((longint'(16384) * 256) >>> loop_gains[4:0]) + 1000
                       + longint'(NOISE_SIGMAS * integrator_noise(updates) * TWO32 / FS);
          check(step <= step_limit && step >= -step_limit,
                $sformatf("channel %0d: first aid %0d against LOOP_INT %0d", k, sext32(aid_rate), sext32(loop_int)));
          first_aid_checks++;
        end
        ch_seen_aided[k] = 1;
      end
      if (solved && expect_aided && expect_tracking[k] && status[2] && entry[k][3][26])
        check(status[3], $sformatf("channel %0d: locked and allowed but not aided after a solution", k));
      if (!control[1])
        check(!status[3], $sformatf("channel %0d: aided with aiding disabled", k));
      if (expect_tracking[k] && source.index >= ch_lock_index[k])
        check(status[2], $sformatf("channel %0d: lock lost", k));
      host.read(ch_addr(k, CH_SNAP_LO), snap_lo);
      host.read(ch_addr(k, CH_SNAP_HI), snap_hi);
      check(snap_lo == entry[k][0] && snap_hi == entry[k][1],
            $sformatf("channel %0d: snapshot 0x%08h%08h, ring 0x%08h%08h", k, snap_hi, snap_lo, entry[k][1], entry[k][0]));
    end
  endtask


  // one accepted epoch of a tracking run: results, channels, the next LOS table
  task automatic host_epoch_body(bit write_next);
    int e;
    longint start_index;
    longint end_index;
    while (processed_marks >= marks_issued)
      @(negedge clk_core);
    processed_marks++;
    accept_epoch();
    e = epochs_accepted - 1;
    end_index = mark_index[processed_marks - 1];
    start_index = (processed_marks >= 2 + reset_base_mark) ? mark_index[processed_marks - 2] : end_index;
    wait_epoch_done(e, mark_cycle[processed_marks - 1]);
    check_epoch(e, start_index, end_index);
    check_channels(e, last_code == SOL_OK || last_code == SOL_EXCLUDED);
    if (write_next) begin
      write_los_body(end_index);
      commit_los();
    end
  endtask

  // irq must stay low while no interrupt is enabled, in every cycle and after every reset
  bit irq_quiet = 0;

  always @(posedge irq)
    if (irq_quiet)
      check(0, "irq rose with no interrupt enabled");

  task automatic quiet_irq();
    irq_quiet = 1;
    check(!irq, "irq high with no interrupt enabled");
  endtask

  // the enables reach irq through the synchronizer, so the quiet check resumes some cycles after a clear
  task automatic set_irq_enable(logic [31:0] value);
    if (value != 0)
      irq_quiet = 0;
    host.write_word(REG_IRQ_ENABLE, value);
    if (value == 0) begin
      wait_cycles(20);
      quiet_irq();
    end
  endtask

  // reset values of the global registers
  task automatic check_reset_values_body();
    host.read_expect(REG_ID, ID_VALUE, '1, "ID");
    host.read_expect(REG_VERSION, {16'h0, 8'(N), 8'(revision)}, '1, "VERSION");
    host.read_expect(REG_CONTROL, 32'h0, '1, "CONTROL");
    host.read_expect(REG_STATUS, 32'h0, '1, "STATUS");
    host.read_expect(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE");
    host.read_expect(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS");
    host.read_expect(REG_LOS_COMMIT, 32'h0, '1, "LOS_COMMIT");
    host.read_expect(REG_SAMPLES_EXPECTED, 32'd27000, '1, "SAMPLES_EXPECTED");
    host.read_expect(REG_SAMPLES_TOLERANCE, 32'd2, '1, "SAMPLES_TOLERANCE");
    host.read_expect(REG_CHI2_THRESHOLD, 32'hFFFF_FFFF, '1, "CHI2_THRESHOLD");
    host.read_expect(REG_PIVOT_FLOOR, PIVOT_FLOOR_RESET, '1, "PIVOT_FLOOR");
    host.read_expect(REG_LOOP_GAINS, LOOP_GAINS_RESET, '1, "LOOP_GAINS");
    host.read_expect(REG_LOCK_MIN_AMP, 32'h0, '1, "LOCK_MIN_AMP");
    for (int offset = 'h40; offset <= 'h7C; offset += 4)
      host.read_expect(14'(offset), 32'h0, '1, $sformatf("result register 0x%03h", offset));
    for (int offset = 'h34; offset <= 'h3C; offset += 4)
      host.read_expect(14'(offset), 32'h0, '1, "reserved");
  endtask

  task automatic check_channel_reset(int channel);
    for (int r = 0; r <= 10; r++)
      host.read_expect(ch_addr(channel, r), 32'h0, '1, $sformatf("channel %0d register %0d", channel, r));
  endtask

  // reset, clocks and the first accesses
  task automatic power_up();
    logic [31:0] version;

    // every reset pin falls before the first clock edge, so the asynchronous resets act at once
    // from any start state
    #1;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_ahb_n = 1'b0;
    wait_cycles(20);
    quiet_irq();
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
    wait_cycles(10);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_index = source.index;
    wait_cycles(40);
    host.monitor_on = 1;
    sink.monitor_on = 1;
    host.read(REG_VERSION, version);
    revision = int'(version[7:0]);
    final_rev = (revision == 2);
    check(revision == 1 || revision == 2, $sformatf("VERSION revision %0d", revision));
    check(int'(version[15:8]) == N, $sformatf("VERSION channels %0d, package %0d", version[15:8], N));
    note($sformatf("revision %0d (%s), %0d channels", revision, final_rev ? "final" : "base", N));
  endtask

  function automatic void clear_host_state();
    epochs_accepted = 0;
    processed_marks = marks_issued;
    commit_pending = 0;
    front_valid = 0;
    front_index = 0;
    ring_mask_seen = '0;
    prev_entry_epoch = -1;
    vel_written = 0;
    aid_loaded = 0;
    control = '0;
    samples_expected = 27000;
    samples_tolerance = 2;
    chi2_threshold = 32'hFFFF_FFFF;
    pivot_floor = PIVOT_FLOOR_RESET;
    loop_gains = LOOP_GAINS_RESET;
    lock_threshold = 4;
    for (int k = 0; k < N; k++) begin
      ch_enabled[k] = 0;
      ch_aid_allowed[k] = 0;
      ch_armed_epoch[k] = 0;
      prev_entry_ok[k] = 0;
      expect_tracking[k] = 0;
    end
  endfunction

  // common bring-up of a tracking run
  logic [31:0] dumps_at_start;

  task automatic start_tracking(int count, bit mixed, int threshold, bit aid_allowed, logic [31:0] control_value,
                                int epoch_samples = 27000);
    make_sky(count, mixed);
    if (epoch_samples != 27000)
      set_samples(epoch_samples, 2);
    for (int k = 0; k < N; k++)
      ch_satellite[k] = k;
    set_gains(threshold);
    calibrate(core_release_index - 2, N);
    host.write_word(REG_LOCK_MIN_AMP, 32'd6000);
    host.read(REG_DUMPS, dumps_at_start);
    set_control(control_value);
    arm_sky(1200, aid_allowed);
    for (int k = 0; k < count; k++)
      expect_tracking[ch_satellite[k]] = sat_present[k];
    @(negedge clk_adc);
    write_los(source.index);
    commit_los();
    timebase_on = 1;
    next_mark = cycle_count() + 4 * (1200 + 41 * N) + 112000;
    mark_period = 4 * samples_expected;
  endtask

  // checks of lock after bring-up
  task automatic check_all_locked();
    for (int k = 0; k < N; k++) begin
      logic [31:0] status;
      if (!expect_tracking[k])
        continue;
      host.read(ch_addr(k, CH_STATUS), status);
      check(status[2], $sformatf("channel %0d did not reach lock (STATUS 0x%02h)", k, status[7:0]));
    end
  endtask

  // tests

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] value_second;
    int status;

    check_reset_values();
    for (int k = 0; k < N; k++)
      check_channel_reset(k);

    // read-write registers and reserved bits
    host.write_word(REG_CONTROL, 32'hFFFF_FFFF);
    host.read_expect(REG_CONTROL, final_rev ? 32'h1F : 32'h1B, '1, "CONTROL all ones");
    host.write_word(REG_CONTROL, 32'h0);
    set_irq_enable(32'hFFFF_FFFF);
    host.read_expect(REG_IRQ_ENABLE, 32'h1F, '1, "IRQ_ENABLE all ones");
    set_irq_enable(32'h0);
    host.write_word(REG_SAMPLES_EXPECTED, 32'hFFFF_FFFF);
    host.read_expect(REG_SAMPLES_EXPECTED, 32'h1FFFF, '1, "SAMPLES_EXPECTED all ones");
    host.write_word(REG_SAMPLES_EXPECTED, 32'd27000);
    host.write_word(REG_SAMPLES_TOLERANCE, 32'hFFFF_FF5A);
    host.read_expect(REG_SAMPLES_TOLERANCE, 32'h5A, '1, "SAMPLES_TOLERANCE");
    host.write_word(REG_SAMPLES_TOLERANCE, 32'd2);
    host.write_word(REG_CHI2_THRESHOLD, 32'h1234_5678);
    host.read_expect(REG_CHI2_THRESHOLD, 32'h1234_5678, '1, "CHI2_THRESHOLD");
    host.write_word(REG_CHI2_THRESHOLD, 32'hFFFF_FFFF);
    host.write_word(REG_PIVOT_FLOOR, 32'h8765_4321);
    host.read_expect(REG_PIVOT_FLOOR, 32'h8765_4321, '1, "PIVOT_FLOOR");
    host.write_word(REG_PIVOT_FLOOR, PIVOT_FLOOR_RESET);
    host.write_word(REG_LOOP_GAINS, 32'hFFFF_FFFF);
    host.read_expect(REG_LOOP_GAINS, 32'h1FFF_FFFF, '1, "LOOP_GAINS all ones");
    host.write_word(REG_LOOP_GAINS, 32'h1234_5678);
    host.read_expect(REG_LOOP_GAINS, 32'h1234_5678, '1, "LOOP_GAINS");
    host.write_word(REG_LOOP_GAINS, LOOP_GAINS_RESET);
    host.write_word(REG_LOCK_MIN_AMP, 32'hFFFF_A5A5);
    host.read_expect(REG_LOCK_MIN_AMP, 32'hA5A5, '1, "LOCK_MIN_AMP");
    host.write_word(REG_LOCK_MIN_AMP, 32'h0);
    host.write_word(REG_LOS_COMMIT, 32'h0);
    host.read_expect(REG_LOS_COMMIT, 32'h0, '1, "LOS_COMMIT after writing 0");

    // AHB errors: size, alignment, holes, channels beyond the array, read-only regions
    host.expect_error(0, REG_ID, 32'h0, 3'd1);
    host.expect_error(1, REG_CONTROL, 32'h1, 3'd0);
    host.expect_error(0, REG_VERSION, 32'h0, 3'd3);
    host.expect_error(0, 14'h0002, 32'h0);
    host.expect_error(1, 14'h0009, 32'h1);
    host.expect_error(0, 14'h0400, 32'h0);
    host.expect_error(1, 14'h0080, 32'h1);
    host.expect_error(0, 14'h1800, 32'h0);
    host.expect_error(0, 14'h0FFC, 32'h0);
    host.expect_error(0, 14'h1FFC, 32'h0);
    host.expect_error(0, ch_addr(N, CH_CTRL), 32'h0);
    host.expect_error(1, ch_addr(N, CH_CTRL), 32'h1);
    if (N < 32)
      host.expect_error(0, ch_addr(31, CH_STATUS), 32'h0);
    host.expect_error(1, los_addr(N, 0), 32'h0);
    host.expect_error(1, ring_addr(0, 0, 0), 32'h0);
    host.expect_error(1, ring_addr(15, N - 1, 3), 32'h0);
    host.expect_error(0, ring_addr(0, N, 0), 32'h0);
    host.expect_error(1, REG_ID, 32'h0);
    host.expect_error(1, REG_VERSION, 32'h0);
    host.expect_error(1, REG_STATUS, 32'h0);
    for (int offset = 'h40; offset <= 'h7C; offset += 4)
      host.expect_error(1, 14'(offset), 32'hFFFF_FFFF);
    host.expect_error(1, 14'h034, 32'h1);
    host.expect_error(1, 14'h03C, 32'h1);
    host.read_expect(REG_ID, ID_VALUE, '1, "ID after errors");
    host.read_expect(REG_CONTROL, 32'h0, '1, "CONTROL after a narrow write");

    // reserved channel offsets: zero, writes ignored, both OKAY
    for (int r = 11; r <= 15; r++) begin
      host.write_word(ch_addr(0, r), 32'hFFFF_FFFF);
      host.write_word(ch_addr(N - 1, r), 32'hFFFF_FFFF);
      host.read_expect(ch_addr(0, r), 32'h0, '1, $sformatf("channel 0 reserved offset %0d", r));
      host.read_expect(ch_addr(N - 1, r), 32'h0, '1, $sformatf("channel %0d reserved offset %0d", N - 1, r));
    end
    check_channel_reset(0);
    check_channel_reset(N - 1);

    // LOS writes are accepted until a commit
    host.write_word(los_addr(0, 0), 32'h0001_0002);
    host.write_word(los_addr(N - 1, 3), 32'hDEAD_BEEF);
    host.read_expect(los_addr(0, 0), 32'h0, '1, "LOS word read back");
    host.read_expect(los_addr(N - 1, 3), 32'h0, '1, "LOS word read back");
    host.write_word(REG_LOS_COMMIT, 32'h1);
    host.read_expect(REG_LOS_COMMIT, 32'h1, '1, "LOS_COMMIT pending");
    host.read_expect(REG_STATUS, 32'h10, '1, "STATUS with a commit pending");
    host.expect_error(1, los_addr(3, 2), 32'h5);
    host.read_expect(los_addr(3, 2), 32'h0, '1, "LOS word read with a commit pending");
    host.write_word(REG_LOS_COMMIT, 32'h0);
    host.read_expect(REG_LOS_COMMIT, 32'h1, '1, "LOS_COMMIT after writing 0");

    // IDLE and BUSY, pipelined reads
    host.idle_busy_probe();
    host.read_pair(REG_ID, REG_SAMPLES_EXPECTED, value, value_second);
    check(value == ID_VALUE && value_second == 32'd27000,
          $sformatf("pipelined reads gave 0x%08h and 0x%08h", value, value_second));
    host.read_pair(REG_CHI2_THRESHOLD, ch_addr(N - 1, CH_CTRL), value, value_second);
    check(value == 32'hFFFF_FFFF && value_second == 32'h0,
          $sformatf("pipelined reads gave 0x%08h and 0x%08h", value, value_second));

    // channel registers: access rules, start, rates ignored while enabled
    for (int k = 0; k < N; k++) begin
      host.write_word(ch_addr(k, CH_CTRL), 32'hFFFF_FFFE ^ (32'(k) << 8));
      host.read_expect(ch_addr(k, CH_CTRL), (32'hFFFF_FFFE ^ (32'(k) << 8)) & 32'h0001_3F02, '1, $sformatf("channel %0d CTRL", k));
      host.write_word(ch_addr(k, CH_START), 32'hFFFF_0000 | 32'(k * 977));
      host.read_expect(ch_addr(k, CH_START), 32'(k * 977) & 32'hFFFF, '1, $sformatf("channel %0d START", k));
      host.write_word(ch_addr(k, CH_CARR_RATE), 32'h0100_0000 + 32'(k));
      host.read_expect(ch_addr(k, CH_CARR_RATE), 32'h0100_0000 + 32'(k), '1, $sformatf("channel %0d CARR_RATE", k));
      host.read_expect(ch_addr(k, CH_LOOP_INT), 32'h0100_0000 + 32'(k), '1, $sformatf("channel %0d LOOP_INT", k));
      host.write_word(ch_addr(k, CH_CODE_RATE), 32'h0000_0000);
      host.read_expect(ch_addr(k, CH_CODE_RATE), 32'h0, '1, $sformatf("channel %0d CODE_RATE", k));
      for (int r = CH_STATUS; r <= CH_SNAP_HI; r++)
        host.write_word(ch_addr(k, r), 32'hFFFF_FFFF);
      host.read_expect(ch_addr(k, CH_STATUS), 32'h0, '1, $sformatf("channel %0d STATUS after a write", k));
      host.read_expect(ch_addr(k, CH_AID_RATE), 32'h0, '1, $sformatf("channel %0d AID_RATE after a write", k));
      host.read_expect(ch_addr(k, CH_SNAP_HI), 32'h0, '1, $sformatf("channel %0d SNAP_HI after a write", k));
      host.read_expect(ch_addr(k, CH_CARR_INC), 32'h0100_0000 + 32'(k), '1, $sformatf("channel %0d CARR_INC", k));
    end

    // start in the future, then every channel running at its rate
    begin
      longint now;
      logic [31:0] snapshot [N];
      now = source.index - j0;
      for (int k = 0; k < N; k++) begin
        host.write_word(ch_addr(k, CH_START), 32'((now + 1500) & 16'hFFFF));
        write_ctrl(k, 1, k % 2, 1 + k, 0);
        host.read_expect(ch_addr(k, CH_STATUS), 32'h11, '1, $sformatf("channel %0d STATUS armed", k));
      end
      wait_index(source.index + 1700);
      for (int k = 0; k < N; k++) begin
        host.read_expect(ch_addr(k, CH_STATUS), 32'h13, '1, $sformatf("channel %0d STATUS started", k));
        host.write_word(ch_addr(k, CH_CARR_RATE), 32'h7FFF_0000);
        host.write_word(ch_addr(k, CH_CODE_RATE), 32'h1234_0000);
        host.read_expect(ch_addr(k, CH_CARR_RATE), 32'h0100_0000 + 32'(k), '1, $sformatf("channel %0d CARR_RATE written while enabled", k));
        host.read_expect(ch_addr(k, CH_CODE_RATE), 32'h0, '1, $sformatf("channel %0d CODE_RATE written while enabled", k));
        host.read_expect(ch_addr(k, CH_CARR_INC), 32'h0100_0000 + 32'(k), '1, $sformatf("channel %0d CARR_INC while enabled", k));
      end

      // epoch marks: the snapshots advance by rate times samples
      set_control(CTL_SOLUTION_REC);
      host.write_word(REG_SAMPLES_EXPECTED, 32'd1000);
      samples_expected = 1000;
      extra_marks.push_back(cycle_count() + 200);
      wait_cycles(1400);
      for (int k = 0; k < N; k++)
        host.read(ch_addr(k, CH_SNAP_LO), snapshot[k]);
      extra_marks.push_back(cycle_count() + 50);
      wait_cycles(4050);
      wait_not_busy();
      host.read(REG_LAST_SAMPLES, value);
      check(longint'(value) >= mark_index[marks_issued - 1] - mark_index[marks_issued - 2] - 1
            && longint'(value) <= mark_index[marks_issued - 1] - mark_index[marks_issued - 2] + 1,
            $sformatf("LAST_SAMPLES %0d, source sent %0d", value, mark_index[marks_issued - 1] - mark_index[marks_issued - 2]));
      host.read_expect(REG_EPOCH, 32'd1, '1, "EPOCH after two marks");
      host.read_expect(REG_RING_MASK, 32'h3, '1, "RING_MASK after two marks");
      host.read_expect(REG_SOL_INFO, 32'h0700_FF00, 32'hFF00_FFFF, "SOL_INFO with the solver disabled");
      for (int k = 0; k < N; k++) begin
        logic [31:0] snap;
        host.read(ch_addr(k, CH_SNAP_LO), snap);
        check(snap - snapshot[k] == value * (32'h0100_0000 + 32'(k)),
              $sformatf("channel %0d: snapshot advanced 0x%08h over %0d samples", k, snap - snapshot[k], value));
      end

      // clearing enable stops the channel
      for (int k = 0; k < N; k++) begin
        write_ctrl(k, 0, k % 2, 1 + k, 0);
        host.read_expect(ch_addr(k, CH_STATUS), 32'h0, 32'h0F, $sformatf("channel %0d STATUS disabled", k));
      end
    end

    // interrupts: solver disabled gives epoch without solution, bit 1
    host.read(REG_IRQ_STATUS, value);
    check(value[1] && !value[0], $sformatf("IRQ_STATUS 0x%02h after epochs without solution", value));
    check(!irq, "irq high with every enable clear");
    set_irq_enable(32'h2);
    wait_cycles(30);
    check(irq, "irq low with a pending enabled event");
    host.write_word(REG_IRQ_STATUS, 32'h2);
    wait_cycles(30);
    check(!irq, "irq high after the event was cleared");
    host.read_expect(REG_IRQ_STATUS, 32'h0, 32'h2, "IRQ_STATUS after the clear");
    set_irq_enable(32'h0);
  endtask

  // one process runs the long host tasks, so that their bodies are built once and not at every call
  int request_kind = 0;
  longint request_first = 0;
  longint request_second = 0;
  int unsigned requests_issued = 0;
  int unsigned requests_completed = 0;
  event request_done;

  initial begin
    forever begin
      wait (requests_issued != requests_completed);
      case (request_kind)
        0: host_epoch_body(request_first != 0);
        1: fast_epoch_body(request_first != 0);
        2: calibrate_body(request_first, int'(request_second));
        3: write_los_body(request_first);
        4: check_reset_values_body();
        default: arm_sky_body(request_first, request_second != 0);
      endcase
      requests_completed++;
      -> request_done;
    end
  end

  task automatic serve(int kind, longint first, longint second);
    int unsigned ticket;
    request_kind = kind;
    request_first = first;
    request_second = second;
    ticket = requests_issued + 1;
    requests_issued = ticket;
    while (requests_completed != ticket)
      @(request_done);
  endtask

  task automatic host_epoch(bit write_next);
    serve(0, longint'(write_next), 0);
  endtask

  task automatic fast_epoch(bit rates_known);
    serve(1, longint'(rates_known), 0);
  endtask

  task automatic calibrate(longint low, int span);
    serve(2, low, longint'(span));
  endtask

  task automatic write_los(longint epoch_start_index);
    serve(3, epoch_start_index, 0);
  endtask

  task automatic check_reset_values();
    serve(4, 0, 0);
  endtask

  task automatic arm_sky(longint margin, bit aid_allowed);
    serve(5, margin, longint'(aid_allowed));
  endtask

  // tracking runs

  task automatic finish_epochs(int count);
    for (int i = 0; i < count; i++)
      host_epoch(1);
  endtask

  task automatic set_motion(real vx, real vy, real vz, real drift);
    truth_velocity[0] = vx;
    truth_velocity[1] = vy;
    truth_velocity[2] = vz;
    for (int i = 0; i < 3; i++)
      truth_accel[i] = 0.0;
    truth_drift = drift;
    truth_drift_rate = 0.0;
    truth_origin = source.index + 1;
  endtask

  task automatic test_workload();
    logic [31:0] dumps;
    logic [31:0] records;
    logic [31:0] drops;
    logic [31:0] controls;
    logic [31:0] control_read;
    controls = CTL_SOLVER | CTL_AID | CTL_PROMPT_REC | CTL_SOLUTION_REC | (final_rev ? CTL_INTEGRITY : 32'h0);
    sink.ready_percent = 70;
    set_chi2_threshold(32'h4000_0000);
    set_motion(12.0, -7.5, 0.4, 180.0);
    start_tracking(N, 1, 2, 1, controls);
    check_truth = 1;
    expect_aided = 1;
    host_epoch(1);
    host_epoch(1);
    check_all_locked();
    finish_epochs(4);
    check(solved_epochs >= 4, $sformatf("workload: only %0d epochs solved", solved_epochs));

    // stream totals against the counters, with every dump stopped first
    timebase_on = 0;
    disable_all();
    wait_cycles(4000);
    host.read(REG_DUMPS, dumps);
    host.read(REG_RECORDS, records);
    host.read(REG_PROMPT_DROPS, drops);
    host.read(REG_CONTROL, control_read);
    check(control_read == controls, $sformatf("workload: CONTROL reads 0x%08h, written 0x%08h", control_read, controls));
    check(drops == 0, $sformatf("workload: %0d prompt records dropped", drops));
    check(records[15:0] == 16'(sink.records), $sformatf("RECORDS %0d, stream carried %0d", records[15:0], sink.records));
    check(sink.prompt_records >= 4 * N, $sformatf("workload: %0d prompt records", sink.prompt_records));
    check(sink.prompt_records == int'(16'(dumps - dumps_at_start)),
          $sformatf("workload: %0d prompt records for %0d dumps", sink.prompt_records, 16'(dumps - dumps_at_start)));
    check(sink.first_count == int'((dumps_at_start + 1) & 255) && sink.last_count == int'(dumps & 255),
          $sformatf("prompt dump counts run from %0d to %0d, DUMPS from %0d to %0d", sink.first_count, sink.last_count,
                    dumps_at_start[15:0], dumps[15:0]));
    check(sink.count_breaks == 0, $sformatf("prompt dump counts: %0d records do not follow the one before", sink.count_breaks));
    check(first_aid_checks >= N / 2, $sformatf("workload: first aid checked on %0d channels", first_aid_checks));
    for (int k = 0; k < N; k++)
      check(sink.prompt_per_channel[k] >= 5, $sformatf("channel %0d: %0d prompt records", k, sink.prompt_per_channel[k]));
  endtask

  // velocity step and acceleration ramp with aiding, lock held
  task automatic test_dynamics();
    logic [31:0] controls;
    controls = CTL_SOLVER | CTL_AID | CTL_PROMPT_REC | CTL_SOLUTION_REC;
    sink.ready_percent = 85;
    set_motion(-3.0, 4.0, 0.0, -150.0);
    start_tracking(N, 1, 1, 1, controls, 6750);
    check_truth = 1;
    expect_aided = 1;
    finish_epochs(2);
    check_all_locked();
    for (int k = 0; k < N; k++)
      sink.phase_check[k] = 1;

    // rate writes to enabled channels are ignored, aided or not
    for (int k = 0; k < 2; k++) begin
      logic [31:0] carr_rate;
      logic [31:0] code_rate;
      real expected_carrier;
      real expected_code;
      host.write_word(ch_addr(k, CH_CARR_RATE), 32'h4000_0000);
      host.write_word(ch_addr(k, CH_CODE_RATE), 32'h0);
      host.read(ch_addr(k, CH_CARR_RATE), carr_rate);
      host.read(ch_addr(k, CH_CODE_RATE), code_rate);
      expected_carrier = carrier_rate_at(ch_satellite[k], source.index) * TWO32;
      expected_code = code_rate_at(ch_satellite[k], source.index) * TWO32;
      check(magnitude(sreal32(carr_rate) - expected_carrier) < 50.0 * TWO32 / FS,
            $sformatf("channel %0d: CARR_RATE %0d after a write while tracking, carrier %0.0f", k, sext32(carr_rate), expected_carrier));
      check(magnitude(real'(code_rate) - expected_code) < 1.0e-4 * expected_code,
            $sformatf("channel %0d: CODE_RATE %0d after a write while tracking, code %0.0f", k, code_rate, expected_code));
    end

    // one sample more, then a 1 m/s step inside the epoch
    mark_shift = 4;
    host_epoch(1);
    wait_until_cycle(next_mark - mark_period / 2);
    change_motion(-2.0, 4.0, 0.0, 0.0, 0.0, 0.0, -150.0, 0.0);
    check_truth = 0;
    host_epoch(1);
    check_truth = 1;
    mark_shift = -4;
    host_epoch(1);
    host_epoch(1);

    // 2 m/s2 ramp along x with a drift ramp
    wait_until_cycle(next_mark - mark_period / 2);
    change_motion(-2.0, 4.0, 0.0, 2.0, 0.0, 0.0, -150.0, 40.0);
    check_truth = 0;
    host_epoch(1);
    check_truth = 1;
    finish_epochs(3);

    // short epochs, with an x unit coarse enough to bring the largest hx near full scale; the epoch
    // in flight keeps 6750 samples and gives no solution
    change_motion(-2.0, 4.0, 0.0, 0.0, 0.0, 0.0, -150.0, 0.0);
    set_samples(2048, 2);
    mark_period = 4 * samples_expected;
    begin
      real largest;
      largest = 0.0;
      for (int k = 0; k < sat_count; k++)
        if (magnitude(unit(k, 0)) * sat_frequency(k) > largest)
          largest = magnitude(unit(k, 0)) * sat_frequency(k);
      velocity_unit[0] = 30000.0 / (real'(samples_expected) / FS * largest / LIGHT * TWO22);
    end
    check_truth = 0;
    host_epoch(1);
    check_truth = 1;
    check(last_code == SOL_SAMPLES, $sformatf("dynamics: code %0d for the epoch before the short ones", last_code));
    aid_checks = 0;
    finish_epochs(2);

    // the predictions take out a reference x velocity that steps every epoch, so that the solution's
    // x velocity sweeps some 10,000 units while the aided rates follow the motion
    for (int i = 0; i < 24; i++) begin
      x_reference += 400;
      host_epoch(1);
    end
    check(aid_checks >= 24 * N, $sformatf("dynamics: %0d aided rates checked in short epochs", aid_checks));
    check(sink.phase_violations == 0, $sformatf("dynamics: %0d prompt records beyond the lock test", sink.phase_violations));
    check(sink.phase_checked >= 2 * N, $sformatf("dynamics: %0d prompt records checked", sink.phase_checked));
    check(solved_epochs >= 7, $sformatf("dynamics: only %0d epochs solved", solved_epochs));
  endtask

  function automatic void keep_only(int first, int count);
    for (int k = 0; k < sat_count; k++)
      sat_weight[k] = (k >= first && k < first + count) ? 1000.0 + 2000.0 * $sin(sat_elevation[k]) : 0.0;
  endfunction

  // integrity, exclusion, few channels and a singular geometry
  task automatic test_integrity();
    logic [31:0] controls;
    int code;
    int shifts [4] = '{164, 192, 233, 279};
    controls = CTL_SOLVER | CTL_AID | CTL_SOLUTION_REC | (final_rev ? CTL_INTEGRITY : 32'h0);
    sink.ready_percent = 60;
    set_motion(5.0, 1.0, -0.5, 60.0);
    set_pivot_floor(32'h1);
    set_chi2_threshold(32'h0010_0000);
    start_tracking(N, 1, 1, 0, controls, 6750);
    keep_only(0, N);
    check_truth = 0;
    host_epoch(0);

    // one faulty channel among all, and an LOS write refused while the commit is pending
    sat_bias[N - 1] = 4.0;
    write_los(mark_index[processed_marks - 1]);
    commit_los();
    host.expect_error(1, los_addr(0, 1), {back_hz[0], 16'h0});
    host_epoch(0);
    check(last_code == (final_rev ? SOL_EXCLUDED : SOL_OK), $sformatf("integrity: code %0d with a faulty channel among %0d", last_code, N));

    // six, five and four channels, one faulty
    sat_bias[N - 1] = 0.0;
    sat_bias[3] = 8.0;
    set_chi2_threshold(32'h0000_4000);
    for (int count = 6; count >= 3; count--) begin
      keep_only(0, count);
      write_los(mark_index[processed_marks - 1]);
      commit_los();
      host_epoch(0);
      if (count == 6)
        check(last_code == (final_rev ? SOL_EXCLUDED : SOL_OK), $sformatf("integrity: code %0d with six channels", last_code));
      else if (count == 5)
        check(last_code == (final_rev ? SOL_CHI2 : SOL_OK), $sformatf("integrity: code %0d with five channels", last_code));
      else if (count == 4)
        check(last_code == SOL_OK, $sformatf("integrity: code %0d with four channels", last_code));
      else
        check(last_code == SOL_FEW, $sformatf("integrity: code %0d with three channels", last_code));
    end

    // six GPS channels at one elevation: hz and the drift column are parallel
    sat_bias[3] = 0.0;
    for (int k = 0; k < sat_count; k++) begin
      sat_weight[k] = (!sat_beidou[k] && k < 12) ? 1500.0 : 0.0;
      sat_flat[k] = !sat_beidou[k];
    end
    set_pivot_floor(PIVOT_FLOOR_RESET);
    write_los(mark_index[processed_marks - 1]);
    commit_los();
    host_epoch(0);
    check(last_code == SOL_PIVOT, $sformatf("integrity: code %0d with a singular geometry", last_code));

    // one channel lifted out of the plane: the floor just above and just below the smallest pivot
    for (int k = 0; k < sat_count; k++)
      if (sat_weight[k] != 0.0)
        sat_weight[k] = 30.0;
    sat_tilt[0] = 1500;
    for (int trial = 0; trial < 2; trial++) begin
      real pivot;
      write_los(mark_index[processed_marks - 1]);
      pivot = table_pivot();
      check(pivot > 1.0e6 && pivot < 2.5e9, $sformatf("integrity: smallest pivot %0.0f out of the range of the test", pivot));
      set_pivot_floor(32'(longint'(pivot * (trial == 0 ? 1.5 : 0.67))));
      commit_los();
      host_epoch(0);
      check(last_code == (trial == 0 ? SOL_PIVOT : SOL_OK),
            $sformatf("integrity: code %0d with PIVOT_FLOOR %0d and a smallest pivot of %0.0f", last_code, pivot_floor, pivot));
    end
    sat_tilt[0] = 0;

    // integrity off with a fault: no test
    for (int k = 0; k < sat_count; k++)
      sat_flat[k] = 0;
    keep_only(0, N);
    sat_bias[N - 3] = 1.0;
    set_pivot_floor(32'h1);
    set_control(controls & ~CTL_INTEGRITY);
    write_los(mark_index[processed_marks - 1]);
    commit_los();
    host_epoch(0);
    check(last_code == SOL_OK, $sformatf("integrity: code %0d with the test disabled", last_code));

    // longer epochs, each solved with its sample count corrected; at 8 channels each start falls
    // a few steps after one of the four pivot checks of the solve engine's program, whose step
    // count wraps every 512 cycles
    sat_bias[N - 3] = 0.0;
    set_samples(samples_expected, 100);
    for (int step = 0; step < 4; step++) begin
      mark_shift = shifts[step];
      write_los(mark_index[processed_marks - 1]);
      commit_los();
      host_epoch(0);
      check(last_code == SOL_OK, $sformatf("integrity: code %0d in a long epoch", last_code));
    end
  endtask

  // fast epochs

  // channels on fixed rates without dumps, so every snapshot is rate times samples
  task automatic run_fixed_rates(longint start_delay, logic [31:0] code_rate, bit mixed = 1);
    longint now;
    @(negedge clk_adc);
    now = source.index - j0;
    for (int k = 0; k < N; k++) begin
      ch_carr_rate[k] = 32'h0123_4567 * 32'(k + 1) ^ (k % 3 == 0 ? 32'hF000_0000 : 32'h0);
      host.write_word(ch_addr(k, CH_START), 32'((now + start_delay) & 16'hFFFF));
      host.write_word(ch_addr(k, CH_CARR_RATE), ch_carr_rate[k]);
      host.write_word(ch_addr(k, CH_CODE_RATE), code_rate);
      write_ctrl(k, 1, mixed && (k % 2 == 1), 1 + (k * 3) % 30, 0);
      ch_armed_epoch[k] = epochs_accepted;
    end
  endtask

  // a fast epoch: results and ring entries of the first check_span channels
  task automatic fast_epoch_body(bit rates_known);
    int e;
    int slot;
    longint start_index;
    longint end_index;
    while (processed_marks >= marks_issued)
      @(negedge clk_core);
    processed_marks++;
    accept_epoch();
    e = epochs_accepted - 1;
    end_index = mark_index[processed_marks - 1];
    start_index = (processed_marks >= 2 + reset_base_mark) ? mark_index[processed_marks - 2] : end_index;
    wait_epoch_done(e, mark_cycle[processed_marks - 1]);
    check_epoch(e, start_index, end_index);
    if (rates_known) begin
      int n;
      n = int'(reg_last_samples[16:0]);
      for (int k = 0; k < check_span; k++) begin
        logic [63:0] expected;
        expected = 64'(longint'(signed'(ch_carr_rate[k])) * longint'(n));
        if (ch_armed_epoch[k] < e - 1)
          check(entry[k][2] == expected[31:0] && entry[k][3][15:0] == expected[47:32],
                $sformatf("ring %0d/%0d: delta 0x%04h%08h, rate gives 0x%012h", e, k, entry[k][3][15:0], entry[k][2], expected[47:0]));
        check(!entry[k][3][27] && !entry[k][3][26] && !entry[k][3][23],
              $sformatf("ring %0d/%0d: flags 0x%08h on a channel without lock", e, k, entry[k][3]));
      end
    end
  endtask

  task automatic test_epochs();
    logic [31:0] value;
    logic [31:0] dumps_before;
    logic [31:0] records_before;
    logic [31:0] irq_status;
    int retries;
    int retried;
    int first_epoch;
    int fill_epochs;

    calibrate(core_release_index - 2, N);
    set_samples(1125, 2);
    mark_period = 4500;
    set_control(CTL_SOLUTION_REC);
    sink.ready_percent = 50;
    run_fixed_rates(200, 32'h0);
    wait_cycles(1200);
    timebase_on = 1;
    next_mark = cycle_count() + 100;

    // solver off, then no LOS, then no usable channel
    fast_epoch(1);
    fast_epoch(1);
    set_control(CTL_SOLVER | CTL_SOLUTION_REC);
    fast_epoch(1);
    for (int k = 0; k < N; k++) begin
      back_hx[k] = 16'(1000 * k);
      back_hy[k] = 16'(-700 * k);
      back_hz[k] = 16'(20000);
      back_w[k] = 16'(100 + k);
      back_p[k] = 32'(k);
      back_f[k] = ch_carr_rate[k];
      host.write_word(los_addr(k, 0), {back_hx[k], back_hy[k]});
      host.write_word(los_addr(k, 1), {back_hz[k], back_w[k]});
      host.write_word(los_addr(k, 2), back_p[k]);
      host.write_word(los_addr(k, 3), back_f[k]);
    end
    commit_los();
    host.expect_error(1, los_addr(2, 1), 32'h0);
    fast_epoch(1);
    check(solution_codes[SOL_DISABLED] == 2 && solution_codes[SOL_NO_LOS] == 1 && solution_codes[SOL_FEW] == 1,
          "epochs: codes 7, 7, 6, 2 expected first");

    // one sample more and the tolerance edges
    check_span = 4;
    mark_shift = 4;
    fast_epoch(1);
    mark_shift = 12;
    fast_epoch(1);
    mark_shift = -24;
    fast_epoch(1);
    fast_epoch(1);
    host.read(REG_IRQ_STATUS, irq_status);
    check(irq_status[3] && irq_status[1], $sformatf("epochs: IRQ_STATUS 0x%02h after an epoch out of tolerance", irq_status));
    host.write_word(REG_IRQ_STATUS, 32'h1F);

    // a mark while busy is dropped and counted
    wait_until_cycle(next_mark - 20);
    extra_marks.push_back(next_mark + 3);
    fast_epoch(1);
    wait_cycles(200);
    forget_last_mark();
    host.read_expect(REG_DROPPED_MARKS, 32'h1, '1, "DROPPED_MARKS");
    host.read(REG_IRQ_STATUS, irq_status);
    check(irq_status[2], $sformatf("epochs: IRQ_STATUS 0x%02h after a dropped mark", irq_status));
    fast_epoch(1);

    // early mark, then a missing one
    extra_marks.push_back(next_mark - mark_period / 3);
    fast_epoch(1);
    fast_epoch(1);
    skip_marks = 1;
    fast_epoch(1);
    fast_epoch(1);

    // the oldest slot read across the strobe, and the slot being written
    while (epochs_accepted < 16)
      fast_epoch(1);
    retried = 0;
    while (epochs_accepted < 20) begin
      int slot;
      logic [31:0] words [4];
      logic [31:0] word_zero;
      slot = epochs_accepted % 16;
      wait_until_cycle(next_mark - 20 - 6 * (epochs_accepted % 4));
      read_entry(slot, 1, words, retries);
      retried += retries;
      check(int'(words[3][31:28]) == ((epochs_accepted >> 4) & 15),
            $sformatf("oldest slot %0d read across the strobe: tag %0d", slot, words[3][31:28]));
      fast_epoch(1);
      check(words[0] == entry[1][0] && words[1] == entry[1][1] && words[2] == entry[1][2] && words[3] == entry[1][3],
            $sformatf("oldest slot %0d read across the strobe: %08h %08h %08h %08h, entry %08h %08h %08h %08h", slot,
                      words[3], words[2], words[1], words[0], entry[1][3], entry[1][2], entry[1][1], entry[1][0]));
      wait_until_cycle(next_mark);
      host.read(ring_addr((epochs_accepted) % 16, 2, 0), word_zero);
      fast_epoch(1);
      check(word_zero == entry[2][0], $sformatf("read of slot %0d during its write pass gave 0x%08h, entry 0x%08h",
                                                 (epochs_accepted - 1) % 16, word_zero, entry[2][0]));
    end
    check(retried > 0, "epochs: no read of the oldest slot saw its tag change");
    check(ring_mask_seen[15:0] == 16'hFFFF, $sformatf("RING_MASK 0x%04h after 16 epochs", ring_mask_seen));

    // commit writes swept across the strobe, one cycle apart near it: taken at this strobe or the
    // next, never lost
    timebase_on = 0;
    wait_cycles(2000);
    for (int offset = -28; offset <= 4; offset += (offset < -12 || offset >= 0) ? 8 : 1) begin
      longint strobe_cycle;
      longint issue_cycle;
      longint done_cycle;
      logic [31:0] status;
      for (int k = 0; k < N; k++) begin
        host.write_word(los_addr(k, 0), {back_hx[k], back_hy[k]});
        host.write_word(los_addr(k, 1), {back_hz[k], back_w[k]});
        host.write_word(los_addr(k, 2), back_p[k]);
        host.write_word(los_addr(k, 3), back_f[k]);
      end
      strobe_cycle = cycle_count() + 100;
      extra_marks.push_back(strobe_cycle);
      wait_until_cycle(strobe_cycle + offset);
      issue_cycle = cycle_count();
      host.write_word(REG_LOS_COMMIT, 32'h1);
      done_cycle = cycle_count();
      wait_until_cycle((done_cycle > strobe_cycle ? done_cycle : strobe_cycle) + 4);
      host.read(REG_STATUS, status);
      if (done_cycle <= strobe_cycle)
        check(!status[4] && status[3] != front_index,
              $sformatf("commit completed %0d cycles before the strobe not taken: STATUS 0x%02h", strobe_cycle - done_cycle, status[7:0]));
      else if (issue_cycle > strobe_cycle)
        check(status[4] && status[3] == front_index,
              $sformatf("commit issued %0d cycles after the strobe taken at once: STATUS 0x%02h", issue_cycle - strobe_cycle, status[7:0]));
      else
        check(status[4] == (status[3] == front_index),
              $sformatf("commit across the strobe lost or swapped twice: STATUS 0x%02h", status[7:0]));
      commit_pending = 1;
      commit_late = status[4];
      for (int k = 0; k < N; k++) begin
        pend_hx[k] = back_hx[k];
        pend_hy[k] = back_hy[k];
        pend_hz[k] = back_hz[k];
        pend_w[k] = back_w[k];
        pend_p[k] = back_p[k];
        pend_f[k] = back_f[k];
      end
      fast_epoch(1);
      if (commit_pending) begin
        extra_marks.push_back(cycle_count() + 100);
        fast_epoch(1);
      end
    end

    // IRQ_STATUS clears swept across a dropped mark, one cycle apart near it: an event at or after the
    // clear leaves the bit set
    host.write_word(REG_IRQ_STATUS, 32'h1F);
    set_irq_enable(32'h4);
    for (int offset = -24; offset <= 12; offset += (offset < -12 || offset >= 0) ? 6 : 1) begin
      longint accepted_cycle;
      longint dropped_cycle;
      longint issue_cycle;
      longint done_cycle;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;
      host.read(REG_DROPPED_MARKS, dropped_before);
      accepted_cycle = cycle_count() + 100;
      dropped_cycle = accepted_cycle + 3;
      extra_marks.push_back(accepted_cycle);
      extra_marks.push_back(dropped_cycle);
      wait_until_cycle(dropped_cycle + offset);
      issue_cycle = cycle_count();
      host.write_word(REG_IRQ_STATUS, 32'h4);
      done_cycle = cycle_count();
      fast_epoch(1);
      forget_last_mark();
      host.read(REG_DROPPED_MARKS, dropped_after);
      host.read(REG_IRQ_STATUS, irq_status);
      check(dropped_after == dropped_before + 1, $sformatf("DROPPED_MARKS %0d after %0d", dropped_after, dropped_before));
      check(irq == irq_status[2], $sformatf("irq %0d with IRQ_STATUS 0x%02h and only bit 2 enabled", irq, irq_status));

      // the drop is decided at the end of the registered strobe's cycle, two edges after the mark
      if (done_cycle <= dropped_cycle + 1)
        check(irq_status[2], $sformatf("clear completed %0d cycles before a dropped mark lost the event", dropped_cycle - done_cycle));
      else if (issue_cycle >= dropped_cycle + 8)
        check(!irq_status[2], $sformatf("clear issued %0d cycles after a dropped mark left bit 2 set", issue_cycle - dropped_cycle));
      host.write_word(REG_IRQ_STATUS, 32'h4);
    end
    set_irq_enable(32'h0);

    // both FIFOs fill while the stream is held, then drain whole and in order
    timebase_on = 0;
    wait_cycles(2000);
    disable_all();
    wait_cycles(3000);
    sink.hold_low = 1;
    wait_cycles(20);
    host.read(REG_DUMPS, dumps_before);
    host.read(REG_RECORDS, records_before);
    sink.flush();
    sink.records = 0;
    sink.solution_records = 0;
    sink.prompt_records = 0;
    first_epoch = epochs_accepted;
    set_samples(375, 2);
    mark_period = 1500;
    set_control(CTL_SOLVER | CTL_SOLUTION_REC | CTL_PROMPT_REC);
    // the start lies far enough ahead that every channel is armed before it, so all of them dump and the
    // prompt FIFO fills as well
    run_fixed_rates(1000, 32'hFFFF_0000, 0);
    timebase_on = 1;
    next_mark = cycle_count() + 500;
    for (int wait_round = 0; wait_round < 50; wait_round++) begin
      logic [31:0] prompt_value;
      wait_cycles(4000);
      host.read(REG_SOL_DROPS, value);
      host.read(REG_PROMPT_DROPS, prompt_value);
      if (value != 0 && prompt_value != 0)
        break;
    end
    timebase_on = 0;
    wait_cycles(2000);
    disable_all();
    fill_epochs = marks_issued - processed_marks;
    processed_marks = marks_issued;
    epochs_accepted += fill_epochs;
    host.read(REG_EPOCH, value);
    check(int'(value[15:0]) == epochs_accepted - 1, $sformatf("EPOCH %0d after the fill, host counted %0d", value[15:0], epochs_accepted - 1));
    begin
      logic [31:0] sol_drops;
      logic [31:0] prompt_drops;
      logic [31:0] dumps_after;
      logic [31:0] records_after;
      host.read(REG_SOL_DROPS, sol_drops);
      host.read(REG_PROMPT_DROPS, prompt_drops);
      host.read(REG_DUMPS, dumps_after);
      host.read(REG_IRQ_STATUS, irq_status);
      check(sol_drops > 0, $sformatf("fill: %0d solution and %0d prompt records dropped, %0d dumps",
                                     sol_drops, prompt_drops, 16'(dumps_after - dumps_before)));
      check(prompt_drops > 0, $sformatf("fill: no prompt record dropped in %0d dumps", 16'(dumps_after - dumps_before)));
      check(irq_status[4], $sformatf("fill: IRQ_STATUS 0x%02h", irq_status));
      sink.hold_low = 0;
      sink.ready_percent = 100;
      wait_cycles(8000);
      host.read(REG_RECORDS, records_after);
      check(sink.solution_records == fill_epochs - int'(sol_drops),
            $sformatf("fill: %0d solution records after %0d epochs and %0d drops", sink.solution_records, fill_epochs, sol_drops));
      check(sink.prompt_records == int'(16'(dumps_after - dumps_before)) - int'(prompt_drops),
            $sformatf("fill: %0d prompt records after %0d dumps and %0d drops", sink.prompt_records,
                      16'(dumps_after - dumps_before), prompt_drops));
      check(16'(records_after - records_before) == 16'(sink.records),
            $sformatf("fill: RECORDS advanced %0d, stream carried %0d", 16'(records_after - records_before), sink.records));
      for (int i = 0; i < sink.solutions.size(); i++)
        check(sink.solutions[i][15:0] == 16'(first_epoch + i),
              $sformatf("fill: solution record %0d is of epoch %0d", i, sink.solutions[i][15:0]));
    end
  endtask

  // resets

  task automatic pulse_ahb_reset_during(logic [13:0] address, int delay, int length, logic [31:0] marker);
    logic [31:0] result;
    int status;
    realtime reset_time;
    fork
      host.transfer(1'b0, address, '0, 3'd2, result, status);
      begin
        repeat (delay + 1) @(negedge clk_ahb);
        rst_ahb_n = 1'b0;
        reset_time = $realtime;
        repeat (2) @(negedge clk_core);
        check(!irq && ahb_readyout && !ahb_resp, "AHB reset: slave or irq not idle at once");
      end
    join
    check(status == 2 || status == 0, $sformatf("AHB reset at cycle %0d of an access: status %0d", delay, status));
    // the reset ends on a clk_ahb falling edge, so the write that follows is seen by a rising edge
    while ($realtime < reset_time + length * ahb_period_ns - 1.0)
      @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
    check(ahb_readyout, "AHB reset: readyout low when the reset ends");
    host.transfer(1'b1, REG_CHI2_THRESHOLD, marker, 3'd2, result, status, 1);
    check(status == 0, $sformatf("first write after an AHB reset: status %0d", status));
    host.read_expect(REG_CHI2_THRESHOLD, marker, '1, "CHI2_THRESHOLD written in the first cycle after an AHB reset");
  endtask

  task automatic test_reset_ahb();
    logic [31:0] value;
    int epoch_before;
    calibrate(core_release_index - 2, N);
    set_samples(1500, 2);
    mark_period = 6000;
    set_control(CTL_SOLVER | CTL_SOLUTION_REC | CTL_PROMPT_REC);
    sink.ready_percent = 50;
    run_fixed_rates(200, 32'hFFFF_0000);
    set_irq_enable(32'h02);
    timebase_on = 1;
    next_mark = cycle_count() + 2000;
    wait_cycles(9000);
    check(irq, "irq low with epochs giving no solution");
    host.read(REG_EPOCH, value);
    epoch_before = int'(value);
    for (int trial = 0; trial < 8; trial++)
      pulse_ahb_reset_during(trial % 2 ? ch_addr(trial, CH_SNAP_LO) : REG_SAMPLES_EXPECTED, trial, 1 + trial % 3,
                             32'h5A00_0000 + 32'(trial));
    wait_cycles(40);
    check(irq, "irq not restored after the AHB resets");
    host.read_expect(REG_CONTROL, CTL_SOLVER | CTL_SOLUTION_REC | CTL_PROMPT_REC, '1, "CONTROL kept over AHB resets");
    host.read_expect(REG_SAMPLES_EXPECTED, 32'd1500, '1, "SAMPLES_EXPECTED kept over AHB resets");
    host.read_expect(REG_IRQ_ENABLE, 32'h02, '1, "IRQ_ENABLE kept over AHB resets");
    wait_cycles(12000);
    host.read(REG_EPOCH, value);
    check(int'(value) >= epoch_before + 2, $sformatf("EPOCH %0d after AHB resets, %0d before", value, epoch_before));
    check(sink.solution_records >= 4 && sink.prompt_records > 0, "stream stopped over AHB resets");
    timebase_on = 0;

    // both resets at once with irq high: the core clears the enables, so irq must not come back when
    // the AHB reset ends. The AHB pulse holds no rising edge, so a synchronizer stage that the reset
    // missed still holds the old level then.
    wait_cycles(2000);
    check(irq, "irq low before the joint reset");
    @(posedge clk_ahb);
    #2.0;
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
    quiet_irq();
    repeat (20) @(negedge clk_ahb);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (20) @(negedge clk_ahb);
  endtask

  task automatic core_reset_in_access();
    logic [31:0] result;
    int status;
    fork
      host.transfer(1'b0, ring_addr(2, 5, 1), '0, 3'd2, result, status);
      begin
        repeat (3) @(negedge clk_ahb);
        #3.3;
        rst_core_n = 1'b0;
      end
    join
    check(status == 1, $sformatf("access across a core reset: status %0d, expected ERROR", status));
  endtask

  // reset of the core alone, with the first access after it, then the channels reassigned
  task automatic test_reset_core();
    logic [31:0] controls;
    logic [31:0] result;
    int status;
    int attempts;
    longint release_index;
    controls = CTL_SOLVER | CTL_AID | CTL_SOLUTION_REC | CTL_PROMPT_REC;
    sink.ready_percent = 80;
    set_motion(1.5, -2.0, 0.3, 90.0);
    start_tracking(N, 1, 1, 1, controls, 6750);
    check_truth = 1;
    expect_aided = 1;
    finish_epochs(3);
    check(solved_epochs >= 2, "reset_core: no solution before the reset");

    wait_until_cycle(next_mark - mark_period / 2);
    core_reset_in_access();
    timebase_on = 0;
    extra_marks.push_back(cycle_count() + 50);
    wait_cycles(100);
    check(!dma_valid, "dma_valid high in core reset");
    host.expect_error(0, REG_ID, 32'h0);
    host.expect_error(1, REG_CONTROL, 32'h1);
    wait_cycles(100);
    @(negedge clk_ahb);
    rst_core_n = 1'b1;
    release_index = source.index;
    host.transfer(1'b1, REG_SAMPLES_TOLERANCE, 32'h7, 3'd2, result, status, 1);
    check(status == 1, $sformatf("write in the first cycle after a core reset: status %0d, expected ERROR", status));
    attempts = 0;
    do begin
      host.transfer(1'b0, REG_ID, '0, 3'd2, result, status);
      check(status == 1 || (status == 0 && result == ID_VALUE), $sformatf("ID read after a core reset: status %0d data 0x%08h", status, result));
      attempts++;
    end while (status != 0 && attempts < 20);
    check(status == 0, "core never answered after its reset");
    processed_marks = marks_issued;
    clear_host_state();
    sink.flush();
    check_reset_values();
    for (int k = 0; k < N; k++)
      host.read_expect(ch_addr(k, CH_STATUS), 32'h0, '1, $sformatf("channel %0d STATUS after a core reset", k));

    // reassign: every satellite moves seven channels on, one channel searches an absent satellite
    calibrate(release_index - 2, N);
    for (int k = 0; k < N; k++)
      ch_satellite[k] = (k + 7) % N;
    sat_present[N - 1] = 0;
    set_gains(1);
    host.write_word(REG_LOCK_MIN_AMP, 32'd6000);
    set_samples(6750, 2);
    set_control(controls);
    arm_sky(1200, 1);
    for (int k = 0; k < sat_count; k++)
      expect_tracking[ch_satellite[k]] = sat_present[k];
    reset_base_mark = marks_issued;
    timebase_on = 1;
    mark_period = 4 * samples_expected;
    next_mark = cycle_count() + 4 * (1200 + 41 * N) + 112000;
    host_epoch(1);
    check(last_code == SOL_NO_LOS || last_code == SOL_SAMPLES, $sformatf("first epoch after a core reset: code %0d", last_code));
    finish_epochs(2);
    check(last_code == SOL_OK, $sformatf("reset_core: code %0d after the channels were reassigned", last_code));
    begin
      logic [31:0] absent_status;
      host.read(ch_addr(ch_satellite[N - 1], CH_STATUS), absent_status);
      check(!absent_status[2], "channel without a satellite reports lock");
      check(!entry[ch_satellite[N - 1]][3][26] && !entry[ch_satellite[N - 1]][3][27], "channel without a satellite gives a valid delta");
    end
  endtask

  // stopped ADC clock, then an ADC reset, each over several epochs
  task automatic test_reset_adc();
    logic [31:0] controls;
    logic [31:0] result;
    int status;
    longint estimate;
    int n_reset;
    int n_after;
    controls = CTL_SOLVER | CTL_AID | CTL_SOLUTION_REC;
    sink.ready_percent = 80;
    set_motion(-0.5, 2.5, 0.1, 45.0);
    start_tracking(N, 1, 1, 1, controls, 6750);
    check_truth = 1;
    expect_aided = 1;
    finish_epochs(3);
    check(solved_epochs >= 2, "reset_adc: no solution before the outage");

    // clock stopped from the middle of one epoch to the middle of the third
    wait_until_cycle(next_mark - mark_period / 2);
    adc_clock_on = 0;
    expect_aided = 0;
    host_epoch(1);
    check(last_code == SOL_SAMPLES, $sformatf("ADC clock stopped: code %0d", last_code));
    host_epoch(1);
    check(last_code == SOL_SAMPLES, $sformatf("ADC clock stopped for a whole epoch: code %0d", last_code));
    for (int k = 0; k < N; k++) begin
      logic [31:0] channel_status;
      host.read(ch_addr(k, CH_STATUS), channel_status);
      check(!channel_status[3], $sformatf("channel %0d still aided after two epochs without a solution", k));
    end
    wait_until_cycle(next_mark - mark_period / 2);
    adc_clock_on = 1;
    host_epoch(1);
    check(last_code == SOL_SAMPLES, $sformatf("ADC clock restarted in the epoch: code %0d", last_code));
    expect_aided = 1;
    host_epoch(1);
    check(last_code == SOL_OK, $sformatf("first full epoch after the ADC clock stop: code %0d", last_code));
    host_epoch(1);

    // ADC reset from the middle of one epoch past the next mark
    wait_until_cycle(next_mark - mark_period / 2);
    #5.1;
    rst_adc_n = 1'b0;
    compare_samples = 0;
    for (int k = 0; k < N; k++)
      expect_tracking[k] = 0;
    expect_aided = 0;
    host_epoch(1);
    check(last_code == SOL_SAMPLES, $sformatf("ADC in reset: code %0d", last_code));
    n_reset = int'(reg_last_samples[16:0]);
    wait_until_cycle(next_mark - mark_period / 2);
    @(negedge clk_ahb);
    rst_adc_n = 1'b1;
    host.transfer(1'b0, REG_EPOCH, '0, 3'd2, result, status, 1);
    check(status == 0 && result == 32'(epochs_accepted - 1),
          $sformatf("read in the first cycle after an ADC reset: status %0d EPOCH %0d", status, result));
    host_epoch(1);
    check(last_code == SOL_SAMPLES, $sformatf("ADC reset ended in the epoch: code %0d", last_code));
    n_after = int'(reg_last_samples[16:0]);
    compare_samples = 1;

    // samples lost in the reset move smp_time against the source, so find it again and rearm
    estimate = mark_index[processed_marks - 1] - (mark_index[processed_marks - 3] - j0 + longint'(n_reset) + longint'(n_after));
    disable_all();
    calibrate(estimate - N / 2, N);
    host.write_word(REG_LOCK_MIN_AMP, 32'd6000);
    arm_sky(1200, 1);
    for (int k = 0; k < sat_count; k++)
      expect_tracking[ch_satellite[k]] = sat_present[k];
    expect_aided = 1;
    for (int i = 0; i < 8 && (i < 2 || last_code != SOL_OK); i++)
      host_epoch(1);
    check(last_code == SOL_OK, $sformatf("reset_adc: code %0d after the channels were rearmed", last_code));
  endtask

  // loop engine responses against the discriminator and filter formulas

  // shifts of 8 make LOOP_PROP equal to ep, the FLL term equal to ef and the DLL proportional term
  // equal to ed, while the integral shifts keep their terms visible but small
  localparam int PLL_KP = 8;
  localparam int PLL_KI = 12;
  localparam int FLL_KF = 8;
  localparam int DLL_KP = 8;
  localparam int DLL_KI = 16;
  localparam int LOOP_THRESHOLD = 2;
  localparam int LOOP_MIN_AMP = 12000;
  localparam int LOOP_CHANNELS = 4;
  localparam int LOOP_DUMPS = 3;
  localparam real LOOP_AMPLITUDE = 1.5;
  localparam real CORDIC_ERROR = 2.0;

  // code periods of 6,750 samples, a quarter of the nominal, so that three dumps fit in the run
  localparam int LOOP_PERIOD = 6750;

  // the dump with E - Lt past 2^19 needs a code period of about 2.4 ms
  localparam int STRONG_PERIOD = 66000;
  localparam real STRONG_AMPLITUDE = 6.0;

  // cross-correlation with the other strong satellites and the noise move E and Lt by a few
  // percent, which puts ed up to about 0.085 chip off the code offset
  localparam real DLL_TOLERANCE = 0.125 * TWO16;

  // first dumps on noise alone, four rounds over every channel
  localparam int NOISE_PERIOD = 2048;
  localparam int NOISE_ROUNDS = 4;

  localparam int CARRIER_COS [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int CARRIER_SIN [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  bit loop_beidou [LOOP_CHANNELS] = '{0, 0, 1, 1};
  int loop_prn [LOOP_CHANNELS] = '{3, 17, 6, 21};
  real loop_offset_hz [LOOP_CHANNELS] = '{700.0, 10.0, -600.0, -20.0};
  real loop_phase [LOOP_CHANNELS] = '{0.05, 0.02, -0.2, -0.03};
  real loop_code_offset [LOOP_CHANNELS] = '{0.25, -0.3, -0.25, 0.3};

  function automatic longint gain_term(longint error, int shift);
    return (error * 256) >>> shift;
  endfunction

  function automatic real angle_units(real y, real x);
    if (x == 0.0 && y == 0.0)
      return 0.0;
    return $atan2(y, x) / (2.0 * PI) * TWO16;
  endfunction

  // range of the true PLL angle over the sums that a record stands for, each 16 values wide
  function automatic void pll_range(int in_phase, int quadrature, output real low, output real high);
    low = 1.0e9;
    high = -1.0e9;
    for (int corner = 0; corner < 4; corner++) begin
      longint ip;
      longint qp;
      real angle;
      ip = 16 * longint'(in_phase) + (corner[0] ? 15 : 0);
      qp = 16 * longint'(quadrature) + (corner[1] ? 15 : 0);
      if (in_phase < 0) begin
        ip = -ip;
        qp = -qp;
      end
      angle = angle_units(real'(qp), real'(ip));
      if (angle < low)
        low = angle;
      if (angle > high)
        high = angle;
    end
  endfunction

  function automatic int norm_shift(longint ip, longint qp);
    for (int shift = 0; shift < 8; shift++)
      if ((ip >>> shift) >= -2048 && (ip >>> shift) <= 2047 && (qp >>> shift) >= -2048 && (qp >>> shift) <= 2047)
        return shift;
    return 8;
  endfunction

  // range of the true FLL angle over the sums behind two records and the normalizations they allow
  function automatic void fll_range(int previous_i, int previous_q, int current_i, int current_q,
                                    output real low, output real high);
    longint raw [4][2];
    int shift_low [2];
    int shift_high [2];
    int values [4];
    low = 1.0e9;
    high = -1.0e9;
    values = '{previous_i, previous_q, current_i, current_q};
    for (int m = 0; m < 4; m++) begin
      raw[m][0] = 16 * longint'(values[m]);
      raw[m][1] = raw[m][0] + 15;
    end
    for (int v = 0; v < 2; v++) begin
      shift_low[v] = 8;
      shift_high[v] = 0;
      for (int corner = 0; corner < 4; corner++) begin
        int shift;
        shift = norm_shift(raw[2 * v][corner[0]], raw[2 * v + 1][corner[1]]);
        if (shift < shift_low[v])
          shift_low[v] = shift;
        if (shift > shift_high[v])
          shift_high[v] = shift;
      end
    end
    for (int previous_shift = shift_low[0]; previous_shift <= shift_high[0]; previous_shift++)
      for (int current_shift = shift_low[1]; current_shift <= shift_high[1]; current_shift++)
        for (int corner = 0; corner < 16; corner++) begin
          longint pi;
          longint pq;
          longint ci;
          longint cq;
          longint dot_product;
          longint cross_product;
          real angle;
          pi = raw[0][corner[0]] >>> previous_shift;
          pq = raw[1][corner[1]] >>> previous_shift;
          ci = raw[2][corner[2]] >>> current_shift;
          cq = raw[3][corner[3]] >>> current_shift;
          dot_product = pi * ci + pq * cq;
          cross_product = pi * cq - pq * ci;
          if (dot_product < 0) begin
            dot_product = -dot_product;
            cross_product = -cross_product;
          end
          angle = angle_units(real'(cross_product), real'(dot_product));
          if (angle < low)
            low = angle;
          if (angle > high)
            high = angle;
        end
  endfunction

  function automatic void magnitude_range(longint value, output longint smallest, output longint largest);
    if (value >= 0) begin
      smallest = value;
      largest = value + 15;
    end else if (value + 15 < 0) begin
      smallest = -(value + 15);
      largest = -value;
    end else begin
      smallest = 0;
      largest = (-value > value + 15) ? -value : value + 15;
    end
  endfunction

  // the six sums of the first code period of a channel on constant rates, ie qe ip qp il ql, from
  // the source's history starting at the channel's start sample
  function automatic bit first_dump(longint start_index, bit beidou, int prn, logic [31:0] carr_inc,
                                    logic [31:0] code_rate, output longint sums [6]);
    logic [2045:0] chips;
    int length;
    int chip;
    logic previous;
    logic [31:0] phase;
    logic [31:0] fraction;
    chips = code(beidou, prn);
    length = code_length(beidou);
    chip = 0;
    previous = chips[0];
    phase = '0;
    fraction = '0;
    for (int m = 0; m < 6; m++)
      sums[m] = 0;
    for (longint offset = 0; offset < 65536; offset++) begin
      logic [3:0] bits;
      logic [32:0] fraction_sum;
      logic replica [3];
      int in_phase;
      int quadrature;
      int octant;
      int wiped_i;
      int wiped_q;
      bits = source.history[16'(start_index + offset)];
      in_phase = bits[2] ? 3 : 1;
      quadrature = bits[0] ? 3 : 1;
      if (bits[3])
        in_phase = -in_phase;
      if (bits[1])
        quadrature = -quadrature;
      octant = int'(phase[31:29]);
      wiped_i = in_phase * CARRIER_COS[octant] + quadrature * CARRIER_SIN[octant];
      wiped_q = quadrature * CARRIER_COS[octant] - in_phase * CARRIER_SIN[octant];
      replica[0] = fraction[31] ? chips[(chip + 1) % length] : chips[chip];
      replica[1] = chips[chip];
      replica[2] = fraction[31] ? chips[chip] : previous;
      for (int m = 0; m < 3; m++) begin
        sums[2 * m] += replica[m] ? -wiped_i : wiped_i;
        sums[2 * m + 1] += replica[m] ? -wiped_q : wiped_q;
      end
      phase += carr_inc;
      fraction_sum = {1'b0, fraction} + {1'b0, code_rate};
      fraction = fraction_sum[31:0];
      if (fraction_sum[32]) begin
        if (chip == length - 1)
          return 1;
        previous = chips[chip];
        chip++;
      end
    end
    return 0;
  endfunction

  function automatic longint envelope(longint in_phase, longint quadrature);
    longint a;
    longint b;
    a = in_phase < 0 ? -in_phase : in_phase;
    b = quadrature < 0 ? -quadrature : quadrature;
    return (a > b) ? a + b / 2 : b + a / 2;
  endfunction

  // lock states as a set, bit 16 * locked + count
  function automatic logic [31:0] lock_step(logic [31:0] states, bit can_good, bit can_bad, int threshold);
    logic [31:0] next;
    next = '0;
    for (int state = 0; state < 32; state++) begin
      if (!states[state])
        continue;
      for (int good = 0; good < 2; good++) begin
        int count;
        bit locked;
        if ((good == 1 && !can_good) || (good == 0 && !can_bad))
          continue;
        count = state % 16;
        locked = state >= 16;
        count = (good == 1) ? ((count < 15) ? count + 1 : 15) : ((count > 2) ? count - 2 : 0);
        if (count == 0)
          locked = 0;
        else if (count >= threshold)
          locked = 1;
        next[16 * int'(locked) + count] = 1'b1;
      end
    end
    return next;
  endfunction

  // the DLL's two terms together grow with ed, so one ed gives the observed step
  function automatic bit dll_error(longint step, output longint error);
    longint guess;
    guess = step - gain_term(step, DLL_KI);
    error = 0;
    for (longint candidate = guess - 4; candidate <= guess + 4; candidate++)
      if (candidate + gain_term(candidate, DLL_KI) == step) begin
        error = candidate;
        return 1;
      end
    return 0;
  endfunction

  task automatic test_loops();
    logic [31:0] gains;
    logic [31:0] dumps_before;
    logic [31:0] dumps_after;
    logic [31:0] drops;
    logic [31:0] carr_rate [LOOP_CHANNELS];
    logic [31:0] code_written [LOOP_CHANNELS];
    logic [31:0] code_int [LOOP_CHANNELS];
    logic [31:0] loop_int_before [LOOP_CHANNELS];
    logic [31:0] lock_states [LOOP_CHANNELS];
    real true_code [LOOP_CHANNELS];
    real local_code [LOOP_CHANNELS];
    real code_offset [LOOP_CHANNELS];
    longint starts [LOOP_CHANNELS];
    int previous_i [LOOP_CHANNELS];
    int previous_q [LOOP_CHANNELS];
    int dumps_seen [LOOP_CHANNELS];
    int records_taken;
    int fll_checked;
    int fll_dominant;
    int dll_negative;
    int lock_changes;
    real worst_code;
    longint now;

    calibrate(core_release_index - 2, N);
    gains = 32'(PLL_KP) | (32'(PLL_KI) << 5) | (32'(FLL_KF) << 10) | (32'(DLL_KP) << 15) | (32'(DLL_KI) << 20)
            | (32'(LOOP_THRESHOLD) << 25);
    host.write_word(REG_LOOP_GAINS, gains);
    loop_gains = gains;
    lock_threshold = LOOP_THRESHOLD;
    host.write_word(REG_LOCK_MIN_AMP, 32'(LOOP_MIN_AMP));
    wait_cycles(200);
    host.read(REG_DUMPS, dumps_before);
    sink.ready_percent = 100;
    sink.keep_prompts = 1;
    set_control(CTL_PROMPT_REC);

    // one strong satellite per channel, each with its own carrier and code offsets
    @(negedge clk_adc);
    now = source.index + 1;
    for (int c = 0; c < LOOP_CHANNELS; c++) begin
      real chips;
      real carrier_if;
      chips = loop_beidou[c] ? real'(BDS_LENGTH) : real'(GPS_LENGTH);
      starts[c] = now - j0 + 400 + 150 * c;
      code_written[c] = 32'(longint'($floor(chips / real'(LOOP_PERIOD) * TWO32 + 0.5)));
      true_code[c] = real'(longint'(code_written[c])) / TWO32;
      carrier_if = loop_beidou[c] ? if_bds : if_gps;
      carr_rate[c] = 32'(longint'($floor(carrier_if / FS * TWO32 + 0.5)));
      source.place(c, loop_beidou[c], loop_prn[c], LOOP_AMPLITUDE, sreal32(carr_rate[c]) / TWO32 + loop_offset_hz[c] / FS,
                   0.0, true_code[c], 0.0, starts[c] + j0, loop_phase[c], 0, 32'h0);
      source.code_phase[c] += loop_code_offset[c];
      if (source.code_phase[c] < 0.0)
        source.code_phase[c] += chips;
      else if (source.code_phase[c] >= chips)
        source.code_phase[c] -= chips;
      local_code[c] = true_code[c];
      code_offset[c] = loop_code_offset[c];
      code_int[c] = code_written[c];
      loop_int_before[c] = carr_rate[c];
      lock_states[c] = 32'h1;
      dumps_seen[c] = 0;
    end
    source.mode = 2;
    for (int c = 0; c < LOOP_CHANNELS; c++) begin
      host.write_word(ch_addr(c, CH_START), 32'(starts[c] & 16'hFFFF));
      host.write_word(ch_addr(c, CH_CARR_RATE), carr_rate[c]);
      host.write_word(ch_addr(c, CH_CODE_RATE), code_written[c]);
      write_ctrl(c, 1, loop_beidou[c], loop_prn[c], 0);
    end
    check(source.index - j0 < starts[0], "loops: channels armed after their start");

    // each record, then the channel's registers once its update has landed
    records_taken = 0;
    fll_checked = 0;
    fll_dominant = 0;
    dll_negative = 0;
    lock_changes = 0;
    worst_code = 0.0;
    while (records_taken < LOOP_CHANNELS * LOOP_DUMPS) begin
      logic [63:0] record;
      logic [31:0] loop_prop;
      logic [31:0] loop_int;
      logic [31:0] code_rate;
      logic [31:0] status;
      logic [31:0] next_states;
      logic [15:0] allowed;
      int waited;
      int channel;
      int dump;
      int in_phase;
      int quadrature;
      bit locked;
      bit can_good;
      bit can_bad;
      longint ep;
      longint fll;
      longint integral;
      longint ed;
      longint i_small;
      longint i_large;
      longint q_small;
      longint q_large;
      real low;
      real high;
      real period;
      real slip;
      real expected;

      waited = 0;
      while (sink.prompt_log.size() == 0 && waited < 12 * LOOP_PERIOD) begin
        wait_cycles(50);
        waited += 50;
      end
      if (sink.prompt_log.size() == 0) begin
        check(0, $sformatf("loops: no prompt record after %0d of them", records_taken));
        break;
      end
      record = sink.prompt_log.pop_front();
      records_taken++;
      channel = int'(record[52:48]);
      if (channel >= LOOP_CHANNELS) begin
        check(0, $sformatf("loops: prompt record of idle channel %0d", channel));
        continue;
      end
      dump = dumps_seen[channel];
      dumps_seen[channel]++;
      in_phase = int'(signed'(record[31:16]));
      quadrature = int'(signed'(record[15:0]));
      locked = record[40];
      wait_cycles(60);
      host.read(ch_addr(channel, CH_LOOP_PROP), loop_prop);
      host.read(ch_addr(channel, CH_LOOP_INT), loop_int);
      host.read(ch_addr(channel, CH_CODE_RATE), code_rate);
      host.read(ch_addr(channel, CH_STATUS), status);
      if (verbose)
        note($sformatf("loops: channel %0d dump %0d I %0d Q %0d LOOP_PROP %0d LOOP_INT step %0d CODE_RATE step %0d STATUS 0x%02h",
                       channel, dump, in_phase, quadrature, sext32(loop_prop), sext32(loop_int - loop_int_before[channel]),
                       sext32(code_rate - code_int[channel]), status[7:0]));
      check(status[1:0] == 2'b11 && !status[4],
            $sformatf("loops: channel %0d STATUS 0x%02h after dump %0d", channel, status[7:0], dump));

      // prompt phase of the first dump from the satellite's own offsets
      if (dump == 0) begin
        real measured;
        real difference;
        measured = $atan2(real'(quadrature), real'(in_phase)) / (2.0 * PI);
        expected = loop_phase[channel] + loop_offset_hz[channel] / FS * real'(LOOP_PERIOD - 1) / 2.0;
        difference = measured - expected;
        difference -= $floor(difference + 0.5);
        check(magnitude(difference) < 0.04,
              $sformatf("loops: channel %0d first prompt at %0.3f cycle, satellite gives %0.3f", channel, measured, expected));
      end

      // PLL: LOOP_PROP is g(ep, 8) = ep
      ep = sext32(loop_prop);
      pll_range(in_phase, quadrature, low, high);
      check(real'(ep) >= low - CORDIC_ERROR && real'(ep) <= high + CORDIC_ERROR,
            $sformatf("loops: channel %0d dump %0d LOOP_PROP %0d, prompt (%0d, %0d) gives ep %0.1f to %0.1f", channel, dump,
                      ep, in_phase, quadrature, low, high));

      // FLL: the rest of the integrator step is g(ef, 8) = ef
      integral = gain_term(ep, PLL_KI);
      fll = sext32(loop_int - loop_int_before[channel]) - integral;
      if (dump == 0)
        check(fll == 0, $sformatf("loops: channel %0d FLL term %0d on the first dump", channel, fll));
      else begin
        fll_range(previous_i[channel], previous_q[channel], in_phase, quadrature, low, high);
        check(real'(fll) >= low - CORDIC_ERROR && real'(fll) <= high + CORDIC_ERROR,
              $sformatf("loops: channel %0d dump %0d FLL term %0d, prompts (%0d, %0d) and (%0d, %0d) give ef %0.1f to %0.1f",
                        channel, dump, fll, previous_i[channel], previous_q[channel], in_phase, quadrature, low, high));
        fll_checked++;
        if ((fll < 0 ? -fll : fll) > 4 * (integral < 0 ? -integral : integral))
          fll_dominant++;
      end
      loop_int_before[channel] = loop_int;
      previous_i[channel] = in_phase;
      previous_q[channel] = quadrature;

      // DLL: ed from the code rate step, against the code offset over this code period
      if (!dll_error(sext32(code_rate - code_int[channel]), ed))
        check(0, $sformatf("loops: channel %0d dump %0d CODE_RATE 0x%08h fits no ed from code_int 0x%08h", channel, dump,
                           code_rate, code_int[channel]));
      period = (loop_beidou[channel] ? real'(BDS_LENGTH) : real'(GPS_LENGTH)) / local_code[channel];
      slip = (true_code[channel] - local_code[channel]) * period;
      expected = (code_offset[channel] + slip / 2.0) * TWO16;
      check(ed >= -32768 && ed <= 32768 && magnitude(real'(ed) - expected) <= DLL_TOLERANCE,
            $sformatf("loops: channel %0d dump %0d ed %0d, code offset gives %0.0f", channel, dump, ed, expected));
      if (verbose)
        note($sformatf("loops: channel %0d dump %0d ed %0d expected %0.0f", channel, dump, ed, expected));
      if (magnitude(real'(ed) - expected) > worst_code)
        worst_code = magnitude(real'(ed) - expected);
      if (ed < 0)
        dll_negative++;
      code_offset[channel] += slip;
      code_int[channel] = code_int[channel] + 32'(gain_term(ed, DLL_KI));
      local_code[channel] = real'(longint'(code_rate)) / TWO32;

      // lock: every count the record's rounding allows
      magnitude_range(16 * longint'(in_phase), i_small, i_large);
      magnitude_range(16 * longint'(quadrature), q_small, q_large);
      can_good = i_large >= 2 * q_small && i_large + q_large >= LOOP_MIN_AMP;
      can_bad = i_small < 2 * q_large || i_small + q_small < LOOP_MIN_AMP;
      next_states = lock_step(lock_states[channel], can_good, can_bad, LOOP_THRESHOLD);
      allowed = locked ? next_states[31:16] : next_states[15:0];
      check(allowed != 0, $sformatf("loops: channel %0d dump %0d locked %0d, lock states 0x%08h allow 0x%08h", channel, dump,
                                    locked, lock_states[channel], next_states));
      check(status[2] == locked, $sformatf("loops: channel %0d STATUS locked %0d, record %0d", channel, status[2], locked));
      if ((lock_states[channel][31:16] != 0) != locked)
        lock_changes++;
      lock_states[channel] = (allowed == 0) ? next_states : (locked ? {allowed, 16'h0} : {16'h0, allowed});
    end

    // one dump with E - Lt past 2^19: a lone satellite far above the noise, a carrier offset of 45 degrees
    // so that both components count in E, half a chip of code offset so that Lt is near 0, and a code
    // period long enough for E while every sum stays within 20 bits
    disable_all();
    wait_cycles(400);
    records_taken += sink.prompt_log.size();
    sink.prompt_log.delete();
    begin
      logic [63:0] record;
      logic [31:0] loop_prop;
      logic [31:0] code_rate;
      logic [31:0] strong_code;
      longint strong_start;
      longint ed;
      longint ep;
      longint i_small;
      longint i_large;
      longint q_small;
      longint q_large;
      int waited;
      real low;
      real high;
      strong_code = 32'(longint'($floor(real'(GPS_LENGTH) / real'(STRONG_PERIOD) * TWO32 + 0.5)));
      @(negedge clk_adc);
      source.clear_all();
      strong_start = source.index + 1 - j0 + 400;
      source.place(0, 0, loop_prn[0], STRONG_AMPLITUDE, sreal32(carr_rate[0]) / TWO32, 0.0, real'(longint'(strong_code)) / TWO32,
                   0.0, strong_start + j0, 0.125, 0, 32'h0);
      source.code_phase[0] += 0.5;
      if (source.code_phase[0] >= real'(GPS_LENGTH))
        source.code_phase[0] -= real'(GPS_LENGTH);
      host.write_word(ch_addr(LOOP_CHANNELS, CH_START), 32'(strong_start & 16'hFFFF));
      host.write_word(ch_addr(LOOP_CHANNELS, CH_CARR_RATE), carr_rate[0]);
      host.write_word(ch_addr(LOOP_CHANNELS, CH_CODE_RATE), strong_code);
      write_ctrl(LOOP_CHANNELS, 1, 0, loop_prn[0], 0);
      waited = 0;
      while (sink.prompt_log.size() == 0 && waited < 6 * STRONG_PERIOD) begin
        wait_cycles(200);
        waited += 200;
      end
      if (sink.prompt_log.size() == 0)
        check(0, "loops: no prompt record of the strong satellite");
      else begin
        record = sink.prompt_log.pop_front();
        records_taken++;
        wait_cycles(60);
        host.read(ch_addr(LOOP_CHANNELS, CH_LOOP_PROP), loop_prop);
        host.read(ch_addr(LOOP_CHANNELS, CH_CODE_RATE), code_rate);
        check(int'(record[52:48]) == LOOP_CHANNELS, $sformatf("loops: strong record of channel %0d", record[52:48]));
        ep = sext32(loop_prop);
        pll_range(int'(signed'(record[31:16])), int'(signed'(record[15:0])), low, high);
        check(real'(ep) >= low - CORDIC_ERROR && real'(ep) <= high + CORDIC_ERROR,
              $sformatf("loops: strong dump LOOP_PROP %0d, prompt gives ep %0.1f to %0.1f", ep, low, high));
        if (!dll_error(sext32(code_rate - strong_code), ed))
          check(0, $sformatf("loops: strong dump CODE_RATE 0x%08h fits no ed", code_rate));
        check(ed <= 32768 && real'(ed) >= 0.5 * TWO16 - DLL_TOLERANCE,
              $sformatf("loops: strong dump ed %0d, half a chip of code offset gives 32768", ed));

        // the prompt sees half of the early correlation, so its magnitude shows how far E reached
        magnitude_range(16 * longint'(signed'(record[31:16])), i_small, i_large);
        magnitude_range(16 * longint'(signed'(record[15:0])), q_small, q_large);
        note($sformatf("loops: strong dump ed %0d, early magnitude about %0d", ed,
                       2 * ((i_small > q_small) ? i_small + q_small / 2 : q_small + i_small / 2)));
      end
    end

    // first dumps of channels armed on noise alone, against the correlator sums and the discriminator
    // formulas; E + Lt stays in the hundreds, where the low bits of the DLL divider's denominator count
    disable_all();
    wait_cycles(400);
    records_taken += sink.prompt_log.size();
    sink.prompt_log.delete();
    source.clear_all();
    for (int round = 0; round < NOISE_ROUNDS; round++) begin
      longint noise_start [N];
      logic [31:0] noise_carrier [N];
      logic [31:0] noise_code [N];
      logic [31:0] loop_prop [N];
      logic [31:0] code_rate [N];
      bit beidou [N];
      int prn [N];
      int waited;
      @(negedge clk_adc);
      now = source.index + 1;
      for (int c = 0; c < N; c++) begin
        beidou[c] = (c + round) % 2 == 1;
        prn[c] = 1 + (5 * c + 3 * round) % 30;
        noise_start[c] = now - j0 + 400 + 37 * c;
        noise_carrier[c] = 32'h0C00_0000 + 32'h0123_4567 * 32'(c + N * round);
        noise_code[c] = 32'(longint'($floor(real'(code_length(beidou[c])) / real'(NOISE_PERIOD) * TWO32)) - 4099 * c);
        host.write_word(ch_addr(c, CH_START), 32'(noise_start[c] & 16'hFFFF));
        host.write_word(ch_addr(c, CH_CARR_RATE), noise_carrier[c]);
        host.write_word(ch_addr(c, CH_CODE_RATE), noise_code[c]);
        write_ctrl(c, 1, beidou[c], prn[c], 0);
        check(source.index - j0 < noise_start[c], $sformatf("loops: noise channel %0d armed after its start", c));
      end

      waited = 0;
      while (sink.prompt_log.size() < N && waited < 8 * NOISE_PERIOD) begin
        wait_cycles(50);
        waited += 50;
      end
      wait_cycles(60);
      for (int c = 0; c < N; c++) begin
        host.read(ch_addr(c, CH_LOOP_PROP), loop_prop[c]);
        host.read(ch_addr(c, CH_CODE_RATE), code_rate[c]);
      end
      disable_all();
      check(sink.prompt_log.size() == N, $sformatf("loops: %0d records of noise channels, expected %0d", sink.prompt_log.size(), N));

      while (sink.prompt_log.size() > 0) begin
        logic [63:0] record;
        longint sums [6];
        longint early;
        longint late;
        longint quotient;
        longint ed;
        longint step;
        longint sign;
        real angle;
        int c;
        record = sink.prompt_log.pop_front();
        records_taken++;
        c = int'(record[52:48]);
        if (c >= N || !first_dump(noise_start[c] + j0, beidou[c], prn[c], noise_carrier[c], noise_code[c], sums)) begin
          check(0, $sformatf("loops: noise record of channel %0d without a code epoch", c));
          continue;
        end
        check(record[31:16] == 16'(sums[2] >>> 4) && record[15:0] == 16'(sums[3] >>> 4),
              $sformatf("loops: noise channel %0d prompt (%0d, %0d), sums give (%0d, %0d)", c, signed'(record[31:16]),
                        signed'(record[15:0]), sums[2], sums[3]));

        // PLL within the CORDIC error of the exact angle
        sign = (sums[2] < 0) ? -1 : 1;
        angle = angle_units(real'(sums[3] * sign), real'(sums[2] * sign));
        check(magnitude(real'(sext32(loop_prop[c])) - angle) <= CORDIC_ERROR,
              $sformatf("loops: noise channel %0d LOOP_PROP %0d, prompt (%0d, %0d) gives ep %0.1f", c, sext32(loop_prop[c]),
                        sums[2], sums[3], angle));

        // DLL exactly, rounded toward zero
        early = envelope(sums[0], sums[1]);
        late = envelope(sums[4], sums[5]);
        quotient = (early + late == 0) ? 0 : ((early > late ? early - late : late - early) * 32768) / (early + late);
        ed = (early < late) ? -quotient : quotient;
        step = gain_term(ed, DLL_KI) + gain_term(ed, DLL_KP);
        check(code_rate[c] == noise_code[c] + 32'(step),
              $sformatf("loops: noise channel %0d CODE_RATE step %0d, expected %0d from E %0d, Lt %0d and ed %0d", c,
                        sext32(code_rate[c] - noise_code[c]), step, early, late, ed));
      end
    end

    // every dump gave one record, numbered in sequence
    disable_all();
    wait_cycles(400);
    host.read(REG_DUMPS, dumps_after);
    host.read(REG_PROMPT_DROPS, drops);
    check(drops == 0, $sformatf("loops: %0d prompt records dropped", drops));
    check(int'(16'(dumps_after - dumps_before)) == records_taken + sink.prompt_log.size(),
          $sformatf("loops: %0d dumps, %0d records", 16'(dumps_after - dumps_before), records_taken + sink.prompt_log.size()));
    check(sink.first_count == int'((dumps_before + 1) & 255) && sink.last_count == int'(dumps_after & 255) && sink.count_breaks == 0,
          $sformatf("loops: record counts %0d to %0d with %0d breaks, DUMPS %0d to %0d", sink.first_count, sink.last_count,
                    sink.count_breaks, dumps_before[15:0], dumps_after[15:0]));
    for (int c = 0; c < LOOP_CHANNELS; c++)
      check(dumps_seen[c] >= LOOP_DUMPS - 1, $sformatf("loops: channel %0d gave %0d records", c, dumps_seen[c]));
    check(fll_checked >= 8 && fll_dominant >= 4 && dll_negative >= 4 && lock_changes >= 2,
          $sformatf("loops: %0d FLL checks, %0d with the FLL term dominant, %0d negative ed, %0d lock changes", fll_checked,
                    fll_dominant, dll_negative, lock_changes));
    note($sformatf("loops: %0d records, %0d lock changes, largest code error %0.0f", records_taken, lock_changes, worst_code));
  endtask

  task automatic run_test();
    case (test)
      "regs": test_regs();
      "workload": test_workload();
      "dynamics": test_dynamics();
      "integrity": test_integrity();
      "epochs": test_epochs();
      "reset_ahb": test_reset_ahb();
      "reset_core": test_reset_core();
      "reset_adc": test_reset_adc();
      "loops": test_loops();
      default: check(0, $sformatf("unknown test %s", test));
    endcase
  endtask

  // main

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    if ($value$plusargs("test=%s", test))
      ;
    if ($test$plusargs("verbose"))
      verbose = 1;
    if ($value$plusargs("failure_limit=%d", failure_limit))
      ;
    if ($value$plusargs("solve_bound=%d", solve_bound))
      ;
    for (int k = 0; k < N; k++) begin
      ch_enabled[k] = 0;
      ch_beidou[k] = 0;
      ch_prn[k] = 1;
      ch_aid_allowed[k] = 0;
      ch_armed_epoch[k] = 0;
      ch_lock_index[k] = 0;
      ch_start_index[k] = 0;
      ch_seen_aided[k] = 0;
      ch_satellite[k] = k;
      ch_carr_rate[k] = '0;
      prev_entry_ok[k] = 0;
      expect_tracking[k] = 0;
      sat_present[k] = 0;
    end
    for (int i = 0; i < 8; i++)
      solution_codes[i] = 0;
    for (int i = 0; i < 3; i++) begin
      truth_velocity[i] = 0.0;
      truth_accel[i] = 0.0;
    end
    fork
      run_clock(clk_core, period_ns / 2.0, period_ns / 2.0, 0);
      run_clock(clk_ahb, 1.3 + ahb_period_ns / 2.0, ahb_period_ns / 2.0, 1);
      run_clock(clk_adc, 2.9 + adc_period_ns / 2.0, adc_period_ns / 2.0, 2);
    join_none
    check(first_ten(gps_code(1)) == 'o1440 && first_ten(gps_code(2)) == 'o1620,
          $sformatf("GPS code generator: first chips %0o and %0o", first_ten(gps_code(1)), first_ten(gps_code(2))));
    power_up();
    j0 = core_release_index + 4;
    run_test();
    wait_cycles(100);
    if (solved_epochs > 0) begin
      note($sformatf("%0d epochs solved, %0d compared with the exact solve, %0d aided rates with the exact scaling",
                     solved_epochs, exact_epochs, exact_aids));
      note($sformatf("worst epoch: solution written at cycle %0d, last aided rate at %0d", worst_velocity_cycles,
                     worst_solve_cycles));
      $display("FIGURE solve_cycles %0d", worst_solve_cycles);
    end
    note($sformatf("%0d checks, %0d failures, %0d transfers, %0d records", checks, failures, host.transfers, sink.records));
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    longint limit;
    limit = 3000000;
    if ($value$plusargs("watchdog=%d", limit))
      ;
    #(real'(limit) * 9.259);
    $display("BENCH ERROR watchdog after %0d core cycles", limit);
    $display("BENCH FAIL");
    $finish;
  end


endmodule
