module issue_rules_check (
  input logic       clk,
  input logic       reset,
  input logic       launch_valid,
  input logic [1:0] launch_phase,
  input logic [1:0] launch_slot,
  input logic [6:0] launch_block,
  input logic       launch_first,
  input logic       launch_last,
  input logic       go,
  input logic       b_valid,
  input logic [4:0] since,
  input logic [4:0] frame_length,
  input logic [1:0] b_slot,
  input logic       b_first,
  input logic [1:0] next_slot,
  input logic [3:0] busy,
  input logic [5:0] timer [4],
  input logic [1:0] slot [8],
  input logic [3:0] count,
  input logic [3:0] count_n
);

  // reset for the first two edges, then never again
  logic [1:0] boot = 2'd0;

  always_ff @(posedge clk)
    if (boot != 2'd3)
      boot <= boot + 2'd1;

  // the input side never pushes a ninth block
  always_comb begin
    assume (reset == (boot < 2'd2));
    assume (count_n <= 4'd8);
  end

  // launch history
  logic [5:0] gap = 6'd63;
  logic [1:0] phase_q = 2'd0;
  logic [1:0] pair_slot;

  always_ff @(posedge clk)
    if (reset) begin
      gap <= 6'd63;
      phase_q <= 2'd0;
    end else if (launch_valid) begin
      gap <= 6'd1;
      phase_q <= launch_phase;
      pair_slot <= launch_slot;
    end else if (gap != 6'd63) begin
      gap <= gap + 6'd1;
    end

  // phase of the last frame's first launch
  logic [1:0] frame_phase = 2'd0;

  always_ff @(posedge clk)
    if (reset)
      frame_phase <= 2'd0;
    else if (launch_valid && launch_phase != 2'd2)
      frame_phase <= launch_phase;

  logic [1:0] fp;

  assign fp = launch_valid && launch_phase != 2'd2 ? launch_phase : frame_phase;

  logic [5:0] last_age [3];

  always_ff @(posedge clk)
    for (int s = 0; s < 3; s++)
      if (reset)
        last_age[s] <= 6'd63;
      else if (launch_valid && launch_slot == 2'(s) && launch_last)
        last_age[s] <= 6'd1;
      else if (last_age[s] != 6'd63)
        last_age[s] <= last_age[s] + 6'd1;

  always_comb
    if (boot == 2'd2) begin
      assert (count == 4'd0 && next_slot == 2'd0 && since == 5'd31 && frame_length == 5'd18 && !b_valid);
      assert (!launch_valid && gap == 6'd63 && phase_q == 2'd0 && frame_phase == 2'd0);
      for (int s = 0; s < 3; s++)
        assert (timer[s] == 6'd63 && last_age[s] == 6'd63);
    end

  always_comb
    if (boot == 2'd3) begin
      // rules
      if (launch_valid)
        assert (launch_phase != 2'd3 && launch_slot != 2'd3);
      if (launch_valid && launch_phase == 2'd2)
        assert (phase_q == 2'd1 && gap == 6'd7);
      if (phase_q == 2'd1 && gap == 6'd7)
        assert (launch_valid && launch_phase == 2'd2);
      if (launch_valid && launch_phase != 2'd2)
`ifdef TWIN
        assert (phase_q == 2'd0 ? gap >= 6'd19 : phase_q == 2'd2 ? gap >= 6'd23 : 1'b0);
`else
        assert (phase_q == 2'd0 ? gap >= 6'd18 : phase_q == 2'd2 ? gap >= 6'd23 : 1'b0);
`endif
      if (launch_valid && launch_first && launch_phase != 2'd2)
        assert (last_age[launch_slot] >= 6'd34);

      // supporting invariants
      assert (phase_q != 2'd3 && frame_phase <= 2'd1 && next_slot != 2'd3 && (!b_valid || b_slot != 2'd3));
      assert (since != 5'd0);
      assert (frame_length == (fp == 2'd1 ? 5'd30 : 5'd18));
      assert (b_valid == (fp == 2'd1 && since <= 5'd7));
      if (launch_valid)
        assert (launch_phase == 2'd2 ? since == 5'd8 && frame_phase == 2'd1 : since == 5'd1);
      if (since != 5'd31)
        assert (frame_phase == 2'd1 && since >= 5'd9 ? gap == 6'(since) - 6'd8 && phase_q == 2'd2
                : since >= 5'd2 ? gap == 6'(since) - 6'd1 && phase_q == frame_phase : 1'b1);
      else
        assert (gap >= 6'd23 && (phase_q == 2'd2 || (phase_q == 2'd0 && gap >= 6'd30)));
      if (b_valid && since >= 5'd2)
        assert (phase_q == 2'd1);
      for (int i = 0; i < 8; i++)
        if (4'(i) < count)
          assert (slot[i] != 2'd3);
      assert (count <= 4'd8);
      for (int s = 0; s < 3; s++)
        assert (timer[s] == last_age[s]);
    end

endmodule

bind issue_control issue_rules_check u_rules_check (
  .clk          (clk),
  .reset        (reset),
  .launch_valid (launch_valid),
  .launch_phase (launch_phase),
  .launch_slot  (launch_slot),
  .launch_block (launch_block),
  .launch_first (launch_first),
  .launch_last  (launch_last),
  .go           (go),
  .b_valid      (b_valid),
  .since        (since),
  .frame_length (frame_length),
  .b_slot       (b_slot),
  .b_first      (b_first),
  .next_slot    (next_slot),
  .busy         (busy),
  .timer        (timer),
  .slot         (slot),
  .count        (count),
  .count_n      (count_n)
);
