module clock_source (
  output logic clk
);
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
endmodule

module NAND2x1_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
endmodule

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
