module beat_path_delay_check (
  input logic        clk,
  input logic        reset,
  input logic        launch_valid,
  input logic [1:0]  launch_phase,
  input logic [1:0]  launch_slot,
  input logic [6:0]  launch_block,
  input logic        launch_first,
  input logic        launch_last,
  input logic        iss_valid,
  input logic [1:0]  iss_phase,
  input logic [1:0]  iss_slot,
  input logic [6:0]  iss_block,
  input logic        iss_first,
  input logic        iss_last
);

  // reset for the first two edges, then never again
  logic [1:0] boot = 2'd0;

  always_ff @(posedge clk)
    if (boot != 2'd3)
      boot <= boot + 2'd1;

  always_comb
    assume (reset == (boot < 2'd2));

  // the launch register's fields, eleven cycles later
  localparam int DELAY = 11;

  logic [DELAY-1:0] valid_q = '0;
  logic [12:0]      fields_q [DELAY];
  logic [3:0]       filled = 4'd0;

  always_ff @(posedge clk) begin
    valid_q <= reset ? '0 : {valid_q[DELAY-2:0], launch_valid};
    fields_q[0] <= {launch_phase, launch_slot, launch_block, launch_first, launch_last};
    for (int s = 1; s < DELAY; s++)
      fields_q[s] <= fields_q[s-1];
    if (filled != 4'(DELAY))
      filled <= filled + 4'd1;
  end

  always_comb
    if (boot == 2'd3) begin
`ifdef TWIN
      assert (iss_valid == valid_q[DELAY-2]);
`else
      assert (iss_valid == valid_q[DELAY-1]);
`endif
      if (iss_valid && filled == 4'(DELAY))
        assert ({iss_phase, iss_slot, iss_block, iss_first, iss_last} == fields_q[DELAY-1]);
    end

endmodule

bind beat_path beat_path_delay_check u_delay_check (
  .clk          (clk),
  .reset        (reset),
  .launch_valid (launch_valid),
  .launch_phase (launch_phase),
  .launch_slot  (launch_slot),
  .launch_block (launch_block),
  .launch_first (launch_first),
  .launch_last  (launch_last),
  .iss_valid    (iss_valid),
  .iss_phase    (iss_phase),
  .iss_slot     (iss_slot),
  .iss_block    (iss_block),
  .iss_first    (iss_first),
  .iss_last     (iss_last)
);
