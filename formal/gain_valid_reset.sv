module gain_valid_reset (
  input  logic         rst_n,
  input  logic         clear,
  input  logic [23:0]  cfg_noise,
  input  logic [19:0]  cfg_cov_init,
  input  logic [15:0]  cfg_cov_scale,
  input  logic [19:0]  cfg_proc_noise,
  input  logic         iss_valid,
  input  logic [1:0]   iss_phase,
  input  logic [1:0]   iss_slot,
  input  logic [6:0]   iss_block,
  input  logic         iss_first,
  input  logic         iss_last,
  input  logic         iss_drop,
  input  logic [127:0] iss_mean,
  input  logic [63:0]  iss_var
);

  localparam logic [2:0] OP_K = 3'd4;

  logic         clk;
  logic         top_reset;
  logic         partition_reset;
  logic [4:0]   scan_out;
  logic [1:0]   spare_out;
  logic         ready;
  logic         gain_valid;
  logic [159:0] gain_k;

  clock_source u_clock (
    .clk (clk)
  );

  reset_distribution u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .top_reset       (top_reset),
    .partition_reset (partition_reset)
  );

  gain u_gain (
    .clk            (clk),
    .reset          (partition_reset),
    .scan_en        (1'b0),
    .scan_in        (5'd0),
    .scan_out       (scan_out),
    .spare_in       (2'd0),
    .spare_out      (spare_out),
    .clear          (clear),
    .ready          (ready),
    .cfg_noise      (cfg_noise),
    .cfg_cov_init   (cfg_cov_init),
    .cfg_cov_scale  (cfg_cov_scale),
    .cfg_proc_noise (cfg_proc_noise),
    .iss_valid      (iss_valid),
    .iss_phase      (iss_phase),
    .iss_slot       (iss_slot),
    .iss_block      (iss_block),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_drop       (iss_drop),
    .iss_mean       (iss_mean),
    .iss_var        (iss_var),
    .gain_valid     (gain_valid),
    .gain_k         (gain_k)
  );

  // rst_n history, for its minimum length of 8 cycles (Resets)
  logic       started = 1'b0;
  logic       rst_n_before = 1'b0;
  logic [3:0] low_cycles = 4'd0;
  logic [2:0] edges = 3'd0;
  logic       reset_q_before = 1'b1;
  logic       k_before = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (edges != 3'd7)
      edges <= edges + 3'd1;
    rst_n_before <= rst_n;
    if (rst_n)
      low_cycles <= 4'd0;
    else if (low_cycles != 4'd15)
      low_cycles <= low_cycles + 4'd1;
    reset_q_before <= u_gain.reset_q;
    k_before <= u_gain.sum_op == OP_K;
  end

  always_comb begin
    // the block starts with rst_n low, and each low pulse lasts 8 cycles or more
    assume (started || !rst_n);
    if (started && rst_n && !rst_n_before)
      assume (low_cycles >= 4'd7);

    // the two reset branches leave the same edge: the gain's reset register and the top's
    // reset distribution are equal, so the top's k_valid register is in reset wherever the
    // gain's valid flop could take a K in its reset
    // the reset pipelines hold power-up values for their first six edges
`ifdef TWIN
    if (edges >= 3'd4) begin
`else
    if (edges == 3'd7) begin
`endif
      assert (u_gain.reset_q == top_reset);
      if (reset_q_before && k_before)
        assert (top_reset);
    end
  end

endmodule
