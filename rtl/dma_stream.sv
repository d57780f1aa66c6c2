module dma_stream
  import tdcp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // the writers apply the record enables, so no setting is needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                 cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 prompt_p1_en,
  output logic [PROMPT_AW-1:0] prompt_p1_addr,
  input  logic [31:0]          prompt_p1_rdata,
  input  logic [PROMPT_AW:0]   prompt_wptr,
  output logic [PROMPT_AW:0]   prompt_rptr,
  output logic                 sol_p1_en,
  output logic [SOL_AW-1:0]    sol_p1_addr,
  input  logic [31:0]          sol_p1_rdata,
  input  logic [SOL_AW:0]      sol_wptr,
  output logic [SOL_AW:0]      sol_rptr,
  output logic                 dma_valid,
  output logic [31:0]          dma_data,
  output logic                 dma_last,
  input  logic                 dma_ready,
  output logic [15:0]          status
);

  localparam int CAPACITY = 4;
  localparam int BUFFER_DEPTH = CAPACITY - 1;

  // whole records waiting in each fifo
  logic [PROMPT_AW:0] prompt_fill;
  logic [SOL_AW:0]    sol_fill;
  logic               prompt_whole;
  logic               sol_whole;

  assign prompt_fill = prompt_wptr - prompt_rptr;
  assign sol_fill = sol_wptr - sol_rptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_whole <= 1'b0;
      sol_whole <= 1'b0;
    end else begin
      prompt_whole <= prompt_fill >= (PROMPT_AW + 1)'(PROMPT_WORDS);
      sol_whole <= sol_fill >= (SOL_AW + 1)'(SOLUTION_WORDS);
    end
  end

  // record selection and word reads
  logic       from_sol;
  logic [3:0] words_left;
  logic       issued;
  logic [2:0] space;
  logic       issue;
  logic       start;
  logic       take;

  // the whole flags lag the read pointers by a cycle, so a record starts only after a cycle without reads
  assign start = words_left == '0 && !issued && (sol_whole || prompt_whole);
  assign issue = words_left != '0 && space != '0;
  assign take = dma_valid && dma_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_sol <= 1'b0;
      words_left <= '0;
      issued <= 1'b0;
      space <= 3'(CAPACITY);
      prompt_rptr <= '0;
      sol_rptr <= '0;
    end else begin
      if (start) begin
        from_sol <= sol_whole;
        words_left <= sol_whole ? 4'(SOLUTION_WORDS) : 4'(PROMPT_WORDS);
      end else if (issue) begin
        words_left <= words_left - 4'd1;
      end

      issued <= issue;
      space <= space - 3'(issue) + 3'(take);

      if (issue && from_sol)
        sol_rptr <= sol_rptr + 1'b1;
      if (issue && !from_sol)
        prompt_rptr <= prompt_rptr + 1'b1;
    end
  end

  assign prompt_p1_en = issue && !from_sol;
  assign prompt_p1_addr = prompt_rptr[PROMPT_AW-1:0];
  assign sol_p1_en = issue && from_sol;
  assign sol_p1_addr = sol_rptr[SOL_AW-1:0];

  // read latency
  logic [1:0] flight;
  logic [1:0] flight_sol;
  logic [1:0] flight_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
      flight_sol <= '0;
      flight_last <= '0;
    end else begin
      flight <= {flight[0], issue};
      flight_sol <= {flight_sol[0], from_sol};
      flight_last <= {flight_last[0], words_left == 4'd1};
    end
  end

  // skid buffer behind the output register, head at entry 0
  logic [32:0]                   arrival;
  logic                          out_free;
  logic                          push;
  logic                          pop;
  logic [BUFFER_DEPTH-1:0][32:0] buffer;
  logic [1:0]                    buffer_count;
  logic [1:0]                    push_index;

  assign arrival = {flight_last[1], flight_sol[1] ? sol_p1_rdata : prompt_p1_rdata};
  assign out_free = !dma_valid || dma_ready;
  assign pop = out_free && buffer_count != '0;
  assign push = flight[1] && !(out_free && buffer_count == '0);
  assign push_index = buffer_count - 2'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (pop && i < BUFFER_DEPTH - 1)
        buffer[i] <= buffer[i + 1];
      if (push && push_index == 2'(i))
        buffer[i] <= arrival;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      buffer_count <= '0;
    else
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_valid <= 1'b0;
      dma_last <= 1'b0;
    end else if (out_free) begin
      if (buffer_count != '0) begin
        dma_valid <= 1'b1;
        dma_last <= buffer[0][32];
      end else begin
        dma_valid <= flight[1];
        dma_last <= arrival[32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free)
      dma_data <= buffer_count != '0 ? buffer[0][31:0] : arrival[31:0];
  end

  // records sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status <= '0;
    else if (take && dma_last)
      status <= status + 16'd1;
  end

  // protocol checks start in the second cycle out of reset, because a reset held low from
  // power-up clears nothing before the first clock edge
  /* verilator lint_off SYNCASYNCNET */
  buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> !(push && buffer_count == 2'(BUFFER_DEPTH)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
