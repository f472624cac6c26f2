module regroup_buffer (
  input  logic         clk,
  input  logic         write,
  input  logic [6:0]   write_address,
  input  logic [191:0] write_word,
  input  logic         read,
  input  logic [6:0]   read_address,
  output logic [191:0] read_word
);

  for (genvar b = 0; b < 3; b++) begin : g_bank
    sram_1r1w_128x64 u_bank (
      .clk   (clk),
      .wen   (write),
      .waddr (write_address),
      .wdata (write_word[64*b +: 64]),
      .ren   (read),
      .raddr (read_address),
      .rdata (read_word[64*b +: 64])
    );
  end

endmodule
