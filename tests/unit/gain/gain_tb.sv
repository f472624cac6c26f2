`timescale 1ns / 1ps

module gain_tb;

  typedef logic [319:0] word_t;

  typedef struct {
    int number;
    int block;
    int slot;
    int next;
  } open_block_t;

  typedef struct {
    logic [159:0] k;
    longint       due;
  } expected_k_t;

  typedef struct {
    int     block;
    word_t  word;
    longint beat;
  } expected_write_t;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;
  logic [1:0]   spare_in = '0;
  logic [1:0]   spare_out;
  logic         clear = 1'b0;
  logic         ready;
  logic [23:0]  cfg_noise = 24'h010000;
  logic [19:0]  cfg_cov_init = 20'h20000;
  logic [15:0]  cfg_cov_scale = 16'h7E00;
  logic [19:0]  cfg_proc_noise = 20'h00400;
  logic         iss_valid = 1'b0;
  logic [1:0]   iss_phase = '0;
  logic [1:0]   iss_slot = '0;
  logic [6:0]   iss_block = '0;
  logic         iss_first = 1'b0;
  logic         iss_last = 1'b0;
  logic         iss_drop = 1'b0;
  logic [127:0] iss_mean = '0;
  logic [63:0]  iss_var = '0;
  logic         gain_valid;
  logic [159:0] gain_k;

  longint cycle = 0;
  int     errors = 0;
  bit     verbose = 1'b0;
  bit     monitoring = 1'b0;

  word_t           reference_memory [128];
  word_t           reference_slot [3];
  expected_k_t     expected_k [$];
  expected_write_t expected_write [$];

  open_block_t open_blocks [$];
  int          block_count;
  int          block_limit;
  int          block_ids;
  longint      slot_free [3];
  longint      stop_at = 64'h7FFFFFFFFFFFFFFF;

  int     sweep_words;
  int     sweep_expected;
  longint ready_low_since;
  longint beat_count;
  longint drop_count;
  longint single_frames;
  longint pair_frames;
  longint k_checked;
  longint writes_checked;
  longint s_valid_count;
  longint s_valid_expected;
  longint zero_s_count;
  longint large_s_count;
  longint saturated_k;
  longint worst_write_delay;
  longint dropped_last;
  longint previous_last = -1000;
  longint closest_last = 1000;

  int mean_mode;
  int variance_mode;
  int drop_percent;
  int pair_percent;
  int gap_percent;

  gain u_gain (.*);

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // spec arithmetic
  function automatic longint rnd(longint x, int shift);
    if (shift == 0) begin
      return x;
    end
    return (x + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint x, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    return x > high ? high : x < low ? low : x;
  endfunction

  function automatic longint usat(longint x, int bits);
    longint high;
    high = (64'sd1 <<< bits) - 1;
    return x > high ? high : x < 0 ? 0 : x;
  endfunction

  function automatic longint signed20(logic [19:0] x);
    return longint'($signed(x));
  endfunction

  function automatic longint recip(longint s);
    int     n;
    longint z;
    longint m;
    longint i;
    longint y0;
    longint p;
    longint d;
    longint y1;
    if (s == 0) begin
      return (64'sd1 <<< 19) - 1;
    end
    n = 0;
    while (((s >>> (27 - n)) & 1) == 0) begin
      n++;
    end
    z = (s <<< n) & 64'hFFFFFFF;
    m = z >>> 12;
    i = (m >>> 8) & 127;
    y0 = (64'sd1 <<< 31) / (32768 + 256 * i + 128);
    p = m * y0;
    d = (64'sd1 <<< 32) - p;
    y1 = (y0 * (d >>> 16)) >>> 15;
    if (y1 > 65535) begin
      y1 = 65535;
    end
    if (n < 7) begin
      return y1 >>> (7 - n);
    end
    y1 = y1 <<< (n - 7);
    return y1 > (64'sd1 <<< 19) - 1 ? (64'sd1 <<< 19) - 1 : y1;
  endfunction

  function automatic int pair_of(int i, int j);
    int table_index [4][4];
    table_index = '{'{-1, 0, 1, 2}, '{0, -1, 3, 4}, '{1, 3, -1, 5}, '{2, 4, 5, -1}};
    return table_index[i][j];
  endfunction

  function automatic word_t initial_word(logic [19:0] cov_init);
    word_t word;
    word = '0;
    for (int i = 0; i < 4; i++) begin
      word[20 * i +: 20] = cov_init;
    end
    return word;
  endfunction

  // one subcarrier on the covariance of its block
  task automatic model_subcarrier(input word_t p_in, input logic [127:0] mean, input logic [63:0] variance,
                                  input bit drop, output word_t p, output logic [159:0] k);
    longint d [4];
    longint off_re [6];
    longint off_im [6];
    longint p_re [4][4];
    longint p_im [4][4];
    longint a_re [4];
    longint a_im [4];
    longint g_re [4];
    longint g_im [4];
    longint x;
    longint s;
    longint variance_sum;
    longint r;
    longint q;
    longint value;
    int     pair;

    p = p_in;
    for (int i = 0; i < 4; i++) begin
      d[i] = signed20(p[20 * i +: 20]);
      a_re[i] = longint'($signed(mean[32 * i +: 16]));
      a_im[i] = longint'($signed(mean[32 * i + 16 +: 16]));
    end
    for (int e = 0; e < 6; e++) begin
      off_re[e] = signed20(p[20 * (4 + 2 * e) +: 20]);
      off_im[e] = signed20(p[20 * (5 + 2 * e) +: 20]);
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          p_re[i][j] = d[i];
          p_im[i][j] = 0;
        end else if (i < j) begin
          p_re[i][j] = off_re[pair_of(i, j)];
          p_im[i][j] = off_im[pair_of(i, j)];
        end else begin
          p_re[i][j] = off_re[pair_of(j, i)];
          p_im[i][j] = -off_im[pair_of(j, i)];
        end
      end
    end

    // g = P conj(a)
    for (int i = 0; i < 4; i++) begin
      longint sum_re;
      longint sum_im;
      sum_re = 0;
      sum_im = 0;
      for (int j = 0; j < 4; j++) begin
        sum_re += p_re[i][j] * a_re[j] + p_im[i][j] * a_im[j];
        sum_im += p_im[i][j] * a_re[j] - p_re[i][j] * a_im[j];
      end
      g_re[i] = sat(rnd(sum_re, 13), 20);
      g_im[i] = sat(rnd(sum_im, 13), 20);
    end

    // S and r
    x = 0;
    for (int i = 0; i < 4; i++) begin
      x += a_re[i] * g_re[i] - a_im[i] * g_im[i];
    end
    variance_sum = 0;
    for (int l = 0; l < 4; l++) begin
      variance_sum += longint'(variance[16 * l +: 16]);
    end
    s = usat(rnd(x, 8) + longint'(cfg_noise) + (variance_sum <<< 8), 28);
    if (s == 0 && !drop) begin
      zero_s_count++;
    end
    if (s >= (64'sd1 <<< 24) && !drop) begin
      large_s_count++;
    end
    r = drop ? 0 : recip(s);

    // update
    for (int i = 0; i < 4; i++) begin
      q = sat(rnd(g_re[i] * g_re[i] + g_im[i] * g_im[i], 17), 20);
      value = d[i] - rnd(r * q, 14);
      value = value < 0 ? 0 : value > (64'sd1 <<< 19) - 1 ? (64'sd1 <<< 19) - 1 : value;
      p[20 * i +: 20] = value[19:0];
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        pair = pair_of(i, j);
        q = sat(rnd(g_re[i] * g_re[j] + g_im[i] * g_im[j], 17), 20);
        value = sat(off_re[pair] - rnd(r * q, 14), 20);
        p[20 * (4 + 2 * pair) +: 20] = value[19:0];
        q = sat(rnd(g_im[i] * g_re[j] - g_re[i] * g_im[j], 17), 20);
        value = sat(off_im[pair] - rnd(r * q, 14), 20);
        p[20 * (5 + 2 * pair) +: 20] = value[19:0];
      end
    end

    // K
    for (int i = 0; i < 4; i++) begin
      value = sat(rnd(r * g_re[i], 16), 20);
      if (value == 524287 || value == -524288) begin
        saturated_k++;
      end
      k[40 * i +: 20] = value[19:0];
      value = sat(rnd(r * g_im[i], 16), 20);
      k[40 * i + 20 +: 20] = value[19:0];
    end
  endtask

  function automatic word_t predict(word_t p);
    word_t  predicted;
    longint value;
    for (int e = 0; e < 16; e++) begin
      value = rnd(signed20(p[20 * e +: 20]) * longint'(cfg_cov_scale), 15);
      if (e < 4) begin
        value = value + longint'(cfg_proc_noise);
        value = value > (64'sd1 <<< 19) - 1 ? (64'sd1 <<< 19) - 1 : value;
      end else begin
        value = sat(value, 20);
      end
      predicted[20 * e +: 20] = value[19:0];
    end
    return predicted;
  endfunction

  // stimulus
  function automatic logic [15:0] random_mean();
    int choice;
    choice = $urandom_range(99);
    case (mean_mode)
      0: return 16'($signed($urandom_range(16384)) - 8192);
      1: return choice < 10 ? (choice < 5 ? 16'h7FFF : 16'h8000) : 16'($urandom);
      2: return 16'($signed($urandom_range(2048)) - 1024);
      4: return choice < 50 ? (choice < 25 ? 16'd9311 : -16'sd9311) : 16'($signed($urandom_range(18622)) - 9311);
      default: return choice < 50 ? 16'd0 : 16'($signed($urandom_range(64)) - 32);
    endcase
  endfunction

  function automatic logic [15:0] random_variance();
    case (variance_mode)
      0: return 16'($urandom_range(16384));
      1: return $urandom_range(99) < 10 ? 16'hFFFF : 16'($urandom);
      default: return $urandom_range(99) < 60 ? 16'd0 : 16'($urandom_range(64));
    endcase
  endfunction

  task automatic send_beat(input int phase, inout open_block_t blk);
    logic [127:0] mean;
    logic [63:0]  variance;
    logic [159:0] k;
    word_t        updated;
    bit           drop;
    bit           first;
    bit           last;
    longint       due;

    for (int i = 0; i < 8; i++) begin
      mean[16 * i +: 16] = random_mean();
    end
    for (int l = 0; l < 4; l++) begin
      variance[16 * l +: 16] = random_variance();
    end
    drop = $urandom_range(99) < drop_percent;
    first = blk.next == 0;
    last = blk.next == 11;

    iss_valid = 1'b1;
    iss_phase = 2'(phase);
    iss_slot = 2'(blk.slot);
    iss_block = 7'(blk.block);
    iss_first = first;
    iss_last = last;
    iss_drop = drop;
    iss_mean = mean;
    iss_var = variance;

    if (first) begin
      reference_slot[blk.slot] = reference_memory[blk.block];
    end
    model_subcarrier(reference_slot[blk.slot], mean, variance, drop, updated, k);
    reference_slot[blk.slot] = updated;
    due = phase == 0 ? cycle + 21 : phase == 1 ? cycle + 35 : cycle + 29;
    expected_k.push_back('{k: k, due: due});
    if (last) begin
      if (drop) begin
        dropped_last++;
      end
      if (cycle - previous_last < closest_last) begin
        closest_last = cycle - previous_last;
      end
      previous_last = cycle;
      reference_memory[blk.block] = predict(reference_slot[blk.slot]);
      expected_write.push_back('{block: blk.block, word: reference_memory[blk.block], beat: cycle});
      slot_free[blk.slot] = cycle + 34;
    end
    if (verbose) begin
      $display("%0d beat phase %0d slot %0d block %0d first %0d last %0d drop %0d k %h", cycle, phase, blk.slot,
               blk.block, first, last, drop, k);
    end
    beat_count++;
    if (drop) begin
      drop_count++;
    end else begin
      s_valid_expected++;
    end
    blk.next++;

    @(negedge clk);
    iss_valid = 1'b0;
    iss_mean = {4{$urandom}};
    iss_var = {2{$urandom}};
    iss_phase = 2'($urandom);
    iss_first = 1'($urandom);
    iss_last = 1'($urandom);
  endtask

  function automatic bit can_issue(open_block_t blk, longint at);
    return blk.next != 0 || at >= slot_free[blk.slot];
  endfunction

  task automatic refill_blocks();
    while (open_blocks.size() < 2 && block_count < block_limit) begin
      open_blocks.push_back('{number: block_count, block: block_count % block_ids, slot: block_count % 3, next: 0});
      block_count++;
    end
  endtask

  task automatic run_traffic(int blocks);
    open_block_t first_block;
    open_block_t second_block;
    int          gap;
    bit          both_last;

    block_limit = block_count + blocks;
    refill_blocks();
    while (open_blocks.size() > 0 && cycle < stop_at) begin
      first_block = open_blocks[0];
      both_last = 1'b0;
      if (open_blocks.size() > 1) begin
        second_block = open_blocks[1];
        both_last = first_block.next == 11 && second_block.next == 11;
      end
      gap = $urandom_range(99) < gap_percent ? $urandom_range(1, 25) : 0;
      if (open_blocks.size() > 1 && !both_last && can_issue(first_block, cycle)
          && can_issue(second_block, cycle + 7) && $urandom_range(99) < pair_percent) begin
        pair_frames++;
        send_beat(1, open_blocks[0]);
        repeat (6) @(negedge clk);
        send_beat(2, open_blocks[1]);
        repeat (22 + gap) @(negedge clk);
      end else if (can_issue(first_block, cycle)) begin
        single_frames++;
        send_beat(0, open_blocks[0]);
        repeat (17 + gap) @(negedge clk);
      end else if (open_blocks.size() > 1 && can_issue(second_block, cycle) && $urandom_range(1) == 1) begin
        single_frames++;
        send_beat(0, open_blocks[1]);
        repeat (17 + gap) @(negedge clk);
      end else begin
        @(negedge clk);
      end
      while (open_blocks.size() > 0 && open_blocks[0].next == 12) begin
        void'(open_blocks.pop_front());
      end
      if (open_blocks.size() > 1 && open_blocks[1].next == 12) begin
        open_blocks.delete(1);
      end
      refill_blocks();
    end
  endtask

  // checks on the outputs
  always @(negedge clk) begin
    if (monitoring && gain_valid) begin
      if (expected_k.size() == 0) begin
        $error("gain_valid at cycle %0d with no K expected", cycle);
        errors++;
      end else begin
        if (gain_k !== expected_k[0].k) begin
          $error("K mismatch at cycle %0d: got %h expected %h", cycle, gain_k, expected_k[0].k);
          errors++;
        end
        if (cycle != expected_k[0].due) begin
          $error("K at cycle %0d, expected at %0d", cycle, expected_k[0].due);
          errors++;
        end
        k_checked++;
        void'(expected_k.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    if (monitoring && u_gain.memory_enable && u_gain.memory_write) begin
      if (u_gain.sweep_active) begin
        if (u_gain.memory_address != 7'(sweep_words) || u_gain.writeback_data !== initial_word(cfg_cov_init)) begin
          $error("sweep write %0d to %0d with %h", sweep_words, u_gain.memory_address, u_gain.writeback_data);
          errors++;
        end
        sweep_words++;
      end else if (expected_write.size() == 0) begin
        $error("write to %0d at cycle %0d with none expected", u_gain.memory_address, cycle);
        errors++;
      end else begin
        if (u_gain.memory_address != 7'(expected_write[0].block) || u_gain.writeback_data !== expected_write[0].word) begin
          $error("write-back at cycle %0d: block %0d %h, expected block %0d %h", cycle, u_gain.memory_address,
                 u_gain.writeback_data, expected_write[0].block, expected_write[0].word);
          errors++;
        end
        if (cycle - expected_write[0].beat > 64) begin
          $error("write-back %0d cycles after its beat", cycle - expected_write[0].beat);
          errors++;
        end
        if (cycle - expected_write[0].beat > worst_write_delay) begin
          worst_write_delay = cycle - expected_write[0].beat;
        end
        writes_checked++;
        void'(expected_write.pop_front());
      end
    end
    if (monitoring && u_gain.s_valid) begin
      s_valid_count++;
    end
    if (monitoring && !ready && iss_valid) begin
      $error("beat sent while ready is low");
      errors++;
    end
  end

  // sequences
  task automatic expect_sweep();
    longint start;
    start = cycle;
    sweep_words = 0;
    for (int i = 0; i < 128; i++) begin
      reference_memory[i] = initial_word(cfg_cov_init);
    end
    while (!ready) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        $error("ready did not rise");
        errors++;
        $finish;
      end
    end
    if (sweep_words != 128) begin
      $error("sweep wrote %0d words", sweep_words);
      errors++;
    end
    $display("sweep done after %0d cycles", cycle - start);
  endtask

  task automatic do_reset(int length);
    monitoring = 1'b0;
    reset = 1'b1;
    repeat (length) @(negedge clk);
    expected_k.delete();
    expected_write.delete();
    open_blocks.delete();
    block_count = 0;
    s_valid_count = 0;
    s_valid_expected = 0;
    for (int slot = 0; slot < 3; slot++) begin
      slot_free[slot] = 0;
    end
    monitoring = 1'b1;
    reset = 1'b0;
    expect_sweep();
  endtask

  task automatic do_clear(int cov_init = -1);
    repeat (90) @(negedge clk);
    if (expected_k.size() != 0 || expected_write.size() != 0) begin
      $error("work left before clear: %0d K, %0d writes", expected_k.size(), expected_write.size());
      errors++;
    end
    cfg_cov_init = cov_init < 0 ? 20'($urandom_range(524287)) : 20'(cov_init);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    @(negedge clk);
    if (ready) begin
      $error("ready still high after clear");
      errors++;
    end
    expect_sweep();
  endtask

  task automatic drain();
    repeat (100) @(negedge clk);
    if (expected_k.size() != 0 || expected_write.size() != 0) begin
      $error("work left: %0d K, %0d writes", expected_k.size(), expected_write.size());
      errors++;
    end
  endtask

  task automatic set_mode(int mean_choice, int variance_choice, int drops, int pairs, int gaps, int ids);
    mean_mode = mean_choice;
    variance_mode = variance_choice;
    drop_percent = drops;
    pair_percent = pairs;
    gap_percent = gaps;
    block_ids = ids;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed %0d", seed);
    verbose = $test$plusargs("verbose");

    set_mode(0, 0, 5, 60, 20, 106);
    repeat (3) @(negedge clk);
    do_reset(8);

    // typical traffic, memory reused across symbols
    set_mode(0, 0, 5, 60, 20, 7);
    run_traffic(40);
    drain();

    // back to back frames at the minimum spacing
    set_mode(2, 2, 0, 50, 0, 106);
    run_traffic(30);
    drain();

    // blocks paired throughout, so that last subcarriers follow 18 cycles apart
    set_mode(0, 0, 10, 100, 0, 106);
    run_traffic(20);
    drain();

    // clear with a new initial covariance and extreme settings
    cfg_noise = 24'd0;
    cfg_cov_scale = 16'hFFFF;
    cfg_proc_noise = 20'h7FFFF;
    do_clear();
    set_mode(1, 1, 15, 70, 10, 5);
    run_traffic(30);
    drain();

    // near-zero S, r at its limit
    set_mode(3, 2, 10, 50, 10, 9);
    run_traffic(20);
    drain();

    // random settings
    cfg_noise = 24'($urandom);
    cfg_cov_scale = 16'($urandom);
    cfg_proc_noise = 20'($urandom);
    do_clear();
    set_mode(0, 1, 20, 40, 30, 11);
    run_traffic(30);
    drain();

    // S of 4.0 and more: the largest covariance, the builder's largest means and
    // variances near their limit
    cfg_noise = 24'hFFFFFF;
    cfg_cov_scale = 16'hFFFF;
    cfg_proc_noise = 20'h7FFFF;
    do_clear(524287);
    set_mode(4, 1, 5, 50, 10, 9);
    run_traffic(30);
    drain();

    // core reset in the middle of traffic
    cfg_noise = 24'h010000;
    cfg_cov_scale = 16'h7E00;
    cfg_proc_noise = 20'h00400;
    set_mode(0, 0, 5, 60, 10, 106);
    stop_at = cycle + 900 + $urandom_range(200);
    run_traffic(20);
    stop_at = 64'h7FFFFFFFFFFFFFFF;
    repeat ($urandom_range(0, 20)) @(negedge clk);
    do_reset(8);
    set_mode(0, 0, 5, 60, 20, 13);
    run_traffic(30);
    drain();

    if (s_valid_count != s_valid_expected) begin
      $error("s_valid pulsed %0d times for %0d subcarriers that were not dropped", s_valid_count, s_valid_expected);
      errors++;
    end

    $display("beats %0d (drops %0d), frames %0d single %0d pair, K checked %0d, write-backs checked %0d",
             beat_count, drop_count, single_frames, pair_frames, k_checked, writes_checked);
    $display("zero S %0d, S of 4.0 or more %0d, saturated K %0d, longest write-back %0d cycles after its beat",
             zero_s_count, large_s_count, saturated_k, worst_write_delay);
    $display("dropped last subcarriers %0d, closest last subcarriers %0d cycles apart", dropped_last, closest_last);
    if (errors != 0 || k_checked == 0 || writes_checked == 0 || large_s_count == 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "timeout");
  end

endmodule
