module lane_slot_wait_check (
  input logic       clk,
  input logic       task_active,
  input logic       innov_found,
  input logic [1:0] innov_slot,
  input logic [3:0] slot_wait
);

  // one clk edge from any state is enough, so only the state before the first edge is left out
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (started) begin
`ifdef TWIN
      assert (!(innov_found && slot_wait[innov_slot]));
`else
      assert (!(innov_found && !task_active && slot_wait[innov_slot]));
`endif
    end

endmodule

bind lane lane_slot_wait_check u_slot_wait_check (
  .clk         (clk),
  .task_active (task_active),
  .innov_found (innov_found),
  .innov_slot  (innov_slot),
  .slot_wait   (slot_wait)
);
