`timescale 1ns / 1ps

module ellijay_tb;
  import ellijay_model_pkg::*;
  import ellijay_stimulus_pkg::*;

  localparam int INIT_MINIMUM = 128;
  localparam int INIT_LIMIT = 400;
  localparam int LATENCY_LIMIT = 64;
  localparam int RESET_EDGE = 6;
  localparam int REG_RESET_EDGE = 3;
  localparam int ACCESS_LIMIT = 200;
  localparam int CLOSE_WINDOW = 40;
  localparam int REOPEN_CUTS [10] = '{1, 2, 3, 5, 8, 11, 13, 15, 18, 23};
  localparam int DEEP_BLOCKS = 20;
  localparam int DEEP_RESET_DELAY = 64;

  // llr_ready after the sweep: the synchronizer and distribution stages, the 130-cycle sweep, the
  // partitions' ready registered on both sides of their boundary and two registers at the top
  localparam int RELEASE_STAGES = 5;
  localparam int SWEEP_CYCLES = 130;
  localparam int READY_STAGES = 4;
  localparam int INIT_LATEST = RELEASE_STAGES + SWEEP_CYCLES + READY_STAGES;
  localparam int CLEAR_LATEST = SWEEP_CYCLES + READY_STAGES;
  localparam int CLEAR_QUIET = 80;
  localparam int CLEAR_LLR_WINDOW = 4;

  // a request performed again after rst_n: five edges of reset distribution, two cycles
  // for the access and the acknowledge's crossing, so no sooner than this after the release
  localparam int REACCESS_CYCLES = 16;

  // the floor sweeps: llr release offsets, and reg_clk edges from the release to the access
  localparam int FLOOR_SWEEP = 24;
  localparam int FLOOR_ACCESS_DELAY = 3;

  // the clear races: llr offsets from the fall of llr_ready, row credit offsets fine near the fall
  // and coarse out to past the sweep
  localparam int RACE_LLR_EARLIEST = -12;
  localparam int RACE_LLR_LATEST = 6;
  localparam int RACE_CREDIT_FINE = 16;
  localparam int RACE_CREDIT_STEP = 8;
  localparam int RACE_CREDIT_LATEST = 200;
  localparam int RACE_CREDIT_LATE = 300;
  localparam int RACE_DRAIN_LIMIT = 20_000;
  localparam int RACE_ATTEMPTS = 3;
  localparam int RACE_CREDIT_LISTED [16] = '{-16, -13, -12, -11, -10, -9, -8, -7, -4, 0, 8, 16, 48, 104, 200, 300};
  localparam int RACE_LISTED_EARLIEST = -4;
  localparam int RACE_LISTED_LATEST = 3;
  localparam int RULE_OFFSETS [10] = '{0, 1, 2, 3, 5, 8, 13, 21, 40, 80};

  // clocks and resets
  real clk_period;
  real reg_half_period;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // ports
  logic smp_valid;
  logic smp_first;
  logic [255:0] smp_data;
  logic llr_valid;
  logic llr_first;
  logic [159:0] llr_data;
  wire llr_ready;
  wire row_valid;
  logic row_ready;
  wire [6:0] row_block;
  wire [2:0] row_antenna;
  wire [127:0] row_data;
  logic reg_req;
  wire reg_ack;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;

  ellijay dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .llr_valid(llr_valid),
    .llr_first(llr_first),
    .llr_data(llr_data),
    .llr_ready(llr_ready),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_block(row_block),
    .row_antenna(row_antenna),
    .row_data(row_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  string revision;
  bit revision_b;
  int seed;
  int errors;
  bit verbose;
  logic [6:0] port_history [64];
  longint cycle;
  longint reg_cycle;
  longint watchdog_cycles;
  ellijay_model model;
  detector_source source;

  // error reporting
  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0 && model.error_text.len() != 0)
      fail(model.error_text);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // clocks, reg_clk slightly off 10 ns so that its phase against clk drifts
  initial begin
    real period;
    period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    clk = 1'b0;
    forever #(period / 2.0) clk = ~clk;
  end

  // a test may move reg_clk against clk once by reg_shift, which stretches one half period
  real reg_shift = 0.0;

  initial begin
    int phase;
    phase = 1;
    void'($value$plusargs("seed=%d", phase));
    reg_clk = 1'b0;
    #(0.001 * real'(phase % 9973));
    forever begin
      #(5.001) reg_clk = ~reg_clk;
      if (reg_shift > 0.0) begin
        #(reg_shift);
        reg_shift = 0.0;
      end
    end
  end

  // traffic queues
  typedef struct packed {
    logic [255:0] data;
    logic first;
  } sample_item_t;

  typedef struct packed {
    logic [159:0] data;
    logic first;
    logic tied;
    longint after_sample;
    longint not_before;
  } llr_item_t;

  sample_item_t sample_queue [$];
  llr_item_t llr_queue [$];
  longint sample_sent_at [$];
  longint samples_generated;
  longint last_sample_cycle;
  longint last_llr_serial;
  int generated_position;
  int next_gap;

  // traffic controls
  bit live;
  bit junk_inputs;
  bit register_junk;
  bit sample_hold;
  longint samples_not_before;
  bit issue_in_time;
  int sample_gap;
  int sample_gap_max;
  int lead_limit;
  int llr_delay;
  int llr_gap_percent;
  int row_ready_mode;
  int row_ready_percent;
  int row_stretch;
  bit row_ready_level;

  // reset tracking
  bit service;
  longint core_reset_edge;
  longint core_release_cycle;
  real core_release_ns;
  bit core_in_reset;
  bit init_pending;
  longint ready_rose_cycle;
  bit clear_pending;
  longint clear_started;
  longint clear_low_since;
  bit clear_seen_low;
  bit clear_idle;
  longint close_low_start;
  bit clear_llr_late;
  longint close_until;
  int clear_last_ordinal;
  int drained_drops;
  longint reg_reset_edge;
  bit reg_in_reset;

  // llr acceptance history
  longint llr_accepted;
  longint llr_accepted_at;
  longint first_accepted_at;
  bit last_llr_block_end;
  bit ready_checks;

  // row monitor
  ellijay_block row_group;
  bit row_group_open;
  int row_index;
  bit row_pending;
  logic [6:0] held_block;
  logic [2:0] held_antenna;
  logic [127:0] held_data;
  longint block_done_at [$];
  int block_latency [$];
  logic [127:0] rows_taken [BLOCKS][ANTENNAS];

  // register port
  bit reg_ack_before;
  bit reg_req_before;
  real reg_ack_rose_ns;

  initial begin
    errors = 0;
    cycle = 0;
    reg_cycle = 0;
    seed = 1;
    test_name = "workload";
    clk_period = 1.25;
    watchdog_cycles = 300_000;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    revision = ellijay_model_pkg::revision();
    revision_b = ellijay_model_pkg::revision_b();
    reg_half_period = 5.001;
    void'($urandom(seed));

    // idle inputs until a test drives them
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
    llr_valid = 1'b0;
    llr_first = 1'b0;
    llr_data = '0;
    row_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    live = 0;
    traffic_defaults();
    samples_generated = 0;
    last_sample_cycle = 0;
    last_llr_serial = -1;
    generated_position = 0;
    service = 0;
    core_reset_edge = -1;
    core_release_cycle = -1;
    core_release_ns = -1.0;
    core_in_reset = 0;
    init_pending = 0;
    ready_rose_cycle = -1;
    clear_pending = 0;
    clear_started = -1;
    clear_low_since = -1;
    clear_seen_low = 0;
    clear_idle = 0;
    close_low_start = -1;
    clear_llr_late = 0;
    close_until = -1;
    clear_last_ordinal = -1;
    drained_drops = 0;
    reg_reset_edge = -1;
    reg_in_reset = 0;
    llr_accepted = 0;
    llr_accepted_at = -1;
    first_accepted_at = -1;
    last_llr_block_end = 1;
    row_group = null;
    row_group_open = 0;
    row_index = 0;
    row_pending = 0;
    held_block = '0;
    held_antenna = '0;
    held_data = '0;
    reg_ack_before = 0;
    reg_req_before = 0;
    model = new();
    source = new(0);
  end

  // traffic controls as a test finds them
  function automatic void traffic_defaults();
    junk_inputs = 0;
    register_junk = 0;
    sample_hold = 0;
    samples_not_before = 0;
    issue_in_time = 0;
    sample_gap = 15;
    sample_gap_max = 0;
    next_gap = 15;
    lead_limit = 64;
    llr_delay = 8;
    llr_gap_percent = 0;
    row_ready_mode = 0;
    row_ready_percent = 50;
    row_stretch = 0;
    row_ready_level = 1;
    ready_checks = 1;
  endfunction

  // stimulus
  function automatic void push_subcarrier(bit with_sample, bit with_llr, bit marked = 1, bit tied = 1);
    sample_item_t s;
    llr_item_t l;
    logic [255:0] sample;
    logic [159:0] llrs;
    source.next(generated_position / BLOCK_SUBCARRIERS, sample, llrs);
    if (with_sample) begin
      s.data = sample;
      s.first = (generated_position == 0) && marked;
      sample_queue.push_back(s);
    end
    if (with_llr) begin
      l.data = llrs;
      l.first = (generated_position == 0);
      l.after_sample = with_sample ? samples_generated : -1;
      l.tied = with_sample && tied;
      l.not_before = 0;
      llr_queue.push_back(l);
    end
    if (with_sample)
      samples_generated++;
    generated_position = (generated_position + 1) % SYMBOL_SUBCARRIERS;
  endfunction

  function automatic void push_subcarriers(int count);
    for (int n = 0; n < count; n++)
      push_subcarrier(1, 1);
  endfunction

  // samples and llrs up to the end of the current symbol
  function automatic void push_to_symbol_end(bit with_llr);
    do
      push_subcarrier(1, with_llr);
    while (generated_position != 0);
  endfunction

  // the next subcarrier opens a symbol
  function automatic void start_symbol();
    generated_position = 0;
  endfunction

  // llrs that no sample belongs to
  function automatic void push_loose_llr(bit first);
    llr_item_t l;
    for (int w = 0; w < 5; w++)
      l.data[32 * w +: 32] = $urandom();
    l.first = first;
    l.tied = 0;
    l.after_sample = -1;
    l.not_before = 0;
    llr_queue.push_back(l);
  endfunction

  // drive and monitor every clk edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    if (errors >= 50)
      finish_run();
    if (live)
      monitor_edge();
    drive_edge();
  end

  task automatic monitor_edge();
    bit reset_now;
    reset_now = (cycle == core_reset_edge);

    // rows
    if (service)
      check_row_port();

    if (reset_now)
      apply_core_reset();

    // samples, which the top ignores in reset
    if (smp_valid === 1'b1 && !core_ignores_samples()) begin
      model.sample(smp_first, smp_data, cycle);
      if (issue_in_time && model.sample_count > STALE_DISTANCE)
        bound_issue(model.sample_count - 1 - STALE_DISTANCE, cycle - 1);
    end

    // llrs, after llr_ready has ended any clear or sweep
    if (service)
      check_llr_ready();
    if (llr_valid === 1'b1 && llr_ready === 1'b1 && service)
      accept_llr();
    model.cycle_end(cycle);
    if (verbose)
      port_history[cycle % 64] = {llr_valid === 1'b1, llr_ready === 1'b1, llr_first === 1'b1, row_valid === 1'b1,
                                 row_ready === 1'b1, smp_valid === 1'b1, smp_first === 1'b1};
  endtask

  function automatic void show_history(longint from, longint to);
    for (longint c = from; c <= to; c++)
      $display("  cycle %0d: llr valid %b ready %b first %b, row valid %b ready %b, sample %b first %b", c,
               port_history[c % 64][6], port_history[c % 64][5], port_history[c % 64][4], port_history[c % 64][3],
               port_history[c % 64][2], port_history[c % 64][1], port_history[c % 64][0]);
  endfunction

  function automatic bit core_ignores_samples();
    if (core_reset_edge < 0 || cycle < core_reset_edge)
      return 0;
    if (core_in_reset)
      return 1;
    return cycle <= core_release_cycle + RESET_EDGE;
  endfunction

  task automatic apply_core_reset();
    model.core_reset(cycle);
    row_group = null;
    row_group_open = 0;
    row_index = 0;
    row_pending = 0;
    clear_pending = 0;
    close_until = -1;
    clear_last_ordinal = -1;
    last_llr_block_end = 1;
    source.set_modulation(8'h00);
  endtask

  // rows against the model, resolved when a block's first row shows
  task automatic check_row_port();
    bit in_reset;
    in_reset = core_in_reset && core_reset_edge >= 0 && cycle > core_reset_edge;
    if (in_reset || init_pending) begin
      if (row_valid !== 1'b0)
        fail("row_valid high while the core is in reset or initializing");
      row_pending = 0;
      return;
    end
    if ($isunknown(row_valid)) begin
      fail("row_valid unknown");
      return;
    end
    if (row_pending && row_valid !== 1'b1)
      fail("row_valid fell before the row was taken");
    if (row_pending && row_valid === 1'b1 && (row_block !== held_block || row_antenna !== held_antenna || row_data !== held_data))
      fail("row changed before it was taken");
    row_pending = 0;
    if (row_valid !== 1'b1)
      return;
    if ($isunknown(row_block) || $isunknown(row_antenna) || $isunknown(row_data))
      fail("row with unknown bits");
    if (row_index == 0 && !row_group_open) begin
      row_group_open = 1;
      row_group = model.resolve(cycle, int'(row_block));
      if (verbose)
        $display("cycle %0d: first row of block %0d seen (antenna %0d), %0d closed blocks left", cycle, row_block,
                 row_antenna, model.closed_blocks.size());
      if (row_group != null && clear_pending && (!clear_seen_low || row_group.ordinal <= clear_last_ordinal))
        drained_drops += row_group.overruns;
      if (row_group == null) begin
        fail($sformatf("row of block %0d: %s", row_block, model.error_text));
        model.error_text = "";
        if (verbose && model.undecided_block != null)
          describe_block(model.undecided_block);
      end
    end
    if (row_ready !== 1'b1) begin
      row_pending = 1;
      held_block = row_block;
      held_antenna = row_antenna;
      held_data = row_data;
      return;
    end
    take_row();
  endtask

  task automatic take_row();
    model.row_taken(cycle);
    if (row_block < BLOCKS)
      rows_taken[row_block][row_antenna] = row_data;
    if (row_group != null) begin
      if (row_block !== 7'(row_group.block) || row_antenna !== 3'(row_index))
        fail($sformatf("row of block %0d antenna %0d where block %0d antenna %0d was due", row_block, row_antenna,
                       row_group.block, row_index));
      else if (row_data !== row_group.rows[row_index]) begin
        fail($sformatf("row data of block %0d antenna %0d: got %h, want %h", row_block, row_antenna, row_data,
                       row_group.rows[row_index]));
        if (verbose)
          diagnose(row_group, row_index, row_data);
      end
    end
    row_index++;
    if (row_index == ANTENNAS && verbose && row_group != null)
      $display("cycle %0d: rows of block %0d (ordinal %0d) checked, %0d dropped", cycle, row_group.block,
               row_group.ordinal, row_group.dropped);
    if (row_index == ANTENNAS) begin
      row_index = 0;
      block_done_at.push_back(cycle);
      block_latency.push_back(-1);
      if (row_group != null)
        if (!row_group.subcarriers[BLOCK_SUBCARRIERS - 1].forced_drop)
          block_latency[block_latency.size() - 1] = int'(cycle - row_group.subcarriers[BLOCK_SUBCARRIERS - 1].accepted_at);
      row_group = null;
      row_group_open = 0;
    end
  endtask

  // which simple departure from the model would give the row seen
  function automatic void diagnose(ellijay_block b, int antenna, logic [127:0] seen);
    logic [127:0] rows [ANTENNAS];
    ellijay_block previous;
    longint late;
    describe_block(b);
    previous = model.previous_visit(b);
    if (previous != null) begin
      model.replay(b, previous, 1, 1, 0, rows);
      if (rows[antenna] === seen)
        $display("  the row matches a start from the state before block ordinal %0d", previous.ordinal);
      model.replay(b, previous, 1, 0, 0, rows);
      if (rows[antenna] === seen)
        $display("  the row matches a start from the covariance before block ordinal %0d", previous.ordinal);
      model.replay(b, previous, 0, 1, 0, rows);
      if (rows[antenna] === seen)
        $display("  the row matches a start from the means before block ordinal %0d", previous.ordinal);
    end
    for (longint mask = 1; mask < 4096; mask++) begin
      model.replay(b, b, 0, 0, mask, rows);
      if (rows[antenna] === seen)
        $display("  the row matches with the drops of subcarriers %b inverted", mask[11:0]);
    end
    for (int shift = -2; shift <= 2; shift++)
      if (shift != 0) begin
        model.replay(b, b, 0, 0, 0, rows, 0, shift);
        if (rows[antenna] === seen)
          $display("  the row matches with every sample %0d numbers off", shift);
      end
    late = 0;
    foreach (b.subcarriers[n])
      if (!b.subcarriers[n].forced_drop && b.subcarriers[n].number < model.sample_at.size())
        if (model.sample_at[b.subcarriers[n].number] > b.subcarriers[n].accepted_at)
          late[n] = 1;
    for (longint mask = 1; mask < 4096; mask++)
      if ((mask & ~late) == 0) begin
        model.replay(b, b, 0, 0, 0, rows, mask);
        if (rows[antenna] === seen)
          $display("  the row matches with the samples 128 older for subcarriers %b", mask[11:0]);
      end
  endfunction

  function automatic void describe_block(ellijay_block b);
    foreach (b.subcarriers[n])
      $display("  subcarrier %0d number %0d accepted %0d issue %0d..%0d samples %0d..%0d drop %0d forced %0d S %0d r %0d",
               n, b.subcarriers[n].number, b.subcarriers[n].accepted_at, b.subcarriers[n].earliest,
               b.subcarriers[n].latest, b.subcarriers[n].samples_low, b.subcarriers[n].samples_high,
               b.subcarriers[n].drop, b.subcarriers[n].forced_drop, b.subcarriers[n].s_value, b.subcarriers[n].r_value);
  endfunction

  task automatic accept_llr();
    llr_item_t item;
    bit was_aligned;
    bit was_open;
    longint breach;
    if (llr_queue.size() == 0) begin
      fail("llr taken with no llr offered");
      return;
    end
    item = llr_queue.pop_front();
    if (llr_first !== item.first || llr_data !== item.data)
      fail("llr port does not show the offered llr");
    if (model.aligned && !item.first && first_accepted_at < cycle - 4) begin
      breach = model.span_breach(cycle, model.next_sequence);
      if (breach >= 0)
        fail($sformatf("llr %0d accepted while subcarrier %0d, 48 or more below it, waits", model.next_sequence,
                       breach));
    end
    if (clear_pending && clear_seen_low)
      fail("llr accepted during a clear");
    was_aligned = model.aligned;
    was_open = model.block_open();
    model.llr(item.first, item.data, cycle);
    if (item.first && was_open)
      close_until = cycle + CLOSE_WINDOW;
    last_llr_block_end = !model.block_open();
    llr_accepted++;
    llr_accepted_at = cycle;
    if (item.first)
      first_accepted_at = cycle;
    if (item.after_sample >= 0)
      last_llr_serial = item.after_sample;
  endtask

  // In a legal stream with row_ready high no subcarrier may be dropped, so a subcarrier must be
  // issued before the sample 113 after its own arrives. That bound stands in for the issue time,
  // which the ports do not show.
  function automatic void bound_issue(longint number, longint by);
    ellijay_block pending [$];
    pending = model.closed_blocks;
    if (model.open_block != null)
      pending.push_back(model.open_block);
    foreach (pending[i])
      foreach (pending[i].subcarriers[n])
        if (pending[i].subcarriers[n].number == number && !pending[i].subcarriers[n].forced_drop)
          pending[i].subcarriers[n].issued_by = min2(pending[i].subcarriers[n].issued_by, by);
  endfunction

  // llr_ready low only for a reason the interface gives
  task automatic check_llr_ready();
    bit in_reset;
    in_reset = core_in_reset && core_reset_edge >= 0 && cycle > core_reset_edge;
    if (in_reset) begin
      if (llr_ready !== 1'b0)
        fail("llr_ready high while the core is in reset");
      model.ready_seen(cycle, 0, 0);
      return;
    end

    // at the reset's own edge the port still shows the state before it, which the model has dropped
    if (cycle == core_reset_edge)
      return;
    if ($isunknown(llr_ready)) begin
      fail("llr_ready unknown");
      return;
    end
    model.ready_seen(cycle, llr_ready === 1'b1, !init_pending && !clear_pending && ready_checks && cycle > close_until);
    if (init_pending) begin
      if (llr_ready === 1'b1) begin
        init_pending = 0;
        ready_rose_cycle = cycle;
        if (cycle - core_release_cycle < INIT_MINIMUM)
          fail($sformatf("llr_ready rose %0d cycles after rst_n, before the memories were initialized",
                         cycle - core_release_cycle));
        if (cycle - core_release_cycle > INIT_LATEST)
          fail($sformatf("llr_ready rose %0d cycles after rst_n, %0d after the sweep could have ended",
                         cycle - core_release_cycle, cycle - core_release_cycle - INIT_LATEST));
      end else if (cycle - core_release_cycle > INIT_LIMIT) begin
        fail("llr_ready did not rise after reset");
        init_pending = 0;
      end
      return;
    end
    if (clear_pending) begin
      track_clear();
      return;
    end
    if (llr_ready === 1'b1 || !ready_checks || cycle <= close_until)
      return;
    if (!model.room_may_lack(cycle))
      fail($sformatf("llr_ready low with no subcarrier waiting 48 or more below llr %0d, none stale and %0d blocks without rows",
                     model.next_sequence, model.rows_pending()));
  endtask

  // a clear: llrs to the end of the open block, then llr_ready low through the sweep
  task automatic track_clear();
    if (!clear_seen_low) begin
      if (llr_ready === 1'b0 && cycle > clear_started) begin
        // an open block may wait for room
        if (model.block_open() && model.room_may_lack(cycle))
          return;

        // llr_ready is low while a block cut by an llr_first is closed, so a low that starts in
        // the close and ends in it is not the fall for the clear, and one that lasts past it is
        if (cycle <= close_until) begin
          if (close_low_start < 0)
            close_low_start = cycle;
          return;
        end
        clear_seen_low = 1;
        clear_low_since = (close_low_start >= 0) ? close_low_start : cycle;
        if (verbose)
          $display("cycle %0d: llr_ready fell for the clear, last llr at %0d", cycle, llr_accepted_at);
        if (!last_llr_block_end)
          fail("llr_ready fell for a clear inside a block");
        clear_idle = engine_quiet(CLEAR_QUIET);
        clear_llr_late = (llr_accepted_at > cycle - CLEAR_LLR_WINDOW);
        clear_last_ordinal = model.block_ordinal - 1;
        model.clear_after_last_block();
      end else
        close_low_start = -1;
      return;
    end
    if (llr_ready === 1'b1) begin
      if (cycle - clear_low_since < INIT_MINIMUM)
        fail($sformatf("clear ended %0d cycles after llr_ready fell", cycle - clear_low_since));
      // with no beat in the last 80 cycles the sweep starts at once
      // an llr just taken, even one that is discarded, holds the drain for its cycles in the input
      // registers
      if (clear_idle && cycle - clear_low_since > CLEAR_LATEST + (clear_llr_late ? CLEAR_LLR_WINDOW : 0))
        fail($sformatf("clear of an idle engine ended %0d cycles after llr_ready fell", cycle - clear_low_since));
      clear_pending = 0;
      ready_rose_cycle = cycle;
    end else if (cycle - clear_low_since > 20_000) begin
      fail("clear did not end");
      clear_pending = 0;
    end
  endtask

  // every block's rows seen, the last of them at least `cycles` ago, so no beat is more recent
  function automatic bit engine_quiet(int cycles);
    if (model.rows_pending() != 0 || row_index != 0 || model.block_open())
      return 0;
    if (block_done_at.size() == 0)
      return 1;
    return block_done_at[block_done_at.size() - 1] <= cycle - cycles;
  endfunction

  task automatic drive_edge();
    if (junk_inputs) begin
      drive_junk();
      return;
    end
    drive_samples();
    drive_llrs();
    drive_row_ready();
  endtask

  task automatic drive_junk();
    logic [255:0] word;
    for (int w = 0; w < 8; w++)
      word[32 * w +: 32] = $urandom();
    smp_valid <= 1'($urandom());
    smp_first <= 1'($urandom());
    smp_data <= word;
    llr_valid <= 1'($urandom());
    llr_first <= 1'($urandom());
    llr_data <= word[159:0];
    row_ready <= 1'($urandom());
  endtask

  task automatic drive_samples();
    sample_item_t s;
    logic [255:0] junk_word;
    bit send;
    send = 0;
    if (sample_queue.size() != 0 && !sample_hold) begin
      s = sample_queue[0];
      send = (cycle - last_sample_cycle >= next_gap) && (cycle + 1 >= samples_not_before);
      if (lead_limit > 0 && samples_sent() - last_llr_serial > longint'(lead_limit))
        send = 0;
    end
    if (send) begin
      void'(sample_queue.pop_front());
      next_gap = (sample_gap_max > sample_gap) ? int'($urandom_range(sample_gap_max, sample_gap)) : sample_gap;
      smp_valid <= 1'b1;
      smp_first <= s.first;
      smp_data <= s.data;
      sample_sent_at.push_back(cycle + 1);
      last_sample_cycle = cycle;
    end else begin
      for (int w = 0; w < 8; w++)
        junk_word[32 * w +: 32] = $urandom();
      smp_valid <= 1'b0;
      smp_first <= 1'($urandom());
      smp_data <= junk_word;
    end
  endtask

  function automatic longint samples_sent();
    return longint'(sample_sent_at.size());
  endfunction

  task automatic drive_llrs();
    llr_item_t l;
    bit offer;
    offer = 0;
    if (llr_queue.size() != 0) begin
      l = llr_queue[0];
      offer = (cycle + 1 >= l.not_before);
      if (l.tied)
        offer = offer && (l.after_sample < samples_sent()) && (cycle + 1 >= sample_sent_at[l.after_sample] + llr_delay);
      if (offer && llr_gap_percent > 0 && $urandom_range(99, 0) < llr_gap_percent)
        offer = 0;
    end
    if (offer) begin
      llr_valid <= 1'b1;
      llr_first <= l.first;
      llr_data <= l.data;
    end else begin
      llr_valid <= 1'b0;
      llr_first <= 1'($urandom());
      llr_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
  endtask

  task automatic drive_row_ready();
    case (row_ready_mode)
      0: row_ready <= 1'b1;
      1: begin
        if (row_stretch <= 0) begin
          row_ready_level = ($urandom_range(99, 0) < row_ready_percent);
          row_stretch = int'($urandom_range(row_ready_level ? 24 : 40, 1));
        end
        row_stretch--;
        row_ready <= row_ready_level;
      end
      default: row_ready <= 1'b0;
    endcase
  endtask

  // register port on reg_clk
  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (live && reg_in_reset && reg_reset_edge >= 0 && reg_cycle > reg_reset_edge) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
        fail("reg_ack or reg_rdata not 0 during reg_rst_n");
    end else if (live && service && !reg_in_reset) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !reg_ack_before && !reg_req_before)
        fail("reg_ack rose with no request");
      if (reg_ack === 1'b0 && reg_ack_before && reg_req_before)
        fail("reg_ack fell while reg_req was high");
    end
    reg_ack_before = (reg_ack === 1'b1);
    reg_req_before = (reg_req === 1'b1);
  end

  always @(posedge reg_ack)
    reg_ack_rose_ns = $realtime;

  task automatic reg_access(bit write, int address, logic [31:0] data, output logic [31:0] value,
                            output longint started, output longint ended);
    int waited;
    logic [31:0] held;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= 8'(address);
    reg_wdata <= data;
    reg_req <= 1'b1;
    started = cycle;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    ended = cycle;
    value = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the access to 0x%02h", address));
    else if (!write && $isunknown(reg_rdata))
      fail($sformatf("read of 0x%02h returned unknown bits", address));
    reg_req <= 1'b0;
    reg_write <= 1'($urandom());
    reg_addr <= 8'($urandom());
    reg_wdata <= $urandom();
    held = reg_rdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1 && !write && reg_rdata !== held)
        fail("reg_rdata changed while reg_ack was high");
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck after the access to 0x%02h", address));
  endtask

  // a clear from here on
  function automatic void start_clear();
    clear_pending = 1;
    close_low_start = -1;
    clear_started = cycle;
    clear_seen_low = 0;
    drained_drops = 0;
  endfunction

  task automatic reg_write_word(int address, logic [31:0] data);
    logic [31:0] value;
    longint started;
    longint ended;
    if (address == ADDR_CONTROL && data[0] && !clear_pending)
      start_clear();
    reg_access(1, address, data, value, started, ended);
    if (verbose && address == ADDR_CONTROL)
      $display("cycle %0d: CONTROL written with %h between cycles %0d and %0d", cycle, data, started, ended);
    model.write_register(address, data);
    if (address == ADDR_MODULATION)
      source.set_modulation(data[7:0]);
  endtask

  task automatic reg_read_word(int address, output logic [31:0] value, output longint started, output longint ended);
    reg_access(0, address, '0, value, started, ended);
  endtask

  task automatic expect_register(int address, logic [31:0] want, logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] value;
    longint started;
    longint ended;
    reg_read_word(address, value, started, ended);
    if ((value & care) !== (want & care))
      fail($sformatf("register 0x%02h read %h, want %h (mask %h)", address, value, want, care));
  endtask

  function automatic logic [31:0] register_reset_value(int address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_NOISE: return NOISE_RESET;
      ADDR_COV_INIT: return COV_INIT_RESET;
      ADDR_COV_SCALE: return COV_SCALE_RESET;
      ADDR_PROC_NOISE: return PROC_NOISE_RESET;
      ADDR_MEAN_SCALE: return MEAN_SCALE_RESET;
      default: return 32'h0;
    endcase
  endfunction

  // resets
  task automatic core_reset(real length_ns);
    @(posedge clk);
    #(clk_period * (0.2 + 0.6 * real'($urandom_range(100, 0)) / 100.0));
    rst_n = 1'b0;
    core_reset_edge = cycle + RESET_EDGE;
    core_in_reset = 1;
    #(length_ns);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_ns = $realtime;
    init_pending = 1;
    @(posedge clk);
    core_in_reset = 0;
  endtask

  task automatic register_reset(real length_ns);
    @(posedge reg_clk);
    #(reg_half_period * (0.3 + 1.2 * real'($urandom_range(100, 0)) / 100.0));
    reg_rst_n = 1'b0;
    reg_reset_edge = reg_cycle + REG_RESET_EDGE;
    reg_in_reset = 1;
    #(length_ns);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    reg_in_reset = 0;
  endtask

  // the first reset of a run: both domains, then wait for the sweep
  task automatic start_service();
    live = 1;
    fork
      core_reset(20 * clk_period);
      register_reset(50.0);
    join
    service = 1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while ((init_pending || clear_pending || llr_ready !== 1'b1) && waited < 30_000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 30_000)
      fail("llr_ready never rose");
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // every queued sample and llr sent, every block's rows seen
  task automatic drain(int limit = 200_000);
    int waited;
    waited = 0;
    while ((sample_queue.size() != 0 || llr_queue.size() != 0 || model.rows_pending() != 0 || row_index != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d samples, %0d llrs, %0d blocks of rows left", sample_queue.size(),
                     llr_queue.size(), model.rows_pending()));
    wait_cycles(100);
  endtask

  // quiet state: counters and events exactly as the model has them
  task automatic check_counters();
    logic [31:0] events;
    events = {29'b0, model.floor, model.mismatch, model.overrun};
    expect_register(ADDR_DROP_COUNT, 32'(model.drop_count));
    expect_register(ADDR_SUBCARRIERS, 32'(model.subcarrier_count));
    expect_register(ADDR_EVENTS, events);
    expect_register(ADDR_STATUS, {30'b0, model.aligned, 1'b0});
  endtask

  task automatic set_modulation(logic [7:0] modulation);
    reg_write_word(ADDR_MODULATION, 32'(modulation));
  endtask

  // tests

  // an llr still queued whose sample has been sent
  function automatic bit llrs_with_samples();
    if (llr_queue.size() == 0)
      return 0;
    return llr_queue[0].after_sample < samples_sent();
  endfunction

  task automatic wait_blocks(int count);
    while (block_done_at.size() < count)
      @(posedge clk);
  endtask

  task automatic wait_samples_sent();
    while (sample_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_llrs_taken();
    while (llr_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic discarded_llrs(int count);
    for (int n = 0; n < count; n++)
      push_loose_llr(0);
  endtask

  function automatic logic [7:0] random_modulation();
    return 8'($urandom());
  endfunction

  // sustained load: one sample every 15 cycles, llrs offered whenever they exist
  task automatic test_workload();
    logic [31:0] count_start;
    logic [31:0] count_end;
    longint read_start [2];
    longint read_end [2];
    int first_block;
    int last_block;
    real row_interval;
    real register_interval;
    real start_ns;
    real end_ns;

    start_service();
    set_modulation(random_modulation());
    sample_gap = 15;
    lead_limit = 64;
    llr_delay = 8;
    discarded_llrs(3);
    start_symbol();
    push_to_symbol_end(1);

    // the interval is taken from the completion of whole blocks in steady state (eighth row taken
    // with row_ready high), from block 12 to block 100 of the symbol. SUBCARRIERS read at both ends
    // of the window must agree within 3%.
    first_block = 12;
    last_block = 100;
    wait_blocks(first_block);
    start_ns = $realtime;
    reg_read_word(ADDR_SUBCARRIERS, count_start, read_start[0], read_end[0]);
    wait_blocks(last_block);
    reg_read_word(ADDR_SUBCARRIERS, count_end, read_start[1], read_end[1]);
    end_ns = $realtime;
    row_interval = real'(block_done_at[last_block - 1] - block_done_at[first_block - 1]) /
                   real'(BLOCK_SUBCARRIERS * (last_block - first_block));
    if (count_end <= count_start)
      fail("SUBCARRIERS did not advance");
    else begin
      register_interval = (real'(read_start[1] + read_end[1]) - real'(read_start[0] + read_end[0])) / 2.0 /
                          real'(count_end - count_start);
      if (register_interval > 1.03 * row_interval || register_interval < 0.97 * row_interval)
        fail($sformatf("SUBCARRIERS gives %0.2f cycles a subcarrier, the rows %0.2f", register_interval, row_interval));
    end
    $display("FIGURE subcarrier_cycles %0.2f", row_interval);
    $display("FIGURE gain_multipliers %0d", GAIN_MULTIPLIERS);
    $display("FIGURE workload_window_start_ns %0.1f", start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", end_ns);
    drain();

    // a symbol with no llrs is skipped without an event
    lead_limit = 0;
    sample_gap = 1;
    push_to_symbol_end(0);
    wait_samples_sent();
    last_llr_serial = samples_sent() - 1;
    lead_limit = 64;
    sample_gap = 15;
    push_subcarriers(2 * BLOCK_SUBCARRIERS);
    drain();
    check_counters();
  endtask

  // the carrier's rate: one subcarrier every 22 cycles, then an llr past the symbol's end
  task automatic test_carrier();
    int longest;
    start_service();
    set_modulation(8'hFF);
    sample_gap = 22;
    lead_limit = 64;
    llr_delay = 8;
    discarded_llrs(2);
    start_symbol();
    push_to_symbol_end(1);
    drain();
    longest = 0;
    foreach (block_latency[i]) begin
      if (block_latency[i] > longest)
        longest = block_latency[i];
      if (block_latency[i] > LATENCY_LIMIT)
        fail($sformatf("block %0d took %0d cycles from its last llr to its eighth row", i, block_latency[i]));
    end
    if (block_latency.size() != BLOCKS)
      fail($sformatf("%0d blocks completed, not %0d", block_latency.size(), BLOCKS));
    $display("FIGURE block_latency_cycles %0d", longest);
    check_counters();

    // llr past subcarrier 1,271: mismatch, out of alignment until the next llr_first
    push_loose_llr(0);
    wait_llrs_taken();
    wait_cycles(50);
    check_counters();
    reg_write_word(ADDR_EVENTS, 32'h0000_0002);
    push_subcarriers(2 * BLOCK_SUBCARRIERS);
    drain();
    check_counters();
    reciprocal_sweep();
    scaled_innovation_limit();
    check_counters();
  endtask

  // one odd antenna a block has its scaled innovation (alpha e at the last subcarrier) just under the
  // 18-bit limit, with alpha at its largest. The first subcarrier drives the means up from a fresh
  // block, ten with llrs of 0 leave it alone, and the last takes the points against the means, with
  // the sample that puts e just under the limit. K and the row are checked to carry it.
  task automatic scaled_innovation_limit();
    ellijay_state scratch;
    ellijay_state saved;
    logic [159:0] llrs [BLOCK_SUBCARRIERS];
    logic [255:0] samples [BLOCK_SUBCARRIERS];
    logic [159:0] llr;
    logic [255:0] sample;
    int antenna;
    int fit;
    int scaled;
    bit found;
    reg_write_word(ADDR_MEAN_SCALE, 32'h7FFF);
    scratch = new(0);
    saved = new(0);
    scratch.floor_enabled = model.floor_revision;
    saved.floor_enabled = model.floor_revision;
    sample_gap = 1;
    llr_delay = 2;
    for (int block = 0; block < 8; block++) begin
      antenna = 2 * (block % 4) + 1;
      llrs[0] = strong_llrs(100);
      for (int n = 0; n < BLOCK_SUBCARRIERS; n++) begin
        samples[n] = full_scale_sample();
        if (n > 0)
          llrs[n] = '0;
      end
      saved.initialize_block(0, int'(model.cfg.cov_init));
      for (int n = 0; n < BLOCK_SUBCARRIERS - 1; n++)
        saved.subcarrier(0, llrs[n], samples[n], 0, 0, model.cfg);
      found = 0;
      for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
        llr = strong_llrs(0);
        sample = samples[BLOCK_SUBCARRIERS - 1];
        scratch.copy_block(saved, 0);
        scratch.subcarrier(0, llr, sample, 0, 1, model.cfg);
        fit = scratch.last_fit_re[antenna];
        if (fit > -98000 || fit < -163000)
          continue;
        sample[32 * antenna +: 16] = 16'(fit + 130760);
        scratch.copy_block(saved, 0);
        scratch.subcarrier(0, llr, sample, 0, 1, model.cfg);
        scaled = scratch.last_scaled_re[antenna];
        if (scaled < 131071 - 512 || scaled >= 131071)
          continue;
        for (int l = 0; l < LAYERS; l++)
          if ((scratch.last_k_re[l] >= 1024 || scratch.last_k_re[l] <= -1024)
              && scratch.mean_re[0][antenna][l] < 32767 && scratch.mean_re[0][antenna][l] > -32768)
            found = 1;
      end
      if (!found) begin
        fail($sformatf("no last subcarrier found for antenna %0d", antenna));
        continue;
      end
      if (verbose)
        $display("antenna %0d: fit %0d, scaled innovation %0d", antenna, fit, scaled);
      llrs[BLOCK_SUBCARRIERS - 1] = llr;
      samples[BLOCK_SUBCARRIERS - 1] = sample;
      for (int n = 0; n < BLOCK_SUBCARRIERS; n++) begin
        push_subcarrier(1, 1);
        llr_queue[llr_queue.size() - 1].data = llrs[n];
        sample_queue[sample_queue.size() - 1].data = samples[n];
      end
    end
    drain();
    reg_write_word(ADDR_MEAN_SCALE, MEAN_SCALE_RESET);
  endtask

  // 256QAM llrs of full strength, each axis at its innermost level with the given odds
  function automatic logic [159:0] strong_llrs(int inner_percent);
    logic [159:0] word;
    for (int l = 0; l < LAYERS; l++)
      for (int b = 0; b < 8; b++) begin
        bit one;
        one = 1'($urandom());
        if (b >= 2 && $urandom_range(99, 0) < inner_percent)
          one = b >= 4;
        word[40 * l + 5 * b +: 5] = one ? 5'(-int'($urandom_range(16, 13))) : 5'($urandom_range(15, 12));
      end
    return word;
  endfunction

  function automatic logic [255:0] full_scale_sample();
    logic [255:0] word;
    for (int w = 0; w < 16; w++)
      word[16 * w +: 16] = 16'($urandom_range(1, 0) ? $urandom_range(32767, 28000) : -$urandom_range(32768, 28000));
    return word;
  endfunction

  // S of each block's first subcarrier after a clear, placed by NOISE at the sweep's targets (stimulus
  // package) in two parts, each after a clear with its own COV_INIT. The llrs come from the sweep's
  // fixed family of patterns, with sign bits drawn for each target: of the patterns whose S from the
  // model fits the target, the one with the largest g is sent, and the sample is full scale, so an
  // error of r shows in K and in the means. The family holds such a pattern for every target under
  // every sign word (sweep_patterns check), so every seed reaches every target.
  task automatic reciprocal_sweep();
    int targets [$];
    int s;
    int g_peak;
    int best_s;
    int best_g;
    logic [7:0] signs;
    logic [159:0] llr;
    logic [159:0] best_llr;
    set_modulation(8'hFF);
    sample_gap = 1;
    lead_limit = 64;
    llr_delay = 2;
    for (int part = 0; part < SWEEP_PARTS; part++) begin
      reg_write_word(ADDR_COV_INIT, 32'(SWEEP_COV_INIT[part]));
      reg_write_word(ADDR_CONTROL, 32'h1);
      wait_ready();
      sweep_targets(part, targets);
      start_symbol();
      foreach (targets[t]) begin
        best_g = -1;
        signs = 8'($urandom());
        for (int p = 0; p < SWEEP_PATTERNS; p++) begin
          llr = sweep_pattern(p, signs);
          model.fresh_subcarrier(llr, s, g_peak);
          if (sweep_fits(s, targets[t]) && g_peak > best_g) begin
            best_g = g_peak;
            best_s = s;
            best_llr = llr;
          end
        end
        if (best_g < 0) begin
          fail($sformatf("no llrs found for S of %h", targets[t]));
          continue;
        end
        if (verbose)
          $display("S target %h: N0 %h, largest g %0d", targets[t], targets[t] - best_s, best_g);
        reg_write_word(ADDR_NOISE, 32'(targets[t] - best_s));
        push_subcarrier(1, 1);
        llr_queue[llr_queue.size() - 1].data = best_llr;
        sample_queue[sample_queue.size() - 1].data = full_scale_sample();
        push_subcarriers(BLOCK_SUBCARRIERS - 1);
        // NOISE moves only once every subcarrier sent has been issued
        wait_llrs_taken();
        wait_cycles(BLOCK_SUBCARRIERS * 18 + 40);
      end
      drain();
    end
    reg_write_word(ADDR_NOISE, NOISE_RESET);
    reg_write_word(ADDR_COV_INIT, COV_INIT_RESET);
  endtask

  // sequence numbers past 2^16: 51 symbols without llrs, then blocks on both sides of the wrap
  task automatic test_wrap();
    start_service();
    set_modulation(random_modulation());
    lead_limit = 0;
    sample_gap = 1;
    for (int n = 0; n < 51; n++)
      push_to_symbol_end(0);
    wait_samples_sent();
    last_llr_serial = samples_sent() - 1;
    lead_limit = 64;
    sample_gap = 15;
    llr_delay = 8;
    push_subcarriers(58 * BLOCK_SUBCARRIERS);
    drain();
    if (model.sample_count < 65536 + 32)
      fail("the sample numbers did not pass 2^16");
    check_counters();
  endtask

  task automatic random_configuration();
    reg_write_word(ADDR_NOISE, 32'($urandom_range(24'h20_0000, 24'h00_0800)));
    reg_write_word(ADDR_COV_INIT, 32'($urandom_range(20'h4_0000, 20'h0_4000)));
    reg_write_word(ADDR_COV_SCALE, 32'($urandom_range(16'h7FFF, 16'h6000)));
    reg_write_word(ADDR_PROC_NOISE, 32'($urandom_range(20'h0_4000, 0)));
    reg_write_word(ADDR_MEAN_SCALE, 32'($urandom_range(16'h7FFF, 16'h6000)));
    set_modulation(random_modulation());
  endtask

  // random row_ready stretches, llr_valid gaps and sample spacing, every row compared
  task automatic test_backpressure();
    start_service();
    random_configuration();
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
    row_ready_mode = 1;
    row_ready_percent = 55;
    llr_gap_percent = 25;
    sample_gap = 1;
    sample_gap_max = 30;
    lead_limit = 64;
    llr_delay = int'($urandom_range(20, 2));
    discarded_llrs(4);

    // half a symbol from the channel, then full-scale random words that saturate the arithmetic
    start_symbol();
    push_subcarriers(SYMBOL_SUBCARRIERS / 2);
    source.junk = 1;
    push_to_symbol_end(1);
    push_subcarriers(BLOCK_SUBCARRIERS);
    drain();
    row_ready_mode = 0;
    check_counters();
  endtask

  // row_ready low for 3,000 cycles or more while samples arrive.
  // the drops must not depend on cycle timing. Until the engine has stopped (llr_ready low for 64
  // cycles with the row FIFO full) samples keep a short lead, so every subcarrier issued so far is
  // young, and they wait until the model's latest issue of every subcarrier that needs no row
  // credit. Samples then run ahead and stop 200 cycles before row_ready rises, so every subcarrier
  // issued after the stall sees the same final sample count. Samples resume only once every
  // subcarrier whose sample was sent has been issued and its rows seen.
  task automatic test_overrun();
    longint stall_start;
    int low_cycles;
    start_service();
    set_modulation(random_modulation());
    sample_gap = 15;
    lead_limit = 24;
    llr_delay = 8;
    start_symbol();
    push_subcarriers(50 * BLOCK_SUBCARRIERS);

    wait_blocks(12);
    row_ready_mode = 2;
    stall_start = cycle;
    low_cycles = 0;
    while (low_cycles < 64 && cycle < stall_start + 2500) begin
      @(posedge clk);
      low_cycles = (llr_ready === 1'b0) ? low_cycles + 1 : 0;
    end
    if (low_cycles < 64)
      fail("llr_ready did not stay low with the row FIFO full");
    settle_issue();
    lead_limit = 0;
    sample_gap = 12;
    wait_cycles(1000);
    while (cycle < stall_start + 2800)
      @(posedge clk);
    sample_hold = 1;
    wait_cycles(200);
    row_ready_mode = 0;

    while (llrs_with_samples() || model.rows_pending() != 0 || row_index != 0)
      @(posedge clk);
    wait_cycles(300);
    sample_hold = 0;
    lead_limit = 64;
    sample_gap = 15;
    drain();
    if (model.drop_count == 0)
      fail("the stall dropped no subcarrier");
    check_counters();

    // events are cleared bit by bit
    reg_write_word(ADDR_EVENTS, 32'h0000_0000);
    expect_register(ADDR_EVENTS, {29'b0, model.floor, 2'b01});
    reg_write_word(ADDR_EVENTS, 32'h0000_0006);
    expect_register(ADDR_EVENTS, 32'h0000_0001);
    reg_write_word(ADDR_EVENTS, 32'h0000_0001);
    expect_register(ADDR_EVENTS, 32'h0000_0000);

    // the stall at the highest rates, drained under a clear, then cut by a core reset that reaches
    // the lanes with three beats queued in each
    deep_stall();
    while (llrs_with_samples())
      @(posedge clk);
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
    resume_after_stall(0);
    check_counters();

    deep_stall();
    wait_cycles(DEEP_RESET_DELAY);
    core_reset(clk_period * 8.0);
    wait_ready();
    resume_after_stall(1);
    check_counters();
  endtask

  // samples every cycle and each llr one cycle after its sample, with row_ready low from the third
  // block until the row FIFO is full, the llrs span 48 numbers and every waiting sample is
  // overwritten. Until the engine stops the samples keep a short lead, so every subcarrier issued
  // before the stall is young, and they stop 200 cycles before row_ready rises, so the drops do not
  // depend on cycle timing. The backlog is then issued at the engine's full rate.
  task automatic deep_stall();
    int low_cycles;
    longint stall_start;
    sample_gap = 1;
    llr_delay = 1;
    lead_limit = 24;
    while (generated_position % BLOCK_SUBCARRIERS != 0)
      push_subcarrier(1, 1);
    push_subcarriers(DEEP_BLOCKS * BLOCK_SUBCARRIERS);
    wait_blocks(block_done_at.size() + 2);
    row_ready_mode = 2;
    stall_start = cycle;
    low_cycles = 0;
    while (low_cycles < 64 && cycle < stall_start + 2500) begin
      @(posedge clk);
      low_cycles = (llr_ready === 1'b0) ? low_cycles + 1 : 0;
    end
    if (low_cycles < 64)
      fail("llr_ready did not stay low with the row FIFO full");
    settle_issue();
    lead_limit = 0;
    wait_samples_sent();
    sample_hold = 1;
    wait_cycles(200);
    row_ready_mode = 0;
  endtask

  // samples held until the model's latest issue of every subcarrier that needs no row credit.
  // The span of 48 numbers says nothing of a younger block's subcarriers issued before the stall,
  // so only their bounds keep them clear of the samples that follow.
  task automatic settle_issue();
    sample_hold = 1;
    while (cycle <= model.settled_at(cycle))
      @(posedge clk);
    sample_hold = 0;
  endtask

  task automatic resume_after_stall(bit new_symbol);
    sample_hold = 0;
    lead_limit = 64;
    sample_gap = 15;
    llr_delay = 8;
    wait_samples_sent();
    wait_llrs_taken();
    if (new_symbol)
      start_symbol();
    push_subcarriers(3 * BLOCK_SUBCARRIERS);
    drain();
  endtask

  // misplaced symbol marks, realignment, and llrs running ahead of their samples
  task automatic test_misalign();
    longint accepted_before;
    start_service();
    set_modulation(random_modulation());
    sample_gap = 4;
    lead_limit = 64;
    llr_delay = 8;
    discarded_llrs(3);

    // symbol A cut short in block 3 by B at A's subcarrier 41, so block 3 is padded with dropped subcarriers
    start_symbol();
    push_subcarriers(41);
    start_symbol();
    push_subcarriers(2 * BLOCK_SUBCARRIERS);

    // C starts at B's block boundary: no padding
    start_symbol();
    push_subcarriers(2 * BLOCK_SUBCARRIERS + 2);

    // D without its smp_first: its llrs are discarded, and its llr_first pads C's block 2 a few cycles
    // after C's last llr
    start_symbol();
    for (int n = 0; n < 2 * BLOCK_SUBCARRIERS; n++)
      push_subcarrier(1, 1, 0);
    drain();
    check_counters();
    if (!model.mismatch)
      fail("the model saw no mismatch");
    reg_write_word(ADDR_EVENTS, 32'h0000_0002);

    // E aligns from out of alignment with no event. Its llrs run ahead of the samples and stop at 48 waiting.
    start_symbol();
    push_subcarriers(2);
    wait_samples_sent();
    sample_hold = 1;
    accepted_before = llr_accepted;
    for (int n = 0; n < 70; n++)
      push_subcarrier(1, 1, 1, 0);
    wait_cycles(400);
    if (llr_accepted - accepted_before != READY_SPAN + 2)
      fail($sformatf("%0d llrs accepted ahead of their samples, not %0d", llr_accepted - accepted_before, READY_SPAN + 2));
    sample_hold = 0;
    push_subcarrier(1, 1);
    while (generated_position % BLOCK_SUBCARRIERS != 0)
      push_subcarrier(1, 1);
    push_subcarriers(2 * BLOCK_SUBCARRIERS);
    drain();
    check_counters();

    // symbols cut inside block 0 or 1, so that the next one reopens a block number still in flight
    foreach (REOPEN_CUTS[i])
      cut_and_reopen(REOPEN_CUTS[i]);

    // a block's llrs held back 1 to 3 frames behind the one before, so that first subcarriers reach
    // every position of the lanes' beat queues
    start_symbol();
    for (int offset = 1; offset <= 3; offset++)
      staggered(offset, 4);
    drain();
    check_counters();
  endtask

  // the cut symbol's llr_first is taken before the next symbol's smp_first, and the llrs then queue
  // behind the samples
  task automatic cut_and_reopen(int cut);
    longint first_serial;
    sample_gap = 1;
    llr_delay = 12;
    start_symbol();
    first_serial = samples_generated;
    push_subcarriers(cut);
    while (last_llr_serial < first_serial)
      @(posedge clk);
    start_symbol();
    push_subcarriers(3 * BLOCK_SUBCARRIERS);
    drain();
  endtask

  function automatic int llr_index_of(longint serial);
    foreach (llr_queue[i])
      if (llr_queue[i].after_sample == serial)
        return i;
    return -1;
  endfunction

  // `count` blocks from a block boundary, the second one's llrs `offset` single frames late
  task automatic staggered(int offset, int count);
    longint first_serial;
    longint second_serial;
    sample_gap = 1;
    llr_delay = 12;
    first_serial = samples_generated;
    push_subcarriers(BLOCK_SUBCARRIERS);
    second_serial = samples_generated;
    push_subcarriers((count - 1) * BLOCK_SUBCARRIERS);
    llr_queue[llr_index_of(second_serial)].not_before = 64'h7FFF_FFFF_FFFF;
    while (last_llr_serial < first_serial)
      @(posedge clk);
    llr_queue[llr_index_of(second_serial)].not_before = cycle + 18 * offset;
    drain();
  endtask

  // rst_n alone: across the smp_first of a symbol, then in mid-traffic
  // rst_n low, high for a gap of whole cycles, then low again, at mid-cycle
  task automatic core_reset_twice(int first_cycles, int gap_cycles, int second_cycles);
    @(posedge clk);
    #(clk_period * 0.5);
    rst_n = 1'b0;
    core_reset_edge = cycle + RESET_EDGE;
    core_in_reset = 1;
    #(clk_period * real'(first_cycles));
    rst_n = 1'b1;
    #(clk_period * real'(gap_cycles));
    rst_n = 1'b0;
    #(clk_period * real'(second_cycles));
    rst_n = 1'b1;
    core_release_cycle = cycle;
    init_pending = 1;
    @(posedge clk);
    core_in_reset = 0;
  endtask

  // a read whose acknowledge is still crossing when two core resets one cycle apart
  // arrive; an access takes two cycles outside reset, so none fits between them, and
  // an acknowledge raised sooner than a repeated access could be carries the value read
  // before the resets
  task automatic read_across_core_resets();
    logic [31:0] written;
    logic [31:0] value;
    longint acked_at;
    longint release_at;
    int waited;

    for (int delay = 4; delay <= 30; delay++) begin
      written = 32'h0000_4000 | 32'(delay << 4);
      reg_write_word(ADDR_NOISE, written);
      acked_at = -1;
      fork
        begin
          @(posedge reg_clk);
          reg_write <= 1'b0;
          reg_addr <= 8'(ADDR_NOISE);
          reg_req <= 1'b1;
          waited = 0;
          do begin
            @(posedge reg_clk);
            waited++;
          end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
          acked_at = cycle;
          value = reg_rdata;
          reg_req <= 1'b0;
          waited = 0;
          do begin
            @(posedge reg_clk);
            waited++;
          end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
        end
        begin
          @(posedge reg_clk);
          wait_cycles(delay);
          core_reset_twice(8, 1, 8);
          release_at = core_release_cycle;
        end
      join
      if (reg_ack !== 1'b0 || acked_at < 0)
        fail($sformatf("the read across two core resets %0d cycles after the request did not end", delay));
      else if (acked_at < release_at + REACCESS_CYCLES && value !== written)
        fail($sformatf("NOISE read %h with reg_ack raised %0d cycles after rst_n rose, want %h read before the resets",
                       value, acked_at - release_at, written));
      else if (value !== written && value !== NOISE_RESET)
        fail($sformatf("NOISE read %h across two core resets, want %h or %h", value, written, NOISE_RESET));
      wait_ready();
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    longint started;
    longint ended;
    longint release_at;

    start_service();
    set_modulation(random_modulation());
    reg_write_word(ADDR_NOISE, 32'h0002_3456);

    // the tail of a symbol, then S0, whose smp_first arrives while the core is in reset
    sample_gap = 2;
    lead_limit = 64;
    llr_delay = 2;
    generated_position = SYMBOL_SUBCARRIERS - 40;
    push_to_symbol_end(1);
    wait_samples_sent();
    sample_hold = 1;
    push_to_symbol_end(1);
    fork
      core_reset(400.0);
      begin
        wait_cycles(60);
        sample_hold = 0;
      end
      begin
        wait_cycles(100);
        reg_read_word(ADDR_NOISE, value, started, ended);
        release_at = core_release_cycle;
        if (core_release_cycle < 0 || ended < core_release_cycle)
          fail("reg_ack rose while the core was in reset");
        if (value !== NOISE_RESET)
          fail($sformatf("NOISE read %h after rst_n", value));
      end
    join
    wait_ready();
    set_modulation(random_modulation());
    wait_samples_sent();
    wait_llrs_taken();

    // S1 aligns, then rst_n in mid-traffic with rows waiting
    sample_gap = 15;
    llr_delay = 8;
    row_ready_mode = 1;
    row_ready_percent = 70;
    push_to_symbol_end(1);
    wait_blocks(block_done_at.size() + 8);
    wait_cycles(int'($urandom_range(150, 0)));
    core_reset(clk_period * real'($urandom_range(60, 8)));
    reg_read_word(ADDR_STATUS, value, started, ended);
    if (init_pending && value !== 32'h1)
      fail($sformatf("STATUS read %h during the sweep after rst_n", value));
    wait_ready();
    if (llr_accepted_at != ready_rose_cycle)
      fail("no llr was taken in the first cycle llr_ready was high");
    expect_register(ADDR_MODULATION, 32'h0);
    set_modulation(random_modulation());

    // the rest of S1 is discarded, S2 aligns from its counted smp_first
    sample_gap = 1;
    llr_delay = 2;
    wait_samples_sent();
    wait_llrs_taken();
    sample_gap = 15;
    llr_delay = 8;
    push_subcarriers(3 * BLOCK_SUBCARRIERS);
    drain();
    row_ready_mode = 0;
    check_counters();

    read_across_core_resets();
  endtask

  // reg_rst_n asserted without waiting for an edge
  task automatic register_reset_now(int length);
    #(1.1 * reg_half_period);
    reg_rst_n = 1'b0;
    reg_reset_edge = reg_cycle + REG_RESET_EDGE;
    reg_in_reset = 1;
    #(2.0 * reg_half_period * real'(length) - 1.0);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    reg_in_reset = 0;
  endtask

  // a write with reg_rst_n falling `offset` reg_clk edges after the request is driven (before it when
  // negative). The reset acts at the third edge after it falls, so the write is performed if the port
  // samples the request before then. A master that holds its request through the reset must see it
  // ignored until it has been low. One that raises it during the reset, after the port has seen it low,
  // is served after the reset. A master that drops its request on seeing the reset is not.
  task automatic write_under_register_reset(int address, logic [31:0] data, int offset, bit hold, int length,
                                            output bit performed, output bit undecided);
    int request_edge;
    int fall_edge;
    int edge_index;
    bit requested;
    bit done;
    bit held_through;
    request_edge = (offset >= 0) ? 0 : -offset;
    fall_edge = (offset >= 0) ? offset : 0;
    performed = (request_edge + 1 <= fall_edge + 2) || (hold && request_edge + 1 > fall_edge + 3) ||
                (!hold && request_edge + 1 > fall_edge + length);
    undecided = hold && (request_edge + 1 == fall_edge + 3);
    held_through = 0;
    requested = 0;
    done = 0;
    edge_index = 0;
    @(posedge reg_clk);
    while (!done || edge_index <= fall_edge + length + 4) begin
      if (edge_index == fall_edge) begin
        held_through = hold && !done && (request_edge <= fall_edge);
        fork
          register_reset_now(length);
        join_none
      end
      if (edge_index == request_edge) begin
        reg_write <= 1'b1;
        reg_addr <= 8'(address);
        reg_wdata <= data;
        reg_req <= 1'b1;
        requested = 1;
      end
      @(posedge reg_clk);
      edge_index++;
      if (requested && !done) begin
        if (reg_rst_n === 1'b0 && !hold) begin
          reg_req <= 1'b0;
          done = 1;
        end else if (held_through && reg_rst_n === 1'b1 && !reg_in_reset) begin
          repeat (6) begin
            @(posedge reg_clk);
            edge_index++;
            if (reg_ack !== 1'b0)
              fail($sformatf("the port took a request held through reg_rst_n (offset %0d)", offset));
          end
          reg_req <= 1'b0;
          done = 1;
        end else if (hold && !held_through && reg_rst_n === 1'b1 && edge_index > fall_edge + length + 16) begin
          // raised as the reset began: the port may or may not have seen it low
          reg_req <= 1'b0;
          done = 1;
        end else if (reg_ack === 1'b1) begin
          reg_req <= 1'b0;
          done = 1;
        end
      end
      if (edge_index > fall_edge + length + 200) begin
        fail("write under reg_rst_n did not finish");
        break;
      end
    end
    while (reg_ack !== 1'b0)
      @(posedge reg_clk);
  endtask

  // reg_rst_n alone in mid-access, the core carrying traffic meanwhile
  task automatic test_reg_reset();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] candidate;
    bit performed;
    bit undecided;
    longint started;
    longint ended;

    start_service();
    set_modulation(random_modulation());
    sample_gap = 22;
    lead_limit = 64;
    llr_delay = 8;
    start_symbol();
    push_subcarriers(36 * BLOCK_SUBCARRIERS);

    previous = COV_INIT_RESET;
    for (int offset = -4; offset <= 10; offset++)
      for (int hold = 0; hold < 2; hold++) begin
        candidate = 32'h0001_0000 | 32'((offset + 8) << 4) | 32'(hold);
        write_under_register_reset(ADDR_COV_INIT, candidate, offset, hold, 4 + (offset & 1), performed, undecided);
        // an access in the first cycle after the reset, or after the held request is dropped
        reg_read_word(ADDR_COV_INIT, value, started, ended);
        if (undecided) begin
          if (value !== candidate && value !== previous)
            fail($sformatf("COV_INIT reads %h after reg_rst_n", value));
        end else if (value !== (performed ? candidate : previous))
          fail($sformatf("reg_rst_n %0d edges after a write (%s): COV_INIT reads %h, want %h", offset,
                         hold ? "held" : "dropped", value, performed ? candidate : previous));
        model.write_register(ADDR_COV_INIT, value);
        previous = value;
      end

    // a read cut by reg_rst_n, then a read in the first cycle after it
    for (int offset = 1; offset <= 8; offset += 3) begin
      fork
        begin
          @(posedge reg_clk);
          reg_write <= 1'b0;
          reg_addr <= 8'(ADDR_ID);
          reg_req <= 1'b1;
          repeat (offset) @(posedge reg_clk);
          reg_req <= 1'b0;
        end
        begin
          repeat (offset) @(posedge reg_clk);
          register_reset(40.0);
        end
      join
      expect_register(ADDR_ID, ID_VALUE);
    end
    drain();
    check_counters();
  endtask

  // junk on every input so that the state is arbitrary before a reset
  always @(posedge reg_clk) begin
    if (register_junk) begin
      reg_req <= 1'($urandom());
      reg_write <= 1'($urandom());
      reg_addr <= 8'($urandom_range(15, 0));
      reg_wdata <= $urandom();
    end
  end

  task automatic junk_phase(bit core_inputs, bit register_inputs, int cycles);
    service = 0;
    junk_inputs = core_inputs;
    register_junk = register_inputs;
    wait_cycles(cycles);
    junk_inputs = 0;
    register_junk = 0;
    @(posedge reg_clk);
    reg_req <= 1'b0;
    @(posedge clk);
    smp_valid <= 1'b0;
    llr_valid <= 1'b0;
  endtask

  task automatic check_reset_values();
    for (int address = 0; address < REGISTER_COUNT; address++)
      expect_register(address, register_reset_value(address));
  endtask

  task automatic short_traffic();
    set_modulation(random_modulation());
    sample_gap = 6;
    lead_limit = 64;
    llr_delay = 8;
    if (!model.aligned)
      discarded_llrs(2);
    start_symbol();
    push_subcarriers(3 * BLOCK_SUBCARRIERS);
    drain();
  endtask

  // both resets at their minimum lengths from an arbitrary state, and swept over a transfer
  task automatic test_min_resets();
    logic [31:0] value;
    longint started;
    longint ended;
    longint request_fall;
    longint reset_rise;
    real core_minimum;
    real register_minimum;

    core_minimum = 8.0 * clk_period;
    register_minimum = 8.0 * reg_half_period;
    register_junk = 0;
    live = 1;

    // both together
    junk_phase(1, 1, 300);
    fork
      core_reset(core_minimum);
      register_reset(register_minimum);
    join
    service = 1;
    wait_ready();
    check_reset_values();
    short_traffic();

    // reg_rst_n alone after junk on the register port, and the first access right after it
    ready_checks = 0;
    junk_phase(0, 1, 200);
    service = 1;
    register_reset(register_minimum);
    expect_register(ADDR_ID, ID_VALUE);
    wait_cycles(400);
    wait_ready();
    for (int address = ADDR_NOISE; address <= ADDR_MODULATION; address++)
      reg_write_word(address, register_reset_value(address));
    reg_write_word(ADDR_EVENTS, 32'h7);
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
    ready_checks = 1;
    check_counters();
    short_traffic();

    // rst_n alone after junk on the core's inputs
    junk_phase(1, 0, 300);
    core_reset(core_minimum);
    service = 1;
    wait_ready();
    check_reset_values();
    short_traffic();

    // rst_n in each clk cycle of a write to COV_INIT
    for (int offset = -6; offset <= 90; offset++) begin
      logic [31:0] candidate;
      candidate = 32'h0003_0000 | 32'(offset + 6);
      reset_rise = -1;
      request_fall = -1;
      fork
        begin
          if (offset >= 0)
            @(posedge reg_clk);
          wait_cycles(offset + 6);
          core_reset(core_minimum);
          reset_rise = core_release_cycle;
        end
        begin
          if (offset < 0)
            wait_cycles(-offset);
          reg_access(1, ADDR_COV_INIT, candidate, value, started, ended);
          request_fall = ended;
        end
      join
      wait_ready();
      reg_read_word(ADDR_COV_INIT, value, started, ended);
      // the request falls a reg_clk cycle after the ack is seen
      request_fall += 8;
      if (verbose)
        $display("rst_n offset %0d: ack seen %0d, reset released %0d, COV_INIT %h", offset, request_fall - 8,
                 reset_rise, value);
      if (request_fall - reset_rise >= 16) begin
        if (value !== candidate)
          fail($sformatf("rst_n at offset %0d: request still high after the reset, COV_INIT reads %h", offset, value));
      end else if (request_fall - reset_rise <= -2) begin
        if (value !== COV_INIT_RESET)
          fail($sformatf("rst_n at offset %0d: access done before the reset, COV_INIT reads %h", offset, value));
      end else if (value !== candidate && value !== COV_INIT_RESET)
        fail($sformatf("rst_n at offset %0d: COV_INIT reads %h", offset, value));
    end

    // reg_rst_n in each reg_clk cycle of a write
    for (int offset = -4; offset <= 10; offset++) begin
      bit performed;
      bit undecided;
      logic [31:0] previous;
      logic [31:0] candidate;
      reg_read_word(ADDR_COV_INIT, previous, started, ended);
      candidate = 32'h0004_0000 | 32'(offset + 4);
      write_under_register_reset(ADDR_COV_INIT, candidate, offset, offset[0], 4, performed, undecided);
      reg_read_word(ADDR_COV_INIT, value, started, ended);
      if (!undecided && value !== (performed ? candidate : previous))
        fail($sformatf("reg_rst_n at offset %0d: COV_INIT reads %h, want %h", offset, value,
                       performed ? candidate : previous));
    end

    // both together inside a write
    for (int offset = 1; offset <= 7; offset += 3) begin
      fork
        begin
          @(posedge reg_clk);
          reg_write <= 1'b1;
          reg_addr <= 8'(ADDR_COV_INIT);
          reg_wdata <= 32'h0005_5555;
          reg_req <= 1'b1;
          repeat (offset + 1) @(posedge reg_clk);
          reg_req <= 1'b0;
        end
        begin
          repeat (offset) @(posedge reg_clk);
          fork
            core_reset(core_minimum);
            register_reset(register_minimum);
          join
        end
      join
      wait_ready();
      reg_read_word(ADDR_COV_INIT, value, started, ended);
      if (value !== COV_INIT_RESET && value !== 32'h0005_5555)
        fail($sformatf("COV_INIT reads %h after both resets", value));
    end

    // the sweep leaves the covariance set from a register that moved: start over with a clear
    reg_write_word(ADDR_COV_INIT, COV_INIT_RESET);
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
    short_traffic();
    check_counters();
  endtask

  // an event read or cleared at a sweep of cycles around the llr_first that sets MISMATCH. Each symbol
  // is cut in its block 1, so the padded block and the next block 0 revisit no block written back
  // in the last few hundred cycles.
  task automatic event_sweep(bit clear_it);
    int outcome [$];
    logic [31:0] value;
    longint started;
    longint ended;
    longint event_cycle;
    int changes;
    for (int offset = 0; offset <= 28; offset++) begin
      reg_write_word(ADDR_EVENTS, 32'h2);
      start_symbol();
      push_subcarrier(1, 1);
      llr_queue[llr_queue.size() - 1].not_before = 64'h7FFF_FFFF_FFFF;
      push_subcarriers(BLOCK_SUBCARRIERS);
      while (samples_sent() < samples_generated - BLOCK_SUBCARRIERS || llr_queue.size() > BLOCK_SUBCARRIERS + 1 ||
             model.rows_pending() != 0)
        @(posedge clk);
      wait_cycles(20);
      @(posedge reg_clk);
      event_cycle = cycle + 3 + offset;
      llr_queue[0].not_before = event_cycle;
      if (verbose)
        $display("cycle %0d: event llr at %0d, %0d llrs queued, head first %b", cycle, event_cycle, llr_queue.size(),
                 llr_queue[0].first);
      if (clear_it)
        reg_access(1, ADDR_EVENTS, 32'h2, value, started, ended);
      else
        reg_read_word(ADDR_EVENTS, value, started, ended);
      while (first_accepted_at < event_cycle)
        @(posedge clk);
      if (first_accepted_at != event_cycle)
        fail($sformatf("llr_first taken at cycle %0d, not %0d", first_accepted_at, event_cycle));
      if (clear_it) begin
        reg_read_word(ADDR_EVENTS, value, started, ended);
        model.mismatch = value[1];
      end else begin
        if (ended < event_cycle && value[1] !== 1'b0)
          fail("EVENTS read before the mismatch returned it set");
        // FLOOR may set from the traffic at any time here
        expect_register(ADDR_EVENTS, 32'h2, revision_b ? 32'hFFFF_FFFB : 32'hFFFF_FFFF);
      end
      outcome.push_back(int'(value[1]));
      wait_llrs_taken();
    end
    changes = 0;
    for (int n = 1; n < outcome.size(); n++)
      if (outcome[n] != outcome[n - 1])
        changes++;
    if (changes != 1)
      fail($sformatf("event %s sweep changed outcome %0d times", clear_it ? "clear" : "read", changes));
  endtask

  task automatic test_regmap();
    int unmapped [$];
    logic [31:0] value;
    longint started;
    longint ended;
    logic [31:0] mask;

    start_service();
    check_reset_values();

    // read-write fields
    for (int address = ADDR_NOISE; address <= ADDR_MODULATION; address++) begin
      mask = register_write_mask(address);
      reg_write_word(address, 32'hFFFF_FFFF);
      expect_register(address, mask);
      reg_write_word(address, 32'h0);
      expect_register(address, 32'h0);
      reg_write_word(address, 32'h5A5A_A5A5);
      expect_register(address, 32'h5A5A_A5A5 & mask);
      reg_write_word(address, register_reset_value(address));
    end

    // read-only registers and a clear bit of 0
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    reg_write_word(ADDR_SUBCARRIERS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    wait_cycles(300);
    check_reset_values();

    // traffic at the carrier's rate, a mismatch to read and clear around the cycle it sets
    set_modulation(random_modulation());
    sample_gap = 22;
    lead_limit = 64;
    llr_delay = 8;
    discarded_llrs(2);
    start_symbol();
    push_subcarriers(2 * BLOCK_SUBCARRIERS + 1);
    drain();
    event_sweep(0);
    event_sweep(1);
    drain();

    // unmapped addresses read 0 and ignore writes, with MISMATCH set to catch an alias of EVENTS
    start_symbol();
    push_subcarriers(5);
    drain();
    expect_register(ADDR_EVENTS, {29'b0, model.floor, 2'b10});
    for (int address = 8'h0C; address <= 8'h0F; address++)
      unmapped.push_back(address);
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      unmapped.push_back(address | 8'h10);
      unmapped.push_back(address | 8'h20);
      unmapped.push_back(address | 8'h40);
      unmapped.push_back(address | 8'h80);
    end
    unmapped.push_back(8'hFF);
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0);
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
    end
    wait_cycles(300);
    for (int address = 0; address < REGISTER_COUNT; address++)
      if (address != ADDR_EVENTS && address != ADDR_STATUS && address != ADDR_SUBCARRIERS && address != ADDR_DROP_COUNT)
        expect_register(address, model.config_register(address) | ((address == ADDR_ID) ? ID_VALUE : 32'h0));
    check_counters();

    // configuration written with a block open and the engine idle
    sample_gap = 22;
    start_symbol();
    push_subcarriers(BLOCK_SUBCARRIERS + 6);
    wait_samples_sent();
    wait_llrs_taken();
    wait_cycles(300);
    reg_write_word(ADDR_NOISE, 32'h0004_0000);
    reg_write_word(ADDR_COV_SCALE, 32'h0000_7000);
    reg_write_word(ADDR_PROC_NOISE, 32'h0000_2000);
    reg_write_word(ADDR_MEAN_SCALE, 32'h0000_7800);
    set_modulation(random_modulation());
    push_subcarriers(6 + 2 * BLOCK_SUBCARRIERS);
    drain();

    // clear in mid-block during traffic, a second clear ignored, BUSY while it runs
    reg_write_word(ADDR_COV_INIT, 32'h0001_0000);
    push_subcarriers(10 * BLOCK_SUBCARRIERS);
    wait_blocks(block_done_at.size() + 3);
    wait_cycles(int'($urandom_range(250, 0)));
    reg_write_word(ADDR_CONTROL, 32'h1);
    while (clear_pending && !clear_seen_low)
      @(posedge clk);
    reg_read_word(ADDR_STATUS, value, started, ended);
    if (clear_pending && value[0] !== 1'b1)
      fail("STATUS.BUSY low during a clear");
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
    wait_cycles(20);
    reg_read_word(ADDR_STATUS, value, started, ended);
    if (value[0] !== 1'b0)
      fail("STATUS.BUSY high after the clear");
    drain();
    check_counters();
  endtask


  // clear races

  // row_ready as the next clk edge samples it
  bit credit_watch;
  longint credit_at;
  always @(negedge clk)
    if (credit_watch && credit_at < 0 && row_ready === 1'b1)
      credit_at = cycle + 1;

  // cycles from a reg_clk edge to the fall of llr_ready for a clear written at that edge, with no
  // block open. reg_clk drifts against clk, so each trial measures it before and after itself and
  // is repeated when the two differ. The measurement after one trial serves the next.
  int race_delay;
  bit race_delay_known;

  task automatic clear_fall_delay(output int delay);
    longint access;
    @(posedge reg_clk);
    access = cycle;
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
    delay = int'(clear_low_since - access);
  endtask

  task automatic delay_before(output int delay);
    if (!race_delay_known)
      clear_fall_delay(race_delay);
    race_delay_known = 1;
    delay = race_delay;
  endtask

  task automatic delay_after(int delay, output bit settled);
    clear_fall_delay(race_delay);
    race_delay_known = 1;
    settled = (race_delay == delay);
  endtask

  // the blocks of a symbol's start, with row_ready high, every row compared
  task automatic visit_blocks(int count);
    start_symbol();
    push_subcarriers(count * BLOCK_SUBCARRIERS);
    drain(RACE_DRAIN_LIMIT);
  endtask

  // the held llr at the head of the queue, the rest queued behind it, every sample sent, every
  // row seen and the engine quiet for more than 80 cycles, the open block's subcarriers included
  task automatic wait_held(int behind);
    while (sample_queue.size() != 0 || llr_queue.size() > behind + 1 || model.rows_pending() != 0 || row_index != 0)
      @(posedge clk);
    wait_cycles(18 * BLOCK_SUBCARRIERS + CLEAR_QUIET + 40);
  endtask

  // a clear written at a reg_clk edge, and the held llr released `offset` cycles from where
  // llr_ready would fall for it with nothing open
  task automatic clear_with_release(int delay, int offset, output longint fall, output longint released);
    longint access;
    @(posedge reg_clk);
    access = cycle;
    released = access + delay + offset;
    llr_queue[0].not_before = released;
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
    fall = clear_low_since;
    drain(RACE_DRAIN_LIMIT);
  endtask

  // llrs that open no block let llr_ready fall in the cycle after the next one taken at most
  task automatic check_not_held(longint idle_fall, longint taken, longint fall);
    longint latest;
    latest = (taken > idle_fall) ? taken : idle_fall;
    if (fall > latest + CLEAR_LLR_WINDOW)
      fail($sformatf("discarded llrs held the clear off: llr_ready fell %0d cycles after the later of the llr_first and an idle clear's fall",
                     fall - latest));
  endtask

  function automatic string side(longint taken, longint fall);
    return (taken < fall) ? string'("before the clear") : string'("after the clear");
  endfunction

  // a block's first llr released at the offset, with the engine quiet. With `first` it opens a
  // symbol (llr_first), otherwise it is block 1 of a symbol whose block 0 has finished. Its samples
  // are in, and its other eleven llrs follow it. Blocks 0 and 1 are visited once before, so that
  // the sweep changes their state, and once after.
  task automatic clear_llr_race(bit first, int offset, output string text, output bit settled);
    int delay;
    longint fall;
    longint released;
    longint taken;
    delay_before(delay);
    visit_blocks(2);
    start_symbol();
    if (!first)
      push_subcarriers(BLOCK_SUBCARRIERS);
    push_subcarriers(BLOCK_SUBCARRIERS);
    llr_queue[llr_queue.size() - BLOCK_SUBCARRIERS].not_before = 64'h7FFF_FFFF_FFFF;
    wait_held(BLOCK_SUBCARRIERS - 1);
    clear_with_release(delay, offset, fall, released);
    taken = model.history[model.history.size() - 1].subcarriers[0].accepted_at;
    $sformat(text, "llr taken at %0d from the fall (%s)", taken - fall, side(taken, fall));
    visit_blocks(2);
    check_counters();
    delay_after(delay, settled);
  endtask

  // an llr_first released at the offset while block 1 of the symbol before is open, with 5 of its
  // llrs in or, `at_twelfth`, 11. It closes block 1 with dropped subcarriers and opens block 0 of
  // its own symbol, whose other eleven llrs follow it, so llr_ready falls only after them. When its
  // smp_first was not `counted` it opens no block, and it and the llr after it are discarded.
  task automatic clear_cut_race(bit at_twelfth, bit counted, int offset, output string text, output bit settled);
    int delay;
    int behind;
    longint fall;
    longint released;
    longint taken;
    delay_before(delay);
    visit_blocks(2);
    start_symbol();
    push_subcarriers(BLOCK_SUBCARRIERS + (at_twelfth ? BLOCK_SUBCARRIERS - 1 : 5));
    start_symbol();
    if (counted)
      push_subcarriers(BLOCK_SUBCARRIERS);
    else
      for (int n = 0; n < 2; n++)
        push_subcarrier(1, 1, 0);
    behind = counted ? BLOCK_SUBCARRIERS - 1 : 1;
    llr_queue[llr_queue.size() - behind - 1].not_before = 64'h7FFF_FFFF_FFFF;
    wait_held(behind);
    if (!model.block_open())
      fail("no block open when the cutting llr_first was released");
    clear_with_release(delay, offset, fall, released);
    taken = first_accepted_at;
    if (counted && (model.history[model.history.size() - 1].block != 0 || model.history[model.history.size() - 2].dropped == 0))
      fail("the llr_first did not cut block 1 and open block 0");
    if (!counted && (model.aligned || model.history[model.history.size() - 1].block != 1 ||
                     model.history[model.history.size() - 1].dropped == 0))
      fail("the llr_first without a counted smp_first did not cut block 1");
    if (!counted)
      check_not_held(released - offset, taken, fall);
    $sformat(text, "llr_first taken at %0d from an idle clear's fall, llr_ready fell %0d after it, %0d of block 1 padded",
             taken - (released - offset), fall - taken,
             model.history[model.history.size() - (counted ? 2 : 1)].dropped);
    visit_blocks(2);
    check_counters();
    reg_write_word(ADDR_EVENTS, 32'h2);
    delay_after(delay, settled);
  endtask

  // block 0's twelfth llr released at the offset, and block 1's twelve follow it in the next
  // cycles. Either block may be the last before the clear.
  task automatic clear_boundary_race(int offset, output string text, output bit settled);
    int delay;
    longint fall;
    longint released;
    longint last;
    longint next;
    delay_before(delay);
    visit_blocks(2);
    start_symbol();
    push_subcarriers(2 * BLOCK_SUBCARRIERS);
    llr_queue[llr_queue.size() - BLOCK_SUBCARRIERS - 1].not_before = 64'h7FFF_FFFF_FFFF;
    wait_held(BLOCK_SUBCARRIERS);
    clear_with_release(delay, offset, fall, released);
    last = model.history[model.history.size() - 2].subcarriers[BLOCK_SUBCARRIERS - 1].accepted_at;
    next = model.history[model.history.size() - 1].subcarriers[0].accepted_at;
    $sformat(text, "twelfth llr taken at %0d from the fall, next block's first at %0d (%s)", last - fall,
             next - fall, side(next, fall));
    visit_blocks(2);
    check_counters();
    delay_after(delay, settled);
  endtask

  // with the stream aligned, a symbol whose smp_first is not counted: its llr_first, released at
  // the offset, and the eleven llrs back to back after it are discarded and open no block, so
  // they hold the clear off for no more than the llr_first and one llr after it
  task automatic clear_discard_race(int offset, output string text, output bit settled);
    int delay;
    longint fall;
    longint released;
    longint taken;
    delay_before(delay);
    visit_blocks(1);
    start_symbol();
    for (int n = 0; n < BLOCK_SUBCARRIERS; n++)
      push_subcarrier(1, 1, 0);
    llr_queue[0].not_before = 64'h7FFF_FFFF_FFFF;
    wait_held(BLOCK_SUBCARRIERS - 1);
    clear_with_release(delay, offset, fall, released);
    taken = first_accepted_at;
    if (model.aligned || !model.mismatch)
      fail("the llr_first without a counted smp_first was not discarded");
    check_not_held(released - offset, taken, fall);
    $sformat(text, "discarded llr_first taken at %0d from the fall (%s)", taken - fall, side(taken, fall));
    visit_blocks(2);
    check_counters();
    reg_write_word(ADDR_EVENTS, 32'h2);
    delay_after(delay, settled);
  endtask

  // blocks 0 and 1 of a symbol fill the row FIFO with row_ready low, so block 2's last subcarrier
  // waits for row credit. Its other subcarriers are issued more than 80 cycles before the clear,
  // since the engine takes at most 18 cycles a subcarrier.
  task automatic credit_wait();
    row_ready_mode = 2;
    start_symbol();
    push_subcarriers(3 * BLOCK_SUBCARRIERS);
    while (sample_queue.size() != 0 || llr_queue.size() != 0)
      @(posedge clk);
    wait_cycles(18 * 3 * BLOCK_SUBCARRIERS + CLEAR_QUIET + 40);
  endtask

  // row_ready rises at the offset, and the three blocks are visited again after the clear, so
  // that a write-back over the sweep shows in their rows
  task automatic clear_credit_race(int offset, output string text, output bit settled);
    int delay;
    longint access;
    longint credit_cycle;
    longint fall;
    delay_before(delay);
    credit_wait();
    @(posedge reg_clk);
    access = cycle;
    credit_cycle = access + delay + offset;
    credit_at = -1;
    credit_watch = 1;
    fork
      reg_write_word(ADDR_CONTROL, 32'h1);
      begin
        while (cycle < credit_cycle - 1)
          @(posedge clk);
        row_ready_mode = 0;
      end
    join
    wait_ready();
    fall = clear_low_since;
    $sformat(text, "row_ready rose %0d from the fall, llr_ready low for %0d", credit_at - fall,
             ready_rose_cycle - fall);
    drain(RACE_DRAIN_LIMIT);
    credit_watch = 0;
    visit_blocks(3);
    check_counters();
    delay_after(delay, settled);
  endtask

  // row_ready low until the llrs span 48 numbers with a block open, the samples far ahead, and the
  // clear written then. The drained blocks drop subcarriers, the open block takes its last llrs
  // once there is room, and the llrs after it wait for the sweep.
  task automatic clear_stall_case();
    int low_cycles;
    longint stall_start;
    sample_gap = 1;
    llr_delay = 1;
    lead_limit = 24;
    start_symbol();
    push_subcarriers(DEEP_BLOCKS * BLOCK_SUBCARRIERS);
    wait_blocks(block_done_at.size() + 2);
    row_ready_mode = 2;
    stall_start = cycle;
    low_cycles = 0;
    while (low_cycles < 64 && cycle < stall_start + 2500) begin
      @(posedge clk);
      low_cycles = (llr_ready === 1'b0) ? low_cycles + 1 : 0;
    end
    if (low_cycles < 64)
      fail("llr_ready did not stay low with the row FIFO full");
    if (!model.block_open() || !model.room_may_lack(cycle))
      fail($sformatf("the stall left %0d subcarriers waiting with room, block open %0d", model.possibly_waiting(),
                     model.block_open()));
    settle_issue();
    lead_limit = 0;
    wait_samples_sent();
    sample_hold = 1;
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_cycles(200);
    row_ready_mode = 0;
    wait_ready();
    $display("- clear race stall: llr_ready low for %0d, %0d drained subcarriers dropped",
             ready_rose_cycle - clear_low_since, drained_drops);
    if (drained_drops == 0)
      fail("the blocks drained under the clear dropped no subcarrier");
    while (llr_queue.size() != 0 || model.rows_pending() != 0 || row_index != 0)
      @(posedge clk);
    wait_cycles(300);
    sample_hold = 0;
    race_traffic();
    visit_blocks(3);
    check_counters();
    reg_write_word(ADDR_EVENTS, 32'h1);
  endtask

  // COV_INIT is taken by the sweep: a block first visited after a write to it still starts from
  // the value of the clear before
  task automatic clear_cov_init_case();
    logic [31:0] first_value;
    logic [31:0] second_value;
    first_value = 32'h0_8000 | 32'($urandom_range(4095, 0));
    second_value = 32'h3_0000 | 32'($urandom_range(4095, 0));
    reg_write_word(ADDR_COV_INIT, first_value);
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
    visit_blocks(2);
    reg_write_word(ADDR_COV_INIT, second_value);
    visit_blocks(3);
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
    visit_blocks(3);
    check_counters();
    expect_register(ADDR_COV_INIT, second_value);
    reg_write_word(ADDR_COV_INIT, COV_INIT_RESET);
    $display("- clear race COV_INIT: %h, then %h between two clears", first_value, second_value);
  endtask

  // a second clear written while the first drains behind a block waiting for row credit, or
  // while it sweeps. It is ignored, so llr_ready stays high once it has risen.
  task automatic clear_again_case(bit in_sweep);
    logic [31:0] value;
    longint started;
    longint ended;
    longint credit;
    if (!in_sweep)
      credit_wait();
    reg_write_word(ADDR_CONTROL, 32'h1);
    while (!clear_seen_low && clear_pending)
      @(posedge clk);
    reg_access(1, ADDR_CONTROL, 32'h1, value, started, ended);
    if (!in_sweep) begin
      wait_cycles(40);
      credit = cycle + 1;
      row_ready_mode = 0;
    end
    wait_ready();
    if (in_sweep && ended >= ready_rose_cycle)
      fail($sformatf("the second clear was done %0d cycles after the first had finished", ended - ready_rose_cycle));
    if (!in_sweep && ended >= credit)
      fail("the second clear was done after the drain");
    $display("- clear race second clear: done at %0d from the fall, llr_ready rose at %0d (%s)", ended - clear_low_since,
             ready_rose_cycle - clear_low_since, in_sweep ? string'("sweep") : string'("drain"));
    wait_cycles(300);
    expect_register(ADDR_STATUS, {30'b0, model.aligned, 1'b0});
    drain(RACE_DRAIN_LIMIT);
    visit_blocks(3);
    check_counters();
  endtask

  // rst_n for its minimum length while a clear drains behind a block waiting for row credit. The
  // reset ends the clear, the rows in the FIFO are lost, and no sweep follows the initialization.
  task automatic clear_reset_case();
    longint fall;
    credit_wait();
    reg_write_word(ADDR_CONTROL, 32'h1);
    while (!clear_seen_low && clear_pending)
      @(posedge clk);
    fall = clear_low_since;
    wait_cycles(20);
    core_reset(clk_period * 8.0);
    row_ready_mode = 0;
    wait_ready();
    $display("- clear race core reset: %0d cycles after the fall, llr_ready rose %0d after the release",
             core_release_cycle - fall, ready_rose_cycle - core_release_cycle);
    wait_cycles(300);
    expect_register(ADDR_STATUS, 32'h0);
    set_modulation(random_modulation());
    visit_blocks(3);
    check_counters();
  endtask

  // a write to CONTROL.CLEAR whose request reaches the clk side during rst_n, so that it is
  // taken in the first cycle after the reset and done in the next, during the initialization,
  // which ignores it: llr_ready rises once and stays high
  task automatic clear_after_reset_case();
    logic [31:0] value;
    longint started;
    longint ended;
    fork
      core_reset(clk_period * 40.0);
      begin
        wait_cycles(RESET_EDGE + 8);
        reg_access(1, ADDR_CONTROL, 32'h1, value, started, ended);
      end
    join
    if (ended <= core_release_cycle)
      fail("the clear written across rst_n was done before the reset ended");
    wait_ready();
    $display("- clear race clear after rst_n: done %0d cycles after the release, llr_ready rose %0d after it",
             ended - core_release_cycle, ready_rose_cycle - core_release_cycle);
    wait_cycles(300);
    expect_register(ADDR_STATUS, 32'h0);
    set_modulation(random_modulation());
    visit_blocks(3);
    check_counters();
  endtask

  // offsets of each sweep; +full gives every offset of the credit and new llr sweeps
  function automatic void race_offsets(string sweep, bit full, output int offsets [$]);
    offsets.delete();
    case (sweep)
      "first", "plain": for (int n = RACE_LLR_EARLIEST; n <= RACE_LLR_LATEST; n++) offsets.push_back(n);
      "credit":
        if (full) begin
          for (int n = -RACE_CREDIT_FINE; n <= RACE_CREDIT_FINE; n++)
            offsets.push_back(n);
          for (int n = RACE_CREDIT_FINE + RACE_CREDIT_STEP; n <= RACE_CREDIT_LATEST; n += RACE_CREDIT_STEP)
            offsets.push_back(n);
          offsets.push_back(RACE_CREDIT_LATE);
        end else
          foreach (RACE_CREDIT_LISTED[n])
            offsets.push_back(RACE_CREDIT_LISTED[n]);
      "cut", "cut_twelfth", "cut_uncounted", "boundary", "discard":
        if (full)
          for (int n = RACE_LLR_EARLIEST; n <= RACE_LLR_LATEST; n++) offsets.push_back(n);
        else
          for (int n = RACE_LISTED_EARLIEST; n <= RACE_LISTED_LATEST; n++) offsets.push_back(n);
      default: ;
    endcase
  endfunction

  // every offset of the sweep, or only the one given with +offset
  function automatic bit offset_chosen(int offset);
    int chosen;
    if (!$value$plusargs("offset=%d", chosen))
      return 1;
    return offset == chosen;
  endfunction

  task automatic race_trial(string sweep, int offset, output string text, output bit settled);
    case (sweep)
      "first": clear_llr_race(1, offset, text, settled);
      "plain": clear_llr_race(0, offset, text, settled);
      "credit": clear_credit_race(offset, text, settled);
      "cut": clear_cut_race(0, 1, offset, text, settled);
      "cut_twelfth": clear_cut_race(1, 1, offset, text, settled);
      "cut_uncounted": clear_cut_race(0, 0, offset, text, settled);
      "boundary": clear_boundary_race(offset, text, settled);
      "discard": clear_discard_race(offset, text, settled);
      default: ;
    endcase
  endtask

  task automatic race_sweep(string sweep, bit full);
    int offsets [$];
    string text;
    int errors_before;
    bit settled;
    race_offsets(sweep, full, offsets);
    foreach (offsets[n])
      if (offset_chosen(offsets[n])) begin
        settled = 0;
        for (int attempt = 0; attempt < RACE_ATTEMPTS && !settled; attempt++) begin
          errors_before = errors;
          race_trial(sweep, offsets[n], text, settled);
          $display("- clear race %s: offset %0d%s, %s, %0d errors", sweep, offsets[n],
                   settled ? string'("") : string'(" (the delay moved)"), text, errors - errors_before);
        end
        if (!settled)
          fail($sformatf("the clear's delay moved in every attempt at %s offset %0d", sweep, offsets[n]));
      end
  endtask

  task automatic race_traffic();
    sample_gap = 2;
    sample_gap_max = 0;
    lead_limit = 64;
    llr_delay = 4;
  endtask

  // llrs and row credit around a clear, each at a sweep of cycles from where llr_ready falls for
  // it, then the single cases. +sweep=NAME runs one sweep or, with `cases`, the single cases.
  task automatic test_clear_race();
    string sweep;
    string sweeps [8];
    bit full;
    bit known;
    sweeps = '{"first", "plain", "credit", "cut", "cut_twelfth", "cut_uncounted", "boundary", "discard"};
    sweep = "all";
    void'($value$plusargs("sweep=%s", sweep));
    full = $test$plusargs("full");
    watchdog_cycles = cycle + 2_000_000;
    start_service();
    set_modulation(random_modulation());
    race_traffic();
    discarded_llrs(2);
    race_delay_known = 0;
    known = (sweep == "all" || sweep == "cases");
    foreach (sweeps[n])
      if (sweep == "all" || sweep == sweeps[n]) begin
        race_sweep(sweeps[n], full);
        known = 1;
      end
    if (sweep == "all" || sweep == "cases") begin
      clear_stall_case();
      clear_cov_init_case();
      clear_again_case(0);
      clear_again_case(1);
      clear_reset_case();
      clear_after_reset_case();
    end
    if (!known)
      fail($sformatf("unknown sweep %s", sweep));
  endtask


  // the software rule around a clear in revisions A and B: llrs stopped at a block boundary,
  // row_ready high until the eighth row of the last block sent has been taken, then the clear,
  // and llrs again once STATUS.BUSY reads 0
  task automatic rule_trial(string situation, int offset);
    logic [31:0] value;
    longint started;
    longint ended;
    longint last_row;
    longint written;
    int reads;
    visit_blocks(2);
    start_symbol();
    case (situation)
      "first": push_subcarriers(BLOCK_SUBCARRIERS);
      "plain": push_subcarriers(2 * BLOCK_SUBCARRIERS);
      default: begin
        row_ready_mode = 2;
        push_subcarriers(3 * BLOCK_SUBCARRIERS);
        while (sample_queue.size() != 0 || llr_queue.size() != 0)
          @(posedge clk);
        wait_cycles(18 * 3 * BLOCK_SUBCARRIERS);
        row_ready_mode = 0;
      end
    endcase
    while (sample_queue.size() != 0 || llr_queue.size() != 0 || model.rows_pending() != 0 || row_index != 0)
      @(posedge clk);
    last_row = block_done_at[block_done_at.size() - 1];
    while (cycle < last_row + offset)
      @(posedge clk);
    written = cycle;
    reg_write_word(ADDR_CONTROL, 32'h1);
    reads = 0;
    // BUSY falls a cycle before llr_ready rises, and a read is done before its acknowledge shows
    do begin
      reg_read_word(ADDR_STATUS, value, started, ended);
      reads++;
      if (!value[0] && clear_pending)
        fail("STATUS.BUSY read 0 before the clear had finished");
    end while (value[0] && reads < 50);
    if (value[0])
      fail("STATUS.BUSY still 1 after the clear");
    $display("- clear rule %s: clear written %0d cycles after the last row, BUSY read 0 at %0d from the fall (%0d reads)",
             situation, written - last_row, ended - clear_low_since, reads);
    visit_blocks(2);
    check_counters();
  endtask

  task automatic test_clear_rule();
    string situations [3];
    int errors_before;
    situations = '{"first", "plain", "credit"};
    watchdog_cycles = cycle + 1_000_000;
    start_service();
    set_modulation(random_modulation());
    race_traffic();
    discarded_llrs(2);
    foreach (situations[n])
      foreach (RULE_OFFSETS[k])
        if (offset_chosen(RULE_OFFSETS[k]))
          rule_trial(situations[n], RULE_OFFSETS[k]);
  endtask


  // revision B variance floor and FLOOR

  // a block of llrs of 0, which leave the covariance alone and give S far above the floor, then
  // the given llr word as its last subcarrier
  task automatic floor_block(logic [159:0] llr, bit hold_last);
    for (int n = 0; n < BLOCK_SUBCARRIERS; n++) begin
      push_subcarrier(1, 1);
      llr_queue[llr_queue.size() - 1].data = (n == BLOCK_SUBCARRIERS - 1) ? llr : '0;
      sample_queue[sample_queue.size() - 1].data = full_scale_sample();
    end
    if (hold_last)
      llr_queue[llr_queue.size() - 1].not_before = 64'h7FFF_FFFF_FFFF;
  endtask

  // the block's last llr held back until every other subcarrier has been issued, which takes the
  // idle engine at most 18 cycles each
  task automatic wait_held_llr();
    while (sample_queue.size() != 0 || llr_queue.size() > 1 || model.rows_pending() != 0 || row_index != 0)
      @(posedge clk);
    wait_cycles(18 * BLOCK_SUBCARRIERS + 40);
  endtask

  // EVENTS read or FLOOR cleared at a sweep of cycles around the subcarrier that engages the floor
  task automatic floor_sweep(logic [159:0] llr, bit clear_it);
    int outcome [$];
    logic [31:0] value;
    longint started;
    longint ended;
    longint release_cycle;
    int changes;
    for (int offset = 0; offset <= FLOOR_SWEEP; offset++) begin
      reg_write_word(ADDR_EVENTS, 32'h4);
      floor_block(llr, 1);
      wait_held_llr();
      @(posedge reg_clk);
      release_cycle = cycle + 2 + offset;
      llr_queue[0].not_before = release_cycle;
      repeat (FLOOR_ACCESS_DELAY) @(posedge reg_clk);
      if (clear_it)
        reg_access(1, ADDR_EVENTS, 32'h4, value, started, ended);
      else
        reg_read_word(ADDR_EVENTS, value, started, ended);
      if (llr_accepted_at != release_cycle)
        fail($sformatf("floor llr taken at cycle %0d, not %0d", llr_accepted_at, release_cycle));
      drain();
      if (clear_it) begin
        reg_read_word(ADDR_EVENTS, value, started, ended);
        model.floor = value[EVENT_FLOOR];
      end else
        expect_register(ADDR_EVENTS, {29'b0, model.floor, 2'b00});
      if (verbose)
        $display("floor %s sweep offset %0d: FLOOR %b", clear_it ? "clear" : "read", offset, value[EVENT_FLOOR]);
      outcome.push_back(int'(value[EVENT_FLOOR]));
    end
    changes = 0;
    for (int n = 1; n < outcome.size(); n++)
      if (outcome[n] != outcome[n - 1])
        changes++;
    if (changes != 1)
      fail($sformatf("floor %s sweep changed outcome %0d times", clear_it ? "clear" : "read", changes));
  endtask

  // 16QAM on every layer, N0 at 0 and a small initial covariance, which a clear applies, so that
  // strong llrs give S under the floor
  task automatic floor_setup();
    set_modulation(8'h55);
    reg_write_word(ADDR_NOISE, 32'h0);
    reg_write_word(ADDR_COV_INIT, 32'h0_0400);
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
  endtask

  // S of a fresh block at exactly 2^18 and one below, then far below, where the floor changes K
  task automatic test_floor();
    ellijay_state plain;
    ellijay_state floored;
    logic [159:0] best_llr;
    int g_peak;
    int best_s;
    bit differs;

    start_service();
    floor_setup();
    sample_gap = 1;
    lead_limit = 64;
    llr_delay = 2;

    // every layer at the 16QAM point nearest its mean on both axes, whose variance is the
    // smallest that the soft-symbol builder gives
    for (int l = 0; l < LAYERS; l++)
      best_llr[40 * l +: 40] = {20'd0, 5'sd15, 5'sd15, -5'sd15, -5'sd15};
    model.fresh_subcarrier(best_llr, best_s, g_peak);
    if (verbose)
      $display("floor llrs: S %0d with N0 at 0, largest g %0d", best_s, g_peak);
    if (best_s <= 0 || best_s >= FLOOR_VALUE / 2)
      fail($sformatf("S of the floor llrs is %0d, not under half the floor", best_s));

    // the floor changes K of that subcarrier from a fresh block
    plain = new(int'(model.cfg.cov_init));
    floored = new(int'(model.cfg.cov_init));
    floored.floor_enabled = 1;
    plain.subcarrier(0, best_llr, full_scale_sample(), 0, 1, model.cfg);
    floored.subcarrier(0, best_llr, full_scale_sample(), 0, 1, model.cfg);
    differs = 0;
    for (int l = 0; l < LAYERS; l++)
      if (plain.last_k_re[l] != floored.last_k_re[l] || plain.last_k_im[l] != floored.last_k_im[l])
        differs = 1;
    if (!differs || floored.last_s != FLOOR_VALUE || plain.last_s != best_s)
      fail("the floor leaves K of the chosen subcarrier as it was");

    discarded_llrs(2);
    start_symbol();

    // S at exactly 2^18: no floor
    reg_write_word(ADDR_NOISE, 32'((1 << 18) - best_s));
    floor_block(best_llr, 0);
    drain();
    check_counters();
    if (model.floor)
      fail("the model floors S of 2^18");

    // S at 2^18 - 1: the floor engages and leaves S as it is
    reg_write_word(ADDR_NOISE, 32'(FLOOR_VALUE - best_s));
    floor_block(best_llr, 0);
    drain();
    check_counters();
    if (model.floor != revision_b)
      fail("the model's FLOOR does not follow the revision at S of 2^18 - 1");

    // writes of 1 to the other bits leave FLOOR, a 1 to bit 2 clears it
    reg_write_word(ADDR_EVENTS, 32'h3);
    check_counters();
    reg_write_word(ADDR_EVENTS, 32'h4);
    check_counters();

    // S far under the floor, so K and the rows change
    reg_write_word(ADDR_NOISE, 32'h0);
    floor_block(best_llr, 0);
    drain();
    check_counters();

    // the S register keeps that S while its valid flag is low: FLOOR stays clear once cleared
    reg_write_word(ADDR_EVENTS, 32'h4);
    wait_cycles(200);
    check_counters();

    // FLOOR read and cleared in the cycles around the one that sets it
    if (revision_b) begin
      floor_sweep(best_llr, 0);
      floor_sweep(best_llr, 1);
    end

    // a clear keeps FLOOR
    floor_block(best_llr, 0);
    drain();
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_ready();
    check_counters();

    // reg_rst_n alone keeps FLOOR, and the first access after it reads it
    register_reset(8.0 * reg_half_period);
    check_counters();

    // rst_n alone clears FLOOR
    core_reset(8.0 * clk_period);
    wait_ready();
    check_counters();
    expect_register(ADDR_EVENTS, 32'h0);

    // after the reset the floor works as before
    floor_setup();
    discarded_llrs(2);
    start_symbol();
    floor_block(best_llr, 0);
    drain();
    check_counters();
    if (model.floor != revision_b)
      fail("the model's FLOOR does not follow the revision after rst_n");
  endtask


  // fault report tests

  // a symbol after a core reset whose samples come one a cycle from an smp_first inside the
  // initialization, 64 ahead of the next llr, each llr offered from the cycle after its sample
  task automatic lead_symbol(int count);
    last_llr_serial = samples_sent() - 1;
    samples_not_before = 64'h7FFF_FFFF_FFFF;
    sample_gap = 1;
    llr_delay = 1;
    lead_limit = 64;
    start_symbol();
    push_subcarriers(count);
    live = 1;
    fork
      core_reset(20 * clk_period);
      register_reset(50.0);
    join
    service = 1;
    samples_not_before = core_release_cycle + 20;
    wait_ready();
    if (samples_sent() < 64)
      fail($sformatf("%0d samples in when llr_ready rose, not 64", samples_sent()));
    drain();
    if (model.drop_count != 0 || model.overrun)
      fail($sformatf("the model dropped %0d subcarriers of a legal stream", model.drop_count));
    check_counters();
    expect_register(ADDR_DROP_COUNT, 32'h0);
    expect_register(ADDR_EVENTS, 32'h0, 32'h0000_0001);
  endtask

  // no subcarrier of a legal stream is dropped while row_ready is high
  task automatic test_full_lead();
    issue_in_time = 1;
    lead_symbol(240);
    issue_in_time = 0;
  endtask

  // the four modulations from the reset configuration on a static channel with taps of 0.2 to 0.4,
  // little noise and confident llrs that agree with the samples. The rows of the fourth symbol must
  // equal the model's and lie within TRACK_TOLERANCE of alpha h, which QPSK meets with a wide margin.
  localparam real TRACK_TOLERANCE = 0.05;
  localparam int TRACK_BLOCKS = 8;
  localparam int TRACK_SYMBOLS = 4;

  task automatic test_modulation_tracking();
    logic [7:0] modulations [4];
    real alpha;
    real error;
    real power;
    real worst;
    real want_re;
    real want_im;
    real got_re;
    real got_im;
    int worst_block;
    int worst_antenna;
    modulations = '{8'h00, 8'h55, 8'hAA, 8'hFF};
    alpha = real'(MEAN_SCALE_RESET) / 32768.0;
    source.weak_percent = 0;
    source.wrong_percent = 0;
    source.strong_minimum = 13;
    source.noise_amplitude = 8;
    for (int b = 0; b < TRACK_BLOCKS; b++)
      for (int r = 0; r < ANTENNAS; r++)
        for (int l = 0; l < LAYERS; l++) begin
          source.channel_re[b][r][l] = ($urandom_range(1, 0) ? 1 : -1) * int'($urandom_range(3277, 1638));
          source.channel_im[b][r][l] = ($urandom_range(1, 0) ? 1 : -1) * int'($urandom_range(3277, 1638));
        end
    start_service();
    foreach (modulations[m]) begin
      if (m > 0) begin
        core_reset(8.0 * clk_period);
        wait_ready();
        last_llr_serial = samples_sent() - 1;
      end
      set_modulation(modulations[m]);
      sample_gap = 15;
      lead_limit = 64;
      llr_delay = 8;
      for (int symbol = 0; symbol < TRACK_SYMBOLS; symbol++) begin
        start_symbol();
        push_subcarriers(TRACK_BLOCKS * BLOCK_SUBCARRIERS);
      end
      drain();
      worst = 0.0;
      for (int b = 0; b < TRACK_BLOCKS; b++)
        for (int r = 0; r < ANTENNAS; r++) begin
          error = 0.0;
          power = 0.0;
          for (int u = 0; u < LAYERS; u++) begin
            want_re = alpha * real'(source.channel_re[b][r][u]);
            want_im = alpha * real'(source.channel_im[b][r][u]);
            got_re = real'($signed(rows_taken[b][r][32 * u +: 16]));
            got_im = real'($signed(rows_taken[b][r][32 * u + 16 +: 16]));
            error += (got_re - want_re) ** 2 + (got_im - want_im) ** 2;
            power += want_re ** 2 + want_im ** 2;
          end
          error = $sqrt(error / power);
          if (error > worst) begin
            worst = error;
            worst_block = b;
            worst_antenna = r;
          end
        end
      $display("- modulation %h: rows at most %0.2f%% from alpha h", modulations[m], 100.0 * worst);
      if (worst > TRACK_TOLERANCE)
        fail($sformatf("modulation %h: row of block %0d antenna %0d is %0.1f%% from alpha h, over %0.0f%%", modulations[m],
                       worst_block, worst_antenna, 100.0 * worst, 100.0 * TRACK_TOLERANCE));
      check_counters();
    end
  endtask

  // Three blocks with row_ready low from the start, so that block 2's last subcarrier waits for
  // row credit behind the rows of blocks 0 and 1, a symbol without llrs, then a symbol whose
  // numbers land on the words of block 2. The symbol without llrs starts only after the model's
  // latest issue of every other subcarrier, so every drop is decided.
  task automatic test_jump_after_stall();
    longint fall;
    start_service();
    set_modulation(random_modulation());
    discarded_llrs(2);
    sample_gap = 1;
    llr_delay = 1;
    lead_limit = 40;
    row_ready_mode = 2;
    fall = cycle;
    start_symbol();
    push_subcarriers(3 * BLOCK_SUBCARRIERS);
    wait_llrs_taken();
    sample_hold = 1;
    lead_limit = 0;
    start_symbol();
    for (int n = 0; n < 128 - BLOCK_SUBCARRIERS; n++)
      push_subcarrier(1, 0);
    wait_cycles(1500);
    sample_hold = 0;
    wait_samples_sent();
    last_llr_serial = samples_sent() - 1;
    lead_limit = 64;
    start_symbol();
    push_subcarriers(2 * BLOCK_SUBCARRIERS);
    wait_cycles(2 * BLOCK_SUBCARRIERS + 300);
    row_ready_mode = 0;
    drain();
    $display("- number jump after a symbol without llrs: row_ready low for %0d cycles, %0d subcarriers dropped",
             cycle - fall, model.drop_count);
    if (model.drop_count == 0)
      fail("no waiting subcarrier had its sample overwritten");
    check_counters();
  endtask

  // Block 0 of a symbol whose last subcarrier waits for row credit behind two blocks of rows, then
  // an llr_first whose smp_first was not counted with the llrs discarded after it, and the next
  // symbol 128 numbers on. The waiting subcarrier cannot be told from the others by the issue
  // time alone, so the row stall holds it, and the discarded symbol starts only after the model's
  // latest issue of every other subcarrier.
  task automatic test_jump_after_discard();
    longint fall;
    start_service();
    set_modulation(random_modulation());
    discarded_llrs(2);
    sample_gap = 1;
    llr_delay = 1;
    lead_limit = 64;
    row_ready_mode = 2;
    fall = cycle;
    start_symbol();
    push_subcarriers(2 * BLOCK_SUBCARRIERS);
    start_symbol();
    push_subcarriers(BLOCK_SUBCARRIERS);
    wait_llrs_taken();
    sample_hold = 1;
    wait_cycles(1500);
    start_symbol();
    for (int n = 0; n < 128 - BLOCK_SUBCARRIERS; n++)
      push_subcarrier(1, 1, 0);
    sample_hold = 0;
    start_symbol();
    push_subcarriers(2 * BLOCK_SUBCARRIERS);
    wait_cycles(2 * BLOCK_SUBCARRIERS + 300);
    row_ready_mode = 0;
    drain();
    $display("- number jump after a discarded symbol: row_ready low for %0d cycles, %0d subcarriers dropped",
             cycle - fall, model.drop_count);
    if (model.drop_count == 0)
      fail("no waiting subcarrier had its sample overwritten");
    check_counters();
  endtask

  // Case 3 with no row stall: block 2 of a symbol waits only on the engine when the samples of a
  // symbol whose start was not counted pass it, and the next symbol's numbers land on its words.
  // The uncounted symbol's samples run ahead of block 2's llrs, which are held until 12 of them
  // remain before block 2's first stale mark. From there one sample comes every 14 cycles, so
  // that llr_ready shows for each subcarrier in turn whether its mark found it waiting, until
  // llr_ready falls. The rest of the samples then come every cycle.
  localparam int WALK_GAP = 14;

  task automatic test_jump_engine_wait();
    longint fall;
    longint walk_start;
    start_service();
    set_modulation(random_modulation());
    discarded_llrs(2);
    sample_gap = 1;
    llr_delay = 1;
    lead_limit = 64;
    start_symbol();
    push_subcarriers(2 * BLOCK_SUBCARRIERS);
    drain();

    // block 2 with its llrs held, then the uncounted symbol
    push_subcarriers(BLOCK_SUBCARRIERS);
    llr_queue[0].not_before = 64'h7FFF_FFFF_FFFF;
    walk_start = samples_generated + STALE_DISTANCE - BLOCK_SUBCARRIERS;
    start_symbol();
    for (int n = 0; n < 128 - BLOCK_SUBCARRIERS; n++)
      push_subcarrier(1, 1, 0);
    lead_limit = 0;
    while (samples_sent() < walk_start - BLOCK_SUBCARRIERS)
      @(posedge clk);
    sample_hold = 1;
    llr_queue[0].not_before = cycle + 1;
    sample_hold = 0;
    while (samples_sent() < walk_start)
      @(posedge clk);
    sample_gap = WALK_GAP;
    next_gap = WALK_GAP;
    fall = -1;
    while (fall < 0 && samples_sent() < walk_start + BLOCK_SUBCARRIERS) begin
      @(posedge clk);
      if (llr_ready === 1'b0)
        fall = cycle;
    end
    sample_gap = 1;
    next_gap = 1;

    // the next symbol from its counted start, 128 numbers after block 2's first
    lead_limit = 64;
    start_symbol();
    push_subcarriers(2 * BLOCK_SUBCARRIERS);
    drain();
    $display("- engine wait before a number jump: llr_ready fell %0d cycles into the walk, %0d subcarriers dropped",
             (fall < 0) ? -1 : fall - sample_sent_at[walk_start], model.drop_count);
    if (model.drop_count == 0)
      fail("no waiting subcarrier had its sample overwritten");
    check_counters();
  endtask

  // block 1 of a symbol of 13 closed by the next symbol's llr_first, taken in the cycle after
  // the thirteenth llr, which comes long after the twelfth
  task automatic test_row_collision();
    int delays [3];
    longint twelfth;
    longint thirteenth;
    delays = '{300, 500, 700};
    start_service();
    set_modulation(random_modulation());
    sample_gap = 1;
    lead_limit = 64;
    llr_delay = 2;
    foreach (delays[d]) begin
      start_symbol();
      push_subcarriers(BLOCK_SUBCARRIERS + 1);
      llr_queue[llr_queue.size() - 1].not_before = 64'h7FFF_FFFF_FFFF;
      start_symbol();
      push_subcarriers(5 * BLOCK_SUBCARRIERS);
      while (llr_queue[0].not_before != 64'h7FFF_FFFF_FFFF)
        @(posedge clk);
      twelfth = llr_accepted_at;
      llr_queue[0].not_before = twelfth + delays[d];
      drain();
      thirteenth = model.history[model.history.size() - 6].subcarriers[0].accepted_at;
      if (thirteenth != twelfth + delays[d] || first_accepted_at != thirteenth + 1)
        fail($sformatf("thirteenth llr taken %0d cycles after the twelfth and the llr_first %0d after it, not %0d and 1",
                       thirteenth - twelfth, first_accepted_at - thirteenth, delays[d]));
      if (model.history[model.history.size() - 6].dropped != BLOCK_SUBCARRIERS - 1)
        fail("block 1 was not closed with eleven dropped subcarriers");
    end
    check_counters();
  endtask

  // a read or write of NOISE across rst_n of the minimum length, which falls `offset` clk cycles
  // after reg_req rises. A reg_ack less than 16 cycles after the release carries the value read
  // before the reset. A write whose request is still high 16 cycles after the release is done
  // again after it, and one whose request fell before the reset ended is lost with the reset.
  task automatic access_across_reset(bit write, int offset, logic [31:0] written);
    logic [31:0] value;
    longint started;
    longint ended;
    real rose;
    int request_fall;
    if (!write)
      reg_write_word(ADDR_NOISE, written);
    reg_ack_rose_ns = -1.0;
    fork
      reg_access(write, ADDR_NOISE, written, value, started, ended);
      begin
        @(posedge reg_clk);
        wait_cycles(offset - 1);
        core_reset(8.0 * clk_period);
      end
    join
    rose = (reg_ack_rose_ns - core_release_ns) / clk_period;
    wait_ready();
    if (!write) begin
      if (rose < 16.0 && value !== written)
        fail($sformatf("NOISE read %h with reg_ack %0.1f cycles after rst_n rose (reset %0d cycles after the request), want %h",
                       value, rose, offset, written));
      else if (value !== written && value !== NOISE_RESET)
        fail($sformatf("NOISE read %h across rst_n, want %h or %h", value, written, NOISE_RESET));
      return;
    end
    request_fall = int'(ended - core_release_cycle) + 8;
    reg_read_word(ADDR_NOISE, value, started, ended);
    if (request_fall >= 16 && value !== written)
      fail($sformatf("write with reg_req high %0d cycles after rst_n rose: NOISE reads %h, want %h", request_fall, value,
                     written));
    else if (request_fall <= -2 && value !== NOISE_RESET)
      fail($sformatf("write done before rst_n ended: NOISE reads %h, want %h", value, NOISE_RESET));
    else if (value !== written && value !== NOISE_RESET)
      fail($sformatf("write across rst_n: NOISE reads %h", value));
    model.write_register(ADDR_NOISE, value);
  endtask

  // four phases of reg_clk against clk, each with the reset 8 to 19 cycles after the request
  task automatic test_reset_access();
    start_service();
    for (int write = 0; write < 2; write++)
      for (int phase = 0; phase < 4; phase++) begin
        reg_shift = clk_period / 4.0;
        for (int offset = 8; offset <= 19; offset++)
          access_across_reset(write[0], offset, 32'h0040_0000 | 32'(offset << 8) | 32'(phase << 4) | 32'(write));
      end
  endtask

  // a symbol without llrs whose smp_first is sampled at the given clk edge after rst_n rises,
  // then a symbol with llrs. Every level counts that sample alike or ignores it alike.
  task automatic test_first_sample_edge();
    start_service();
    for (int first_edge = 2; first_edge <= 11; first_edge++) begin
      sample_gap = 1;
      lead_limit = 0;
      llr_delay = 2;
      samples_not_before = 64'h7FFF_FFFF_FFFF;
      start_symbol();
      for (int n = 0; n < 100; n++)
        push_subcarrier(1, 0);
      start_symbol();
      push_subcarriers(2 * BLOCK_SUBCARRIERS);
      fork
        core_reset(8.0 * clk_period);
        begin
          @(posedge rst_n);
          samples_not_before = cycle + first_edge;
        end
      join
      wait_ready();
      drain();
      if (sample_sent_at[sample_sent_at.size() - 2 * BLOCK_SUBCARRIERS - 100] != core_release_cycle + first_edge)
        fail($sformatf("the first smp_first was sampled at edge %0d after the release, not %0d",
                       sample_sent_at[sample_sent_at.size() - 2 * BLOCK_SUBCARRIERS - 100] - core_release_cycle, first_edge));
      $display("- first smp_first at edge %0d after the release: %0d errors so far", first_edge, errors);
      check_counters();
      samples_not_before = 0;
    end
  endtask

  // block 0 taken and its rows out, 150 quiet cycles, a clear, and the plain llr that opens block 1
  // offered 1 to 16 cycles after reg_req rises
  task automatic test_clear_open_block();
    start_service();
    set_modulation(random_modulation());
    race_traffic();
    discarded_llrs(2);
    visit_blocks(2);
    for (int offset = 0; offset < 16; offset++) begin
      start_symbol();
      push_subcarriers(2 * BLOCK_SUBCARRIERS);
      llr_queue[llr_queue.size() - BLOCK_SUBCARRIERS].not_before = 64'h7FFF_FFFF_FFFF;
      while (sample_queue.size() != 0 || llr_queue.size() > BLOCK_SUBCARRIERS || model.rows_pending() != 0 ||
             row_index != 0)
        @(posedge clk);
      wait_cycles(150);
      fork
        reg_write_word(ADDR_CONTROL, 32'h1);
        begin
          @(posedge reg_req);
          llr_queue[0].not_before = cycle + 1 + offset;
        end
      join
      wait_ready();
      drain(RACE_DRAIN_LIMIT);
      $display("- clear with block 1 offered %0d cycles after the request: llr taken %0d from the fall", offset,
               model.history[model.history.size() - 1].subcarriers[0].accepted_at - clear_low_since);
      check_counters();
    end
  endtask


  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "carrier": test_carrier();
      "backpressure": test_backpressure();
      "overrun": test_overrun();
      "misalign": test_misalign();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "min_resets": test_min_resets();
      "regmap": test_regmap();
      "wrap": test_wrap();
      "floor": test_floor();
      "clear_race": test_clear_race();
      "clear_rule": test_clear_rule();
      "full_lead": test_full_lead();
      "modulation_tracking": test_modulation_tracking();
      "jump_after_stall": test_jump_after_stall();
      "jump_after_discard": test_jump_after_discard();
      "jump_engine_wait": test_jump_engine_wait();
      "row_collision": test_row_collision();
      "reset_access": test_reset_access();
      "first_sample_edge": test_first_sample_edge();
      "clear_open_block": test_clear_open_block();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test=a,b runs the tests one after another, each from its own resets, so that a run list
  // can carry more tests than it has entries
  initial begin
    string names [$];
    int start;
    #1;
    start = 0;
    for (int n = 0; n <= test_name.len(); n++)
      if (n == test_name.len() || test_name[n] == ",") begin
        names.push_back(test_name.substr(start, n - 1));
        start = n + 1;
      end
    foreach (names[n]) begin
      if (n > 0) begin
        drain();
        traffic_defaults();
        watchdog_cycles = cycle + 300_000;
      end
      run_test(names[n]);
    end
    finish_run();
  end

endmodule
