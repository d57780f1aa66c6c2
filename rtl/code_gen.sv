module code_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic       load_system,
  input  logic [5:0] load_prn,
  input  logic       restart,
  input  logic       advance,
  output logic       code_system,
  output logic       chip_first,
  output logic       chip_prev,
  output logic       chip_cur,
  output logic       chip_next,
  output logic       last_chip
);

  // register bit k-1 is stage k, stage 1 takes the feedback and the top stage is the output
  localparam logic [10:0] GPS_INITIAL = 11'b011_1111_1111;
  localparam logic [10:0] BDS_INITIAL = 11'b010_1010_1010;
  localparam logic [10:0] GPS_G1_TAPS = 11'b010_0000_0100;
  localparam logic [10:0] GPS_G2_TAPS = 11'b011_1010_0110;
  localparam logic [10:0] BDS_G1_TAPS = 11'b111_1100_0001;
  localparam logic [10:0] BDS_G2_TAPS = 11'b101_1001_1111;

  localparam int GPS_LENGTH = 1023;
  localparam int BDS_LENGTH = 2046;

  function automatic logic [10:0] shift(input logic [10:0] state, input logic [10:0] feedback);
    shift = {state[9:0], ^(state & feedback)};
  endfunction

  function automatic logic [10:0] pair(input int first, input int second);
    pair = (11'd1 << (first - 1)) | (11'd1 << (second - 1));
  endfunction

  // g2 phase selector of IS-GPS-200 table 3-Ia, prn 1 to 32
  function automatic logic [10:0] gps_select(input logic [5:0] prn);
    case (prn)
      6'd2:    gps_select = pair(3, 7);
      6'd3:    gps_select = pair(4, 8);
      6'd4:    gps_select = pair(5, 9);
      6'd5:    gps_select = pair(1, 9);
      6'd6:    gps_select = pair(2, 10);
      6'd7:    gps_select = pair(1, 8);
      6'd8:    gps_select = pair(2, 9);
      6'd9:    gps_select = pair(3, 10);
      6'd10:   gps_select = pair(2, 3);
      6'd11:   gps_select = pair(3, 4);
      6'd12:   gps_select = pair(5, 6);
      6'd13:   gps_select = pair(6, 7);
      6'd14:   gps_select = pair(7, 8);
      6'd15:   gps_select = pair(8, 9);
      6'd16:   gps_select = pair(9, 10);
      6'd17:   gps_select = pair(1, 4);
      6'd18:   gps_select = pair(2, 5);
      6'd19:   gps_select = pair(3, 6);
      6'd20:   gps_select = pair(4, 7);
      6'd21:   gps_select = pair(5, 8);
      6'd22:   gps_select = pair(6, 9);
      6'd23:   gps_select = pair(1, 3);
      6'd24:   gps_select = pair(4, 6);
      6'd25:   gps_select = pair(5, 7);
      6'd26:   gps_select = pair(6, 8);
      6'd27:   gps_select = pair(7, 9);
      6'd28:   gps_select = pair(8, 10);
      6'd29:   gps_select = pair(1, 6);
      6'd30:   gps_select = pair(2, 7);
      6'd31:   gps_select = pair(3, 8);
      6'd32:   gps_select = pair(4, 9);
      default: gps_select = pair(2, 6);
    endcase
  endfunction

  // g2 phase assignment of the beidou open service icd for b1i, prn 1 to 37
  function automatic logic [10:0] bds_select(input logic [5:0] prn);
    case (prn)
      6'd2:    bds_select = pair(1, 4);
      6'd3:    bds_select = pair(1, 5);
      6'd4:    bds_select = pair(1, 6);
      6'd5:    bds_select = pair(1, 8);
      6'd6:    bds_select = pair(1, 9);
      6'd7:    bds_select = pair(1, 10);
      6'd8:    bds_select = pair(1, 11);
      6'd9:    bds_select = pair(2, 7);
      6'd10:   bds_select = pair(3, 4);
      6'd11:   bds_select = pair(3, 5);
      6'd12:   bds_select = pair(3, 6);
      6'd13:   bds_select = pair(3, 8);
      6'd14:   bds_select = pair(3, 9);
      6'd15:   bds_select = pair(3, 10);
      6'd16:   bds_select = pair(3, 11);
      6'd17:   bds_select = pair(4, 5);
      6'd18:   bds_select = pair(4, 6);
      6'd19:   bds_select = pair(4, 8);
      6'd20:   bds_select = pair(4, 9);
      6'd21:   bds_select = pair(4, 10);
      6'd22:   bds_select = pair(4, 11);
      6'd23:   bds_select = pair(5, 6);
      6'd24:   bds_select = pair(5, 8);
      6'd25:   bds_select = pair(5, 9);
      6'd26:   bds_select = pair(5, 10);
      6'd27:   bds_select = pair(5, 11);
      6'd28:   bds_select = pair(6, 8);
      6'd29:   bds_select = pair(6, 9);
      6'd30:   bds_select = pair(6, 10);
      6'd31:   bds_select = pair(6, 11);
      6'd32:   bds_select = pair(8, 9);
      6'd33:   bds_select = pair(8, 10);
      6'd34:   bds_select = pair(8, 11);
      6'd35:   bds_select = pair(9, 10);
      6'd36:   bds_select = pair(9, 11);
      6'd37:   bds_select = pair(10, 11);
      default: bds_select = pair(1, 3);
    endcase
  endfunction

  // register states at chips 0, 1 and 2
  localparam logic [10:0] GPS_G1_AT_1 = shift(GPS_INITIAL, GPS_G1_TAPS);
  localparam logic [10:0] GPS_G2_AT_1 = shift(GPS_INITIAL, GPS_G2_TAPS);
  localparam logic [10:0] GPS_G1_AT_2 = shift(GPS_G1_AT_1, GPS_G1_TAPS);
  localparam logic [10:0] GPS_G2_AT_2 = shift(GPS_G2_AT_1, GPS_G2_TAPS);
  localparam logic [10:0] BDS_G1_AT_1 = shift(BDS_INITIAL, BDS_G1_TAPS);
  localparam logic [10:0] BDS_G2_AT_1 = shift(BDS_INITIAL, BDS_G2_TAPS);
  localparam logic [10:0] BDS_G1_AT_2 = shift(BDS_G1_AT_1, BDS_G1_TAPS);
  localparam logic [10:0] BDS_G2_AT_2 = shift(BDS_G2_AT_1, BDS_G2_TAPS);

  logic        system;
  logic [10:0] select;
  logic [10:0] g1;
  logic [10:0] g2;
  logic [10:0] index;
  logic        reload;
  logic        g1_out;
  logic        chip_gen;
  logic        chip_second;
  logic [10:0] g1_feedback;
  logic [10:0] g2_feedback;
  logic [10:0] g1_start;
  logic [10:0] g2_start;
  logic [10:0] g1_initial;
  logic [10:0] g2_initial;
  logic [10:0] last_index;

  logic [5:0]  prn;

  // code choice, latched when the channel is armed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      system <= 1'b0;
      prn <= '0;
    end else if (load) begin
      system <= load_system;
      prn <= load_prn;
    end
  end

  assign select = system ? bds_select(prn) : gps_select(prn);

  assign g1_feedback = system ? BDS_G1_TAPS : GPS_G1_TAPS;
  assign g2_feedback = system ? BDS_G2_TAPS : GPS_G2_TAPS;
  assign g1_initial = system ? BDS_INITIAL : GPS_INITIAL;
  assign g2_initial = system ? BDS_INITIAL : GPS_INITIAL;
  assign g1_start = system ? BDS_G1_AT_2 : GPS_G1_AT_2;
  assign g2_start = system ? BDS_G2_AT_2 : GPS_G2_AT_2;
  assign last_index = system ? 11'(BDS_LENGTH - 1) : 11'(GPS_LENGTH - 1);
  assign code_system = system;

  // chips 0 and 1 from the fixed start states
  assign chip_first = (system ? BDS_INITIAL[10] : GPS_INITIAL[9]) ^ (^(g2_initial & select));
  assign chip_second = (system ? BDS_G1_AT_1[10] : GPS_G1_AT_1[9])
                     ^ (^((system ? BDS_G2_AT_1 : GPS_G2_AT_1) & select));

  // generator output, two chips ahead of the prompt chip
  assign g1_out = system ? g1[10] : g1[9];
  assign chip_gen = g1_out ^ (^(g2 & select));

  // registers and the prompt chip index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1 <= '0;
      g2 <= '0;
      index <= '0;
      last_chip <= 1'b0;
      reload <= 1'b0;
      chip_prev <= 1'b0;
      chip_cur <= 1'b0;
      chip_next <= 1'b0;
    end else if (restart) begin
      g1 <= g1_start;
      g2 <= g2_start;
      index <= '0;
      last_chip <= 1'b0;
      reload <= 1'b0;
      chip_prev <= chip_first;
      chip_cur <= chip_first;
      chip_next <= chip_second;
    end else if (advance) begin
      // the registers restart when they have produced the last chip of the period
      g1 <= reload ? g1_initial : shift(g1, g1_feedback);
      g2 <= reload ? g2_initial : shift(g2, g2_feedback);
      index <= last_chip ? '0 : index + 11'd1;
      last_chip <= (index == last_index - 11'd1);
      reload <= (index == last_index - 11'd3);
      chip_prev <= chip_cur;
      chip_cur <= chip_next;
      chip_next <= chip_gen;
    end
  end

endmodule
