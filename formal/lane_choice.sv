module lane_choice_check (
  input logic       clk,
  input logic       reset_q,
  input logic [1:0] queue_head,
  input logic [2:0] queue_count,
  input logic [1:0] entry_slot [4],
  input logic [6:0] entry_block [4],
  input logic       entry_first [4],
  input logic       entry_last [4],
  input logic [3:0] entry_sampled,
  input logic [3:0] entry_requested,
  input logic [3:0] entry_loaded,
  input logic [3:0] entry_started,
  input logic [3:0] slot_owned,
  input logic [3:0] slot_wait,
  input logic [1:0] wb_busy,
  input logic [1:0] wb_done,
  input logic [1:0] wb_write_pending,
  input logic [6:0] wb_block [2],
  input logic       wb_free,
  input logic       innov_next_found,
  input logic [1:0] innov_next_entry,
  input logic       load_next_found,
  input logic [1:0] load_next_entry
);

  logic armed = 1'b0;

  always_ff @(posedge clk)
    if (reset_q)
      armed <= 1'b1;

  // the innovation choice with the third entry checked against the fourth's slot
  logic [1:0] innov_other;

  always_comb begin
    innov_other = '0;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] e;
      logic blocked;
      e = queue_head + 2'(i);
      blocked = 1'b0;
      for (int j = 0; j < i; j++) begin
        logic [1:0] o;
        logic [1:0] s;
        o = queue_head + 2'(j);
        s = i == 2 && j == 1 ? o ^ 2'd2 : o;
        if (entry_slot[s] == entry_slot[e] && !entry_started[o])
          blocked = 1'b1;
      end
      if (3'(i) < queue_count && entry_sampled[e] && !entry_started[e] && !blocked
          && (!entry_first[e] || entry_loaded[e]) && !slot_wait[entry_slot[e]]
          && (!entry_last[e] || wb_free))
        innov_other = e;
    end
  end

  // the load choice with the third entry checked against the head twice
  logic [1:0] load_other;

  always_comb begin
    load_other = '0;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] e;
      logic blocked;
      e = queue_head + 2'(i);
      blocked = 1'b0;
      for (int j = 0; j < i; j++) begin
        logic [1:0] o;
        o = queue_head + (i == 2 && j == 1 ? 2'd0 : 2'(j));
        if (entry_block[o] == entry_block[e])
          blocked = 1'b1;
      end
      for (int w = 0; w < 2; w++)
        if (wb_busy[w] && (!wb_done[w] || wb_write_pending[w]) && wb_block[w] == entry_block[e])
          blocked = 1'b1;
      if (3'(i) < queue_count && entry_first[e] && !entry_requested[e] && !blocked
          && !slot_owned[entry_slot[e]])
        load_other = e;
    end
  end

  // whether a load is found with the fourth entry's second write-back test inverted
  logic load_inverted;

  always_comb begin
    load_inverted = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] e;
      logic blocked;
      e = queue_head + 2'(i);
      blocked = 1'b0;
      for (int j = 0; j < i; j++)
        if (entry_block[queue_head + 2'(j)] == entry_block[e])
          blocked = 1'b1;
      for (int w = 0; w < 2; w++)
        if ((wb_busy[w] && (!wb_done[w] || wb_write_pending[w]) && wb_block[w] == entry_block[e]) ^ (i == 3 && w == 1))
          blocked = 1'b1;
      if (3'(i) < queue_count && entry_first[e] && !entry_requested[e] && !blocked
          && !slot_owned[entry_slot[e]])
        load_inverted = 1'b1;
    end
  end

  always_comb
    if (armed) begin
      if (innov_next_found)
        assert (innov_other == innov_next_entry);
      if (load_next_found)
        assert (load_other == load_next_entry);
      assert (load_inverted == load_next_found);
    end

endmodule

bind lane lane_choice_check u_choice_check (
  .clk              (clk),
  .reset_q          (reset_q),
  .queue_head       (queue_head),
  .queue_count      (queue_count),
  .entry_slot       (entry_slot),
  .entry_block      (entry_block),
  .entry_first      (entry_first),
  .entry_last       (entry_last),
  .entry_sampled    (entry_sampled),
  .entry_requested  (entry_requested),
  .entry_loaded     (entry_loaded),
  .entry_started    (entry_started),
  .slot_owned       (slot_owned),
  .slot_wait        (slot_wait),
  .wb_busy          (wb_busy),
  .wb_done          (wb_done),
  .wb_write_pending (wb_write_pending),
  .wb_block         (wb_block),
  .wb_free          (wb_free),
  .innov_next_found (innov_next_found),
  .innov_next_entry (innov_next_entry),
  .load_next_found  (load_next_found),
  .load_next_entry  (load_next_entry)
);
