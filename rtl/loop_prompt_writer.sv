module loop_prompt_writer
  import tdcp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid,
  input  logic                 record,
  input  logic [CH_W-1:0]      ch,
  input  logic                 locked,
  output logic [CH_W-1:0]      prompt_ch,
  input  logic [31:0]          prompt_word,
  output logic                 prompt_p0_en,
  output logic [PROMPT_AW-1:0] prompt_p0_addr,
  output logic [31:0]          prompt_p0_wdata,
  output logic [PROMPT_AW:0]   prompt_wptr,
  input  logic [PROMPT_AW:0]   prompt_rptr,
  output logic [15:0]          dumps,
  output logic [15:0]          prompt_drops,
  output logic                 fifo_drop
);

  localparam int SLOT_W = (PROMPT_SLOTS > 1) ? $clog2(PROMPT_SLOTS) : 1;

  typedef struct packed {
    logic [CH_W-1:0] ch;
    logic            locked;
    logic [7:0]      count;
  } entry_t;

  entry_t [PROMPT_SLOTS-1:0] queue;
  entry_t                    front;
  logic [SLOT_W-1:0]         fill;
  logic [SLOT_W-1:0]         drain;
  logic [SLOT_W:0]           waiting;
  logic [PROMPT_AW:0]        head;
  logic [PROMPT_AW:0]        used;
  logic                      room;
  logic                      accept;
  logic                      select;
  logic                      header;
  logic                      second;
  logic                      written;
  logic [15:0]               dumps_next;

  // room is reserved at the take, so the drop decision does not wait for the port
  assign used = head - prompt_rptr;
  assign room = used <= (PROMPT_AW + 1)'((1 << PROMPT_AW) - PROMPT_WORDS);
  assign accept = valid && record && room;
  assign dumps_next = dumps + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumps <= '0;
      prompt_drops <= '0;
      fifo_drop <= 1'b0;
      head <= '0;
    end else begin
      fifo_drop <= 1'b0;
      if (valid)
        dumps <= dumps_next;
      if (accept)
        head <= head + (PROMPT_AW + 1)'(PROMPT_WORDS);
      if (valid && record && !room) begin
        fifo_drop <= 1'b1;
        if (prompt_drops != 16'hFFFF)
          prompt_drops <= prompt_drops + 16'd1;
      end
    end
  end

  // records waiting for the port
  assign front = queue[drain];

  always_ff @(posedge clk) begin
    if (accept)
      queue[fill] <= '{ch: ch, locked: locked, count: dumps_next[7:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      drain <= '0;
      waiting <= '0;
    end else begin
      if (accept)
        fill <= (fill == SLOT_W'(PROMPT_SLOTS - 1)) ? '0 : fill + 1'b1;
      if (header)
        drain <= (drain == SLOT_W'(PROMPT_SLOTS - 1)) ? '0 : drain + 1'b1;
      waiting <= waiting + (SLOT_W + 1)'(accept) - (SLOT_W + 1)'(header);
    end
  end

  // the multiplexer returns the prompt word two cycles after the select, while the header is on the port
  // a record that arrives with nothing waiting is selected in its own cycle
  assign select = !header && (waiting != '0 || accept);
  assign prompt_ch = (waiting == '0) ? ch : front.ch;

  // header and second word on the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= 1'b0;
      second <= 1'b0;
      written <= 1'b0;
      prompt_p0_en <= 1'b0;
      // one word below address 0, since the address advances with every write
      prompt_p0_addr <= '1;
    end else begin
      header <= select;
      second <= header;
      written <= second;
      prompt_p0_en <= header || second;
      if (header || second)
        prompt_p0_addr <= prompt_p0_addr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header)
      prompt_p0_wdata <= {REC_PROMPT, 3'b000, front.ch, 7'b0000000, front.locked, front.count};
    else
      prompt_p0_wdata <= prompt_word;
  end

  // the reader sees a record only after the macro has taken its second word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prompt_wptr <= '0;
    else if (written)
      prompt_wptr <= prompt_wptr + (PROMPT_AW + 1)'(PROMPT_WORDS);
  end

  // a record reaches a full queue only in a cycle in which one leaves
  assert property (@(posedge clk) disable iff (!rst_n) accept && !header |-> waiting < (SLOT_W + 1)'(PROMPT_SLOTS));

endmodule
