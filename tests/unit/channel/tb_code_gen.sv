`timescale 1ns / 1ps

module tb_code_gen;

  localparam int CODES = 34 + 39;

  // IS-GPS-200 table 3-Ia, first 10 chips in octal for prn 1 to 32
  localparam logic [9:0] FIRST_CHIPS [32] = '{
    10'o1440, 10'o1620, 10'o1710, 10'o1744, 10'o1133, 10'o1455, 10'o1131, 10'o1454,
    10'o1626, 10'o1504, 10'o1642, 10'o1750, 10'o1764, 10'o1772, 10'o1775, 10'o1776,
    10'o1156, 10'o1467, 10'o1633, 10'o1715, 10'o1746, 10'o1763, 10'o1063, 10'o1706,
    10'o1743, 10'o1761, 10'o1770, 10'o1774, 10'o1127, 10'o1453, 10'o1625, 10'o1712
  };

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       load = 1'b0;
  logic       load_system = 1'b0;
  logic [5:0] load_prn = '0;
  logic       restart = 1'b0;
  logic       advance = 1'b0;
  logic       code_system;
  logic       chip_first;
  logic       chip_prev;
  logic       chip_cur;
  logic       chip_next;
  logic       last_chip;

  logic [2063:0] codes [CODES];

  int passed = 0;
  int failed = 0;

  always #5 clk = !clk;

  code_gen dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load),
    .load_system (load_system),
    .load_prn    (load_prn),
    .restart     (restart),
    .advance     (advance),
    .code_system (code_system),
    .chip_first  (chip_first),
    .chip_prev   (chip_prev),
    .chip_cur    (chip_cur),
    .chip_next   (chip_next),
    .last_chip   (last_chip)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $display("FAIL %s", what);
    end
  endtask

  task automatic run_code(input logic [2063:0] word);
    int length;
    int ones;
    int errors;
    logic [9:0] head;
    logic [2047:0] chips;
    int system;
    int prn;

    system = int'(word[2063:2056]);
    prn = int'(word[2055:2048]);
    chips = word[2047:0];
    length = system ? 2046 : 1023;

    @(negedge clk);
    load = 1'b1;
    load_system = system[0];
    load_prn = prn[5:0];
    @(negedge clk);
    load = 1'b0;
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;

    check(code_system == system[0], $sformatf("system %0d prn %0d: latched system", system, prn));
    check(chip_first == chips[0], $sformatf("system %0d prn %0d: chip 0", system, prn));

    // two periods, with idle cycles between chips
    ones = 0;
    errors = 0;
    head = '0;
    for (int k = 0; k < 2 * length + 3; k++) begin
      int here;
      int earlier;
      int later;
      here = k % length;
      earlier = (k == 0) ? 0 : (k - 1) % length;
      later = (k + 1) % length;
      if (chip_cur != chips[here] || chip_prev != chips[earlier] || chip_next != chips[later])
        errors++;
      if (last_chip != (here == length - 1))
        errors++;
      if (k < length && chip_cur)
        ones++;
      if (k < 10)
        head = {head[8:0], chip_cur};
      advance = 1'b1;
      @(negedge clk);
      advance = 1'b0;
      if (($urandom % 4) == 0)
        @(negedge clk);
    end
    check(errors == 0, $sformatf("system %0d prn %0d: %0d chip mismatches over two periods", system, prn, errors));

    if (system == 0 && prn >= 1 && prn <= 32)
      check(head == FIRST_CHIPS[prn - 1], $sformatf("gps prn %0d: first chips %o, table %o", prn, head, FIRST_CHIPS[prn - 1]));
    if (system == 1)
      check(ones == 1023 || ones == 1024, $sformatf("b1i prn %0d: %0d ones in 2046 chips", prn, ones));
  endtask

  initial begin
    $readmemh("tests/cases/channel_codes.hex", codes);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < CODES; n++)
      run_code(codes[n]);
    $display("code_gen: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("code_gen bench failed");
    $finish;
  end

endmodule
