module lane_load_request_check (
  input logic       clk,
  input logic       reset_q,
  input logic [1:0] queue_head,
  input logic [2:0] queue_count,
  input logic [1:0] queue_tail,
  input logic       beat,
  input logic       entry_first [4],
  input logic [3:0] entry_requested,
  input logic       load_grant,
  input logic       load_found,
  input logic [1:0] load_entry
);

  logic armed = 1'b0;

  always_ff @(posedge clk)
    if (reset_q)
      armed <= 1'b1;

  // the requested flags as they would be if every load grant also marked entry 2
  logic [3:0] marked;

  always_ff @(posedge clk)
    if (reset_q) begin
      marked <= '0;
    end else begin
      logic [3:0] next;
      next = marked;
      if (beat)
        next[queue_tail] = 1'b0;
      if (load_grant) begin
        next[load_entry] = 1'b1;
        next[2] = 1'b1;
      end
      marked <= next;
    end

  // the flags are read only for queued first entries and for the registered choice
  always_comb
    if (armed) begin
      for (int e = 0; e < 4; e++)
        if (2'(e) - queue_head < 2'(queue_count) || queue_count == 3'd4)
          if (entry_first[e])
            assert (marked[e] == entry_requested[e]);
      if (load_found)
        assert (marked[load_entry] == entry_requested[load_entry]);
    end

endmodule

bind lane lane_load_request_check u_load_request_check (
  .clk             (clk),
  .reset_q         (reset_q),
  .queue_head      (queue_head),
  .queue_count     (queue_count),
  .queue_tail      (queue_tail),
  .beat            (beat),
  .entry_first     (entry_first),
  .entry_requested (entry_requested),
  .load_grant      (load_grant),
  .load_found      (load_found),
  .load_entry      (load_entry)
);
