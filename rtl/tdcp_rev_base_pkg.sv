package tdcp_rev_pkg;

  localparam bit INTEGRITY = 1'b0;
  localparam logic [7:0] REVISION = 8'h01;

endpackage
