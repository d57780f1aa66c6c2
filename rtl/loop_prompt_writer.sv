module loop_prompt_writer
  import tdcp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid,
  input  logic                 record,
  input  logic [CH_W-1:0]      ch,
  input  logic                 locked,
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

  logic [PROMPT_AW:0]   head;
  logic [PROMPT_AW:0]   head_q;
  logic [PROMPT_AW:0]   used;
  logic                 room;
  logic [15:0]          dumps_next;
  logic                 second;
  logic [PROMPT_AW-1:0] second_addr;
  logic [31:0]          second_word;

  assign used = head - prompt_rptr;
  assign room = used <= (PROMPT_AW + 1)'((1 << PROMPT_AW) - PROMPT_WORDS);
  assign dumps_next = dumps + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumps <= '0;
      prompt_drops <= '0;
      fifo_drop <= 1'b0;
      head <= '0;
      second <= 1'b0;
      prompt_p0_en <= 1'b0;
    end else begin
      fifo_drop <= 1'b0;
      prompt_p0_en <= 1'b0;
      second <= 1'b0;
      if (valid)
        dumps <= dumps_next;
      if (valid && record) begin
        if (room) begin
          prompt_p0_en <= 1'b1;
          head <= head + (PROMPT_AW + 1)'(PROMPT_WORDS);
          second <= 1'b1;
        end else begin
          fifo_drop <= 1'b1;
          if (prompt_drops != 16'hFFFF)
            prompt_drops <= prompt_drops + 16'd1;
        end
      end else if (second) begin
        prompt_p0_en <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid && record) begin
      prompt_p0_addr <= head[PROMPT_AW-1:0];
      prompt_p0_wdata <= {REC_PROMPT, 3'b000, ch, 7'b0000000, locked, dumps_next[7:0]};
      second_addr <= head[PROMPT_AW-1:0] + PROMPT_AW'(1);
      second_word <= prompt_word;
    end else begin
      prompt_p0_addr <= second_addr;
      prompt_p0_wdata <= second_word;
    end
  end

  // the reader sees a record only after the macro has taken its second word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      prompt_wptr <= '0;
    end else begin
      head_q <= head;
      prompt_wptr <= head_q;
    end
  end

  // records are paced by the arbiter, so a header never meets a second word
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> !(valid && record && second));

endmodule
