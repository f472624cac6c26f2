module lane_queue_bound (
  input logic       clk,
  input logic [2:0] queue_count
);

  // the bound that lane_queue_depth states, assumed here
  always_comb
    assume (queue_count <= 3'd3);

endmodule

bind lane lane_queue_bound u_queue_bound (
  .clk         (clk),
  .queue_count (queue_count)
);
