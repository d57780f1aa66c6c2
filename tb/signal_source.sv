module signal_source #(
  parameter int MAX_SATELLITES = 24
) (
  input  logic       clk,
  output logic [1:0] adc_i,
  output logic [1:0] adc_q
);
  import gnss_code_pkg::*;

  localparam int MODE_NOISE = 0;
  localparam int MODE_CALIBRATE = 1;
  localparam int MODE_SATELLITES = 2;
  localparam int TABLE_SIZE = 1024;
  localparam int NOISE_SIZE = 4096;

  // index of the sample now on adc_i and adc_q, taken by the next rising edge
  longint index = 0;
  int mode = MODE_NOISE;
  real threshold = 1.0;

  // calibration pattern
  logic [2045:0] pattern = '0;
  longint pattern_origin = 0;

  // satellites
  bit active [MAX_SATELLITES];
  int length [MAX_SATELLITES];
  logic [2045:0] chips [MAX_SATELLITES];
  real amplitude [MAX_SATELLITES];
  real carrier_phase [MAX_SATELLITES];
  real carrier_rate [MAX_SATELLITES];
  real carrier_accel [MAX_SATELLITES];
  real code_phase [MAX_SATELLITES];
  real code_rate [MAX_SATELLITES];
  real code_accel [MAX_SATELLITES];
  bit data_on [MAX_SATELLITES];
  int code_periods [MAX_SATELLITES];
  logic [31:0] data_bits [MAX_SATELLITES];

  // the last 65,536 samples, sign and magnitude of I then Q, indexed by the low bits of index
  logic [3:0] history [65536];

  real cosine [TABLE_SIZE];
  real sine [TABLE_SIZE];
  real noise [NOISE_SIZE];
  logic [31:0] state = 32'h1234_5678;

  initial begin
    adc_i = 2'b00;
    adc_q = 2'b00;
    for (int k = 0; k < TABLE_SIZE; k++) begin
      cosine[k] = $cos(2.0 * 3.14159265358979 * real'(k) / TABLE_SIZE);
      sine[k] = $sin(2.0 * 3.14159265358979 * real'(k) / TABLE_SIZE);
    end
    for (int k = 0; k < NOISE_SIZE; k += 2) begin
      real u1;
      real u2;
      real radius;
      u1 = (real'($urandom_range(32'hFFFF_FFFE)) + 1.0) / 4294967296.0;
      u2 = real'($urandom) / 4294967296.0;
      radius = $sqrt(-2.0 * $ln(u1));
      noise[k] = radius * $cos(2.0 * 3.14159265358979 * u2);
      noise[k + 1] = radius * $sin(2.0 * 3.14159265358979 * u2);
    end
    state = $urandom | 32'h1;
    for (int k = 0; k < MAX_SATELLITES; k++) begin
      active[k] = 0;
      length[k] = GPS_LENGTH;
      chips[k] = '0;
      amplitude[k] = 0.0;
      carrier_phase[k] = 0.0;
      carrier_rate[k] = 0.0;
      carrier_accel[k] = 0.0;
      code_phase[k] = 0.0;
      code_rate[k] = 0.0;
      code_accel[k] = 0.0;
      data_on[k] = 0;
      code_periods[k] = 0;
      data_bits[k] = '0;
    end
  end

  function automatic logic [1:0] quantize(real value);
    logic negative;
    logic big;
    negative = value < 0.0;
    big = (value < 0.0 ? -value : value) > threshold;
    return {negative, big};
  endfunction

  // sets satellite k so that sample start_index is at chip 0 with the given carrier phase
  function automatic void place(int k, bit beidou, int prn, real amp, real rate, real accel,
                                real chip_rate, real chip_accel, longint start_index, real start_phase,
                                bit data, logic [31:0] bits);
    longint steps;
    real m;
    real carrier;
    real code;
    steps = start_index - (index + 1);
    m = real'(steps);
    length[k] = code_length(beidou);
    chips[k] = gnss_code_pkg::code(beidou, prn);
    amplitude[k] = amp;
    carrier_rate[k] = rate;
    carrier_accel[k] = accel;
    code_rate[k] = chip_rate;
    code_accel[k] = chip_accel;
    carrier = start_phase - (m * rate + accel * m * (m - 1.0) / 2.0);
    carrier = carrier - $floor(carrier);
    carrier_phase[k] = carrier;
    code = -(m * chip_rate + chip_accel * m * (m - 1.0) / 2.0);
    code_periods[k] = 0;
    while (code < 0.0) begin
      code += real'(length[k]);
      code_periods[k]--;
    end
    code_phase[k] = code;
    data_on[k] = data;
    data_bits[k] = bits;
    active[k] = 1;
  endfunction

  // rates at the next sample, phases continue
  function automatic void retune(int k, real rate, real accel, real chip_rate, real chip_accel);
    carrier_rate[k] = rate;
    carrier_accel[k] = accel;
    code_rate[k] = chip_rate;
    code_accel[k] = chip_accel;
  endfunction

  function automatic void clear_all();
    for (int k = 0; k < MAX_SATELLITES; k++)
      active[k] = 0;
  endfunction

  always @(posedge clk) begin
    real sum_i;
    real sum_q;
    logic [1:0] next_i;
    logic [1:0] next_q;
    index = index + 1;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    sum_i = noise[state[11:0]];
    sum_q = noise[state[27:16]];
    if (mode == MODE_CALIBRATE) begin
      longint offset;
      logic chip;
      offset = (index - pattern_origin) % GPS_LENGTH;
      if (offset < 0)
        offset += GPS_LENGTH;
      chip = pattern[int'(offset)];
      next_i = chip ? 2'b11 : 2'b01;
      next_q = chip ? 2'b10 : 2'b00;
    end else begin
      if (mode == MODE_SATELLITES) begin
        for (int k = 0; k < MAX_SATELLITES; k++) begin
          int chip_index;
          int table_index;
          real value;
          if (!active[k])
            continue;
          chip_index = int'($floor(code_phase[k]));
          value = chips[k][chip_index] ? -amplitude[k] : amplitude[k];
          if (data_on[k] && data_bits[k][((code_periods[k] + 4000) / 20) % 32])
            value = -value;
          table_index = int'(carrier_phase[k] * TABLE_SIZE) % TABLE_SIZE;
          sum_i += value * cosine[table_index];
          sum_q += value * sine[table_index];
          carrier_phase[k] += carrier_rate[k];
          if (carrier_phase[k] >= 1.0)
            carrier_phase[k] -= 1.0;
          else if (carrier_phase[k] < 0.0)
            carrier_phase[k] += 1.0;
          carrier_rate[k] += carrier_accel[k];
          code_phase[k] += code_rate[k];
          code_rate[k] += code_accel[k];
          if (code_phase[k] >= real'(length[k])) begin
            code_phase[k] -= real'(length[k]);
            code_periods[k]++;
          end
        end
      end
      next_i = quantize(sum_i);
      next_q = quantize(sum_q);
    end
    history[16'(index)] = {next_i, next_q};
    adc_i <= next_i;
    adc_q <= next_q;
  end

endmodule
