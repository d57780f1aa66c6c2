package gnss_code_pkg;

  localparam int GPS_LENGTH = 1023;
  localparam int BDS_LENGTH = 2046;

  // G2 phase selector taps of IS-GPS-200, table 3-Ia, PRN 1 to 32
  localparam int GPS_TAP_A [32] = '{
    2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
    1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  localparam int GPS_TAP_B [32] = '{
    6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
    4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};

  // G2 phase assignment of the BeiDou B1I ranging code, PRN 1 to 37
  localparam int BDS_TAP_A [37] = '{
    1, 1, 1, 1, 1, 1, 1, 1, 2, 3, 3, 3, 3, 3, 3, 3,
    4, 4, 4, 4, 4, 4, 5, 5, 5, 5, 5, 6, 6, 6, 6, 8,
    8, 8, 9, 9, 10};
  localparam int BDS_TAP_B [37] = '{
    3, 4, 5, 6, 8, 9, 10, 11, 7, 4, 5, 6, 8, 9, 10, 11,
    5, 6, 8, 9, 10, 11, 6, 8, 9, 10, 11, 8, 9, 10, 11, 9,
    10, 11, 10, 11, 11};

  // chips in transmission order, bit k is chip k
  function automatic logic [2045:0] gps_code(int prn);
    logic [10:1] g1;
    logic [10:1] g2;
    logic [2045:0] chips;
    int tap_a;
    int tap_b;
    if (prn < 1 || prn > 32)
      prn = 1;
    tap_a = GPS_TAP_A[prn - 1];
    tap_b = GPS_TAP_B[prn - 1];
    g1 = '1;
    g2 = '1;
    chips = '0;
    for (int k = 0; k < GPS_LENGTH; k++) begin
      chips[k] = g1[10] ^ g2[tap_a] ^ g2[tap_b];
      g1 = {g1[9:1], g1[3] ^ g1[10]};
      g2 = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    return chips;
  endfunction

  function automatic logic [2045:0] bds_code(int prn);
    logic [11:1] g1;
    logic [11:1] g2;
    logic [2045:0] chips;
    int tap_a;
    int tap_b;
    if (prn < 1 || prn > 37)
      prn = 1;
    tap_a = BDS_TAP_A[prn - 1];
    tap_b = BDS_TAP_B[prn - 1];
    g1 = 11'b01010101010;
    g2 = 11'b01010101010;
    chips = '0;
    for (int k = 0; k < BDS_LENGTH; k++) begin
      chips[k] = g1[11] ^ g2[tap_a] ^ g2[tap_b];
      g1 = {g1[10:1], g1[1] ^ g1[7] ^ g1[8] ^ g1[9] ^ g1[10] ^ g1[11]};
      g2 = {g2[10:1], g2[1] ^ g2[2] ^ g2[3] ^ g2[4] ^ g2[5] ^ g2[8] ^ g2[9] ^ g2[11]};
    end
    return chips;
  endfunction

  function automatic logic [2045:0] code(bit beidou, int prn);
    return beidou ? bds_code(prn) : gps_code(prn);
  endfunction

  function automatic int code_length(bit beidou);
    return beidou ? BDS_LENGTH : GPS_LENGTH;
  endfunction

  // first ten chips as an octal number, chip 0 first, as IS-GPS-200 lists them
  function automatic int first_ten(logic [2045:0] chips);
    int value;
    value = 0;
    for (int k = 0; k < 10; k++)
      value = (value << 1) | int'(chips[k]);
    return value;
  endfunction

endpackage
