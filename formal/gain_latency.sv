module gain_latency_check (
  input logic       clk,
  input logic       reset,
  input logic       clear,
  input logic       scan_en,
  input logic       iss_valid,
  input logic [1:0] iss_phase,
  input logic       gain_valid
);

  // reset for the first two edges, then never again
  logic [1:0] boot = 2'd0;

  always_ff @(posedge clk)
    if (boot != 2'd3)
      boot <= boot + 2'd1;

  always_comb begin
    assume (reset == (boot < 2'd2));
    assume (!scan_en);
    assume (!clear);
    if (boot != 2'd3)
      assume (!iss_valid);
  end

  // beat spacing
  logic [5:0] gap = 6'd63;
  logic [1:0] phase_q = 2'd0;

  always_ff @(posedge clk)
    if (reset) begin
      gap <= 6'd63;
      phase_q <= 2'd0;
    end else if (iss_valid) begin
      gap <= 6'd1;
      phase_q <= iss_phase;
    end else if (gap != 6'd63) begin
      gap <= gap + 6'd1;
    end

  always_comb begin
    if (iss_valid)
      assume (iss_phase != 2'd3);
`ifndef TWIN
    if (iss_valid && iss_phase == 2'd2)
      assume (phase_q == 2'd1 && gap == 6'd7);
`endif
    if (!reset && phase_q == 2'd1 && gap == 6'd7)
      assume (iss_valid && iss_phase == 2'd2);
    if (iss_valid && iss_phase != 2'd2)
      assume (phase_q == 2'd0 ? gap >= 6'd18 : phase_q == 2'd2 ? gap >= 6'd23 : 1'b0);
  end

  // K leaves the gain 21 cycles after a single beat, 35 after pair A and 29 after pair B
  logic [36:0] due = '0;

  always_ff @(posedge clk)
    if (reset)
      due <= '0;
    else
      due <= (due >> 1) | (!iss_valid ? 37'd0 : iss_phase == 2'd0 ? 37'd1 << 20 : iss_phase == 2'd1 ? 37'd1 << 34 : 37'd1 << 28);

  always_comb
    if (boot == 2'd3)
      assert (gain_valid == due[0]);

endmodule

bind gain gain_latency_check u_latency_check (
  .clk        (clk),
  .reset      (reset),
  .clear      (clear),
  .scan_en    (scan_en),
  .iss_valid  (iss_valid),
  .iss_phase  (iss_phase),
  .gain_valid (gain_valid)
);
