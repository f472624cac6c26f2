module beat_ready (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic         llr_valid,
  input  logic         llr_first,
  input  logic [159:0] llr_data,
  input  logic         row_taken,
  input  logic [7:0]   modulation,
  input  logic [191:0] read_word,
  input  logic         clear_request,
  input  logic [4:0]   partition_ready
);

  logic         reset;
  logic         partition_reset;
  logic         llr_ready;
  logic         accept_enable;
  logic         clearing;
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
  logic         llr_busy;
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
  logic         read;
  logic [6:0]   read_address;
  logic         iss_valid;
  logic [1:0]   iss_phase;
  logic [1:0]   iss_slot;
  logic [6:0]   iss_block;
  logic         iss_first;
  logic         iss_last;
  logic         iss_drop;
  logic [6:0]   iss_seq;
  logic [127:0] iss_mean;
  logic [63:0]  iss_var;
  logic         beat_active;
  logic         partition_clear;
  logic         counters_clear;
  logic         busy;

  reset_distribution u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .top_reset       (reset),
    .partition_reset (partition_reset)
  );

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
    .busy            (llr_busy)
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

  beat_path u_beat (
    .clk             (clk),
    .reset           (reset),
    .modulation      (modulation),
    .launch_valid    (launch_valid),
    .launch_phase    (launch_phase),
    .launch_slot     (launch_slot),
    .launch_block    (launch_block),
    .launch_first    (launch_first),
    .launch_last     (launch_last),
    .launch_drop     (launch_drop),
    .launch_empty    (launch_empty),
    .launch_sequence (launch_sequence),
    .read            (read),
    .read_address    (read_address),
    .read_word       (read_word),
    .iss_valid       (iss_valid),
    .iss_phase       (iss_phase),
    .iss_slot        (iss_slot),
    .iss_block       (iss_block),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    .iss_drop        (iss_drop),
    .iss_seq         (iss_seq),
    .iss_mean        (iss_mean),
    .iss_var         (iss_var),
    .active          (beat_active)
  );

  wire llr_accept = llr_valid && llr_ready;

  // the twins of the drain jobs hide the llr taken and the launch register from
  // the drain decision, which must then fail
`ifdef BLIND_DRAIN
  clear_control u_clear (.*, .llr_accept (1'b0), .launch_valid (1'b0));
`else
  clear_control u_clear (.*);
`endif

  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] SWEEP = 2'd2;

  // pin history
  logic [2:0] edges = 3'd0;
  logic       rst_n_before = 1'b0;
  logic [3:0] low_cycles = 4'd0;
  logic       ready_before = 1'b0;
  logic [1:0] reset_history = 2'b00;
  logic [1:0] clear_history = 2'b00;

  always_ff @(posedge clk) begin
    if (edges != 3'd7)
      edges <= edges + 3'd1;
    rst_n_before <= rst_n;
    if (rst_n)
      low_cycles <= 4'd0;
    else if (low_cycles != 4'd15)
      low_cycles <= low_cycles + 4'd1;
    ready_before <= partition_ready[0];
    reset_history <= {reset_history[0], partition_reset};
    clear_history <= {clear_history[0], partition_clear};
  end

  always_comb begin
    // rst_n starts low, and each low pulse lasts 8 cycles or more (Resets)
    assume (edges != 3'd0 || !rst_n);
    if (edges != 3'd0 && rst_n && !rst_n_before)
      assume (low_cycles >= 4'd8);

    // the gain's ready falls only two cycles after a reset or clear at its pins
    // (gain_write_enable)
`ifndef DROP_READY_RULE
    if (edges >= 3'd6 && ready_before && !partition_ready[0])
      assume (reset_history[1] || clear_history[1]);
`endif
  end

`ifdef CLEAR_DRAIN
  // the clear at the ports: every partition's ready, the llr accepts around the
  // pulse, and llr_ready kept to the end of the open block
  logic [4:1] lane_ready_before = '0;
  logic       taken_before = 1'b0;
  logic       drain_room = 1'b0;
  logic       drain_fall = 1'b0;

  always_ff @(posedge clk) begin
    lane_ready_before <= partition_ready[4:1];
    taken_before      <= llr_valid && llr_ready;
    drain_room        <= !reset && clearing && u_llr_input.room;
    drain_fall        <= drain_room && !llr_ready;
  end

  // the lanes' ready falls only two cycles after a reset or clear at their pins
  // (lane_ready)
  always_comb
    for (int i = 1; i < 5; i++)
      if (edges >= 3'd6 && lane_ready_before[i] && !partition_ready[i])
        assume (reset_history[1] || clear_history[1]);

  always_comb
    if (edges == 3'd7) begin
      // a beat reaches every partition only while it is ready, and every partition
      // is ready outside the sweep state
      assert (!iss_valid || &partition_ready);
      assert (u_clear.state == SWEEP || &partition_ready);

      // no llr is taken in the cycle before the pulse or from the pulse to the end
      // of the sweep, and the sweep starts with no block open
      if (partition_clear)
        assert (!taken_before);
      if (u_clear.state == SWEEP)
        assert (!(llr_valid && llr_ready) && !block_open);

      // llr_ready falls for a clear only once no block is open after the llr
      // taken before the fall, unless 48 subcarriers or seven blocks would wait
      if (drain_fall)
        assert (!block_open);
    end
`endif

  // the first reset lasts the first seven edges at least
  always_comb
    if (edges != 3'd7)
      assert (!rst_n && low_cycles == 4'(edges));

  always_comb
    if (edges == 3'd7) begin
      // a beat reaches the gain only while the gain is ready
      assert (!iss_valid || partition_ready[0]);

      // outside the sweep state the gain stays ready
      assert (u_clear.state == SWEEP || partition_ready[0]);

      // quiet counts from the last launch, beat stage or held pair beat
      for (int i = 0; i < 10; i++)
        if (u_beat.valid[i])
          assert (u_clear.quiet <= 7'(i + 1));
      if (iss_valid)
        assert (u_clear.quiet <= 7'd1);
      if (u_issue.b_valid)
        assert (u_issue.since <= 5'd7 && u_issue.since != 5'd0);
      if (u_issue.b_valid && !launch_valid)
        assert (u_clear.quiet <= 7'(u_issue.since));

      // in the sweep state nothing is queued or on its way
      if (u_clear.state == SWEEP) begin
        assert (blocks == 4'd0 && !u_llr_input.held && !llr_ready && !launch_valid);
        assert (!u_issue.b_valid && u_beat.valid == '0 && !iss_valid);
      end
    end

endmodule
