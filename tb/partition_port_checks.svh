// partition port rules, checked at every copy of each partition
// each port is registered on both sides, so an output answers its reset or clear two edges later
module partition_port_checks #(
  parameter string VALID_NAME = "valid"
) (
  input logic clk,
  input logic reset,
  input logic clear,
  input logic ready,
  input logic valid
);

  // the sweep writes 128 words, so ready stays low for that long after the last reset or clear
  localparam int READY_LOW_FROM = 2;
  localparam int READY_LOW_UNTIL = 129;

  logic [1:0] reset_history;
  logic [1:0] restart_history;
  int since;

  initial begin
    reset_history = '0;
    restart_history = '0;
    since = -1;
  end

  always @(posedge clk) begin
    if (since >= 0 && since <= READY_LOW_UNTIL)
      since++;
    if (restart_history[1] || (since >= READY_LOW_FROM && since <= READY_LOW_UNTIL))
      if (ready !== 1'b0)
        ellijay_tb.fail($sformatf("%m: ready is %b %0d cycles after reset or clear was last high", ready, since));
    if (reset_history[1] && valid !== 1'b0)
      ellijay_tb.fail($sformatf("%m: %s is %b two cycles into a reset", VALID_NAME, valid));

    reset_history = {reset_history[0], reset === 1'b1};
    restart_history = {restart_history[0], reset === 1'b1 || clear === 1'b1};
    if (reset === 1'b1 || clear === 1'b1)
      since = 0;
  end

endmodule

bind gain partition_port_checks #(.VALID_NAME("gain_valid")) u_port_checks (
  .clk   (clk),
  .reset (reset),
  .clear (clear),
  .ready (ready),
  .valid (gain_valid)
);

bind lane partition_port_checks #(.VALID_NAME("row_valid")) u_port_checks (
  .clk   (clk),
  .reset (reset),
  .clear (clear),
  .ready (ready),
  .valid (row_valid)
);
