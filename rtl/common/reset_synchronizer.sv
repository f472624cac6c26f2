module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    reset  <= stage1;
  end

endmodule
