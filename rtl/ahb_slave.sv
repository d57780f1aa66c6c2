module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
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

  output logic        req,
  output logic [13:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_ready,
  input  logic        irq_line
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic [13:2] phase_addr;
  logic        phase_write;
  logic [1:0]  settle;
  logic        ack_sync;
  logic        ready_sync;
  logic        ready_low_seen;
  logic        irq_sync;

  // crossings from the core
  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_2ff u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_line),
    .q     (irq_sync)
  );

  // transfer decode
  logic start;
  logic bad_shape;
  logic can_request;

  assign start = ahb_sel & ahb_trans[1] & ahb_ready;
  assign bad_shape = (ahb_size != 3'd2) | (ahb_addr[1:0] != 2'd0);

  // after rst_ahb_n a request waits for ready to be seen low and then high, because the core side
  // drops ready some cycles after the pin falls and a high level seen first can predate this
  // reset. The synchronizer's own reset value is no sample, so lows count from the second edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_low_seen <= 1'b0;
    else if (settle[1] && !ready_sync)
      ready_low_seen <= 1'b1;
  end

  assign can_request = ready_low_seen & ready_sync & ~ack_sync;

  // transfer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_resp <= 1'b0;
          if (start) begin
            ahb_readyout <= 1'b0;
            if (bad_shape || !core_rst_ahb_n) begin
              ahb_resp <= 1'b1;
              state <= ERROR;
            end else begin
              state <= DATA;
            end
          end
        end

        DATA,
        REQUEST: begin
          if (!core_rst_ahb_n) begin
            ahb_resp <= 1'b1;
            state <= ERROR;
          end else if (can_request) begin
            req <= 1'b1;
            state <= WAIT;
          end else begin
            state <= REQUEST;
          end
        end

        WAIT: begin
          if (!core_rst_ahb_n) begin
            req <= 1'b0;
            ahb_resp <= 1'b1;
            state <= ERROR;
          end else if (ack_sync) begin
            req <= 1'b0;
            if (ack_error) begin
              ahb_resp <= 1'b1;
              state <= ERROR;
            end else begin
              ahb_readyout <= 1'b1;
              state <= IDLE;
            end
          end
        end

        ERROR: begin
          ahb_readyout <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ahb_rdata <= '0;
    else if (state == WAIT && ack_sync && core_rst_ahb_n)
      ahb_rdata <= ack_rdata;
  end

  // address phase
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      phase_addr <= ahb_addr[13:2];
      phase_write <= ahb_write;
    end
  end

  // held for the core, no reset so that rst_ahb_n never moves them under a running access
  always_ff @(posedge clk) begin
    if (state == DATA) begin
      req_addr <= phase_addr;
      req_write <= phase_write;
      req_wdata <= ahb_wdata;
    end
  end

  // interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= irq_sync;
  end

endmodule
