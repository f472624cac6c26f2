module lane_beats (
  input logic       clk,
  input logic       reset,
  input logic       clear,
  input logic       scan_en,
  input logic       iss_valid,
  input logic [1:0] iss_slot,
  input logic [6:0] iss_block,
  input logic       iss_first,
  input logic       iss_last,
  input logic       gain_valid,
  input logic [1:0] phase
);

  // reset for the first three edges, then never again
  logic [1:0] boot = 2'd0;

  always_ff @(posedge clk)
    if (boot != 2'd3)
      boot <= boot + 2'd1;

  logic started;

  assign started = boot == 2'd3;

  always_comb begin
    assume (reset == (boot != 2'd3));
    assume (!clear);
    assume (!scan_en);
    if (!started)
      assume (!iss_valid);
  end

  // frame spacing
  logic [5:0] gap = 6'd63;
  logic [1:0] phase_q = 2'd0;
  logic [1:0] pair_slot = 2'd0;

  always_ff @(posedge clk)
    if (iss_valid) begin
      gap <= 6'd1;
      phase_q <= phase;
      pair_slot <= iss_slot;
    end else if (gap != 6'd63) begin
      gap <= gap + 6'd1;
    end

  always_comb begin
    if (iss_valid)
      assume (phase != 2'd3);
    if (iss_valid && phase == 2'd2)
      assume (phase_q == 2'd1 && gap == 6'd7);
    if (started && phase_q == 2'd1 && gap == 6'd7)
      assume (iss_valid && phase == 2'd2);
`ifndef FREE_FRAMES
    if (iss_valid && phase != 2'd2)
      assume (phase_q == 2'd0 ? gap >= 6'd18 : phase_q == 2'd2 ? gap >= 6'd23 : 1'b0);
`endif
  end

  // gain vectors reach the lane 22, 36 or 30 cycles after a single, A or B beat
  logic [35:0] due = '0;

  always_ff @(posedge clk)
    due <= (due >> 1) | (!iss_valid ? 36'd0 : phase == 2'd0 ? 36'd1 << 21 : phase == 2'd1 ? 36'd1 << 35 : 36'd1 << 29);

  always_comb
    assume (gain_valid == due[0]);

  // each slot's open block, its number and the cycles since its last beat
  logic [2:0]      open = '0;
  logic [2:0][5:0] age = '1;
  logic [2:0][6:0] block;

  always_ff @(posedge clk)
    for (int s = 0; s < 3; s++) begin
      if (iss_valid && iss_slot == 2'(s)) begin
        if (iss_first) begin
          open[s] <= 1'b1;
          block[s] <= iss_block;
        end
        if (iss_last) begin
          open[s] <= 1'b0;
          age[s] <= 6'd0;
        end
      end else if (age[s] != 6'd63) begin
        age[s] <= age[s] + 6'd1;
      end
    end

  // slot reuse after 34 cycles and block reuse after 63
  always_comb
    if (iss_valid) begin
      assume (iss_slot != 2'd3);
      assume (!(iss_first && iss_last));
      if (phase == 2'd2)
        assume (iss_slot != pair_slot);
      if (iss_first) begin
        assume (!open[iss_slot] && age[iss_slot] >= 6'd33);
        for (int s = 0; s < 3; s++)
          if (open[s] || age[s] < 6'd62)
            assume (iss_block != block[s]);
      end else begin
        assume (open[iss_slot]);
      end
    end

endmodule

// the phase is left unconnected, so each beat's phase is a free input
bind lane lane_beats u_beats (
  .clk        (clk),
  .reset      (reset),
  .clear      (clear),
  .scan_en    (scan_en),
  .iss_valid  (iss_valid),
  .iss_slot   (iss_slot),
  .iss_block  (iss_block),
  .iss_first  (iss_first),
  .iss_last   (iss_last),
  .gain_valid (gain_valid),
  .phase      ()
);
