module tdcp
  import tdcp_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [1:0]  adc_i,
  input  logic [1:0]  adc_q,

  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        ahb_sel,
  input  logic [13:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  output logic        irq,

  output logic        dma_valid,
  output logic [31:0] dma_data,
  output logic        dma_last,
  input  logic        dma_ready,

  input  logic        epoch_mark,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int N = NUM_CHANNELS;

  // reset synchronizers
  logic core_rst_n;
  logic adc_rst_n;
  logic adc_rst_core_n;
  logic core_rst_adc_n;
  logic core_rst_ahb_n;
  logic ahb_rst_core_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_adc_reset (
    .clk       (clk_adc),
    .rst_in_n  (rst_adc_n),
    .scan_mode (scan_mode),
    .rst_out_n (adc_rst_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_adc_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_adc_n),
    .scan_mode (scan_mode),
    .rst_out_n (adc_rst_core_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_adc (
    .clk       (clk_adc),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_adc_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_ahb (
    .clk       (clk_ahb),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_ahb_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_ahb_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_ahb_n),
    .scan_mode (scan_mode),
    .rst_out_n (ahb_rst_core_n)
  );

  // scan outputs are driven once the chains are stitched
  assign scan_out = '0;

  // host configuration and status
  cfg_t         cfg;
  pd_status_t   pd_status;
  sv_status_t   sv_status;
  le_status_t   le_status;
  irq_events_t  pd_events;
  irq_events_t  sv_events;
  irq_events_t  le_events;
  logic [15:0]  dma_status;

  // sample distribution
  logic [NUM_GROUPS-1:0]      smp_valid;
  logic [NUM_GROUPS-1:0][1:0] smp_i;
  logic [NUM_GROUPS-1:0][1:0] smp_q;
  logic [NUM_GROUPS-1:0][15:0] smp_time;

  // channel register bus
  logic            chw_valid;
  logic [CH_W-1:0] chw_ch;
  logic [3:0]      chw_addr;
  logic [31:0]     chw_data;
  logic [3:0]      chr_addr;
  logic [N-1:0][31:0] chr_data;

  // dump bus
  logic [N-1:0] dump_pending;
  dump_t [N-1:0] dump_rec;
  logic            dump_take;
  logic [CH_W-1:0] dump_take_ch;

  // loop update bus
  logic            lup_valid;
  logic [CH_W-1:0] lup_ch;
  logic            lup_int_we;
  logic [31:0]     lup_int;
  logic [31:0]     lup_prop;
  logic [31:0]     lup_code_rate;
  logic            lup_locked;

  // aid bus
  logic            aid_valid;
  logic [CH_W-1:0] aid_ch;
  logic [31:0]     aid_rate;

  // snapshot strobe and read bus
  logic snap_en;
  snap_t [N-1:0] snap_rec;

  // delta stream and replay
  logic              ep_start;
  logic [15:0]       ep_number;
  logic              ep_samples_ok;
  logic signed [17:0] ep_samples_diff;
  logic              dlt_valid;
  logic              dlt_ready;
  logic [CH_W-1:0]   dlt_ch;
  logic signed [DELTA_W-1:0] dlt_delta;
  logic              dlt_ok;
  logic              dlt_system;
  logic              dlt_last;
  logic              dlt_replay;
  logic              replay_req;
  logic              solve_done;

  // host access to the los back buffer and the ring
  logic        los_wr_valid;
  logic [7:0]  los_wr_addr;
  logic [31:0] los_wr_data;
  logic        los_commit;
  logic        ring_rd_req;
  logic [10:0] ring_rd_addr;
  logic        ring_rd_ack;
  logic [31:0] ring_rd_data;

  // fifo pointers, one wrap bit above the address
  logic [PROMPT_AW:0] prompt_wptr;
  logic [PROMPT_AW:0] prompt_rptr;
  logic [SOL_AW:0]    sol_wptr;
  logic [SOL_AW:0]    sol_rptr;

  // memory ports
  logic [3:0]        ring_p0_en;
  logic [3:0]        ring_p0_we;
  logic [RING_AW-1:0] ring_p0_addr;
  logic [3:0][31:0]  ring_p0_wdata;
  logic [3:0][31:0]  ring_p0_rdata;
  logic              ring_p1_en;
  logic [RING_AW-1:0] ring_p1_addr;
  logic [3:0][31:0]  ring_p1_rdata;

  logic        prompt_p0_en;
  logic [PROMPT_AW-1:0] prompt_p0_addr;
  logic [31:0] prompt_p0_wdata;
  logic        prompt_p1_en;
  logic [PROMPT_AW-1:0] prompt_p1_addr;
  logic [31:0] prompt_p1_rdata;

  logic [1:0]  loopst_p0_en;
  logic [1:0][LOOPST_AW-1:0] loopst_p0_addr;
  logic [1:0][31:0] loopst_p0_wdata;
  logic [1:0]  loopst_p1_en;
  logic [1:0][LOOPST_AW-1:0] loopst_p1_addr;
  logic [1:0][31:0] loopst_p1_rdata;

  logic [1:0]  los_p0_en;
  logic [1:0]  los_p0_we;
  logic [1:0][LOS_AW-1:0] los_p0_addr;
  logic [1:0][31:0] los_p0_wdata;
  logic [1:0][31:0] los_p0_rdata;
  logic [1:0]  los_p1_en;
  logic [1:0][LOS_AW-1:0] los_p1_addr;
  logic [1:0][31:0] los_p1_rdata;

  logic        sol_p0_en;
  logic [SOL_AW-1:0] sol_p0_addr;
  logic [31:0] sol_p0_wdata;
  logic        sol_p1_en;
  logic [SOL_AW-1:0] sol_p1_addr;
  logic [31:0] sol_p1_rdata;

  // units
  sample_if u_sample_if (
    .clk_adc        (clk_adc),
    .adc_rst_n      (adc_rst_n),
    .core_rst_adc_n (core_rst_adc_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .adc_rst_core_n (adc_rst_core_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_time       (smp_time)
  );

  for (genvar k = 0; k < N; k++) begin : g_channel
    channel #(.INDEX(k)) u_channel (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .smp_valid     (smp_valid[k / GROUP_SIZE]),
      .smp_i         (smp_i[k / GROUP_SIZE]),
      .smp_q         (smp_q[k / GROUP_SIZE]),
      .smp_time      (smp_time[k / GROUP_SIZE]),
      .chw_valid     (chw_valid),
      .chw_ch        (chw_ch),
      .chw_addr      (chw_addr),
      .chw_data      (chw_data),
      .chr_addr      (chr_addr),
      .chr_data      (chr_data[k]),
      .dump_pending  (dump_pending[k]),
      .dump_rec      (dump_rec[k]),
      .dump_take     (dump_take),
      .dump_take_ch  (dump_take_ch),
      .lup_valid     (lup_valid),
      .lup_ch        (lup_ch),
      .lup_int_we    (lup_int_we),
      .lup_int       (lup_int),
      .lup_prop      (lup_prop),
      .lup_code_rate (lup_code_rate),
      .lup_locked    (lup_locked),
      .aid_valid     (aid_valid),
      .aid_ch        (aid_ch),
      .aid_rate      (aid_rate),
      .snap_en       (snap_en),
      .snap_rec      (snap_rec[k])
    );
  end

  loop_engine u_loop_engine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cfg            (cfg),
    .dump_pending   (dump_pending),
    .dump_rec       (dump_rec),
    .dump_take      (dump_take),
    .dump_take_ch   (dump_take_ch),
    .lup_valid      (lup_valid),
    .lup_ch         (lup_ch),
    .lup_int_we     (lup_int_we),
    .lup_int        (lup_int),
    .lup_prop       (lup_prop),
    .lup_code_rate  (lup_code_rate),
    .lup_locked     (lup_locked),
    .loopst_p0_en   (loopst_p0_en),
    .loopst_p0_addr (loopst_p0_addr),
    .loopst_p0_wdata(loopst_p0_wdata),
    .loopst_p1_en   (loopst_p1_en),
    .loopst_p1_addr (loopst_p1_addr),
    .loopst_p1_rdata(loopst_p1_rdata),
    .prompt_p0_en   (prompt_p0_en),
    .prompt_p0_addr (prompt_p0_addr),
    .prompt_p0_wdata(prompt_p0_wdata),
    .prompt_wptr    (prompt_wptr),
    .prompt_rptr    (prompt_rptr),
    .status         (le_status),
    .events         (le_events)
  );

  phase_delta u_phase_delta (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg             (cfg),
    .epoch_mark      (epoch_mark),
    .smp_valid       (smp_valid[0]),
    .snap_en         (snap_en),
    .snap_rec        (snap_rec),
    .ep_start        (ep_start),
    .ep_number       (ep_number),
    .ep_samples_ok   (ep_samples_ok),
    .ep_samples_diff (ep_samples_diff),
    .dlt_valid       (dlt_valid),
    .dlt_ready       (dlt_ready),
    .dlt_ch          (dlt_ch),
    .dlt_delta       (dlt_delta),
    .dlt_ok          (dlt_ok),
    .dlt_system      (dlt_system),
    .dlt_last        (dlt_last),
    .dlt_replay      (dlt_replay),
    .replay_req      (replay_req),
    .solve_done      (solve_done),
    .ring_p0_en      (ring_p0_en),
    .ring_p0_we      (ring_p0_we),
    .ring_p0_addr    (ring_p0_addr),
    .ring_p0_wdata   (ring_p0_wdata),
    .ring_p0_rdata   (ring_p0_rdata),
    .ring_p1_en      (ring_p1_en),
    .ring_p1_addr    (ring_p1_addr),
    .ring_p1_rdata   (ring_p1_rdata),
    .ring_rd_req     (ring_rd_req),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_ack     (ring_rd_ack),
    .ring_rd_data    (ring_rd_data),
    .status          (pd_status),
    .events          (pd_events)
  );

  solver u_solver (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg             (cfg),
    .snap_en         (snap_en),
    .ep_start        (ep_start),
    .ep_number       (ep_number),
    .ep_samples_ok   (ep_samples_ok),
    .ep_samples_diff (ep_samples_diff),
    .dlt_valid       (dlt_valid),
    .dlt_ready       (dlt_ready),
    .dlt_ch          (dlt_ch),
    .dlt_delta       (dlt_delta),
    .dlt_ok          (dlt_ok),
    .dlt_system      (dlt_system),
    .dlt_last        (dlt_last),
    .dlt_replay      (dlt_replay),
    .replay_req      (replay_req),
    .solve_done      (solve_done),
    .los_wr_valid    (los_wr_valid),
    .los_wr_addr     (los_wr_addr),
    .los_wr_data     (los_wr_data),
    .los_commit      (los_commit),
    .los_p0_en       (los_p0_en),
    .los_p0_we       (los_p0_we),
    .los_p0_addr     (los_p0_addr),
    .los_p0_wdata    (los_p0_wdata),
    .los_p0_rdata    (los_p0_rdata),
    .los_p1_en       (los_p1_en),
    .los_p1_addr     (los_p1_addr),
    .los_p1_rdata    (los_p1_rdata),
    .sol_p0_en       (sol_p0_en),
    .sol_p0_addr     (sol_p0_addr),
    .sol_p0_wdata    (sol_p0_wdata),
    .sol_wptr        (sol_wptr),
    .sol_rptr        (sol_rptr),
    .aid_valid       (aid_valid),
    .aid_ch          (aid_ch),
    .aid_rate        (aid_rate),
    .status          (sv_status),
    .events          (sv_events)
  );

  host_if u_host_if (
    .clk_ahb         (clk_ahb),
    .rst_ahb_n       (rst_ahb_n),
    .core_rst_ahb_n  (core_rst_ahb_n),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_rdata       (ahb_rdata),
    .irq             (irq),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .ahb_rst_core_n  (ahb_rst_core_n),
    .cfg             (cfg),
    .chw_valid       (chw_valid),
    .chw_ch          (chw_ch),
    .chw_addr        (chw_addr),
    .chw_data        (chw_data),
    .chr_addr        (chr_addr),
    .chr_data        (chr_data),
    .los_wr_valid    (los_wr_valid),
    .los_wr_addr     (los_wr_addr),
    .los_wr_data     (los_wr_data),
    .los_commit      (los_commit),
    .ring_rd_req     (ring_rd_req),
    .ring_rd_addr    (ring_rd_addr),
    .ring_rd_ack     (ring_rd_ack),
    .ring_rd_data    (ring_rd_data),
    .pd_status       (pd_status),
    .sv_status       (sv_status),
    .le_status       (le_status),
    .dma_status      (dma_status),
    .pd_events       (pd_events),
    .sv_events       (sv_events),
    .le_events       (le_events)
  );

  dma_stream u_dma_stream (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cfg            (cfg),
    .prompt_p1_en   (prompt_p1_en),
    .prompt_p1_addr (prompt_p1_addr),
    .prompt_p1_rdata(prompt_p1_rdata),
    .prompt_wptr    (prompt_wptr),
    .prompt_rptr    (prompt_rptr),
    .sol_p1_en      (sol_p1_en),
    .sol_p1_addr    (sol_p1_addr),
    .sol_p1_rdata   (sol_p1_rdata),
    .sol_wptr       (sol_wptr),
    .sol_rptr       (sol_rptr),
    .dma_valid      (dma_valid),
    .dma_data       (dma_data),
    .dma_last       (dma_last),
    .dma_ready      (dma_ready),
    .status         (dma_status)
  );

  // memories
  sram_512x32 ring_0 (
    .clk      (clk_core),
    .p0_en    (ring_p0_en[0]),
    .p0_we    (ring_p0_we[0]),
    .p0_addr  (ring_p0_addr),
    .p0_wdata (ring_p0_wdata[0]),
    .p0_rdata (ring_p0_rdata[0]),
    .p1_en    (ring_p1_en),
    .p1_addr  (ring_p1_addr),
    .p1_rdata (ring_p1_rdata[0])
  );

  sram_512x32 ring_1 (
    .clk      (clk_core),
    .p0_en    (ring_p0_en[1]),
    .p0_we    (ring_p0_we[1]),
    .p0_addr  (ring_p0_addr),
    .p0_wdata (ring_p0_wdata[1]),
    .p0_rdata (ring_p0_rdata[1]),
    .p1_en    (ring_p1_en),
    .p1_addr  (ring_p1_addr),
    .p1_rdata (ring_p1_rdata[1])
  );

  sram_512x32 ring_2 (
    .clk      (clk_core),
    .p0_en    (ring_p0_en[2]),
    .p0_we    (ring_p0_we[2]),
    .p0_addr  (ring_p0_addr),
    .p0_wdata (ring_p0_wdata[2]),
    .p0_rdata (ring_p0_rdata[2]),
    .p1_en    (ring_p1_en),
    .p1_addr  (ring_p1_addr),
    .p1_rdata (ring_p1_rdata[2])
  );

  sram_512x32 ring_3 (
    .clk      (clk_core),
    .p0_en    (ring_p0_en[3]),
    .p0_we    (ring_p0_we[3]),
    .p0_addr  (ring_p0_addr),
    .p0_wdata (ring_p0_wdata[3]),
    .p0_rdata (ring_p0_rdata[3]),
    .p1_en    (ring_p1_en),
    .p1_addr  (ring_p1_addr),
    .p1_rdata (ring_p1_rdata[3])
  );

  sram_512x32 prompt_fifo (
    .clk      (clk_core),
    .p0_en    (prompt_p0_en),
    .p0_we    (prompt_p0_en),
    .p0_addr  (prompt_p0_addr),
    .p0_wdata (prompt_p0_wdata),
    .p0_rdata (),
    .p1_en    (prompt_p1_en),
    .p1_addr  (prompt_p1_addr),
    .p1_rdata (prompt_p1_rdata)
  );

  sram_256x32 loopst_a (
    .clk      (clk_core),
    .p0_en    (loopst_p0_en[0]),
    .p0_we    (loopst_p0_en[0]),
    .p0_addr  (loopst_p0_addr[0]),
    .p0_wdata (loopst_p0_wdata[0]),
    .p0_rdata (),
    .p1_en    (loopst_p1_en[0]),
    .p1_addr  (loopst_p1_addr[0]),
    .p1_rdata (loopst_p1_rdata[0])
  );

  sram_256x32 loopst_b (
    .clk      (clk_core),
    .p0_en    (loopst_p0_en[1]),
    .p0_we    (loopst_p0_en[1]),
    .p0_addr  (loopst_p0_addr[1]),
    .p0_wdata (loopst_p0_wdata[1]),
    .p0_rdata (),
    .p1_en    (loopst_p1_en[1]),
    .p1_addr  (loopst_p1_addr[1]),
    .p1_rdata (loopst_p1_rdata[1])
  );

  sram_256x32 los_0 (
    .clk      (clk_core),
    .p0_en    (los_p0_en[0]),
    .p0_we    (los_p0_we[0]),
    .p0_addr  (los_p0_addr[0]),
    .p0_wdata (los_p0_wdata[0]),
    .p0_rdata (los_p0_rdata[0]),
    .p1_en    (los_p1_en[0]),
    .p1_addr  (los_p1_addr[0]),
    .p1_rdata (los_p1_rdata[0])
  );

  sram_256x32 los_1 (
    .clk      (clk_core),
    .p0_en    (los_p0_en[1]),
    .p0_we    (los_p0_we[1]),
    .p0_addr  (los_p0_addr[1]),
    .p0_wdata (los_p0_wdata[1]),
    .p0_rdata (los_p0_rdata[1]),
    .p1_en    (los_p1_en[1]),
    .p1_addr  (los_p1_addr[1]),
    .p1_rdata (los_p1_rdata[1])
  );

  sram_256x32 sol_fifo (
    .clk      (clk_core),
    .p0_en    (sol_p0_en),
    .p0_we    (sol_p0_en),
    .p0_addr  (sol_p0_addr),
    .p0_wdata (sol_p0_wdata),
    .p0_rdata (),
    .p1_en    (sol_p1_en),
    .p1_addr  (sol_p1_addr),
    .p1_rdata (sol_p1_rdata)
  );

endmodule
