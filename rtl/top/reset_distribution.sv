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

  // each partition registers its reset at the pin as the third stage, so the
  // top's own logic takes a third stage of its own
  always_ff @(posedge clk) begin
    stage1          <= synchronized;
    stage2          <= stage1;
    partition_reset <= stage1;
    top_reset       <= stage2;
  end

endmodule
