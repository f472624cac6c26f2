module reset_clear_pins (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   modulation,
  input  logic         launch_valid,
  input  logic [1:0]   launch_phase,
  input  logic [1:0]   launch_slot,
  input  logic [6:0]   launch_block,
  input  logic         launch_first,
  input  logic         launch_last,
  input  logic         launch_drop,
  input  logic         launch_empty,
  input  logic [15:0]  launch_sequence,
  input  logic [191:0] read_word,
  input  logic         clear_request,
  input  logic [4:0]   partition_ready,
  input  logic         block_open,
  input  logic         llr_busy,
  input  logic [3:0]   blocks,
  input  logic         llr_accept
);

  logic         top_reset;
  logic         partition_reset;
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
  logic         accept_enable;
  logic         clearing;
  logic         partition_clear;
  logic         counters_clear;
  logic         busy;

  reset_distribution u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .top_reset       (top_reset),
    .partition_reset (partition_reset)
  );

  beat_path u_beat (
    .clk             (clk),
    .reset           (top_reset),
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

  // revision C's clear control also reads the llr accept and the launch register,
  // so its ports are matched by name to serve every revision
  clear_control u_clear (
    .reset (top_reset),
    .*
  );

  // pin history
  logic [2:0] edges = 3'd0;
  logic [4:0] rst_n_history = '0;
  logic [3:0] low_cycles = 4'd0;
  logic       top_reset_before = 1'b1;
  logic       clear_before = 1'b0;
  logic [6:0] since_beat = 7'd0;

  always_ff @(posedge clk) begin
    if (edges != 3'd7)
      edges <= edges + 3'd1;
    rst_n_history <= {rst_n_history[3:0], rst_n};
    if (rst_n)
      low_cycles <= 4'd0;
    else if (low_cycles != 4'd15)
      low_cycles <= low_cycles + 4'd1;
    top_reset_before <= top_reset;
    clear_before <= partition_clear;
    since_beat <= iss_valid ? 7'd1 : since_beat == 7'd127 ? since_beat : since_beat + 7'd1;
  end

  always_comb begin
    // rst_n starts low, and each low pulse lasts 8 cycles or more (Resets)
    assume (edges != 3'd0 || !rst_n);
    if (edges != 3'd0 && rst_n && !rst_n_history[0])
      assume (low_cycles >= 4'd8);

    // the partitions' reset pin follows rst_n by four edges
    if (edges >= 3'd4)
      assert (partition_reset == !rst_n_history[3]);

    // no beat and no clear at the partition pins in a cycle after a reset cycle of the top,
    // once the power-up values of the beat path and the clear register are gone
    if (edges >= 3'd6 && top_reset_before) begin
      assert (!iss_valid && !partition_clear);
    end
`ifdef TWIN
    if (edges >= 3'd6 && partition_reset) begin
      assert (!iss_valid);
    end
`endif

    // a clear pulse follows 80 cycles without a beat, and no beat comes in it or the
    // cycle after
    if (edges >= 3'd6 && clear_before) begin
      assert (!iss_valid);
    end
    if (edges >= 3'd6 && partition_clear) begin
      assert (!iss_valid && since_beat >= 7'd80);
    end

    // supporting invariants: quiet counts from the last beat or earlier stage
    if (edges >= 3'd6) begin
      assert (u_clear.quiet <= since_beat);
      for (int i = 0; i < 10; i++)
        if (u_beat.valid[i])
          assert (u_clear.quiet <= 7'(i + 1));
      if (u_clear.state == 2'd1)
        assert (!partition_clear);
    end
  end

endmodule
