module gain_rules (
  input  logic         reset,
  input  logic         clear,
  input  logic [23:0]  cfg_noise,
  input  logic [19:0]  cfg_cov_init,
  input  logic [15:0]  cfg_cov_scale,
  input  logic [19:0]  cfg_proc_noise,
  input  logic         iss_valid,
  input  logic [1:0]   iss_phase,
  input  logic [1:0]   iss_slot,
  input  logic [6:0]   iss_block,
  input  logic         iss_first,
  input  logic         iss_last,
  input  logic         iss_drop,
  input  logic [127:0] iss_mean,
  input  logic [63:0]  iss_var
);

  localparam logic [2:0] OP_NONE   = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd5;

  logic         clk;
  logic [4:0]   scan_out;
  logic [1:0]   spare_out;
  logic         ready;
  logic         gain_valid;
  logic [159:0] gain_k;

  clock_source u_clock (
    .clk (clk)
  );

  gain u_gain (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .scan_in        (5'd0),
    .scan_out       (scan_out),
    .spare_in       (2'd0),
    .spare_out      (spare_out),
    .clear          (clear),
    .ready          (ready),
    .cfg_noise      (cfg_noise),
    .cfg_cov_init   (cfg_cov_init),
    .cfg_cov_scale  (cfg_cov_scale),
    .cfg_proc_noise (cfg_proc_noise),
    .iss_valid      (iss_valid),
    .iss_phase      (iss_phase),
    .iss_slot       (iss_slot),
    .iss_block      (iss_block),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_drop       (iss_drop),
    .iss_mean       (iss_mean),
    .iss_var        (iss_var),
    .gain_valid     (gain_valid),
    .gain_k         (gain_k)
  );

  // cycle history
  logic       started = 1'b0;
  logic       settled = 1'b0;
  logic       clear_before = 1'b0;
  logic [5:0] since_frame = 6'd63;
  logic       previous_pair = 1'b0;
  logic       pair_open = 1'b0;
  logic       operands_for_operation = 1'b0;
  logic       first_half_before = 1'b0;
  logic [6:0] since_beat = 7'd127;

  wire first_half = u_gain.update_now && u_gain.update_last && !u_gain.sum_step[0];
  wire second_half = u_gain.update_now && u_gain.update_last && u_gain.sum_step[0];

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
    clear_before <= clear;
    if (u_gain.select_op != OP_NONE || u_gain.reset_q) begin
      operands_for_operation <= u_gain.select_op != OP_NONE && u_gain.select_op <= OP_UPDATE;
    end
    first_half_before <= first_half && !u_gain.reset_q;
    since_frame <= since_frame == 6'd63 ? since_frame : since_frame + 6'd1;
    since_beat <= iss_valid ? 7'd1 : since_beat == 7'd127 ? since_beat : since_beat + 7'd1;
    if (reset) begin
      pair_open <= 1'b0;
    end else if (iss_valid && iss_phase != 2'd2) begin
      since_frame <= 6'd1;
      previous_pair <= iss_phase == 2'd1;
      pair_open <= iss_phase == 2'd1;
    end else if (iss_valid) begin
      pair_open <= 1'b0;
    end
  end

  always_comb begin
    // the gain starts in reset
`ifndef DROP_START
    assume (started || reset);
`endif

    // no beat in reset or before the sweep has finished (initialization and clear)
`ifndef DROP_READY
    assume (!iss_valid || (ready && !reset));
`endif

    // the top stops issuing before it pulses clear (initialization and clear)
    assume (!iss_valid || !(clear || clear_before));

    // clear comes only after 80 cycles without a beat (beat timing)
    assume (!clear || since_beat >= 7'd80);

    // frames: a single frame lasts 18 cycles, a pair frame 30 with its B beat at
    // cycle 7, and phase 3 is never sent (beat timing)
    assume (!iss_valid || iss_phase != 2'd3);
    if (!reset && pair_open) begin
      assume ((since_frame == 6'd7) == (iss_valid && iss_phase == 2'd2));
      assume (since_frame <= 6'd7);
    end
    if (!reset && !pair_open) begin
      assume (!(iss_valid && iss_phase == 2'd2));
    end
    if (iss_valid && iss_phase != 2'd2) begin
      assume (since_frame >= (previous_pair ? 6'd30 : 6'd18));
    end

`ifndef OPERAND_ZERO
    // the program follows its frame's first beat
    assert (since_frame == 6'd63 || 7'(since_frame) >= since_beat);
    if (started && !u_gain.reset_q && !reset) begin
      if (pair_open) begin
        assert (previous_pair && since_frame <= 6'd7);
      end
      if (u_gain.beat_valid && u_gain.beat_phase != 2'd2) begin
        assert (since_frame == 6'd1);
      end
      if (u_gain.beat_valid && u_gain.beat_phase == 2'd2) begin
        assert (since_frame == 6'd8 && previous_pair);
      end
      if (u_gain.start_pending) begin
        assert (since_frame == 6'd2 && u_gain.start_pair == previous_pair);
      end
      if (u_gain.program_active) begin
        assert (u_gain.program_cycle <= (u_gain.program_pair ? 5'd29 : 5'd16));
        assert ((since_frame == 6'(u_gain.program_cycle) + 6'd3 && u_gain.program_pair == previous_pair)
                || (since_frame <= 6'd2 && u_gain.program_cycle >= (u_gain.program_pair ? 5'd27 : 5'd15)));
      end
    end
`endif

`ifdef OPERAND_ZERO
    // an operand load for no operation sets x to zero, in reset too
    if (settled && !operands_for_operation) begin
      assert (u_gain.operand_x[4] == 20'd0);
    end
`else
    if (started && !u_gain.reset_q) begin
      // no block load meets the sweep
      assert (!(u_gain.memory_read && u_gain.sweep_active));
      assert (!ready || !(u_gain.sweep_active || u_gain.sweep_pending));
      assert (!u_gain.beat_valid || !(u_gain.sweep_active || u_gain.sweep_pending || u_gain.clear_request));

      // the engine and the write-back are idle while the sweep runs
      if (u_gain.select_op != OP_NONE || u_gain.multiply_op != OP_NONE || u_gain.sum_op != OP_NONE) begin
        assert (since_beat <= 7'd36);
      end
      if (u_gain.u_writeback.select_active) begin
        assert (since_beat <= 7'd37 + 7'(u_gain.u_writeback.select_step));
      end
      if (u_gain.u_writeback.multiply_active) begin
        assert (since_beat <= 7'd38 + 7'(u_gain.u_writeback.multiply_step));
      end
      if (u_gain.u_writeback.sum_active) begin
        assert (since_beat <= 7'd39 + 7'(u_gain.u_writeback.sum_step));
      end
      if (u_gain.writeback_request) begin
        assert (since_beat <= 7'd48 && !u_gain.sweep_active);
      end
      if (u_gain.sweep_active || u_gain.sweep_pending) begin
        assert (!(u_gain.beat_valid || u_gain.start_pending || u_gain.program_active));
        assert (u_gain.select_op == OP_NONE && u_gain.multiply_op == OP_NONE && u_gain.sum_op == OP_NONE);
        assert (!(u_gain.update_now || u_gain.u_writeback.select_active || u_gain.u_writeback.multiply_active
                  || u_gain.u_writeback.sum_active || u_gain.writeback_request));
      end

`ifdef COVER
      cover (u_gain.memory_read && since_frame == 6'd8);
      cover (second_half && u_gain.program_pair && since_frame >= 6'd20 && since_frame != 6'd63);
`endif

      // the write-back's rules: consecutive halves, grants only for a request
      assert (second_half == first_half_before);
      assert (!u_gain.writeback_grant || u_gain.writeback_request);
    end
`endif
  end

endmodule
