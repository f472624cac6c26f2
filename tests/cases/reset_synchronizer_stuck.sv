module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // never asserted, so no register of its domain is reset
  assign reset = 1'b0;

endmodule
