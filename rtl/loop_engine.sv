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
  output logic [LOOPST_AW-1:0]      loopst_p0_addr,
  output logic [1:0][31:0]          loopst_p0_wdata,
  output logic [1:0]                loopst_p1_en,
  output logic [LOOPST_AW-1:0]      loopst_p1_addr,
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
    logic            valid;
    logic            record;
    logic            aided;
    logic [CH_W-1:0] ch;
  } tag_t;

  logic            take;
  logic [CH_W-1:0] take_ch;
  logic            take_record;
  dump_t           dump;
  tag_t            tag_2;
  tag_t            tag_6;
  logic            valid_26;
  logic            aided_26;
  logic [CH_W-1:0] ch_26;

  logic [31:0]        state_a;
  logic [31:0]        state_b;
  logic [31:0]        prompt_word_6;
  logic signed [11:0] cur_i;
  logic signed [11:0] cur_q;
  logic [23:0]        cur_25;
  logic [3:0]         count_6;
  logic               locked_6;
  logic [4:0]         lock_25;
  logic signed [15:0] ep;
  logic signed [15:0] ep_25;
  logic signed [15:0] ef;
  logic signed [16:0] ed;
  logic signed [16:0] ed_24;
  logic [31:0]        loop_int_22;
  logic [31:0]        code_int_24;
  logic [31:0]        pll_int_23;
  logic [31:0]        pll_int_25;
  logic [31:0]        code_int_25;
  logic [31:0]        pll_ki_term;
  logic [31:0]        fll_term;
  logic [31:0]        dll_ki_term;
  logic [31:0]        dll_kp_term;
  logic [31:0]        loop_int_26;
  logic [31:0]        loop_prop_26;
  logic [31:0]        code_int_26;
  logic [31:0]        code_rate_26;
  logic [31:0]        state_a_26;
  logic               record_drop;

  // g(e, s) = (e * 256) >>> s
  function automatic logic [31:0] gain(input logic signed [16:0] error, input logic [4:0] shift);
    logic signed [31:0] scaled;
    scaled = {{7{error[16]}}, error, 8'h00};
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
  assign loopst_p1_en = {2{take}};
  assign loopst_p1_addr = LOOPST_AW'(take_ch);

  // dump and state word in cycle 2
  chan_mux #(
    .WIDTH ($bits(dump_t)),
    .N     (NUM_CHANNELS),
    .GROUP (GROUP_SIZE),
    .SEL_W (CH_W)
  ) u_dump_mux (
    .clk (clk),
    .sel (take_ch),
    .in  (dump_rec),
    .out (dump)
  );

  loop_delay #(.WIDTH(1), .DEPTH(2), .RESET(1'b1)) u_take_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (take),
    .q     (tag_2.valid)
  );

  loop_delay #(.WIDTH(CH_W + 1), .DEPTH(2)) u_take_tag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({take_record, take_ch}),
    .q     ({tag_2.record, tag_2.ch})
  );

  assign tag_2.aided = dump.aided;

  // a fresh dump starts from the initial state word
  assign state_a = dump.fresh ? 32'd0 : loopst_p1_rdata[0];
  assign state_b = dump.fresh ? dump.code_rate : loopst_p1_rdata[1];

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

  // prompt record, cycle 6
  loop_delay #(.WIDTH($bits(tag_t) - 1), .DEPTH(4)) u_tag_6 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tag_2.record, tag_2.aided, tag_2.ch}),
    .q     ({tag_6.record, tag_6.aided, tag_6.ch})
  );

  loop_delay #(.WIDTH(1), .DEPTH(4), .RESET(1'b1)) u_valid_6 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tag_2.valid),
    .q     (tag_6.valid)
  );

  loop_delay #(.WIDTH(32), .DEPTH(4)) u_prompt_word (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({dump.ip[19:4], dump.qp[19:4]}),
    .q     (prompt_word_6)
  );

  loop_prompt_writer u_prompt_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .valid           (tag_6.valid),
    .record          (tag_6.record),
    .ch              (tag_6.ch),
    .locked          (locked_6),
    .prompt_word     (prompt_word_6),
    .prompt_p0_en    (prompt_p0_en),
    .prompt_p0_addr  (prompt_p0_addr),
    .prompt_p0_wdata (prompt_p0_wdata),
    .prompt_wptr     (prompt_wptr),
    .prompt_rptr     (prompt_rptr),
    .dumps           (status.dumps),
    .prompt_drops    (status.prompt_drops),
    .fifo_drop       (record_drop)
  );

  assign events = '{fifo_drop: record_drop, default: 1'b0};

  // operands held for the filters
  loop_delay #(.WIDTH(32), .DEPTH(20)) u_loop_int (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dump.loop_int),
    .q     (loop_int_22)
  );

  loop_delay #(.WIDTH(32), .DEPTH(22)) u_code_int (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (state_b),
    .q     (code_int_24)
  );

  loop_delay #(.WIDTH(24), .DEPTH(22)) u_cur (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cur_q, cur_i}),
    .q     (cur_25)
  );

  loop_delay #(.WIDTH(5), .DEPTH(19)) u_lock_state (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({locked_6, count_6}),
    .q     (lock_25)
  );

  // carrier filter, ep in cycle 21 and ef in cycle 24
  always_ff @(posedge clk) begin
    pll_ki_term <= gain(17'(ep), cfg.pll_ki_shift);
    pll_int_23 <= loop_int_22 + pll_ki_term;
  end

  loop_delay #(.WIDTH(32), .DEPTH(2)) u_pll_int (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pll_int_23),
    .q     (pll_int_25)
  );

  loop_delay #(.WIDTH(16), .DEPTH(4)) u_ep (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ep),
    .q     (ep_25)
  );

  always_ff @(posedge clk) begin
    fll_term <= gain(17'(ef), cfg.fll_kf_shift);
    loop_int_26 <= pll_int_25 + fll_term;
    loop_prop_26 <= gain(17'(ep_25), cfg.pll_kp_shift);
  end

  // code filter, ed in cycle 23
  always_ff @(posedge clk) begin
    dll_ki_term <= gain(ed, cfg.dll_ki_shift);
    ed_24 <= ed;
    code_int_25 <= code_int_24 + dll_ki_term;
    dll_kp_term <= gain(ed_24, cfg.dll_kp_shift);
    code_int_26 <= code_int_25;
    code_rate_26 <= code_int_25 + dll_kp_term;
    state_a_26 <= {2'b00, 1'b1, lock_25, cur_25};
  end

  loop_delay #(.WIDTH(CH_W + 1), .DEPTH(20)) u_tag_26 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tag_6.aided, tag_6.ch}),
    .q     ({aided_26, ch_26})
  );

  loop_delay #(.WIDTH(1), .DEPTH(20), .RESET(1'b1)) u_valid_26 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tag_6.valid),
    .q     (valid_26)
  );

  // state word write, cycle 26
  assign loopst_p0_en = {2{valid_26}};
  assign loopst_p0_addr = LOOPST_AW'(ch_26);
  assign loopst_p0_wdata = {code_int_26, state_a_26};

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

  update_t update_26;
  update_t update_28;

  assign update_26 = '{
    valid:     valid_26,
    ch:        ch_26,
    int_we:    ~aided_26,
    loop_int:  loop_int_26,
    loop_prop: loop_prop_26,
    code_rate: code_rate_26,
    locked:    state_a_26[28]
  };

  loop_delay #(.WIDTH($bits(update_t) - 1), .DEPTH(2)) u_update_bus (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_26[$bits(update_t)-2:0]),
    .q     (update_28[$bits(update_t)-2:0])
  );

  loop_delay #(.WIDTH(1), .DEPTH(2), .RESET(1'b1)) u_update_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_26.valid),
    .q     (update_28.valid)
  );

  assign lup_valid = update_28.valid;
  assign lup_ch = update_28.ch;
  assign lup_int_we = update_28.int_we;
  assign lup_int = update_28.loop_int;
  assign lup_prop = update_28.loop_prop;
  assign lup_code_rate = update_28.code_rate;
  assign lup_locked = update_28.locked;

endmodule
