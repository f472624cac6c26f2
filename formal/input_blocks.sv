module input_blocks (
  input  logic         clk,
  input  logic         reset,
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic         llr_valid,
  input  logic         llr_first,
  input  logic [159:0] llr_data,
  input  logic         accept_enable,
  input  logic         clearing,
  input  logic         row_taken
);

  logic         llr_ready;
  logic         oldest_valid;
  logic [15:0]  oldest_sequence;
  logic         pair_valid;
  logic [15:0]  pair_sequence;
  logic         stale_unread;
  logic [3:0]   blocks;
  logic         buffer_write;
  logic [6:0]   buffer_address;
  logic [191:0] buffer_word;
  logic         push;
  logic [15:0]  push_sequence;
  logic [6:0]   push_block;
  logic         tail_add;
  logic         tail_close;
  logic         convert;
  logic         symbol_start;
  logic [15:0]  samples;
  logic [127:0] stale;
  logic         mismatch;
  logic         aligned;
  logic         block_open;
  logic         busy;

  logic         launch_valid;
  logic [1:0]   launch_phase;
  logic [1:0]   launch_slot;
  logic [6:0]   launch_block;
  logic         launch_first;
  logic         launch_last;
  logic         launch_drop;
  logic         launch_empty;
  logic         launch_overrun;
  logic [15:0]  launch_sequence;

  llr_input u_llr_input (
    .clk             (clk),
    .reset           (reset),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .llr_valid       (llr_valid),
    .llr_first       (llr_first),
    .llr_data        (llr_data),
    .llr_ready       (llr_ready),
    .accept_enable   (accept_enable),
    .clearing        (clearing),
    .oldest_valid    (oldest_valid),
    .oldest_sequence (oldest_sequence),
    .pair_valid      (pair_valid),
    .pair_sequence   (pair_sequence),
    .stale_unread    (stale_unread),
    .blocks          (blocks),
    .buffer_write    (buffer_write),
    .buffer_address  (buffer_address),
    .buffer_word     (buffer_word),
    .push            (push),
    .push_sequence   (push_sequence),
    .push_block      (push_block),
    .tail_add        (tail_add),
    .tail_close      (tail_close),
    .convert         (convert),
    .symbol_start    (symbol_start),
    .samples         (samples),
    .stale           (stale),
    .mismatch        (mismatch),
    .aligned         (aligned),
    .block_open      (block_open),
    .busy            (busy)
  );

  issue_control u_issue (
    .clk             (clk),
    .reset           (reset),
    .push            (push),
    .push_sequence   (push_sequence),
    .push_block      (push_block),
    .tail_add        (tail_add),
    .tail_close      (tail_close),
    .convert         (convert),
    .hold            (symbol_start),
    .samples         (samples),
    .stale           (stale),
    .row_taken       (row_taken),
    .oldest_valid    (oldest_valid),
    .oldest_sequence (oldest_sequence),
    .pair_valid      (pair_valid),
    .pair_sequence   (pair_sequence),
    .stale_unread    (stale_unread),
    .blocks          (blocks),
    .launch_valid    (launch_valid),
    .launch_phase    (launch_phase),
    .launch_slot     (launch_slot),
    .launch_block    (launch_block),
    .launch_first    (launch_first),
    .launch_last     (launch_last),
    .launch_drop     (launch_drop),
    .launch_empty    (launch_empty),
    .launch_overrun  (launch_overrun),
    .launch_sequence (launch_sequence)
  );

  // reset for the first two edges, then never again
  logic [1:0] boot = 2'd0;

  always_ff @(posedge clk)
    if (boot != 2'd3)
      boot <= boot + 2'd1;

`ifndef TWIN
  always_comb
    assume (reset == (boot < 2'd2));
`endif

  // a pair's A launch that was a last subcarrier
  logic a_was_last = 1'b0;

  always_ff @(posedge clk)
    if (launch_valid && launch_phase != 2'd2)
      a_was_last <= launch_last;

  // a push is taken from the llr accepted a cycle before, and ready counts the
  // held and accepted llrs as blocks still to come
  always_comb
    if (boot == 2'd3) begin
      assert (u_issue.count_n <= 4'd8);
      assert (u_issue.count + 4'(u_llr_input.held) + 4'(llr_ready) <= 4'd8);
      assert (!push || u_llr_input.held);

      // a pair frame carries at most one last subcarrier
      if (launch_valid && launch_phase == 2'd2)
        assert (!(launch_last && a_was_last));
      if (u_issue.b_valid && !(launch_valid && launch_phase == 2'd1))
        assert (!(u_issue.b_last && a_was_last));
      if (u_issue.b_valid && launch_valid && launch_phase == 2'd1)
        assert (!(u_issue.b_last && launch_last));
    end

endmodule
