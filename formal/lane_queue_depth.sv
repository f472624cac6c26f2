module lane_queue_depth_check (
  input logic       clk,
  input logic       reset_q,
  input logic [2:0] queue_count
);

  logic armed = 1'b0;

  always_ff @(posedge clk)
    if (reset_q)
      armed <= 1'b1;

  always_comb
    if (armed)
      assert (queue_count <= 3'd3);

endmodule

bind lane lane_queue_depth_check u_queue_depth_check (
  .clk         (clk),
  .reset_q     (reset_q),
  .queue_count (queue_count)
);
