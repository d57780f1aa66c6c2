module host_if
  import tdcp_pkg::*;
(
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        core_rst_ahb_n,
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

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        ahb_rst_core_n,
  output cfg_t        cfg,

  output logic                          chw_valid,
  output logic [CH_W-1:0]               chw_ch,
  output logic [3:0]                    chw_addr,
  output logic [31:0]                   chw_data,
  output logic [3:0]                    chr_addr,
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

  // handshake between the domains
  logic        req;
  logic [13:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_ready;
  logic        irq_line;
  logic [1:0]       post_gray;
  logic [1:0][40:0] post_entry;
  logic [1:0]       post_read_gray;

  ahb_slave u_ahb_slave (
    .clk            (clk_ahb),
    .rst_n          (rst_ahb_n),
    .core_rst_ahb_n (core_rst_ahb_n),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .irq            (irq),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .core_ready     (core_ready),
    .irq_line       (irq_line),
    .post_gray      (post_gray),
    .post_entry     (post_entry),
    .post_read_gray (post_read_gray)
  );

  host_regs u_host_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .ahb_rst_n    (ahb_rst_core_n),
    .req          (req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .ready        (core_ready),
    .irq_line     (irq_line),
    .post_gray      (post_gray),
    .post_entry     (post_entry),
    .post_read_gray (post_read_gray),
    .cfg          (cfg),
    .chw_valid    (chw_valid),
    .chw_ch       (chw_ch),
    .chw_addr     (chw_addr),
    .chw_data     (chw_data),
    .chr_addr     (chr_addr),
    .chr_data     (chr_data),
    .los_wr_valid (los_wr_valid),
    .los_wr_addr  (los_wr_addr),
    .los_wr_data  (los_wr_data),
    .los_commit   (los_commit),
    .ring_rd_req  (ring_rd_req),
    .ring_rd_addr (ring_rd_addr),
    .ring_rd_ack  (ring_rd_ack),
    .ring_rd_data (ring_rd_data),
    .pd_status    (pd_status),
    .sv_status    (sv_status),
    .le_status    (le_status),
    .dma_status   (dma_status),
    .pd_events    (pd_events),
    .sv_events    (sv_events),
    .le_events    (le_events)
  );

endmodule
