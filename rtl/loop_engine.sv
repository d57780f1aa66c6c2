module loop_engine
  import tdcp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  cfg_t                      cfg,

  input  logic [NUM_CHANNELS-1:0]   dump_pending,
  input  dump_t [NUM_CHANNELS-1:0]  dump_rec,
  output logic                      dump_take,
  output logic [CH_W-1:0]           dump_take_ch,

  output logic                      lup_valid,
  output logic [CH_W-1:0]           lup_ch,
  output logic                      lup_int_we,
  output logic [31:0]               lup_int,
  output logic [31:0]               lup_prop,
  output logic [31:0]               lup_code_rate,
  output logic                      lup_locked,

  output logic [1:0]                loopst_p0_en,
  output logic [1:0][LOOPST_AW-1:0] loopst_p0_addr,
  output logic [1:0][31:0]          loopst_p0_wdata,
  output logic [1:0]                loopst_p1_en,
  output logic [1:0][LOOPST_AW-1:0] loopst_p1_addr,
  input  logic [1:0][31:0]          loopst_p1_rdata,

  output logic                      prompt_p0_en,
  output logic [PROMPT_AW-1:0]      prompt_p0_addr,
  output logic [31:0]               prompt_p0_wdata,
  output logic [PROMPT_AW:0]        prompt_wptr,
  input  logic [PROMPT_AW:0]        prompt_rptr,

  output le_status_t                status,
  output irq_events_t               events
);

  typedef struct packed {
    logic signed [ACC_W-1:0] ie;
    logic signed [ACC_W-1:0] qe;
    logic signed [ACC_W-1:0] ip;
    logic signed [ACC_W-1:0] qp;
    logic signed [ACC_W-1:0] il;
    logic signed [ACC_W-1:0] ql;
    logic                    fresh;
  } sums_t;

  typedef struct packed {
    logic signed [31:0] loop_int;
    logic [31:0]        code_rate;
    logic               aided;
    logic               fresh;
  } rates_t;

  logic                  take;
  logic [CH_W-1:0]       take_ch;
  logic                  take_record;
  sums_t [NUM_CHANNELS-1:0] sums_in;
  rates_t [NUM_CHANNELS-1:0] rates_in;
  logic [NUM_CHANNELS-1:0][31:0] prompt_in;
  sums_t                 dump;
  rates_t                rates_15;
  logic                  valid_6;
  logic                  record_6;
  logic [CH_W-1:0]       ch_6;
  logic                  valid_13;
  logic [CH_W-1:0]       ch_13;
  logic                  valid_16;
  logic [CH_W-1:0]       ch_16;

  logic [31:0]        state_a;
  logic [31:0]        state_b;
  logic [CH_W-1:0]    prompt_ch;
  logic [31:0]        prompt_word;
  logic signed [11:0] cur_i;
  logic signed [11:0] cur_q;
  logic [23:0]        cur_6;
  logic [3:0]         count_6;
  logic               locked_6;
  logic               locked_16;
  logic signed [15:0] ep;
  logic signed [15:0] ep_14;
  logic signed [15:0] ep_15;
  logic signed [15:0] ef;
  logic signed [16:0] ed;
  logic signed [24:0] pll_ki_term;
  logic signed [24:0] fll_term;
  logic signed [24:0] dll_ki_term;
  logic signed [24:0] dll_kp_term;
  logic [31:0]        loop_int_16;
  logic [31:0]        loop_prop_16;
  logic [31:0]        code_int_16;
  logic [31:0]        code_rate_16;
  logic               aided_16;
  logic               record_drop;

  // g(e, s) = (e * 256) >>> s, which always fits 25 bits
  function automatic logic signed [24:0] gain(input logic signed [16:0] error, input logic [4:0] shift);
    logic signed [24:0] scaled;
    scaled = {error, 8'h00};
    return scaled >>> shift;
  endfunction

  // arbitration, cycle -1
  loop_arbiter #(.N(NUM_CHANNELS), .CH_W(CH_W)) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .pending     (dump_pending),
    .record_en   (cfg.prompt_stream_en),
    .take        (take),
    .take_ch     (take_ch),
    .take_record (take_record)
  );

  assign dump_take = take;
  assign dump_take_ch = take_ch;

  // a channel's dump register holds for a whole code after its take, so the rates are read late
  for (genvar k = 0; k < NUM_CHANNELS; k++) begin : g_fields
    assign sums_in[k] = '{
      ie:    dump_rec[k].ie,
      qe:    dump_rec[k].qe,
      ip:    dump_rec[k].ip,
      qp:    dump_rec[k].qp,
      il:    dump_rec[k].il,
      ql:    dump_rec[k].ql,
      fresh: dump_rec[k].fresh
    };
    assign rates_in[k] = '{
      loop_int:  dump_rec[k].loop_int,
      code_rate: dump_rec[k].code_rate,
      aided:     dump_rec[k].aided,
      fresh:     dump_rec[k].fresh
    };
    assign prompt_in[k] = {dump_rec[k].ip[19:4], dump_rec[k].qp[19:4]};
  end


  // correlator sums and word a in cycle 2
  chan_mux #(
    .WIDTH ($bits(sums_t)),
    .N     (NUM_CHANNELS),
    .GROUP (GROUP_SIZE),
    .SEL_W (CH_W)
  ) u_dump_mux (
    .clk (clk),
    .sel (take_ch),
    .in  (sums_in),
    .out (dump)
  );

  assign loopst_p1_en[0] = take;
  assign loopst_p1_addr[0] = LOOPST_AW'(take_ch);

  loop_delay #(.WIDTH(1), .DEPTH(6), .RESET(1'b1)) u_valid_6 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (take),
    .q     (valid_6)
  );

  loop_delay #(.WIDTH(CH_W + 1), .DEPTH(6)) u_tag_6 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({take_record, take_ch}),
    .q     ({record_6, ch_6})
  );

  // a fresh dump starts from the initial state word
  assign state_a = dump.fresh ? 32'd0 : loopst_p1_rdata[0];

  // discriminators
  loop_pll u_pll (
    .clk   (clk),
    .rst_n (rst_n),
    .ip    (dump.ip),
    .qp    (dump.qp),
    .ep    (ep)
  );

  loop_fll u_fll (
    .clk        (clk),
    .rst_n      (rst_n),
    .ip         (dump.ip),
    .qp         (dump.qp),
    .prev_i     (state_a[11:0]),
    .prev_q     (state_a[23:12]),
    .prev_valid (state_a[29]),
    .cur_i      (cur_i),
    .cur_q      (cur_q),
    .ef         (ef)
  );

  loop_dll u_dll (
    .clk   (clk),
    .rst_n (rst_n),
    .ie    (dump.ie),
    .qe    (dump.qe),
    .il    (dump.il),
    .ql    (dump.ql),
    .ed    (ed)
  );

  loop_lock u_lock (
    .clk         (clk),
    .ip          (dump.ip),
    .qp          (dump.qp),
    .count       (state_a[27:24]),
    .locked      (state_a[28]),
    .min_amp     (cfg.lock_min_amp),
    .threshold   (cfg.lock_threshold),
    .count_next  (count_6),
    .locked_next (locked_6)
  );

  // prompt record and word a, cycle 6
  loop_prompt_writer u_prompt_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .valid           (valid_6),
    .record          (record_6),
    .ch              (ch_6),
    .locked          (locked_6),
    .prompt_ch       (prompt_ch),
    .prompt_word     (prompt_word),
    .prompt_p0_en    (prompt_p0_en),
    .prompt_p0_addr  (prompt_p0_addr),
    .prompt_p0_wdata (prompt_p0_wdata),
    .prompt_wptr     (prompt_wptr),
    .prompt_rptr     (prompt_rptr),
    .dumps           (status.dumps),
    .prompt_drops    (status.prompt_drops),
    .fifo_drop       (record_drop)
  );

  // prompt word, read late when the record's turn at the port comes
  chan_mux #(
    .WIDTH (32),
    .N     (NUM_CHANNELS),
    .GROUP (GROUP_SIZE),
    .SEL_W (CH_W)
  ) u_prompt_mux (
    .clk (clk),
    .sel (prompt_ch),
    .in  (prompt_in),
    .out (prompt_word)
  );

  assign events = '{fifo_drop: record_drop, default: 1'b0};

  loop_delay #(.WIDTH(24), .DEPTH(3)) u_cur (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cur_q, cur_i}),
    .q     (cur_6)
  );

  // no new dump of the channel from the take to the late read in cycle 13
  for (genvar k = 1; k <= 6; k++) begin : g_hold_early
    assert property (@(posedge clk) disable iff (!rst_n) $past(take, k) |-> !dump_pending[$past(take_ch, k)]);
  end

  for (genvar k = 1; k <= 7; k++) begin : g_hold_late
    assert property (@(posedge clk) disable iff (!rst_n) $past(valid_6, k) |-> !dump_pending[$past(ch_6, k)]);
  end

  // nor before the late read of a record, at most 2 * PROMPT_SLOTS - 1 cycles after cycle 6
  for (genvar k = 8; k < 2 * PROMPT_SLOTS; k++) begin : g_hold_record
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(valid_6 && record_6, k) |-> !dump_pending[$past(ch_6, k)]);
  end

  assign loopst_p0_en[0] = valid_6;
  assign loopst_p0_addr[0] = LOOPST_AW'(ch_6);
  assign loopst_p0_wdata[0] = {2'b00, 1'b1, locked_6, count_6, cur_6};

  // word b and the rates read again, cycle 13
  loop_delay #(.WIDTH(1), .DEPTH(7), .RESET(1'b1)) u_valid_13 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (valid_6),
    .q     (valid_13)
  );

  loop_delay #(.WIDTH(CH_W), .DEPTH(7)) u_ch_13 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ch_6),
    .q     (ch_13)
  );

  assign loopst_p1_en[1] = valid_13;
  assign loopst_p1_addr[1] = LOOPST_AW'(ch_13);

  chan_mux #(
    .WIDTH ($bits(rates_t)),
    .N     (NUM_CHANNELS),
    .GROUP (GROUP_SIZE),
    .SEL_W (CH_W)
  ) u_late_mux (
    .clk (clk),
    .sel (ch_13),
    .in  (rates_in),
    .out (rates_15)
  );

  // filter terms, ep in cycle 12 and ef and ed in cycle 14
  loop_delay #(.WIDTH(16), .DEPTH(2)) u_ep_14 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ep),
    .q     (ep_14)
  );

  always_ff @(posedge clk) begin
    ep_15 <= ep_14;
    pll_ki_term <= gain(17'(ep_14), cfg.pll_ki_shift);
    fll_term <= gain(17'(ef), cfg.fll_kf_shift);
    dll_ki_term <= gain(ed, cfg.dll_ki_shift);
    dll_kp_term <= gain(ed, cfg.dll_kp_shift);
  end

  // sums wrap modulo 2^32, so three terms at once give the same result as two steps
  assign state_b = rates_15.fresh ? rates_15.code_rate : loopst_p1_rdata[1];

  always_ff @(posedge clk) begin
    loop_int_16 <= rates_15.loop_int + 32'(pll_ki_term) + 32'(fll_term);
    loop_prop_16 <= 32'(gain(17'(ep_15), cfg.pll_kp_shift));
    code_int_16 <= state_b + 32'(dll_ki_term);
    code_rate_16 <= state_b + 32'(dll_ki_term) + 32'(dll_kp_term);
    aided_16 <= rates_15.aided;
  end

  loop_delay #(.WIDTH(1), .DEPTH(3), .RESET(1'b1)) u_valid_16 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (valid_13),
    .q     (valid_16)
  );

  loop_delay #(.WIDTH(CH_W), .DEPTH(3)) u_ch_16 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ch_13),
    .q     (ch_16)
  );

  loop_delay #(.WIDTH(1), .DEPTH(10)) u_locked_16 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (locked_6),
    .q     (locked_16)
  );

  // word b write, cycle 16
  assign loopst_p0_en[1] = valid_16;
  assign loopst_p0_addr[1] = LOOPST_AW'(ch_16);
  assign loopst_p0_wdata[1] = code_int_16;

  // loop update bus, two register stages
  typedef struct packed {
    logic            valid;
    logic [CH_W-1:0] ch;
    logic            int_we;
    logic [31:0]     loop_int;
    logic [31:0]     loop_prop;
    logic [31:0]     code_rate;
    logic            locked;
  } update_t;

  update_t update_16;
  update_t update_18;

  assign update_16 = '{
    valid:     valid_16,
    ch:        ch_16,
    int_we:    ~aided_16,
    loop_int:  loop_int_16,
    loop_prop: loop_prop_16,
    code_rate: code_rate_16,
    locked:    locked_16
  };

  loop_delay #(.WIDTH($bits(update_t) - 1), .DEPTH(2)) u_update_bus (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_16[$bits(update_t)-2:0]),
    .q     (update_18[$bits(update_t)-2:0])
  );

  loop_delay #(.WIDTH(1), .DEPTH(2), .RESET(1'b1)) u_update_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_16.valid),
    .q     (update_18.valid)
  );

  assign lup_valid = update_18.valid;
  assign lup_ch = update_18.ch;
  assign lup_int_we = update_18.int_we;
  assign lup_int = update_18.loop_int;
  assign lup_prop = update_18.loop_prop;
  assign lup_code_rate = update_18.code_rate;
  assign lup_locked = update_18.locked;

endmodule
