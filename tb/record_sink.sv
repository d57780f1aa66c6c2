module record_sink #(
  parameter int CHANNELS = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [31:0] data,
  input  logic        last,
  output logic        ready
);
  import tdcp_tb_pkg::*;

  int ready_percent = 100;
  bit hold_low = 0;
  bit monitor_on = 0;

  logic [31:0] words [$];
  logic [255:0] solutions [$];
  int unsigned records = 0;
  int unsigned prompt_records = 0;
  int unsigned solution_records = 0;
  int unsigned prompt_per_channel [CHANNELS];
  int unsigned prompt_locked [CHANNELS];

  // prompt records kept for the loop checks, header and data word
  bit keep_prompts = 0;
  logic [63:0] prompt_log [$];

  // dump count sequence over all prompt records
  bit sequence_valid = 0;
  int first_count = -1;
  int last_count = -1;
  int unsigned count_breaks = 0;

  // prompt phase bound of the lock test, |I| >= 2|Q|
  bit phase_check [CHANNELS];
  int unsigned phase_checked = 0;
  int unsigned phase_violations = 0;

  logic pending = 1'b0;
  logic [31:0] pending_data = '0;
  logic pending_last = 1'b0;

  initial begin
    ready = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      prompt_per_channel[k] = 0;
      prompt_locked[k] = 0;
      phase_check[k] = 0;
    end
  end

  function automatic void restart_sequence();
    sequence_valid = 0;
    first_count = -1;
    last_count = -1;
  endfunction

  function automatic void flush();
    words.delete();
    solutions.delete();
    prompt_log.delete();
    pending = 1'b0;
    restart_sequence();
  endfunction

  function automatic void take_record();
    logic [7:0] kind;
    kind = words[0][31:24];
    records++;
    if (kind == 8'h50) begin
      int channel;
      int count;
      check(words.size() == 2, $sformatf("stream: prompt record of %0d words", words.size()));
      channel = int'(words[0][20:16]);
      count = int'(words[0][7:0]);
      check(words[0][23:21] == 3'b000 && words[0][15:9] == 7'b0,
            $sformatf("stream: prompt record reserved bits set, word 0x%08h", words[0]));
      check(channel < CHANNELS, $sformatf("stream: prompt record of channel %0d", channel));
      if (channel < CHANNELS) begin
        prompt_records++;
        prompt_per_channel[channel]++;
        if (words[0][8])
          prompt_locked[channel]++;
        if (keep_prompts)
          prompt_log.push_back({words[0], words[1]});
        if (verbose)
          $display("[%0t] prompt channel %0d locked %0d count %0d I %0d Q %0d", $time, channel, words[0][8], count,
                   signed'(words[1][31:16]), signed'(words[1][15:0]));
        if (phase_check[channel]) begin
          int in_phase;
          int quadrature;
          in_phase = int'(signed'(words[1][31:16]));
          quadrature = int'(signed'(words[1][15:0]));
          if (in_phase < 0)
            in_phase = -in_phase;
          if (quadrature < 0)
            quadrature = -quadrature;
          phase_checked++;
          if (2 * quadrature > in_phase) begin
            phase_violations++;
            if (phase_violations <= 5)
              $display("[%0t] prompt record of channel %0d beyond the lock test: word 0x%08h", $time, channel, words[1]);
          end
        end
        if (sequence_valid && count != ((last_count + 1) & 255))
          count_breaks++;
        if (!sequence_valid)
          first_count = count;
        sequence_valid = 1;
        last_count = count;
      end
    end else if (kind == 8'h53) begin
      logic [255:0] packed_record;
      check(words.size() == 8, $sformatf("stream: solution record of %0d words", words.size()));
      packed_record = '0;
      for (int k = 0; k < 8 && k < words.size(); k++)
        packed_record[32 * k +: 32] = words[k];
      check(words[0][23:16] <= 8'd7, $sformatf("stream: solution code %0d", words[0][23:16]));
      if (words.size() == 8)
        check(words[7][31:24] == 8'h00 && (words[7][23:0] >> CHANNELS) == 0,
              $sformatf("stream: solution mask word 0x%08h", words[7]));
      solution_records++;
      solutions.push_back(packed_record);
    end else begin
      check(0, $sformatf("stream: record header 0x%08h", words[0]));
    end
    words.delete();
  endfunction

  // the sink sleeps while no word is offered, ready does not matter then
  always @(negedge clk) begin
    logic take;
    if (rst_n && !valid && !pending) begin
      ready = hold_low ? 1'b0 : ($urandom_range(99) < ready_percent);
      @(posedge valid or negedge rst_n or posedge hold_low);
    end else if (!rst_n) begin
      words.delete();
      pending = 1'b0;
      ready = 1'b0;
      restart_sequence();
    end else begin
      if (hold_low)
        ready = 1'b0;
      else
        ready = ($urandom_range(99) < ready_percent);
      if (monitor_on) begin
        if (pending)
          check(valid && data == pending_data && last == pending_last,
                "stream: word changed or withdrawn before it was taken");
        take = valid && ready;
        pending = valid && !ready;
        pending_data = data;
        pending_last = last;
        if (take) begin
          words.push_back(data);
          if (last)
            take_record();
          else if (words.size() > 8) begin
            check(0, "stream: record longer than eight words");
            words.delete();
          end
        end
      end
    end
  end

endmodule
