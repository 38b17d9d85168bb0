package sra_stepping_pkg;

  // stepping B, version 2: a metal-only change of stepping A
  localparam logic [31:0] IDENTITY = 32'h5352_4102;

endpackage
