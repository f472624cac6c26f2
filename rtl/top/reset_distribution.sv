module reset_distribution (
  input  logic clk,
  input  logic rst_n,
  output logic top_reset,
  output logic partition_reset
);

  logic synchronized;
  logic stage1;
  logic stage2;

  reset_synchronizer u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (synchronized)
  );

  // the top's own copy of the last stage keeps every level on the same edge
  always_ff @(posedge clk) begin
    stage1          <= synchronized;
    stage2          <= stage1;
    partition_reset <= stage2;
    top_reset       <= stage2;
  end

endmodule
