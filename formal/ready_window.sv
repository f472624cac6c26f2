module ready_window_check (
  input logic       clk,
  input logic       reset,
  input logic       partition_clear,
  input logic [1:0] state,
  input logic [3:0] guard
);

  localparam logic [1:0] SWEEP = 2'd2;

  // a partition's ready differs from its sweep's own only within two cycles of the
  // top's reset or three of a clear pulse; the check covers six of each
`ifdef TWIN
  localparam int WINDOW = 10;
`else
  localparam int WINDOW = 6;
`endif

  logic started = 1'b0;
  logic [WINDOW-1:0] reset_history = '0;
  logic [WINDOW-1:0] clear_history = '0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_history <= {reset_history[WINDOW-2:0], reset};
    clear_history <= {clear_history[WINDOW-2:0], partition_clear};
  end

  // ready_q is read only by the sweep state's exit
  always_comb begin
    // the top starts in reset
    assume (started || reset);

    if (state == SWEEP && guard >= 4'd8 && !reset)
      assert (reset_history == '0 && clear_history == '0);

    // the guard restarts at each reset and clear pulse
    for (int i = 0; i < WINDOW; i++) begin
      if (reset_history[i])
        assert (guard <= 4'(i) && state == SWEEP);
      if (clear_history[i])
        assert (guard <= 4'(i + 1) && state == SWEEP);
    end
  end

endmodule

bind clear_control ready_window_check u_ready_window_check (
  .clk             (clk),
  .reset           (reset),
  .partition_clear (partition_clear),
  .state           (state),
  .guard           (guard)
);
