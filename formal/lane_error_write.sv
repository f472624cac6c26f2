module lane_error_write_check (
  input logic       clk,
  input logic       reset_q,
  input logic [1:0] queue_head,
  input logic [2:0] queue_count,
  input logic [1:0] queue_tail,
  input logic       beat,
  input logic [3:0] entry_ready,
  input logic       issue_valid,
  input logic [1:0] issue_kind,
  input logic [3:0] issue_cycle,
  input logic [1:0] issue_slot,
  input logic       alpha_phase,
  input logic [1:0] issue_step,
  input logic       a_valid,
  input logic [1:0] a_kind,
  input logic [3:0] a_cycle,
  input logic       a_alpha,
  input logic       e_valid,
  input logic [1:0] e_slot,
  input logic [1:0] e_entry,
  input logic       e_last
);

  localparam logic [1:0] KIND_INNOV = 2'd1;
  localparam logic [1:0] KIND_UPDATE = 2'd2;

  logic armed = 1'b0;

  always_ff @(posedge clk)
    if (reset_q)
      armed <= 1'b1;

  // an error write from the last step of an update or a prediction
  logic extra;
  logic [2:0] dirty;

  always_ff @(posedge clk)
    if (reset_q) begin
      extra <= 1'b0;
      dirty <= '0;
    end else begin
      extra <= a_valid && a_kind != KIND_INNOV && a_cycle == 4'd5;
      if (extra)
        dirty[e_slot] <= 1'b1;
      else if (e_valid)
        dirty[e_slot] <= 1'b0;
    end

  // the error registers of a slot are read by its updates and by the last step of alpha
  logic [1:0] read_slot;

  assign read_slot = issue_slot == 2'd3 ? 2'd0 : issue_slot;

  // the accumulators are read only within one innovation, which runs without a gap
  logic       innov_q;
  logic [3:0] cycle_q;

  always_ff @(posedge clk) begin
    innov_q <= a_valid && a_kind == KIND_INNOV && !a_alpha;
    cycle_q <= a_cycle;
  end

  always_comb
    if (armed) begin
      if (issue_valid && (issue_kind == KIND_UPDATE || (alpha_phase && issue_step == 2'd3)))
        assert (!dirty[read_slot]);
      if (extra && !e_last)
        assert (!(beat && queue_tail == e_entry) && (e_entry - queue_head >= 2'(queue_count) && queue_count != 3'd4 || entry_ready[e_entry]));
      if (a_valid && a_kind == KIND_INNOV && !a_alpha && a_cycle != 4'd0)
        assert (innov_q && cycle_q + 4'd1 == a_cycle);
    end

endmodule

bind lane lane_error_write_check u_error_write_check (
  .clk         (clk),
  .reset_q     (reset_q),
  .queue_head  (queue_head),
  .queue_count (queue_count),
  .queue_tail  (queue_tail),
  .beat        (beat),
  .entry_ready (entry_ready),
  .issue_valid (issue_valid),
  .issue_kind  (issue_kind),
  .issue_cycle (issue_cycle),
  .issue_slot  (issue_slot),
  .alpha_phase (alpha_phase),
  .issue_step  (issue_step),
  .a_valid     (a_valid),
  .a_kind      (a_kind),
  .a_cycle     (a_cycle),
  .a_alpha     (a_alpha),
  .e_valid     (e_valid),
  .e_slot      (e_slot),
  .e_entry     (e_entry),
  .e_last      (e_last)
);
