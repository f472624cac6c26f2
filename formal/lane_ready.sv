module lane_ready_check (
  input logic clk,
  input logic reset,
  input logic clear,
  input logic ready,
  input logic reset_q,
  input logic clear_q,
  input logic sweep_active
);

  // two clk edges from any state give the pin history that ready depends on
  logic [1:0] edges = 2'd0;
  logic       ready_before = 1'b0;
  logic [1:0] reset_history = 2'b00;
  logic [1:0] clear_history = 2'b00;

  always_ff @(posedge clk) begin
    if (edges != 2'd2)
      edges <= edges + 2'd1;
    ready_before  <= ready;
    reset_history <= {reset_history[0], reset};
    clear_history <= {clear_history[0], clear};
  end

  always_comb
    if (edges != 2'd0) begin
      assert (reset_q == reset_history[0] && clear_q == clear_history[0]);
      assert (!(ready && sweep_active));

      // ready falls only two cycles after a reset or clear at the pins
      if (edges == 2'd2 && ready_before && !ready)
`ifdef TWIN
        assert (reset_history[0] || clear_history[0]);
`else
        assert (reset_history[1] || clear_history[1]);
`endif
    end

endmodule

bind lane lane_ready_check u_ready_check (
  .clk          (clk),
  .reset        (reset),
  .clear        (clear),
  .ready        (ready),
  .reset_q      (reset_q),
  .clear_q      (clear_q),
  .sweep_active (sweep_active)
);
