module gain #(
  parameter int GAIN_MULTIPLIERS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic [1:0]   spare_in,
  output logic [1:0]   spare_out,
  input  logic         clear,
  output logic         ready,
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
  input  logic [63:0]  iss_var,
  output logic         gain_valid,
  output logic [159:0] gain_k
);

  if (GAIN_MULTIPLIERS != 8) begin : gen_unsupported_pool
    $fatal(1, "GAIN_MULTIPLIERS is %0d, but the engine schedule exists for 8 only", GAIN_MULTIPLIERS);
  end

  localparam logic [2:0] OP_NONE   = 3'd0;
  localparam logic [2:0] OP_G      = 3'd1;
  localparam logic [2:0] OP_S      = 3'd2;
  localparam logic [2:0] OP_GG     = 3'd3;
  localparam logic [2:0] OP_K      = 3'd4;
  localparam logic [2:0] OP_UPDATE = 3'd5;

  localparam logic ROLE_A = 1'b0;
  localparam logic ROLE_B = 1'b1;

  // product tables
  // g component k is row k / 2, and its real part for even k. Covariance element
  // e is d_e below 4, then re and im of P01, P02, P03, P12, P13 and P23.
  function automatic int pair_index(int low, int high);
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  function automatic int pair_low(int pair);
    return pair < 3 ? 0 : pair < 5 ? 1 : 2;
  endfunction

  function automatic int pair_high(int pair);
    return pair < 3 ? pair + 1 : pair < 5 ? pair - 1 : 3;
  endfunction

  function automatic int g_column(int k, int step);
    int row;
    int term;
    row = k / 2;
    term = (step - 1) / 2;
    return term < row ? term : term + 1;
  endfunction

  function automatic int g_element(int k, int step);
    int row;
    int column;
    row = k / 2;
    if (step == 0) begin
      return row;
    end
    column = g_column(k, step);
    if (column < row) begin
      return 4 + 2 * pair_index(column, row) + ((k % 2) ^ ((step - 1) % 2));
    end
    return 4 + 2 * pair_index(row, column) + ((k % 2) ^ ((step - 1) % 2));
  endfunction

  function automatic int g_mean(int k, int step);
    if (step == 0) begin
      return k;
    end
    return 2 * g_column(k, step) + (step - 1) % 2;
  endfunction

  function automatic logic [7:0] g_negate_mask(int k);
    logic [7:0] mask;
    logic       upper;
    mask = '0;
    mask[0] = k % 2 == 1;
    for (int step = 1; step < 7; step++) begin
      upper = g_column(k, step) > k / 2;
      if (k % 2 == 0) begin
        mask[step] = (step - 1) % 2 == 1 && !upper;
      end else begin
        mask[step] = (step - 1) % 2 == 1 || !upper;
      end
    end
    return mask;
  endfunction

  function automatic int gg_first(int k, int step);
    int element;
    element = 4 * step + k / 2;
    if (element < 4) begin
      return 2 * element + k % 2;
    end
    return 2 * pair_low((element - 4) / 2) + ((k % 2) ^ ((element - 4) % 2));
  endfunction

  function automatic int gg_second(int k, int step);
    int element;
    element = 4 * step + k / 2;
    if (element < 4) begin
      return 2 * element + k % 2;
    end
    return 2 * pair_high((element - 4) / 2) + k % 2;
  endfunction

  function automatic logic [3:0] gg_negate_mask(int pair);
    logic [3:0] mask;
    for (int step = 0; step < 4; step++) begin
      mask[step] = 4 * step + pair >= 4 && (4 * step + pair) % 2 == 1;
    end
    return mask;
  endfunction

  function automatic logic [19:0] saturate20(input logic signed [40:0] x);
    if (x > 41'sd524287) begin
      return 20'h7FFFF;
    end
    if (x < -41'sd524288) begin
      return 20'h80000;
    end
    return x[19:0];
  endfunction

  function automatic logic [19:0] clamp_diagonal(input logic signed [40:0] x);
    if (x > 41'sd524287) begin
      return 20'h7FFFF;
    end
    if (x < 41'sd0) begin
      return 20'h00000;
    end
    return x[19:0];
  endfunction

  logic         reset_q;
  logic         beat_valid;
  logic [1:0]   beat_phase;
  logic [1:0]   beat_slot;
  logic [6:0]   beat_block;
  logic         beat_first;
  logic         beat_last;
  logic         beat_drop;
  logic [127:0] beat_mean;
  logic [63:0]  beat_variance;
  logic         clear_request;
  logic [23:0]  noise;
  logic [19:0]  cov_init;
  logic [15:0]  cov_scale;
  logic [19:0]  proc_noise;
  logic         unused_inputs;

  logic [17:0]  variance_sum;
  logic [26:0]  noise_term;
  logic [127:0] context_mean [2];
  logic [26:0]  context_noise [2];
  logic [1:0]   context_slot [2];
  logic [6:0]   context_block [2];
  logic         context_last [2];
  logic         context_drop [2];
  logic [1:0]   late_slot;
  logic [6:0]   late_block;
  logic         late_last;

  logic         start_pending;
  logic         start_pair;
  logic         program_active;
  logic         program_pair;
  logic [4:0]   program_cycle;
  logic [2:0]   decode_op;
  logic [2:0]   decode_step;
  logic         decode_role;
  logic         decode_bypass;
  logic [2:0]   select_op;
  logic [2:0]   select_step;
  logic         select_role;
  logic         select_bypass;
  logic [2:0]   multiply_op;
  logic [2:0]   multiply_step;
  logic         multiply_role;
  logic [2:0]   sum_op;
  logic [2:0]   sum_step;
  logic         sum_role;
  logic         sum_start;

  logic [959:0] covariance;
  logic [319:0] select_covariance;
  logic [127:0] select_mean;
  logic [159:0] select_g;
  logic [319:0] select_q;
  logic [18:0]  select_r;
  logic         clk_operand;
  logic         clk_product;
  logic         clk_accumulate;
  logic         clk_gain;
  logic [19:0]  operand_x [8];
  logic [19:0]  operand_y [8];
  logic [39:0]  product [8];
  logic [39:0]  accumulator [8];

  logic [159:0] g_final;
  logic [159:0] g_value [2];
  logic [319:0] q_value [2];
  logic [18:0]  r_value [2];
  logic [79:0]  q_new;
  logic [159:0] k_new;
  logic [159:0] update_result;
  logic [319:0] update_covariance;
  logic [159:0] update_old;
  logic [1:0]   update_slot;
  logic [6:0]   update_block;
  logic         update_last;
  logic         update_now;

  logic signed [41:0] s_total;
  logic [27:0]  s_next;
  logic [27:0]  s_value;
  logic         s_valid;
  logic         s_dropped;
  logic         s_role;
  logic [17:0]  s_inverted;
  logic         s_high_zero_upper;
  logic         s_high_zero_lower;
  logic         s_high_nonzero;
  logic         reciprocal_valid;
  logic         reciprocal_role;
  logic [18:0]  reciprocal_result;

  logic         memory_read;
  logic         memory_write;
  logic         memory_enable;
  logic [6:0]   memory_address;
  logic [319:0] memory_read_data;
  logic         load_valid;
  logic [1:0]   load_slot;
  logic         sweep_pending;
  logic         sweep_active;
  logic [6:0]   sweep_address;
  logic         writeback_request;
  logic         writeback_grant;
  logic [6:0]   writeback_block;
  logic [319:0] writeback_data;

  // boundary
  assign scan_out = '0;
  assign spare_out = '0;
  assign unused_inputs = ^{scan_in, spare_in};

  // the reset is registered like every other input, so the gain leaves reset
  // one edge after the top, which only delays the sweep
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      beat_valid <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      beat_valid <= iss_valid;
      clear_request <= clear;
    end
  end

  always_ff @(posedge clk) begin
    beat_phase <= iss_phase;
    beat_slot <= iss_slot;
    beat_block <= iss_block;
    beat_first <= iss_first;
    beat_last <= iss_last;
    beat_drop <= iss_drop;
    beat_mean <= iss_mean;
    beat_variance <= iss_var;
    noise <= cfg_noise;
    cov_init <= cfg_cov_init;
    cov_scale <= cfg_cov_scale;
    proc_noise <= cfg_proc_noise;
  end

  // beat contexts
  // A is a single frame's or a pair's first subcarrier, B the pair's second
  assign variance_sum = 18'(beat_variance[15:0]) + 18'(beat_variance[31:16])
                      + 18'(beat_variance[47:32]) + 18'(beat_variance[63:48]);
  assign noise_term = 27'(noise) + {1'b0, variance_sum, 8'd0};

  for (genvar role = 0; role < 2; role++) begin : gen_context
    logic         clk_context;
    logic [127:0] mean;
    logic [26:0]  noise_sum;
    logic [1:0]   slot;
    logic [6:0]   block;
    logic         last;
    logic         drop;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && (beat_phase == 2'd2) == (role == 1)),
      .reset       (reset_q),
      .test_enable (scan_en),
      .gated_clk   (clk_context)
    );

    always_ff @(posedge clk_context) begin
      mean <= beat_mean;
      noise_sum <= noise_term;
      slot <= beat_slot;
      block <= beat_block;
      last <= beat_last;
      drop <= beat_drop;
    end

    assign context_mean[role] = mean;
    assign context_noise[role] = noise_sum;
    assign context_slot[role] = slot;
    assign context_block[role] = block;
    assign context_last[role] = last;
    assign context_drop[role] = drop;
  end

  // the next frame's A beat can land before A's update, so A's slot, block and
  // last flag are kept again once its S is formed
  always_ff @(posedge clk) begin
    if (sum_op == OP_S && sum_role == ROLE_A) begin
      late_slot <= context_slot[ROLE_A];
      late_block <= context_block[ROLE_A];
      late_last <= context_last[ROLE_A];
    end
  end

  // frame program
  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_pending <= 1'b0;
      start_pair <= 1'b0;
      program_active <= 1'b0;
      program_pair <= 1'b0;
      program_cycle <= '0;
    end else begin
      start_pending <= beat_valid && beat_phase != 2'd2;
      start_pair <= beat_phase == 2'd1;
      if (start_pending) begin
        program_active <= 1'b1;
        program_pair <= start_pair;
        program_cycle <= '0;
      end else if (program_active) begin
        program_cycle <= program_cycle + 5'd1;
        if (program_cycle == (program_pair ? 5'd29 : 5'd16)) begin
          program_active <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    decode_op = OP_NONE;
    decode_step = '0;
    decode_role = ROLE_A;
    decode_bypass = 1'b0;
    if (program_active && !program_pair) begin
      case (program_cycle) inside
        [5'd0:5'd6]: begin
          decode_op = OP_G;
          decode_step = 3'(program_cycle);
        end
        5'd8: begin
          decode_op = OP_S;
        end
        [5'd9:5'd12]: begin
          decode_op = OP_GG;
          decode_step = 3'(program_cycle - 5'd9);
        end
        5'd14: begin
          decode_op = OP_K;
          decode_bypass = 1'b1;
        end
        [5'd15:5'd16]: begin
          decode_op = OP_UPDATE;
          decode_step = 3'(program_cycle - 5'd15);
        end
        default: begin
          decode_op = OP_NONE;
        end
      endcase
    end else if (program_active) begin
      case (program_cycle) inside
        [5'd0:5'd6]: begin
          decode_op = OP_G;
          decode_step = 3'(program_cycle);
        end
        5'd7: begin
          decode_op = OP_G;
          decode_role = ROLE_B;
        end
        5'd8: begin
          decode_op = OP_S;
        end
        [5'd9:5'd14]: begin
          decode_op = OP_G;
          decode_step = 3'(program_cycle - 5'd8);
          decode_role = ROLE_B;
        end
        5'd15: begin
          decode_op = OP_GG;
        end
        5'd16: begin
          decode_op = OP_S;
          decode_role = ROLE_B;
        end
        [5'd17:5'd19]: begin
          decode_op = OP_GG;
          decode_step = 3'(program_cycle - 5'd16);
        end
        [5'd20:5'd23]: begin
          decode_op = OP_GG;
          decode_step = 3'(program_cycle - 5'd20);
          decode_role = ROLE_B;
        end
        [5'd24:5'd25]: begin
          decode_op = OP_UPDATE;
          decode_step = 3'(program_cycle - 5'd24);
        end
        [5'd26:5'd27]: begin
          decode_op = OP_UPDATE;
          decode_step = 3'(program_cycle - 5'd26);
          decode_role = ROLE_B;
        end
        5'd28: begin
          decode_op = OP_K;
        end
        5'd29: begin
          decode_op = OP_K;
          decode_role = ROLE_B;
        end
        default: begin
          decode_op = OP_NONE;
        end
      endcase
    end
  end

  // control through operand select, multiply and sum
  always_ff @(posedge clk) begin
    if (reset_q) begin
      select_op <= OP_NONE;
      select_step <= '0;
      select_role <= 1'b0;
      select_bypass <= 1'b0;
      multiply_op <= OP_NONE;
      multiply_step <= '0;
      multiply_role <= 1'b0;
      sum_op <= OP_NONE;
      sum_step <= '0;
      sum_role <= 1'b0;
    end else begin
      select_op <= decode_op;
      select_step <= decode_step;
      select_role <= decode_role;
      select_bypass <= decode_bypass;
      multiply_op <= select_op;
      multiply_step <= select_step;
      multiply_role <= select_role;
      sum_op <= multiply_op;
      sum_step <= multiply_step;
      sum_role <= multiply_role;
    end
  end

  always_ff @(posedge clk) begin
    sum_start <= multiply_step == 3'd0;
  end

  // operand sources
  always_comb begin
    unique case (context_slot[select_role])
      2'd1: select_covariance = covariance[319 + 320:320];
      2'd2: select_covariance = covariance[319 + 640:640];
      default: select_covariance = covariance[319:0];
    endcase
  end

  assign select_mean = context_mean[select_role];
  assign select_g = g_value[select_role];
  assign select_q = q_value[select_role];
  assign select_r = select_bypass ? reciprocal_result : r_value[select_role];

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (select_op != OP_NONE),
    .reset       (reset_q),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (multiply_op != OP_NONE),
    .reset       (reset_q),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (sum_op == OP_G),
    .reset       (reset_q),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulate)
  );

  // multiplier pool
  for (genvar k = 0; k < 8; k++) begin : gen_multiplier
    localparam logic [7:0] G_NEGATE = g_negate_mask(k);

    logic [19:0]        g_operand_x [8];
    logic [19:0]        g_operand_y [8];
    logic [19:0]        gg_operand_x [4];
    logic [19:0]        gg_operand_y [4];
    logic [19:0]        next_x;
    logic [19:0]        next_y;
    logic               negate;
    logic [39:0]        addend;
    logic signed [39:0] accumulated;
    logic signed [39:0] k_rounded;
    logic signed [25:0] decrement;
    logic signed [26:0] updated;

    for (genvar step = 0; step < 7; step++) begin : gen_g_step
      assign g_operand_x[step] = select_covariance[20 * g_element(k, step) +: 20];
      assign g_operand_y[step] = 20'($signed(select_mean[16 * g_mean(k, step) +: 16]));
    end
    assign g_operand_x[7] = '0;
    assign g_operand_y[7] = '0;

    for (genvar step = 0; step < 4; step++) begin : gen_gg_step
      assign gg_operand_x[step] = select_g[20 * gg_first(k, step) +: 20];
      assign gg_operand_y[step] = select_g[20 * gg_second(k, step) +: 20];
    end

    // operand select
    // S takes its g straight from the sum stage, the single frame's K its r
    // straight from the reciprocal
    always_comb begin
      unique case (select_op)
        OP_G: begin
          next_x = g_operand_x[select_step];
          next_y = g_operand_y[select_step];
        end
        OP_S: begin
          next_x = g_final[20 * k +: 20];
          next_y = 20'($signed(select_mean[16 * k +: 16]));
        end
        OP_GG: begin
          next_x = gg_operand_x[select_step[1:0]];
          next_y = gg_operand_y[select_step[1:0]];
        end
        OP_K: begin
          next_x = select_g[20 * k +: 20];
          next_y = {1'b0, select_r};
        end
        OP_UPDATE: begin
          next_x = select_step[0] ? select_q[20 * (k + 8) +: 20] : select_q[20 * k +: 20];
          next_y = {1'b0, select_r};
        end
        default: begin
          next_x = '0;
          next_y = '0;
        end
      endcase
    end

    always_ff @(posedge clk_operand) begin
      operand_x[k] <= next_x;
      operand_y[k] <= next_y;
    end

    always_ff @(posedge clk_product) begin
      product[k] <= $signed(operand_x[k]) * $signed(operand_y[k]);
    end

    // g accumulation, rounding constant first
    // a negative term adds the complement and a carry of one
    always_ff @(posedge clk) begin
      negate <= G_NEGATE[multiply_step];
    end

    assign addend = product[k] ^ {40{negate}};
    assign accumulated = (sum_start ? 40'sd4096 : $signed(accumulator[k])) + $signed(addend)
                       + 40'(negate);
    assign g_final[20 * k +: 20] = saturate20(41'(accumulated >>> 13));

    always_ff @(posedge clk_accumulate) begin
      accumulator[k] <= accumulated;
    end

    // K
    assign k_rounded = ($signed(product[k]) + 40'sd32768) >>> 16;
    assign k_new[20 * k +: 20] = saturate20(41'(k_rounded));

    // covariance update
    assign decrement = 26'(($signed(product[k]) + 40'sd8192) >>> 14);
    assign updated = 27'($signed(update_old[20 * k +: 20])) - 27'(decrement);
    assign update_result[20 * k +: 20] = k < 4 && !sum_step[0] ? clamp_diagonal(41'(updated))
                                                              : saturate20(41'(updated));
  end

  // g g^H pairs
  for (genvar pair = 0; pair < 4; pair++) begin : gen_outer
    localparam logic [3:0] GG_NEGATE = gg_negate_mask(pair);

    logic               negate;
    logic [40:0]        second;
    logic signed [40:0] total;

    always_ff @(posedge clk) begin
      negate <= GG_NEGATE[multiply_step[1:0]];
    end

    assign second = 41'($signed(product[2 * pair + 1])) ^ {41{negate}};
    assign total = (41'($signed(product[2 * pair])) + $signed(second) + (negate ? 41'sd65537 : 41'sd65536)) >>> 17;
    assign q_new[20 * pair +: 20] = saturate20(total);
  end

  // S
  // the four imaginary terms are subtracted as complements, with their four
  // carries merged into the rounding constant
  always_comb begin
    s_total = 42'({context_noise[sum_role], 8'h84});
    for (int k = 0; k < 8; k++) begin
      if (k % 2 == 1) begin
        s_total = s_total + $signed(~42'($signed(product[k])));
      end else begin
        s_total = s_total + 42'($signed(product[k]));
      end
    end
  end

  assign s_next = s_total < 0 ? 28'd0
                : (s_total >>> 8) > 42'sd268435455 ? 28'hFFFFFFF
                : s_total[35:8];

  // stored results
  for (genvar role = 0; role < 2; role++) begin : gen_result
    logic         clk_g;
    logic [159:0] g_stored;
    logic [18:0]  r_stored;

    clock_gate u_gate_g (
      .clk         (clk),
      .enable      (sum_op == OP_G && sum_step == 3'd6 && sum_role == 1'(role)),
      .reset       (reset_q),
      .test_enable (scan_en),
      .gated_clk   (clk_g)
    );

    always_ff @(posedge clk_g) begin
      g_stored <= g_final;
    end

    assign g_value[role] = g_stored;

    for (genvar step = 0; step < 4; step++) begin : gen_q
      logic        clk_q;
      logic [79:0] q_stored;

      clock_gate u_gate_q (
        .clk         (clk),
        .enable      (sum_op == OP_GG && sum_step == 3'(step) && sum_role == 1'(role)),
        .reset       (reset_q),
        .test_enable (scan_en),
        .gated_clk   (clk_q)
      );

      always_ff @(posedge clk_q) begin
        q_stored <= q_new;
      end

      assign q_value[role][80 * step +: 80] = q_stored;
    end

    always_ff @(posedge clk) begin
      if (reciprocal_valid && reciprocal_role == 1'(role)) begin
        r_stored <= reciprocal_result;
      end
    end

    assign r_value[role] = r_stored;
  end

  // S register and reciprocal
  // s_valid marks S of a subcarrier that is not dropped, for one cycle
  always_ff @(posedge clk) begin
    if (reset_q) begin
      s_valid <= 1'b0;
      s_dropped <= 1'b0;
    end else begin
      s_valid <= sum_op == OP_S && !context_drop[sum_role];
      s_dropped <= sum_op == OP_S && context_drop[sum_role];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_op == OP_S) begin
      s_value <= s_next;
      s_role <= sum_role;
    end
  end

  // each low bit reaches the reciprocal through its own kept inverter, which a
  // spare NOR2 can replace to force the bit
  for (genvar index = 0; index < 18; index++) begin : gen_s_inverter
    kept_inverter u_inverter (
      .a (s_value[index]),
      .y (s_inverted[index])
    );
  end

  // the zero test of S[27:18] ends in a kept gate, so that its output stays one
  // net that a spare gate can take
  assign s_high_zero_upper = s_value[27:23] == 5'd0;
  assign s_high_zero_lower = s_value[22:18] == 5'd0;

  kept_nand u_high_test (
    .a (s_high_zero_upper),
    .b (s_high_zero_lower),
    .y (s_high_nonzero)
  );

  gain_reciprocal u_reciprocal (
    .clk                (clk),
    .reset              (reset_q),
    .start              (s_valid || s_dropped),
    .drop               (s_dropped),
    .role               (s_role),
    .value_high         (s_value[27:18]),
    .value_high_nonzero (s_high_nonzero),
    .value_low_n        (s_inverted),
    .result_valid       (reciprocal_valid),
    .result_role        (reciprocal_role),
    .result             (reciprocal_result)
  );

  // gain vector out
  clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (sum_op == OP_K),
    .reset       (reset_q),
    .test_enable (scan_en),
    .gated_clk   (clk_gain)
  );

  always_ff @(posedge clk_gain) begin
    gain_k <= k_new;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= sum_op == OP_K;
    end
  end

  // covariance update
  assign update_now = sum_op == OP_UPDATE;
  assign update_slot = sum_role == ROLE_B ? context_slot[ROLE_B] : late_slot;
  assign update_block = sum_role == ROLE_B ? context_block[ROLE_B] : late_block;
  assign update_last = sum_role == ROLE_B ? context_last[ROLE_B] : late_last;

  always_comb begin
    unique case (update_slot)
      2'd1: update_covariance = covariance[319 + 320:320];
      2'd2: update_covariance = covariance[319 + 640:640];
      default: update_covariance = covariance[319:0];
    endcase
  end

  assign update_old = sum_step[0] ? update_covariance[319:160] : update_covariance[159:0];

  // context slots, each half behind its own gate
  // a load from memory and an update never meet in one slot, by the slot rule
  for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
    for (genvar half = 0; half < 2; half++) begin : gen_half
      logic         clk_half;
      logic         load;
      logic         update;
      logic [159:0] stored;

      assign load = load_valid && load_slot == 2'(slot);
      assign update = update_now && update_slot == 2'(slot) && sum_step[0] == 1'(half);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load || update),
        .reset       (reset_q),
        .test_enable (scan_en),
        .gated_clk   (clk_half)
      );

      always_ff @(posedge clk_half) begin
        stored <= load ? memory_read_data[160 * half +: 160] : update_result;
      end

      assign covariance[320 * slot + 160 * half +: 160] = stored;
    end
  end

  // write-back register with prediction
  gain_writeback u_writeback (
    .clk           (clk),
    .reset         (reset_q),
    .test_enable   (scan_en),
    .initialize    (sweep_pending || clear_request),
    .cov_init      (cov_init),
    .cov_scale     (cov_scale),
    .proc_noise    (proc_noise),
    .capture       (update_now && update_last),
    .capture_half  (sum_step[0]),
    .capture_data  (update_result),
    .capture_block (update_block),
    .write_grant   (writeback_grant),
    .write_request (writeback_request),
    .write_block   (writeback_block),
    .write_data    (writeback_data)
  );

  // initialization sweep
  always_ff @(posedge clk) begin
    if (reset_q) begin
      sweep_pending <= 1'b1;
      sweep_active <= 1'b0;
      sweep_address <= '0;
      ready <= 1'b0;
    end else if (sweep_pending || clear_request) begin
      sweep_pending <= 1'b0;
      sweep_active <= 1'b1;
      sweep_address <= '0;
      ready <= 1'b0;
    end else if (sweep_active && memory_write) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // memory port
  // a block load at a first beat wins over the sweep and the write-back
  assign memory_read = beat_valid && beat_first;
  assign memory_write = !memory_read && (sweep_active || writeback_request);
  assign memory_enable = memory_read || memory_write;
  assign memory_address = memory_read ? beat_block : sweep_active ? sweep_address : writeback_block;
  assign writeback_grant = memory_write && !sweep_active;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= memory_read;
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= beat_slot;
  end

  for (genvar word = 0; word < 5; word++) begin : gen_memory
    sram_sp_128x64 u_memory (
      .clk   (clk),
      .ce    (memory_enable),
      .we    (memory_write),
      .addr  (memory_address),
      .wdata (writeback_data[64 * word +: 64]),
      .rdata (memory_read_data[64 * word +: 64])
    );
  end

`ifndef SYNTHESIS
  // a random start can hold the reset chain's five stages high, so the checks
  // arm only after six edges of reset in a row
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk)
    if (reset_edges != 3'd6)
      reset_edges <= reset_q === 1'b1 ? reset_edges + 3'd1 : 3'd0;

  wire armed = reset_edges == 3'd6;

  logic [5:0] since_frame;
  logic       previous_pair;
  logic       pair_slot_valid;
  logic [1:0] pair_slot;
  logic       pair_last;
  logic [2:0] slot_open;
  logic [5:0] since_slot_last [3];
  logic [6:0] since_beat;

  // beat timing and slot rules, on the pins
  always_ff @(posedge clk) begin
    if (reset_q || !armed) begin
      since_frame <= 6'd63;
      previous_pair <= 1'b0;
      pair_slot_valid <= 1'b0;
      pair_slot <= '0;
      pair_last <= 1'b0;
      slot_open <= '0;
      since_slot_last <= '{6'd63, 6'd63, 6'd63};
      since_beat <= 7'd127;
    end else begin
      since_frame <= since_frame == 6'd63 ? since_frame : since_frame + 6'd1;
      since_beat <= since_beat == 7'd127 ? since_beat : since_beat + 7'd1;
      for (int slot = 0; slot < 3; slot++) begin
        since_slot_last[slot] <= since_slot_last[slot] == 6'd63 ? 6'd63 : since_slot_last[slot] + 6'd1;
      end
      if (pair_slot_valid && since_frame == 6'd7) begin
        assert (iss_valid && iss_phase == 2'd2)
          else $error("pair B beat missing 7 cycles after pair A");
      end
      if (clear) begin
        assert (since_beat >= 7'd80 && !program_active)
          else $error("clear within 80 cycles of a beat");
      end
      if (iss_valid) begin
        since_beat <= 7'd1;
        assert (ready)
          else $error("beat before the initialization sweep has finished");
        assert (iss_phase != 2'd3 && iss_slot != 2'd3)
          else $error("beat with phase 3 or slot 3");
        if (iss_phase == 2'd2) begin
          assert (pair_slot_valid && since_frame == 6'd7)
            else $error("pair B beat not exactly 7 cycles after pair A");
          assert (iss_slot != pair_slot)
            else $error("pair A and B name the same slot");
          assert (!(iss_last && pair_last))
            else $error("pair A and B are both last subcarriers");
          pair_slot_valid <= 1'b0;
        end else begin
          assert (since_frame >= (previous_pair ? 6'd30 : 6'd18))
            else $error("frame started %0d cycles after the previous one", since_frame);
          assert (!pair_slot_valid)
            else $error("frame started before pair B");
          since_frame <= 6'd1;
          previous_pair <= iss_phase == 2'd1;
          pair_slot_valid <= iss_phase == 2'd1;
          pair_slot <= iss_slot;
          pair_last <= iss_last;
        end
        if (iss_first) begin
          assert (!slot_open[iss_slot] && since_slot_last[iss_slot] >= 6'd34)
            else $error("slot %0d named by a first beat before it is free", iss_slot);
        end else begin
          assert (slot_open[iss_slot])
            else $error("slot %0d not open for a beat without first", iss_slot);
        end
        slot_open[iss_slot] <= !iss_last;
        if (iss_last) begin
          since_slot_last[iss_slot] <= 6'd1;
        end
      end
    end
  end

  // internal hazards
  always_ff @(posedge clk) begin
    if (armed && !reset_q) begin
      assert (!(load_valid && update_now && load_slot == update_slot))
        else $error("slot load and update in the same cycle");
      assert (!(memory_read && sweep_active))
        else $error("block load during the sweep");
    end
  end
`endif

endmodule
