module llr_input (
  input  logic         clk,
  input  logic         reset,

  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic         llr_valid,
  input  logic         llr_first,
  input  logic [159:0] llr_data,
  output logic         llr_ready,

  input  logic         accept_enable,
  input  logic         clearing,
  input  logic         oldest_valid,
  input  logic [15:0]  oldest_sequence,
  input  logic         pair_valid,
  input  logic [15:0]  pair_sequence,
  input  logic         stale_unread,
  input  logic [3:0]   blocks,

  output logic         buffer_write,
  output logic [6:0]   buffer_address,
  output logic [191:0] buffer_word,

  output logic         push,
  output logic [15:0]  push_sequence,
  output logic [6:0]   push_block,
  output logic         tail_add,
  output logic         tail_close,
  output logic         convert,
  output logic         symbol_start,

  output logic [15:0]  samples,
  output logic [127:0] stale,
  output logic         mismatch,
  output logic         aligned,
  output logic         block_open,
  output logic         busy
);

  // sample numbering
  logic        smp_valid_q;
  logic        smp_first_q;
  logic        started;
  logic        pending_valid;
  logic [15:0] pending;
  logic        consume;

  wire         numbered      = smp_valid_q && (started || smp_first_q);
  wire  [15:0] number        = started ? samples : 16'd0;
  wire  [15:0] samples_next  = numbered ? number + 16'd1 : samples;

  always_ff @(posedge clk) begin
    if (reset) begin
      smp_valid_q   <= 1'b0;
      smp_first_q   <= 1'b0;
      started       <= 1'b0;
      samples       <= 16'd0;
      pending_valid <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_first_q <= smp_first;
      if (numbered)
        started <= 1'b1;
      samples <= samples_next;
      if (numbered && smp_first_q)
        pending_valid <= 1'b1;
      else if (consume)
        pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (numbered && smp_first_q)
      pending <= number;

  // llr register
  logic         held;
  logic         held_first;
  logic [159:0] held_data;

  wire accept = llr_valid && llr_ready;

  always_ff @(posedge clk) begin
    if (reset)
      held <= 1'b0;
    else
      held <= accept;
  end

  always_ff @(posedge clk) begin
    held_first <= llr_first;
    held_data  <= llr_data;
  end

  // alignment
  logic [15:0] sequence_number;
  logic [6:0]  position_block;
  logic [3:0]  position_sub;

  logic        aligned_next;
  logic [15:0] sequence_next;
  logic [6:0]  block_next;
  logic [3:0]  sub_next;
  logic [15:0] write_sequence;
  logic [6:0]  write_block;
  logic [3:0]  write_sub;

  wire         first_in     = held && held_first;
  wire         plain_in     = held && !held_first;
  wire         in_symbol    = aligned && position_block != 7'd106;
  wire         mid_block    = aligned && position_sub != 4'd0;
  wire  [15:0] jump         = sequence_number - pending;

  always_comb begin
    aligned_next   = aligned;
    sequence_next  = sequence_number;
    block_next     = position_block;
    sub_next       = position_sub;
    write_sequence = sequence_number;
    write_block    = position_block;
    write_sub      = position_sub;
    buffer_write   = 1'b0;
    push           = 1'b0;
    tail_add       = 1'b0;
    tail_close     = 1'b0;
    convert        = 1'b0;
    mismatch       = 1'b0;
    consume        = 1'b0;

    if (first_in) begin
      mismatch   = in_symbol || (aligned && !pending_valid);
      tail_close = mid_block;
      if (pending_valid) begin
        consume        = 1'b1;
        // a backward jump reuses buffer words that older blocks still wait for
        convert        = aligned && jump != 16'd0 && !jump[15];
        buffer_write   = 1'b1;
        push           = 1'b1;
        write_sequence = pending;
        write_block    = 7'd0;
        write_sub      = 4'd0;
        aligned_next   = 1'b1;
        sequence_next  = pending + 16'd1;
        block_next     = 7'd0;
        sub_next       = 4'd1;
      end else begin
        aligned_next = 1'b0;
      end
    end else if (plain_in && aligned) begin
      if (position_block == 7'd106) begin
        mismatch     = 1'b1;
        aligned_next = 1'b0;
      end else begin
        buffer_write  = 1'b1;
        push          = position_sub == 4'd0;
        tail_add      = position_sub != 4'd0;
        tail_close    = position_sub == 4'd11;
        sequence_next = sequence_number + 16'd1;
        sub_next      = position_sub == 4'd11 ? 4'd0 : position_sub + 4'd1;
        block_next    = position_sub == 4'd11 ? position_block + 7'd1 : position_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      aligned <= 1'b0;
    else
      aligned <= aligned_next;
  end

  always_ff @(posedge clk) begin
    sequence_number <= sequence_next;
    position_block  <= block_next;
    position_sub    <= sub_next;
  end

  assign push_sequence  = write_sequence;
  assign push_block     = write_block;
  assign buffer_address = write_sequence[6:0];
  assign buffer_word    = {3'b000, 1'b0, write_sub == 4'd11, write_sub, write_block, write_sequence, held_data};
  assign symbol_start   = first_in;
  assign block_open     = mid_block;
  assign busy           = held;

  // stale marks: sample n makes word n - 113 stale
  // a word may instead hold the llr 128 numbers later, which ran ahead of its
  // sample, so each word keeps bit 7 of its number and only a match is marked
  logic [127:0] lap;

  wire [15:0] marked      = number - 16'd113;
  wire [15:0] lag         = samples_next - write_sequence;
  wire        stale_write = lag >= 16'd114 && !lag[15];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 128; e++) begin
      if (buffer_write && buffer_address == 7'(e)) begin
        stale[e] <= stale_write;
        lap[e]   <= write_sequence[7];
      end else if (numbered && marked[6:0] == 7'(e) && lap[e] == marked[7]) begin
        stale[e] <= 1'b1;
      end
    end
  end

  // ready
  // pair frames issue out of number order, so room is a span of numbers, not a
  // count. A stale word still to be read holds ready low, or an llr taken after
  // a jump to a later symbol start could overwrite it. The accept comes late
  // from its pin, so the spans are compared with each limit first and the llrs
  // in flight only pick the result.
  logic [1:0]  inflight;
  logic [15:0] span;
  logic [15:0] pair_span;
  logic        span_room;
  logic        pair_room;
  logic        room;
  logic        open_after;

  always_comb begin
    inflight    = 2'(held) + 2'(accept);
    span        = sequence_number - oldest_sequence;
    pair_span   = sequence_number - pair_sequence;
    span_room   = !oldest_valid || span < 16'd46 || (span == 16'd46 && !(held && accept))
                  || (span == 16'd47 && !held && !accept);
    pair_room   = !pair_valid || pair_span < 16'd46 || (pair_span == 16'd46 && !(held && accept))
                  || (pair_span == 16'd47 && !held && !accept);
    room        = span_room && pair_room && !stale_unread && (5'(blocks) + 5'(inflight) <= 5'd7);
    // an llr taken during a clear that may open a block keeps ready high, so
    // the block is taken whole before the sweep
    open_after  = (aligned_next && sub_next != 4'd0 && !(accept && sub_next == 4'd11))
                  || (accept && (llr_first || (aligned_next && sub_next == 4'd0)));
  end

  always_ff @(posedge clk) begin
    if (reset)
      llr_ready <= 1'b0;
    else
      llr_ready <= accept_enable && room && (!clearing || open_after);
  end

endmodule
