

module lane_tb;
  import lane_ref_pkg::*;

  localparam int NB = 32;

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;
  logic [1:0]   spare_in;
  logic [1:0]   spare_out;
  logic         clear;
  logic         ready;
  logic [1:0]   lane_index;
  logic [15:0]  cfg_mean_scale;
  logic         smp_valid;
  logic         smp_first;
  logic [63:0]  smp_data;
  logic         iss_valid;
  logic [1:0]   iss_phase;
  logic [1:0]   iss_slot;
  logic [6:0]   iss_block;
  logic         iss_first;
  logic         iss_last;
  logic [6:0]   iss_seq;
  logic [127:0] iss_mean;
  logic         gain_valid;
  logic [159:0] gain_k;
  logic         row_valid;
  logic         row_antenna;
  logic [6:0]   row_block;
  logic [127:0] row_data;

  initial
    clk = 1'b0;

  always #5 clk = ~clk;

  lane dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .spare_in       (spare_in),
    .spare_out      (spare_out),
    .clear          (clear),
    .ready          (ready),
    .lane_index     (lane_index),
    .cfg_mean_scale (cfg_mean_scale),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .iss_valid      (iss_valid),
    .iss_slot       (iss_slot),
    .iss_block      (iss_block),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_seq        (iss_seq),
    .iss_mean       (iss_mean),
    .gain_valid     (gain_valid),
    .gain_k         (gain_k),
    .row_valid      (row_valid),
    .row_antenna    (row_antenna),
    .row_block      (row_block),
    .row_data       (row_data)
  );

  // random numbers, identical in every simulator
  logic [63:0] prng = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[63:32];
  endfunction

  function automatic logic [159:0] random160();
    logic [159:0] value;
    for (int n = 0; n < 5; n++)
      value[32 * n +: 32] = random32();
    return value;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // stimulus settings of the current phase
  int pair_percent;
  int profile;
  int hazard_percent;
  int drop_percent;
  int hold_percent;
  int special_percent;
  bit wide;
  bit manual;
  int gap_percent;
  int idle_percent;
  int sample_percent;
  int single_low;
  int single_high;
  int pair_low;
  int pair_high;

  // bench state
  longint now;
  bit trace;
  int errors;
  int reported;
  bit traffic;
  int block_limit;
  int blocks_created;
  int lowest;
  logic [63:0]  block_sample [NB][12];
  logic [127:0] block_mean [NB][12];
  logic [159:0] block_gain [NB][12];
  logic [6:0]   block_rb [NB];
  logic [255:0] block_result [NB];
  int           block_next [NB];
  longint       block_last_time [NB];
  logic [255:0] means [128];
  logic [6:0]   last_rb;

  int preroll;
  longint written;
  longint sample_time [256];

  longint next_frame;
  bit     second_pending;
  int     second_block;
  longint second_time;
  longint second_due;
  bit     clear_next;
  longint last_due;

  longint gain_due [$];
  logic [159:0] gain_value [$];
  int     expect_block [$];
  longint expect_due [$];
  int     write_block [$];
  bit     row_second;
  int     sweep_expect;

  // coverage and latency
  int latency_min;
  int latency_max;
  int latency_idle;
  longint window_last;
  int window_gap_min;
  int window_adjacent;
  int rows_seen;
  int writes_seen;
  int slot_exact;
  int pairs;
  int singles;
  int drops;
  int rb_repeats;

  task automatic fail(string text);
    errors++;
    if (reported < 20) begin
      reported++;
      $display("ERROR at cycle %0d: %s", now, text);
    end
  endtask

  // block data
  // halves and extremes make the rounding ties and the saturation limits likely
  function automatic logic [15:0] value16(int low, int high, bit full);
    if (chance(special_percent))
      case (range(0, 6))
        0: return 16'd0;
        1: return 16'd4096;
        2: return -16'sd4096;
        3: return 16'h7fff;
        4: return 16'h8000;
        5: return 16'd1;
        default: return 16'd8191;
      endcase
    if (full)
      return 16'(random32());
    return 16'(range(low, high));
  endfunction

  function automatic logic [19:0] value20(int low, int high, bit full);
    if (chance(special_percent))
      case (range(0, 5))
        0: return 20'd0;
        1: return 20'd16384;
        2: return -20'sd16384;
        3: return 20'h7ffff;
        4: return 20'h80000;
        default: return 20'd49152;
      endcase
    if (full)
      return 20'(random32());
    return 20'(range(low, high));
  endfunction

  task automatic create_block(int b);
    int slot;
    bit full;
    logic [6:0] rb;

    slot = b % NB;
    if (b > 0 && chance(hazard_percent)) begin
      rb = chance(50) ? last_rb : 7'(range(0, 127));
      if (rb == last_rb)
        rb_repeats++;
    end else if (b == 0) begin
      rb = 7'(range(0, 105));
    end else begin
      rb = last_rb == 7'd105 ? 7'd0 : last_rb + 7'd1;
    end
    last_rb = rb;
    block_rb[slot] = rb;
    block_next[slot] = 0;
    block_last_time[slot] = -1000;
    for (int k = 0; k < 12; k++) begin
      full = profile == 1 || (profile == 2 && chance(50));
      for (int n = 0; n < 4; n++) begin
        block_mean[slot][k][32 * n +: 16] = value16(-6000, 6000, full);
        block_mean[slot][k][32 * n + 16 +: 16] = value16(-6000, 6000, full);
        block_gain[slot][k][40 * n +: 20] = value20(-16384, 16384, full);
        block_gain[slot][k][40 * n + 20 +: 20] = value20(-16384, 16384, full);
      end
      for (int n = 0; n < 4; n++)
        block_sample[slot][k][16 * n +: 16] = value16(-16000, 16000, full);
      if (chance(drop_percent)) begin
        block_gain[slot][k] = '0;
        drops++;
      end
    end
    block_result[slot] = run_block(means[rb], block_sample[slot], block_mean[slot], block_gain[slot],
                                   cfg_mean_scale);
    means[rb] = block_result[slot];
  endtask

  // scheduling rules of the issue controller
  function automatic bit beat_allowed(int b, longint at);
    int slot;
    int k;
    longint seq;

    if (b >= blocks_created)
      return 1'b0;
    slot = b % NB;
    k = block_next[slot];
    if (k >= 12)
      return 1'b0;
    seq = 64'(12 * b + k);
    if (seq >= written || sample_time[int'(seq % 256)] > at - 3)
      return 1'b0;
    if (k == 0) begin
      if (b >= 3) begin
        if (block_next[(b - 3) % NB] < 12)
          return 1'b0;
        if (block_last_time[(b - 3) % NB] + 34 > at)
          return 1'b0;
      end
      for (int o = b - 1; o >= lowest && o > b - 8; o--)
        if (block_rb[o % NB] == block_rb[slot] && block_next[o % NB] < 12)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_last(int b);
    return block_next[b % NB] == 11;
  endfunction

  function automatic longint push_gain(longint due, logic [159:0] value);
    if (due <= last_due)
      due = last_due + 1;
    last_due = due;
    gain_due.push_back(due);
    gain_value.push_back(value);
    return due;
  endfunction

  task automatic issue_beat(int b, int phase, longint due);
    int slot;
    int k;
    longint seq;

    slot = b % NB;
    k = block_next[slot];
    seq = 64'(12 * b + k);
    iss_valid = 1'b1;
    iss_phase = 2'(phase);
    iss_slot = 2'(b % 3);
    iss_block = block_rb[slot];
    iss_first = k == 0;
    iss_last = k == 11;
    iss_seq = 7'(seq % 128);
    iss_mean = block_mean[slot][k];
    if (k == 0 && b >= 3 && block_last_time[(b - 3) % NB] + 34 == now)
      slot_exact++;
    if (k == 11) begin
      block_last_time[slot] = now;
      expect_block.push_back(b);
      expect_due.push_back(due);
      write_block.push_back(b);
    end
    block_next[slot] = k + 1;
    if (trace)
      $display("%0d: beat block %0d subcarrier %0d slot %0d rb %0d phase %0d gain at %0d", now, b, k, b % 3,
               block_rb[slot], phase, due);
  endtask

  function automatic int oldest_open(int after);
    while (lowest < blocks_created && block_next[lowest % NB] >= 12)
      lowest++;
    for (int b = after < lowest ? lowest : after + 1; b < blocks_created; b++)
      if (block_next[b % NB] < 12)
        return b;
    return -1;
  endfunction

  task automatic schedule();
    int open [3];
    int first;
    int second;
    bit pair;
    longint due;

    if (second_pending && now == second_time) begin
      issue_beat(second_block, 2, second_due);
      second_pending = 1'b0;
      return;
    end
    if (!traffic || manual || second_pending || now < next_frame)
      return;

    // candidates in block order, three of them when the issue rule is widened
    open[0] = oldest_open(-1);
    open[1] = open[0] < 0 ? -1 : oldest_open(open[0]);
    open[2] = open[1] < 0 || !wide ? -1 : oldest_open(open[1]);
    // the widened rule prefers the youngest block and waits for it, so that slots are reused early
    if (wide) begin
      first = open[0];
      open[0] = open[2];
      open[2] = first;
      if (open[0] >= 0 && !beat_allowed(open[0], now) && chance(hold_percent))
        return;
    end
    first = -1;
    second = -1;
    for (int i = 0; i < 3; i++)
      if (first < 0 && open[i] >= 0 && beat_allowed(open[i], now))
        first = open[i];
    if (first < 0)
      return;
    for (int i = 0; i < 3; i++)
      if (second < 0 && open[i] >= 0 && open[i] != first && beat_allowed(open[i], now)
          && beat_allowed(open[i], now + 7) && !(is_last(first) && is_last(open[i])))
        second = open[i];
    pair = (open[1] >= 0 || open[2] >= 0) && chance(pair_percent);

    if (pair && second >= 0) begin
      due = push_gain(now + 64'(range(pair_low, pair_high)), block_gain[first % NB][block_next[first % NB]]);
      second_due = push_gain(last_due + 1, block_gain[second % NB][block_next[second % NB]]);
      issue_beat(first, 1, due);
      second_pending = 1'b1;
      second_block = second;
      second_time = now + 7;
      next_frame = now + 30;
      pairs++;
    end else if (pair && chance(hold_percent)) begin
      return;
    end else begin
      due = push_gain(now + 64'(range(single_low, single_high)), block_gain[first % NB][block_next[first % NB]]);
      issue_beat(first, 0, due);
      next_frame = now + 18;
      singles++;
    end
    if (chance(gap_percent))
      next_frame += 64'(range(1, 12));
    if (chance(idle_percent))
      next_frame += 64'(range(40, 90));
  endtask

  // samples
  task automatic drive_samples();
    int oldest;
    longint low;
    int b;

    if (!traffic)
      return;
    if (preroll > 0) begin
      if (chance(sample_percent)) begin
        smp_valid = 1'b1;
        smp_first = 1'b0;
        smp_data = 64'(random160());
        preroll--;
      end
      return;
    end
    if (written >= 64'(12 * block_limit))
      return;
    oldest = oldest_open(-1);
    low = oldest < 0 ? 64'(12 * blocks_created) : 64'(12 * oldest + block_next[oldest % NB]);
    if (written - low >= 100)
      return;
    if (!chance(sample_percent))
      return;
    b = int'(written / 12);
    if (written % 12 == 0) begin
      create_block(b);
      blocks_created = b + 1;
    end
    smp_valid = 1'b1;
    smp_first = written % 1272 == 0;
    smp_data = block_sample[b % NB][int'(written % 12)];
    sample_time[int'(written % 256)] = now;
    written++;
  endtask

  task automatic drive_gains();
    if (gain_due.size() != 0 && gain_due[0] == now) begin
      gain_valid = 1'b1;
      gain_k = gain_value.pop_front();
      void'(gain_due.pop_front());
    end
  endtask

  // monitors
  task automatic watch_rows();
    int b;
    int latency;

    if (!row_valid) begin
      if (row_second)
        fail("second row of a block missing");
      row_second = 1'b0;
      return;
    end
    if (expect_block.size() == 0) begin
      fail("row with none expected");
      return;
    end
    b = expect_block[0];
    if (row_block != block_rb[b % NB])
      fail($sformatf("row block %0d, expected %0d", row_block, block_rb[b % NB]));
    if (row_antenna != row_second)
      fail($sformatf("row antenna %0d out of order", row_antenna));
    if (row_data != block_result[b % NB][128 * row_second +: 128])
      fail($sformatf("block %0d antenna %0d row %h, expected %h", b, row_second, row_data,
                     block_result[b % NB][128 * row_second +: 128]));
    if (!row_second) begin
      // the eight rows of the previous block take eight cycles at the top
      if (now - window_last < 8)
        fail($sformatf("rows of block %0d %0d cycles after the previous block's", b, now - window_last));
      if (now - window_last < 64'(window_gap_min))
        window_gap_min = int'(now - window_last);
      if (now - window_last == 8)
        window_adjacent++;
      window_last = now;
      latency = int'(now - expect_due[0]);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency == 9 + 2 * lane_index)
        latency_idle++;
      if (latency < 9 + 2 * lane_index)
        fail($sformatf("row %0d cycles after its gain vector", latency));
      row_second = 1'b1;
    end else begin
      void'(expect_block.pop_front());
      void'(expect_due.pop_front());
      row_second = 1'b0;
      rows_seen++;
    end
  endtask

  task automatic watch_writes();
    logic [255:0] data;
    logic [6:0] addr;
    int b;

    if (!(dut.g_mem[0].u_means.ce && dut.g_mem[0].u_means.we))
      return;
    addr = dut.g_mem[0].u_means.addr;
    data = {dut.g_mem[3].u_means.wdata, dut.g_mem[2].u_means.wdata, dut.g_mem[1].u_means.wdata,
            dut.g_mem[0].u_means.wdata};
    if (sweep_expect < 128) begin
      if (addr != 7'(sweep_expect) || data != '0)
        fail($sformatf("sweep write %0d at %0d", sweep_expect, addr));
      sweep_expect++;
      return;
    end
    if (write_block.size() == 0) begin
      fail($sformatf("unexpected means write at %0d", addr));
      return;
    end
    b = write_block.pop_front();
    if (addr != block_rb[b % NB])
      fail($sformatf("means write at %0d, expected %0d", addr, block_rb[b % NB]));
    if (data != block_result[b % NB])
      fail($sformatf("block %0d means %h, expected %h", b, data, block_result[b % NB]));
    writes_seen++;
  endtask

  // one clock cycle
  task automatic step();
    @(negedge clk);
    now++;
    if (!reset) begin
      watch_rows();
      watch_writes();
    end
    if (scan_out != '0 || spare_out != '0)
      fail("scan or spare output not low");
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = 64'(random160());
    iss_valid = 1'b0;
    iss_phase = 2'(random32());
    iss_slot = 2'(random32());
    iss_block = 7'(random32());
    iss_first = 1'(random32());
    iss_last = 1'(random32());
    iss_seq = 7'(random32());
    iss_mean = 128'(random160());
    gain_valid = 1'b0;
    gain_k = random160();
    clear = clear_next;
    clear_next = 1'b0;
    if (!reset) begin
      drive_samples();
      schedule();
      drive_gains();
    end
  endtask

  task automatic flush();
    gain_due.delete();
    gain_value.delete();
    expect_block.delete();
    expect_due.delete();
    write_block.delete();
    row_second = 1'b0;
    window_last = -100;
    second_pending = 1'b0;
    blocks_created = 0;
    lowest = 0;
    block_limit = 0;
    written = 0;
    last_due = 0;
    for (int n = 0; n < 128; n++)
      means[n] = '0;
    for (int n = 0; n < NB; n++)
      block_next[n] = 12;
  endtask

  task automatic wait_ready(longint since);
    longint start;

    start = now;
    while (!ready && now < start + 400)
      step();
    if (trace)
      $display("%0d: ready %0d cycles after the sweep began", now, now - since);
    if (!ready)
      fail("ready never rose");
    else if (now - since < 128 || now - since > 136)
      fail($sformatf("ready after %0d cycles", now - since));
    if (sweep_expect != 128)
      fail($sformatf("%0d sweep writes seen", sweep_expect));
  endtask

  task automatic apply_reset(int cycles);
    longint since;

    reset = 1'b1;
    traffic = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      step();
      if (n >= 2 && row_valid)
        fail("row during reset");
      if (n >= 2 && ready)
        fail("ready during reset");
    end
    reset = 1'b0;
    flush();
    sweep_expect = 0;
    since = now;
    wait_ready(since);
    preroll = range(0, 20);
  endtask

  task automatic apply_clear();
    longint since;

    clear_next = 1'b1;
    step();
    since = now;
    sweep_expect = 0;
    for (int n = 0; n < 128; n++)
      means[n] = '0;
    step();
    step();
    step();
    if (ready)
      fail("ready still high after clear");
    wait_ready(since);
  endtask

  task automatic run_blocks(int count, int reset_after);
    longint limit;

    traffic = 1'b1;
    block_limit += count;
    limit = now + 64'(count) * 500 + 2000;
    while (now < limit) begin
      step();
      if (reset_after > 0 && rows_seen >= reset_after && oldest_open(-1) >= 0) begin
        $display("reset in traffic at cycle %0d", now);
        apply_reset(range(8, 14));
        return;
      end
      if (blocks_created == block_limit && oldest_open(-1) < 0 && !second_pending && gain_due.size() == 0
          && expect_block.size() == 0 && write_block.size() == 0)
        break;
    end
    if (now >= limit)
      fail($sformatf("traffic did not drain: %0d rows and %0d writes outstanding", expect_block.size(),
                     write_block.size()));
    for (int n = 0; n < 90; n++)
      step();
  endtask

  task automatic step_to(longint at);
    while (now < at)
      step();
  endtask

  // two blocks in pair frames, then their last subcarriers in single frames 18 cycles apart
  // with the engine's gain timing, so that the second block's last innovation runs ahead of
  // the first block's prediction and the two predictions complete six cycles apart
  task automatic lockstep_lasts();
    int first;
    longint frame;
    longint due;

    traffic = 1'b1;
    manual = 1'b1;
    first = blocks_created;
    block_limit = first + 2;
    while (written < 64'(12 * block_limit) || now < sample_time[int'((written - 1) % 256)] + 4)
      step();
    frame = now + 1;
    for (int k = 0; k < 11; k++) begin
      step_to(frame);
      due = push_gain(now + 36, block_gain[first % NB][k]);
      issue_beat(first, 1, due);
      step_to(frame + 7);
      due = push_gain(last_due + 1, block_gain[(first + 1) % NB][k]);
      issue_beat(first + 1, 2, due);
      frame += 30;
    end
    step_to(frame);
    due = push_gain(now + 22, block_gain[first % NB][11]);
    issue_beat(first, 0, due);
    step_to(frame + 18);
    due = push_gain(now + 22, block_gain[(first + 1) % NB][11]);
    issue_beat(first + 1, 0, due);
    manual = 1'b0;
    while (expect_block.size() != 0 || write_block.size() != 0 || gain_due.size() != 0)
      step();
    for (int n = 0; n < 90; n++)
      step();
  endtask

  task automatic settings(int pairs_, int profile_, int hazard_, int drops_, int gaps_, int idle_, int rate_);
    pair_percent = pairs_;
    profile = profile_;
    hazard_percent = hazard_;
    drop_percent = drops_;
    gap_percent = gaps_;
    idle_percent = idle_;
    sample_percent = rate_;
  endtask

  initial begin
    int seed;
    int index;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    prng = prng ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    void'(random32());
    if (!$value$plusargs("lane_index=%d", index))
      index = seed;
    lane_index = index[1:0];
    trace = $test$plusargs("trace");
    cfg_mean_scale = 16'h7f00;
    scan_en = 1'b0;
    scan_in = '0;
    spare_in = '0;
    reset = 1'b1;
    clear = 1'b0;
    now = 0;
    errors = 0;
    reported = 0;
    latency_min = 1000;
    manual = 1'b0;
    window_gap_min = 1000;
    latency_max = 0;
    next_frame = 0;
    single_low = 20;
    single_high = 30;
    pair_low = 24;
    pair_high = 40;
    settings(0, 0, 0, 10, 20, 20, 60);
    flush();
    apply_reset(10);

    $display("single frames, ordinary values");
    run_blocks(24, 0);

    $display("pair frames, ordinary values");
    settings(90, 0, 0, 10, 5, 5, 80);
    run_blocks(30, 0);

    $display("clear, new scale, full-range values");
    cfg_mean_scale = 16'(random32());
    apply_clear();
    settings(60, 1, 0, 15, 10, 10, 70);
    run_blocks(30, 0);

    $display("mixed frames, repeated blocks, slow gains, tight slot reuse");
    pair_low = 30;
    pair_high = 44;
    single_high = 36;
    hold_percent = 90;
    wide = 1'b1;
    settings(80, 2, 40, 10, 0, 5, 100);
    run_blocks(36, 0);

    $display("reset in traffic");
    hold_percent = 30;
    wide = 1'b0;
    pair_low = 24;
    pair_high = 40;
    single_high = 30;
    settings(70, 2, 10, 10, 10, 10, 80);
    run_blocks(40, 6);

    $display("after reset");
    cfg_mean_scale = 16'hffff;
    run_blocks(30, 0);

    $display("single frames at full rate");
    settings(0, 0, 0, 10, 0, 0, 100);
    run_blocks(20, 0);

    $display("rounding ties and limits");
    cfg_mean_scale = 16'h4000;
    apply_clear();
    special_percent = 60;
    settings(50, 2, 0, 5, 10, 10, 90);
    run_blocks(30, 0);
    cfg_mean_scale = 16'hffff;
    apply_clear();
    run_blocks(20, 0);
    special_percent = 0;

    $display("late gain vectors, early slot reuse");
    cfg_mean_scale = 16'h7f00;
    apply_clear();
    pair_low = 36;
    pair_high = 40;
    single_low = 28;
    single_high = 40;
    hold_percent = 95;
    wide = 1'b1;
    settings(90, 0, 0, 10, 0, 0, 100);
    run_blocks(40, 0);
    single_low = 38;
    settings(20, 0, 0, 10, 0, 0, 100);
    run_blocks(40, 0);

    $display("two blocks in lockstep, their last subcarriers in successive single frames");
    settings(0, 0, 0, 10, 0, 0, 100);
    for (int n = 0; n < 6; n++)
      lockstep_lasts();

    $display("rows %0d, writes %0d, pair frames %0d, single frames %0d, dropped %0d, repeated blocks %0d",
             rows_seen, writes_seen, pairs, singles, drops, rb_repeats);
    $display("slot named at exactly 34 cycles: %0d", slot_exact);
    $display("row windows: shortest gap %0d cycles, %0d back to back", window_gap_min, window_adjacent);
    $display("gain to first row: min %0d, max %0d, %0d at %0d", latency_min, latency_max, latency_idle,
             9 + 2 * lane_index);
    if (latency_idle == 0)
      fail("no row at the uncontended latency");
    if (slot_exact == 0)
      fail("slot reuse at 34 cycles not covered");
    if (window_adjacent == 0)
      fail("back-to-back row windows not covered");
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
