package tdcp_rev_pkg;

  localparam bit INTEGRITY = 1'b1;
  localparam logic [7:0] REVISION = 8'h02;

endpackage
