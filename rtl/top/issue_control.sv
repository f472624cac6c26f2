module issue_control (
  input  logic         clk,
  input  logic         reset,

  input  logic         push,
  input  logic [15:0]  push_sequence,
  input  logic [6:0]   push_block,
  input  logic         tail_add,
  input  logic         tail_close,
  input  logic         convert,
  input  logic         hold,
  input  logic [15:0]  samples,
  input  logic [127:0] stale,
  input  logic         row_taken,

  output logic         oldest_valid,
  output logic [15:0]  oldest_sequence,
  output logic         pair_valid,
  output logic [15:0]  pair_sequence,
  output logic         stale_unread,
  output logic [3:0]   blocks,

  output logic         launch_valid,
  output logic [1:0]   launch_phase,
  output logic [1:0]   launch_slot,
  output logic [6:0]   launch_block,
  output logic         launch_first,
  output logic         launch_last,
  output logic         launch_drop,
  output logic         launch_empty,
  output logic         launch_overrun,
  output logic [15:0]  launch_sequence
);

  localparam int DEPTH = 8;

  // block queue, oldest first
  logic [15:0] base     [DEPTH];
  logic [6:0]  rblock   [DEPTH];
  logic [1:0]  slot     [DEPTH];
  logic [3:0]  accepted [DEPTH];
  logic        complete [DEPTH];
  logic [3:0]  issued   [DEPTH];
  logic [3:0]  count;
  logic [1:0]  next_slot;

  // frames, slots and row credit
  logic [4:0]  since;
  logic [4:0]  frame_length;
  // slot codes are 0 to 2, code 3 never becomes busy
  logic [5:0]  timer [4];
  logic [3:0]  busy;
  logic [6:0]  slot_block [4];
  logic [4:0]  committed;

  // held pair beat
  logic        b_valid;
  logic [1:0]  b_slot;
  logic [6:0]  b_block;
  logic        b_first;
  logic        b_last;
  logic        b_empty;
  logic [15:0] b_sequence;

  // candidates
  logic        valid    [2];
  logic        has_word [2];
  logic        empty    [2];
  logic [15:0] sequence_number [2];
  logic        is_stale [2];
  logic        first    [2];
  logic        last     [2];
  logic        ready_a  [2];
  logic        ready_b  [2];
  logic        reopen   [2];

  wire credit_ok = committed <= 5'd8;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [15:0] distance;
      logic        arrived;
      logic        usable;
      valid[e]           = count > 4'(e);
      has_word[e]        = issued[e] < accepted[e];
      empty[e]           = !has_word[e] && complete[e];
      sequence_number[e] = base[e] + 16'(issued[e]);
      distance           = samples - sequence_number[e];
      arrived            = distance != 16'd0 && !distance[15];
      is_stale[e]        = stale[sequence_number[e][6:0]];
      first[e]           = issued[e] == 4'd0;
      last[e]            = issued[e] == 4'd11;
      // a block number still in flight must be written back before it is read again
      reopen[e]          = e == 1 && valid[0] && rblock[0] == rblock[1];
      for (int s = 0; s < 3; s++)
        if ((busy[s] || timer[s] != 6'd63) && slot_block[s] == rblock[e])
          reopen[e] = 1'b1;
      usable             = valid[e] && (has_word[e] ? (arrived || is_stale[e]) : empty[e])
                           && (!last[e] || credit_ok);
      ready_a[e]         = usable && (!first[e] || (!busy[slot[e]] && timer[slot[e]] >= 6'd33 && !reopen[e]));
      ready_b[e]         = usable && (!first[e] || (!busy[slot[e]] && timer[slot[e]] >= 6'd26 && !reopen[e]));
    end
  end

  // decision: a pair whenever both blocks can go
  wire two_last  = last[0] && last[1];
  wire pair01    = ready_a[0] && ready_b[1] && !two_last;
  wire pair10    = ready_a[1] && ready_b[0] && !two_last;
  wire can_start = since >= frame_length && !hold;
  wire go        = can_start && (pair01 || pair10 || ready_a[0] || ready_a[1]);
  wire pair      = pair01 || pair10;
  wire a_index   = pair01 ? 1'b0 : pair10 ? 1'b1 : !ready_a[0];
  wire b_index   = !a_index;
  wire reserve   = go && (last[a_index] || (pair && last[b_index]));
  wire b_launch  = b_valid && since == 5'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      since        <= 5'd31;
      frame_length <= 5'd18;
      b_valid      <= 1'b0;
    end else begin
      if (go) begin
        since        <= 5'd1;
        frame_length <= pair ? 5'd30 : 5'd18;
      end else if (since != 5'd31) begin
        since <= since + 5'd1;
      end
      if (go)
        b_valid <= pair;
      else if (b_launch)
        b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go && pair) begin
      b_slot     <= slot[3'(b_index)];
      b_block    <= rblock[3'(b_index)];
      b_first    <= first[b_index];
      b_last     <= last[b_index];
      b_empty    <= empty[b_index];
      b_sequence <= sequence_number[b_index];
    end else if (convert) begin
      b_empty <= 1'b1;
    end
  end

  // launch register
  wire b_stale = stale[b_sequence[6:0]];

  always_ff @(posedge clk) begin
    if (reset)
      launch_valid <= 1'b0;
    else
      launch_valid <= go || b_launch;
  end

  always_ff @(posedge clk) begin
    if (go) begin
      launch_phase    <= pair ? 2'd1 : 2'd0;
      launch_slot     <= slot[3'(a_index)];
      launch_block    <= rblock[3'(a_index)];
      launch_first    <= first[a_index];
      launch_last     <= last[a_index];
      launch_drop     <= empty[a_index] || is_stale[a_index];
      launch_empty    <= empty[a_index];
      launch_overrun  <= !empty[a_index] && is_stale[a_index];
      launch_sequence <= sequence_number[a_index];
    end else if (b_launch) begin
      launch_phase    <= 2'd2;
      launch_slot     <= b_slot;
      launch_block    <= b_block;
      launch_first    <= b_first;
      launch_last     <= b_last;
      launch_drop     <= b_empty || b_stale;
      launch_empty    <= b_empty;
      launch_overrun  <= !b_empty && b_stale;
      launch_sequence <= b_sequence;
    end
  end

  // slots and row credit
  always_ff @(posedge clk) begin
    if (reset) begin
      busy      <= 4'b0000;
      committed <= 5'd0;
      for (int s = 0; s < 4; s++) begin
        timer[s]      <= 6'd63;
        slot_block[s] <= 7'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (launch_valid && launch_last && launch_slot == 2'(s))
          timer[s] <= 6'd1;
        else if (timer[s] != 6'd63)
          timer[s] <= timer[s] + 6'd1;
        if (launch_valid && launch_first && launch_slot == 2'(s))
          slot_block[s] <= launch_block;
        if (launch_valid && launch_first && launch_slot == 2'(s))
          busy[s] <= 1'b1;
        else if (launch_valid && launch_last && launch_slot == 2'(s))
          busy[s] <= 1'b0;
      end
      committed <= committed + (reserve ? 5'd8 : 5'd0) - (row_taken ? 5'd1 : 5'd0);
    end
  end

  // queue update
  logic [15:0] base_n     [DEPTH];
  logic [6:0]  rblock_n   [DEPTH];
  logic [1:0]  slot_n     [DEPTH];
  logic [3:0]  accepted_n [DEPTH];
  logic        complete_n [DEPTH];
  logic [3:0]  issued_n   [DEPTH];
  logic [3:0]  count_n;
  logic [1:0]  next_slot_n;

  always_comb begin
    logic [3:0] stepped [2];
    logic       done    [2];
    logic       remove;
    logic [3:0] remove_index;
    logic [3:0] kept;

    for (int e = 0; e < 2; e++) begin
      stepped[e] = issued[e] + 4'((go && (a_index == 1'(e))) || (go && pair && b_index == 1'(e)));
      done[e]    = valid[e] && stepped[e] == 4'd12;
    end
    remove       = done[0] || done[1];
    remove_index = done[0] ? 4'd0 : 4'd1;
    kept         = count - 4'(remove);

    for (int i = 0; i < DEPTH; i++) begin
      int source;
      source        = (remove && 4'(i) >= remove_index && i < DEPTH - 1) ? i + 1 : i;
      base_n[i]     = base[source];
      rblock_n[i]   = rblock[source];
      slot_n[i]     = slot[source];
      accepted_n[i] = accepted[source];
      complete_n[i] = complete[source];
      issued_n[i]   = source == 0 ? stepped[0] : source == 1 ? stepped[1] : issued[source];
    end

    for (int i = 0; i < DEPTH; i++) begin
      if (4'(i) + 4'd1 == kept) begin
        if (tail_add)
          accepted_n[i] = accepted_n[i] + 4'd1;
        if (tail_close)
          complete_n[i] = 1'b1;
      end
      // unissued words of older blocks are no longer trusted
      if (convert && 4'(i) < kept) begin
        accepted_n[i] = issued_n[i];
        complete_n[i] = 1'b1;
      end
      if (push && 4'(i) == kept) begin
        base_n[i]     = push_sequence;
        rblock_n[i]   = push_block;
        slot_n[i]     = next_slot;
        accepted_n[i] = 4'd1;
        complete_n[i] = 1'b0;
        issued_n[i]   = 4'd0;
      end
    end

    count_n     = kept + 4'(push);
    next_slot_n = push ? (next_slot == 2'd2 ? 2'd0 : next_slot + 2'd1) : next_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count     <= 4'd0;
      next_slot <= 2'd0;
    end else begin
      count     <= count_n;
      next_slot <= next_slot_n;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      base[i]     <= base_n[i];
      rblock[i]   <= rblock_n[i];
      slot[i]     <= slot_n[i];
      accepted[i] <= accepted_n[i];
      complete[i] <= complete_n[i];
      issued[i]   <= issued_n[i];
    end
  end

  // oldest waiting subcarrier
  // blocks are queued in number order, and a backward jump empties the older
  // ones, so the first block with a word holds the oldest. It reaches ready a
  // cycle late, which can only hold ready low a cycle longer.
  logic        oldest_found;
  logic [15:0] oldest_next;

  always_comb begin
    oldest_found = 1'b0;
    oldest_next  = 16'd0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (4'(i) < count && issued[i] < accepted[i]) begin
        oldest_found = 1'b1;
        oldest_next  = base[i] + 16'(issued[i]);
      end
  end

  always_ff @(posedge clk) begin
    if (reset)
      oldest_valid <= 1'b0;
    else
      oldest_valid <= oldest_found;
  end

  always_ff @(posedge clk)
    oldest_sequence <= oldest_next;

  // the held pair beat checks its sample at its own launch
  assign pair_valid    = b_valid && !b_empty;
  assign pair_sequence = b_sequence;

  // stale subcarrier not yet read
  // every older waiting word is stale too, and the held pair beat reads its word
  // up to eight cycles after it left the queue
  always_ff @(posedge clk) begin
    if (reset)
      stale_unread <= 1'b0;
    else
      stale_unread <= (oldest_found && stale[oldest_next[6:0]]) || (pair_valid && b_stale);
  end

  assign blocks = count;

`ifndef SYNTHESIS
  // a random start can hold the reset chain's five stages high, so the checks
  // arm only after six edges of reset in a row
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk)
    if (reset_edges != 3'd6)
      reset_edges <= reset === 1'b1 ? reset_edges + 3'd1 : 3'd0;

  wire armed = reset_edges == 3'd6;

  // invariants
  wire single_launch = launch_valid && launch_phase == 2'd0;
  wire a_launch      = launch_valid && launch_phase == 2'd1;
  wire b_launched    = launch_valid && launch_phase == 2'd2;

  pair_b_follows : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    $past(a_launch, 7) |-> b_launched);
  pair_b_spacing : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    b_launched |-> $past(a_launch, 7));

  for (genvar k = 1; k <= 33; k++) begin : g_spacing
    if (k <= 6) begin : g_pair
      pair_a_spacing : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
        launch_valid |-> !$past(a_launch, k));
    end
    if (k <= 17) begin : g_single
      single_spacing : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
        launch_valid |-> !$past(single_launch, k));
    end
    if (k <= 22) begin : g_frame
      frame_spacing : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
        launch_valid |-> !$past(b_launched, k));
    end
    slot_reuse : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
      launch_valid && launch_first
      |-> !($past(launch_valid && launch_last, k) && $past(launch_slot, k) == launch_slot));
  end

  row_credit  : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed) committed <= 5'd16);
  queue_depth : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed) count_n <= 4'(DEPTH));
  one_last    : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed) !(go && pair && last[0] && last[1]));
`endif

endmodule
