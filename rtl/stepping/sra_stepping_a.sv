package sra_stepping_pkg;

  // stepping A, version 1
  localparam logic [31:0] IDENTITY = 32'h5352_4101;

endpackage
