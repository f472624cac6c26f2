module writeback_capture_half (
  input  logic         reset,
  input  logic         initialize,
  input  logic [19:0]  cov_init,
  input  logic [15:0]  cov_scale,
  input  logic [19:0]  proc_noise,
  input  logic         capture,
  input  logic         capture_half,
  input  logic [159:0] capture_data,
  input  logic [6:0]   capture_block,
  input  logic         write_grant
);

  logic         clk;
  logic         write_request;
  logic [6:0]   write_block;
  logic [319:0] write_data;

  clock_source u_clock (
    .clk (clk)
  );

  gain_writeback u_writeback (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .initialize    (initialize),
    .cov_init      (cov_init),
    .cov_scale     (cov_scale),
    .proc_noise    (proc_noise),
    .capture       (capture),
    .capture_half  (capture_half),
    .capture_data  (capture_data),
    .capture_block (capture_block),
    .write_grant   (write_grant),
    .write_request (write_request),
    .write_block   (write_block),
    .write_data    (write_data)
  );

  // cycle history
  logic started = 1'b0;
  logic first_half_before = 1'b0;
  logic pending = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    first_half_before <= capture && !capture_half;
    if (reset) begin
      pending <= 1'b0;
    end else if (capture && !capture_half) begin
      pending <= 1'b1;
    end else if (write_grant) begin
      pending <= 1'b0;
    end
  end

  always_comb begin
    // the gain starts in reset
    assume (started || reset);

    // a grant answers a pending request only (memory port)
    assume (!write_grant || write_request);

    // the last update's two halves are consecutive (gain engine schedule)
    assume ((capture && capture_half) == first_half_before);

    // a block's last update comes only after the previous write-back was granted
    // (beat timing, last beats at least 18 cycles apart)
`ifndef DROP_SPACING
    assume (!(capture && !capture_half && pending));
`endif

    // a request and the prediction steps lie within the write-back
    if (started && !reset) begin
      assert (!write_request || pending);
      assert (!(u_writeback.select_active || u_writeback.multiply_active || u_writeback.sum_active) || pending);
    end

    // in the second half the register is neither written nor read beyond group 0
    if (started && !reset && capture && capture_half) begin
      assert (!write_request);
      assert (!u_writeback.select_active || u_writeback.select_step == 3'd0);
    end
  end

endmodule
