module clear_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear_request,
  input  logic [4:0] partition_ready,
  input  logic       block_open,
  input  logic       llr_busy,
  input  logic       llr_accept,
  input  logic       launch_valid,
  input  logic [3:0] blocks,
  input  logic       beat_active,

  output logic       accept_enable,
  output logic       clearing,
  output logic       partition_clear,
  output logic       counters_clear,
  output logic       busy
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWEEP
  } state_t;

  state_t     state;
  logic [3:0] guard;
  logic [6:0] quiet;
  logic [4:0] ready_q;

  // quiet counts from the last beat on the partition pins, and the pulse leaves
  // a cycle after the decision, so it comes 80 cycles after that beat. An llr
  // taken or a launch in the decision's own cycle shows in none of these yet.
  wire drained = !block_open && !llr_busy && !llr_accept && !launch_valid && blocks == 4'd0 && quiet >= 7'd79;

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= SWEEP;
      guard           <= 4'd0;
      quiet           <= 7'd0;
      ready_q         <= 5'd0;
      partition_clear <= 1'b0;
      counters_clear  <= 1'b0;
    end else begin
      ready_q         <= partition_ready;
      partition_clear <= 1'b0;
      counters_clear  <= 1'b0;

      if (beat_active)
        quiet <= 7'd1;
      else if (quiet != 7'd127)
        quiet <= quiet + 7'd1;

      if (guard != 4'd15)
        guard <= guard + 4'd1;

      case (state)
        IDLE:
          if (clear_request)
            state <= DRAIN;
        DRAIN:
          if (drained) begin
            state           <= SWEEP;
            guard           <= 4'd0;
            partition_clear <= 1'b1;
            counters_clear  <= 1'b1;
          end
        default:
          // the partitions' ready falls a few cycles after the pulse
          if (guard >= 4'd8 && &ready_q)
            state <= IDLE;
      endcase
    end
  end

  assign accept_enable = state != SWEEP;
  assign clearing      = state == DRAIN;
  assign busy          = state != IDLE;

endmodule
