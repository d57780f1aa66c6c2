package tdcp_tb_pkg;

  // global registers
  localparam logic [13:0] REG_ID = 14'h000;
  localparam logic [13:0] REG_VERSION = 14'h004;
  localparam logic [13:0] REG_CONTROL = 14'h008;
  localparam logic [13:0] REG_STATUS = 14'h00C;
  localparam logic [13:0] REG_IRQ_ENABLE = 14'h010;
  localparam logic [13:0] REG_IRQ_STATUS = 14'h014;
  localparam logic [13:0] REG_LOS_COMMIT = 14'h018;
  localparam logic [13:0] REG_SAMPLES_EXPECTED = 14'h01C;
  localparam logic [13:0] REG_SAMPLES_TOLERANCE = 14'h020;
  localparam logic [13:0] REG_CHI2_THRESHOLD = 14'h024;
  localparam logic [13:0] REG_PIVOT_FLOOR = 14'h028;
  localparam logic [13:0] REG_LOOP_GAINS = 14'h02C;
  localparam logic [13:0] REG_LOCK_MIN_AMP = 14'h030;
  localparam logic [13:0] REG_EPOCH = 14'h040;
  localparam logic [13:0] REG_DROPPED_MARKS = 14'h044;
  localparam logic [13:0] REG_LAST_SAMPLES = 14'h048;
  localparam logic [13:0] REG_RING_MASK = 14'h04C;
  localparam logic [13:0] REG_VEL_X = 14'h050;
  localparam logic [13:0] REG_VEL_Y = 14'h054;
  localparam logic [13:0] REG_VEL_Z = 14'h058;
  localparam logic [13:0] REG_DRIFT = 14'h05C;
  localparam logic [13:0] REG_CHI2 = 14'h060;
  localparam logic [13:0] REG_SOL_INFO = 14'h064;
  localparam logic [13:0] REG_SOL_EPOCH = 14'h068;
  localparam logic [13:0] REG_SOLVE_CYCLES = 14'h06C;
  localparam logic [13:0] REG_SOL_DROPS = 14'h070;
  localparam logic [13:0] REG_PROMPT_DROPS = 14'h074;
  localparam logic [13:0] REG_DUMPS = 14'h078;
  localparam logic [13:0] REG_RECORDS = 14'h07C;

  // channel registers, word index inside a channel block
  localparam int CH_CTRL = 0;
  localparam int CH_START = 1;
  localparam int CH_CARR_RATE = 2;
  localparam int CH_CODE_RATE = 3;
  localparam int CH_STATUS = 4;
  localparam int CH_CARR_INC = 5;
  localparam int CH_AID_RATE = 6;
  localparam int CH_LOOP_INT = 7;
  localparam int CH_LOOP_PROP = 8;
  localparam int CH_SNAP_LO = 9;
  localparam int CH_SNAP_HI = 10;

  // CONTROL bits
  localparam logic [31:0] CTL_SOLVER = 32'h01;
  localparam logic [31:0] CTL_AID = 32'h02;
  localparam logic [31:0] CTL_INTEGRITY = 32'h04;
  localparam logic [31:0] CTL_PROMPT_REC = 32'h08;
  localparam logic [31:0] CTL_SOLUTION_REC = 32'h10;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h5444_4350;
  localparam logic [31:0] LOOP_GAINS_RESET = 32'h0947_2A2B;
  localparam logic [31:0] PIVOT_FLOOR_RESET = 32'h0001_0000;

  // solution codes
  localparam int SOL_OK = 0;
  localparam int SOL_EXCLUDED = 1;
  localparam int SOL_FEW = 2;
  localparam int SOL_PIVOT = 3;
  localparam int SOL_CHI2 = 4;
  localparam int SOL_SAMPLES = 5;
  localparam int SOL_NO_LOS = 6;
  localparam int SOL_DISABLED = 7;

  // signal constants
  localparam real FS = 27.0e6;
  localparam real LIGHT = 299792458.0;
  localparam real F_L1 = 1575.42e6;
  localparam real F_B1 = 1561.098e6;
  localparam real A_BDS = 1561.098 / 1575.42;
  localparam real TWO32 = 4294967296.0;
  localparam real TWO22 = 4194304.0;
  localparam real TWO16 = 65536.0;
  localparam real PI = 3.14159265358979323846;

  function automatic logic [13:0] ch_addr(int channel, int register);
    return 14'h0800 + 14'(64 * channel) + 14'(4 * register);
  endfunction

  function automatic logic [13:0] los_addr(int channel, int word);
    return 14'h1000 + 14'(16 * channel) + 14'(4 * word);
  endfunction

  localparam int RING_SLOT_WORDS = 128;

  function automatic logic [13:0] ring_addr(int slot, int channel, int word);
    return 14'h2000 + 14'(4 * (RING_SLOT_WORDS * slot + 4 * channel + word));
  endfunction

  // check bookkeeping
  int unsigned checks = 0;
  int unsigned failures = 0;
  int unsigned failure_limit = 200;
  bit verbose = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("[%0t] BENCH ERROR %s", $time, message);
      if (failures >= failure_limit) begin
        $display("BENCH FAIL");
        $finish;
      end
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  function automatic longint signed sext32(logic [31:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic real sreal32(logic [31:0] value);
    return real'(longint'(signed'(value)));
  endfunction

endpackage
