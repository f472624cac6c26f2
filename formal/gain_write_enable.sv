module gain_write_enable (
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

  localparam logic [2:0] OP_S      = 3'd2;
  localparam logic [2:0] OP_UPDATE = 3'd5;

  gain_rules u_rules (
    .reset          (reset),
    .clear          (clear),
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
    .iss_var        (iss_var)
  );

  wire clk = u_rules.clk;
  wire reset_q = u_rules.u_gain.reset_q;
  wire [5:0] since_frame = u_rules.since_frame;

  // one block number, chosen freely at the start and held
  logic [6:0] watched;

  always_ff @(posedge clk)
    watched <= watched;

  // pin history: the last beat of the watched block, the frame's A beat and the B beat
  logic       started = 1'b0;
  logic [6:0] since_last = 7'd127;
  logic [6:0] frame_block;
  logic       frame_last;
  logic       frame_clean = 1'b0;
  logic [6:0] b_block;
  logic       b_last;
  logic       b_clean = 1'b0;
  logic [6:0] b_age = 7'd127;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (iss_valid && iss_last && iss_block == watched)
      since_last <= 7'd1;
    else if (since_last != 7'd127)
      since_last <= since_last + 7'd1;

    if (iss_valid && iss_phase != 2'd2) begin
      frame_block <= iss_block;
      frame_last <= iss_last;
    end
    if (reset_q)
      frame_clean <= 1'b0;
    else if (iss_valid && iss_phase != 2'd2)
      frame_clean <= 1'b1;

    if (iss_valid && iss_phase == 2'd2) begin
      b_block <= iss_block;
      b_last <= iss_last;
      b_age <= 7'd1;
    end else if (b_age != 7'd127) begin
      b_age <= b_age + 7'd1;
    end
    if (reset_q)
      b_clean <= 1'b0;
    else if (iss_valid && iss_phase == 2'd2)
      b_clean <= 1'b1;
  end

  // ready and the pins two cycles back; the state before the start counts as reset
  logic       ready_before = 1'b0;
  logic [1:0] reset_history = 2'b11;
  logic [1:0] clear_history = 2'b00;

  always_ff @(posedge clk) begin
    ready_before <= u_rules.ready;
    reset_history <= {reset_history[0], reset};
    clear_history <= {clear_history[0], clear};
  end

  // the late copy of A and the write-back register's source, with their ages
  wire late_load = u_rules.u_gain.sum_op == OP_S && u_rules.u_gain.sum_role == 1'b0;
  wire capture = u_rules.u_gain.update_now && u_rules.u_gain.update_last && !u_rules.u_gain.sum_step[0];

  logic [6:0] late_block;
  logic       late_last;
  logic       late_clean = 1'b0;
  logic [6:0] late_age = 7'd127;
  logic       wb_clean = 1'b0;
  logic [6:0] wb_age = 7'd127;

  always_ff @(posedge clk) begin
    if (late_load) begin
      late_block <= frame_block;
      late_last <= frame_last;
      late_clean <= frame_clean && since_frame != 6'd63;
      late_age <= 7'(since_frame) + 7'd1;
    end else if (late_age != 7'd127) begin
      late_age <= late_age + 7'd1;
    end

    if (capture) begin
      wb_clean <= u_rules.u_gain.sum_role ? b_clean : late_clean;
      wb_age <= (u_rules.u_gain.sum_role ? b_age : late_age) + 7'd1;
    end else if (wb_age != 7'd127) begin
      wb_age <= wb_age + 7'd1;
    end
  end

  // the mutated port writes the write-back register to its block wherever the original
  // neither reads nor writes; its grant then reaches only the write-back's busy flag,
  // which drives nothing
  // differs: the two memories may hold different words at the watched block. The sweep
  // clears it at its start because no load meets a sweep (gain_sweep) and the sweep
  // writes every word before the next load
  wire extra_write = !u_rules.u_gain.memory_read && !u_rules.u_gain.sweep_active && !u_rules.u_gain.writeback_request;
  wire sweep_start = !reset_q && (u_rules.u_gain.sweep_pending || u_rules.u_gain.clear_request);
  wire register_changes = reset_q || u_rules.u_gain.sweep_pending || u_rules.u_gain.clear_request || capture
                          || u_rules.u_gain.u_writeback.sum_active
                          || (u_rules.u_gain.update_now && u_rules.u_gain.update_last);
  wire sweep_done = u_rules.u_gain.sweep_active && u_rules.u_gain.memory_write && u_rules.u_gain.sweep_address == 7'd127;
  wire window = u_rules.u_gain.u_writeback.select_active || u_rules.u_gain.u_writeback.multiply_active
                || u_rules.u_gain.u_writeback.sum_active || u_rules.u_gain.writeback_request;

  logic [6:0] wb_since = 7'd127;
  logic       clean = 1'b0;
  logic       sweep_stable = 1'b0;
  logic       differs = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_q)
      wb_since <= 7'd127;
    else if (capture)
      wb_since <= 7'd1;
    else if (wb_since != 7'd127)
      wb_since <= wb_since + 7'd1;

    if (sweep_start)
      sweep_stable <= 1'b1;
    else if (register_changes)
      sweep_stable <= 1'b0;

    clean <= !register_changes && (clean || u_rules.u_gain.writeback_grant || (sweep_done && sweep_stable));

    if (sweep_start || (u_rules.u_gain.memory_write && u_rules.u_gain.memory_address == watched))
      differs <= 1'b0;
    else if (extra_write && u_rules.u_gain.writeback_block == watched)
      differs <= !clean;
  end

  always_comb begin
    // a pair frame carries at most one last subcarrier (issue rules)
    if (u_rules.pair_open && frame_last && iss_valid && iss_phase == 2'd2)
      assume (!iss_last);

    // a block's first beat comes 44 cycles or more after its last beat, which the
    // same-block rule of 63 cycles covers (issue rules)
    if (iss_valid && iss_first && iss_block == watched)
      assume (since_last >= 7'd44);

    if (started) begin
      // ages of the watched block's last beat along the beat, context and late registers
      if (frame_last && frame_block == watched && since_frame != 6'd63)
        assert (since_last <= 7'(since_frame));
      if (b_last && b_block == watched)
        assert (since_last <= b_age);
      if (late_last && late_block == watched && late_clean)
        assert (since_last <= late_age);
      if (frame_clean && since_frame >= 6'd2 && since_frame != 6'd63)
        assert (u_rules.u_gain.context_block[0] == frame_block && u_rules.u_gain.context_last[0] == frame_last);
      if (b_clean && b_age >= 7'd2 && b_age != 7'd127)
        assert (u_rules.u_gain.context_block[1] == b_block && u_rules.u_gain.context_last[1] == b_last);
      if (late_clean)
        assert (u_rules.u_gain.late_block == late_block && u_rules.u_gain.late_last == late_last);
      if (!reset_q && (u_rules.u_gain.program_active || u_rules.u_gain.start_pending))
        assert (frame_clean && since_frame != 6'd63);
      if (!reset_q && u_rules.u_gain.program_active && u_rules.u_gain.program_cycle >= 5'd12)
        assert (late_age == 7'(u_rules.u_gain.program_cycle) + 7'd3 && late_clean);
      if (!reset_q && u_rules.u_gain.program_active && u_rules.u_gain.program_pair && u_rules.u_gain.program_cycle <= 5'd4)
        assert (u_rules.pair_open);
      if (!reset_q && u_rules.u_gain.start_pending && u_rules.u_gain.start_pair)
        assert (u_rules.pair_open);
      if (!reset_q && u_rules.u_gain.program_active && u_rules.u_gain.program_pair && u_rules.u_gain.program_cycle >= 5'd12)
        assert (!(late_last && b_last));
      if (!reset_q && u_rules.u_gain.program_active && u_rules.u_gain.program_pair && u_rules.u_gain.program_cycle >= 5'd5
          && u_rules.u_gain.program_cycle <= 5'd26)
        assert (!(frame_last && b_last));
      if (!reset_q && u_rules.u_gain.program_active && u_rules.u_gain.program_pair && u_rules.u_gain.program_cycle >= 5'd5)
        assert (b_age == 7'(u_rules.u_gain.program_cycle) - 7'd4 && b_clean);
      // the write-back runs 11 to 13 cycles from its capture, captures are 17 or more apart
      if (!reset_q && u_rules.u_gain.u_writeback.select_active)
        assert (wb_since == 7'(u_rules.u_gain.u_writeback.select_step) + 7'd1);
      if (!reset_q && u_rules.u_gain.u_writeback.multiply_active)
        assert (wb_since == 7'(u_rules.u_gain.u_writeback.multiply_step) + 7'd2);
      if (!reset_q && u_rules.u_gain.u_writeback.sum_active)
        assert (wb_since == 7'(u_rules.u_gain.u_writeback.sum_step) + 7'd3);
      if (!reset_q && u_rules.u_gain.writeback_request)
        assert (wb_since >= 7'd11 && wb_since <= 7'd13);
      if (!reset_q && window)
        assert (wb_clean && 8'(wb_age) <= 8'(wb_since) + 8'd31);
      if (!reset_q && capture)
        assert (!window && wb_since >= 7'd17);
      if (!reset_q && frame_clean && since_frame <= (u_rules.previous_pair ? 6'd30 : 6'd20))
        assert (8'(wb_since) + 8'd3 >= 8'(since_frame));
      // the mutated write differs only inside the watched block's own write-back
      if (!reset_q && window && wb_clean && u_rules.u_gain.writeback_block == watched)
        assert (since_last <= wb_age);
      if (!reset_q && u_rules.u_gain.sweep_active)
        assert (sweep_stable && !differs);
      if (!reset_q && !u_rules.u_gain.sweep_pending && !u_rules.u_gain.sweep_active && !u_rules.u_gain.clear_request && !window)
        assert (clean);
      if (!reset_q && differs && !u_rules.u_gain.sweep_pending && !u_rules.u_gain.clear_request)
        assert (window && u_rules.u_gain.writeback_block == watched);

      if (capture && !reset_q && !u_rules.u_gain.sum_role && late_clean)
        assert (late_age <= 7'd30);
      if (capture && !reset_q && u_rules.u_gain.sum_role && b_clean)
        assert (b_age <= 7'd25);

      // ready falls only two cycles after a reset or clear at the pins (beat_ready)
      if (ready_before && !u_rules.ready)
        assert (reset_history[1] || clear_history[1]);

      // a load of the watched block reads the same word in both designs
      if (!reset_q && u_rules.u_gain.memory_read && u_rules.u_gain.beat_block == watched)
        assert (!differs);
    end
  end

endmodule
