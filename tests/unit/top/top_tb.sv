`timescale 1ps/1ps

module top_tb;

  localparam int CLK_PS = 1250;
  localparam int REG_PS = 10000;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic [255:0] smp_data = '0;
  logic         llr_valid = 1'b0;
  logic         llr_first = 1'b0;
  logic [159:0] llr_data = '0;
  logic         llr_ready;
  logic         row_valid;
  logic         row_ready = 1'b1;
  logic [6:0]   row_block;
  logic [2:0]   row_antenna;
  logic [127:0] row_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  always #(CLK_PS / 2) clk = ~clk;
  initial begin
    #3333;
    forever #(REG_PS / 2) reg_clk = ~reg_clk;
  end

  ellijay dut (
    .clk (clk), .rst_n (rst_n),
    .smp_valid (smp_valid), .smp_first (smp_first), .smp_data (smp_data),
    .llr_valid (llr_valid), .llr_first (llr_first), .llr_data (llr_data), .llr_ready (llr_ready),
    .row_valid (row_valid), .row_ready (row_ready), .row_block (row_block),
    .row_antenna (row_antenna), .row_data (row_data),
    .reg_clk (reg_clk), .reg_rst_n (reg_rst_n), .reg_req (reg_req), .reg_ack (reg_ack),
    .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_rdata (reg_rdata),
    .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  int errors = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // reference soft-symbol builder
  int tanh_values [32] = '{0, 31, 59, 81, 97, 108, 115, 120, 122, 124, 125, 126, 126, 127, 127, 127,
                           -127, -127, -127, -127, -126, -126, -125, -124, -122, -120, -115, -108,
                           -97, -81, -59, -31};

  function automatic void soft_reference(input logic [39:0] llr, input int mode,
                                         output int mean_re, output int mean_im, output int variance);
    int     m;
    longint e, f, p, c, mu [2], total, spread, product;
    int     t [4];
    int     gains [4] = '{23170, 10362, 5056, 2513};
    int     weights [4] = '{32768, 6554, 1560, 386};
    m = mode + 1;
    total = 0;
    for (int axis = 0; axis < 2; axis++) begin
      for (int k = 0; k < 4; k++)
        t[k] = tanh_values[llr[10*k + 5*axis +: 5]];
      e = 128;
      f = 128;
      for (int k = m - 2; k >= 0; k--) begin
        c = 1 << (m - 1 - k);
        p = (t[k+1] * e) >>> 7;
        f = c * c * 128 - 2 * c * p + f;
        e = c * 128 - p;
      end
      mu[axis] = (t[0] * e) >>> 7;
      total += f;
    end
    spread = total - ((mu[0] * mu[0] + mu[1] * mu[1]) >>> 7);
    if (spread < 0) spread = 0;
    mean_re  = int'((mu[0] * gains[mode] + 256) >>> 9);
    mean_im  = int'((mu[1] * gains[mode] + 256) >>> 9);
    product  = (spread * weights[mode] + 256) >>> 9;
    variance = product > 65535 ? 65535 : int'(product);
  endfunction

  // register port
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 200);
    if (!reg_ack) fail($sformatf("no acknowledge for address %0h", address));
    result = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 20);
    if (reg_ack) fail("acknowledge stuck");
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %0h read %08h, expected %08h under %08h", address, value, expected, mask));
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!llr_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!llr_ready) fail("llr_ready never rose");
  endtask

  // traffic
  int          sample_gap = 0;
  int          lead_limit = 40;
  longint      samples_sent = 0;
  longint      llrs_taken = 0;
  logic [7:0]  modulation = 8'h00;
  logic [159:0] sent_llr [longint];
  int          sent_block [longint];
  int          sent_sub [longint];
  longint      number_of [longint];
  longint      last_take_cycle [int];

  function automatic logic [159:0] random_llr();
    logic [159:0] value;
    for (int w = 0; w < 5; w++) value[32*w +: 32] = $urandom;
    return value;
  endfunction

  // every driver moves to a falling edge of its own before it drives
  task automatic send_samples(input longint first_number, input int count, input bit mark_first);
    @(posedge clk);
    @(negedge clk);
    for (int k = 0; k < count; k++) begin
      int gap = sample_gap;
      while (samples_sent - llrs_taken >= lead_limit) @(negedge clk);
      smp_valid = 1'b1;
      smp_first = mark_first && k == 0;
      for (int a = 0; a < 8; a++) smp_data[32*a +: 32] = 32'(first_number + k) ^ (a << 24);
      @(negedge clk);
      samples_sent++;
      smp_valid = 1'b0;
      smp_first = 1'b0;
      repeat (gap) @(negedge clk);
    end
  endtask

  // send count LLRs of a symbol from position start, numbered from first_number
  task automatic send_llrs(input longint first_number, input int start, input int count, input bit mark_first,
                           input int gap_percent);
    @(posedge clk);
    @(negedge clk);
    for (int k = 0; k < count; k++) begin
      logic [159:0] value = random_llr();
      longint number = first_number + start + k;
      while ($urandom_range(99) < gap_percent) @(negedge clk);
      while (samples_sent <= llrs_taken) @(negedge clk);
      llr_valid = 1'b1;
      llr_first = mark_first && k == 0;
      llr_data  = value;
      @(posedge clk);
      while (!llr_ready) @(posedge clk);
      sent_llr[number & 127] = value;
      sent_block[number & 127] = (start + k) / 12;
      sent_sub[number & 127] = (start + k) % 12;
      number_of[number & 127] = number;
      last_take_cycle[(start + k) / 12] = cycle;
      llrs_taken++;
      @(negedge clk);
      llr_valid = 1'b0;
      llr_first = 1'b0;
    end
  endtask

  // beat monitor at the gain's pins
  int  beats = 0;
  int  beat_drops = 0;
  int  pair_beats = 0;
  int  empty_beats = 0;
  int  next_sub [int];
  longint last_beat_cycle [int];
  longint first_beat_cycle = -1;
  longint final_beat_cycle = 0;
  bit  check_builder = 1'b1;

  always @(posedge clk) begin
    if (rst_n && dut.iss_valid) begin
      logic [6:0] seq;
      int block;
      seq   = dut.iss_seq;
      block = dut.iss_block;
      beats++;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      final_beat_cycle = cycle;
      last_beat_cycle[block] = cycle;
      if (dut.iss_phase != 2'd0) pair_beats++;
      if (dut.iss_drop) beat_drops++;
      if (!next_sub.exists(block)) next_sub[block] = 0;
      if (dut.iss_first !== (next_sub[block] == 0) || dut.iss_last !== (next_sub[block] == 11))
        fail($sformatf("block %0d subcarrier %0d flags first %0b last %0b", block, next_sub[block],
                       dut.iss_first, dut.iss_last));
      if (check_builder && sent_llr.exists(seq) && sent_block[seq] == block && sent_sub[seq] == next_sub[block]) begin
        for (int l = 0; l < 4; l++) begin
          int re, im, v;
          soft_reference(sent_llr[seq][40*l +: 40], modulation[2*l +: 2], re, im, v);
          if (dut.iss_drop) begin
            re = 0;
            im = 0;
            v  = 0;
          end
          if (dut.iss_mean[32*l +: 16] !== 16'(re) || dut.iss_mean[32*l+16 +: 16] !== 16'(im)
              || dut.iss_var[16*l +: 16] !== 16'(v))
            fail($sformatf("layer %0d mode %0d llr %h: got %0d %0d %0d, expected %0d %0d %0d", l,
                           modulation[2*l +: 2], sent_llr[seq][40*l +: 40],
                           $signed(dut.iss_mean[32*l +: 16]), $signed(dut.iss_mean[32*l+16 +: 16]),
                           dut.iss_var[16*l +: 16], re, im, v));
        end
      end else if (!dut.iss_drop) begin
        fail($sformatf("beat for block %0d sequence %0d matches no accepted LLR", block, seq));
      end else begin
        empty_beats++;
      end
      next_sub[block] = (next_sub[block] + 1) % 12;
    end
  end

  // row monitor
  int     rows = 0;
  int     row_errors_before = 0;
  int     expected_antenna = 0;
  int     row_block_now = -1;
  longint block_done_cycle [int];

  always @(posedge clk) begin
    if (rst_n && row_valid && row_ready) begin
      rows++;
      if (row_antenna !== 3'(expected_antenna))
        fail($sformatf("row antenna %0d, expected %0d", row_antenna, expected_antenna));
      if (expected_antenna == 0) row_block_now = row_block;
      else if (row_block !== 7'(row_block_now)) fail("rows of a block interleaved");
      if (row_data[31:0] !== 32'(row_antenna[0]) || row_data[63:32] !== 32'(row_antenna[2:1]))
        fail("row data does not come from the lane and antenna named");
      if (expected_antenna == 7) block_done_cycle[row_block] = cycle;
      expected_antenna = (expected_antenna + 1) % 8;
    end
  end

  // stability while a row waits
  logic [137:0] held_row;
  logic         was_waiting = 1'b0;
  always @(posedge clk) begin
    if (rst_n && was_waiting && {row_valid, row_block, row_antenna, row_data} !== {1'b1, held_row})
      fail("row changed while waiting");
    was_waiting <= row_valid && !row_ready;
    held_row    <= {row_block, row_antenna, row_data};
  end

  // the register side is reset before the core leaves reset, as at power-up
  task automatic start_up();
    reg_rst_n = 1'b0;
    rst_n     = 1'b0;
    repeat (4) @(posedge reg_clk);
    core_reset(10);
    reg_rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic set_modulation(input logic [7:0] value);
    modulation = value;
    reg_write_word(8'h09, {24'd0, value});
  endtask

  // one symbol, samples ahead of LLRs
  task automatic symbol(input longint first_number, input int gap_percent);
    fork
      send_samples(first_number, 1272, 1'b1);
      send_llrs(first_number, 0, 1272, 1'b1, gap_percent);
    join
  endtask

  task automatic wait_idle(input int cycles);
    int quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      quiet = dut.iss_valid || row_valid ? 0 : quiet + 1;
    end
  endtask

  // tests
  task automatic test_builder();
    longint base = 0;
    start_up();
    for (int run = 0; run < 5; run++) begin
      set_modulation(run == 0 ? 8'b11_10_01_00 : run == 1 ? 8'b00_01_10_11 : 8'($urandom));
      symbol(base, 20);
      base += 1272;
      wait_idle(100);
    end
    if (beats != 5 * 1272) fail($sformatf("%0d beats for %0d subcarriers", beats, 5 * 1272));
    if (rows != 5 * 106 * 8) fail($sformatf("%0d rows, expected %0d", rows, 5 * 106 * 8));
    if (beat_drops != 0) fail("drops in an unstressed run");
  endtask

  task automatic test_sustained();
    real per_subcarrier;
    start_up();
    lead_limit = 64;
    symbol(0, 0);
    wait_idle(100);
    per_subcarrier = real'(final_beat_cycle - first_beat_cycle) / real'(beats - 1);
    $display("sustained: %0d beats, %0d in pairs, %.2f cycles a subcarrier", beats, pair_beats, per_subcarrier);
    if (per_subcarrier > 15.2) fail("sustained load slower than one subcarrier every 15 cycles");
    if (rows != 106 * 8) fail($sformatf("%0d rows", rows));
  endtask

  task automatic test_latency();
    longint worst = 0;
    start_up();
    lead_limit = 64;
    // the carrier's rate, one subcarrier every 22 cycles
    sample_gap = 21;
    fork
      send_samples(0, 12 * 8, 1'b1);
      begin
        for (int k = 0; k < 12 * 8; k++) begin
          send_llrs(0, k, 1, k == 0, 0);
          while (k < 12 * 8 - 1 && llrs_taken >= samples_sent) @(negedge clk);
        end
      end
    join
    wait_idle(200);
    for (int b = 0; b < 8; b++) begin
      longint beat_delay = last_beat_cycle[b] - last_take_cycle[b];
      longint row_delay  = block_done_cycle[b] - last_take_cycle[b];
      $display("block %0d: last LLR to last beat %0d cycles, to eighth row %0d", b, beat_delay, row_delay);
      if (row_delay > worst) worst = row_delay;
    end
    $display("latency: worst %0d cycles with the partition models", worst);
    if (worst > 64) fail("block latency above 64 cycles");
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    int drops_seen;
    start_up();
    lead_limit = 64;
    fork
      begin
        sample_gap = 0;
        symbol(0, 0);
      end
      begin
        repeat (3000) @(posedge clk);
        row_ready <= 1'b0;
        repeat (3000) @(posedge clk);
        row_ready <= 1'b1;
      end
    join
    wait_idle(200);
    reg_access(1'b0, 8'h0A, 0, value);
    drops_seen = value;
    $display("backpressure: %0d beats, %0d dropped, DROP_COUNT %0d, %0d rows", beats, beat_drops, drops_seen, rows);
    if (beats != 1272) fail("subcarriers lost");
    if (rows != 106 * 8) fail("rows lost");
    if (drops_seen != beat_drops) fail("DROP_COUNT disagrees with the dropped beats");
  endtask

  task automatic test_overrun();
    logic [31:0] value;
    start_up();
    lead_limit = 1000000;
    fork
      send_samples(0, 1272, 1'b1);
      begin
        // LLRs start after 300 samples, so their samples are already overwritten
        while (samples_sent < 300) @(negedge clk);
        send_llrs(0, 0, 1272, 1'b1, 0);
      end
    join
    wait_idle(200);
    reg_access(1'b0, 8'h0A, 0, value);
    $display("overrun: %0d beats, %0d dropped, DROP_COUNT %0d", beats, beat_drops, value);
    if (beat_drops == 0) fail("no overrun drop");
    if (value != beat_drops) fail("DROP_COUNT disagrees with the dropped beats");
    reg_expect(8'h03, 32'h7, 32'h1);
    reg_write_word(8'h03, 32'h1);
    reg_expect(8'h03, 32'h7, 32'h0);
    if (rows != 106 * 8) fail("rows lost");
  endtask

  task automatic test_align();
    start_up();
    lead_limit = 1000000;
    // LLRs before any llr_first are discarded
    fork
      send_samples(0, 1272, 1'b1);
      begin
        while (samples_sent < 30) @(negedge clk);
        send_llrs(0, 5, 20, 1'b0, 0);
      end
    join
    wait_idle(100);
    if (beats != 0) fail("LLRs before the first llr_first were used");
    reg_expect(8'h02, 32'h2, 32'h0);
    reg_expect(8'h03, 32'h2, 32'h0);

    // sample overwrites are expected here, only MISMATCH is checked
    // align on the next symbol, then an llr_first in the middle of block 2
    fork
      send_samples(1272, 1272, 1'b1);
      begin
        while (samples_sent < 1272 + 1) @(negedge clk);
        send_llrs(1272, 0, 29, 1'b1, 0);
      end
    join
    wait_idle(100);
    if (beats != 29) fail($sformatf("%0d beats before the restart", beats));
    reg_expect(8'h02, 32'h2, 32'h2);
    fork
      send_samples(2544, 1272, 1'b1);
      begin
        while (samples_sent < 2544 + 1) @(negedge clk);
        send_llrs(2544, 0, 24, 1'b1, 0);
      end
    join
    wait_idle(100);
    // block 2 closed with drops: 5 real, 7 empty
    if (beats != 29 + 7 + 24) fail($sformatf("%0d beats after the restart", beats));
    if (empty_beats != 7) fail($sformatf("%0d closing drops, expected 7", empty_beats));
    if (rows != 5 * 8) fail($sformatf("%0d rows after the restart", rows));
    reg_expect(8'h03, 32'h2, 32'h2);
    reg_write_word(8'h03, 32'h2);
    reg_expect(8'h03, 32'h2, 32'h0);

    // an llr_first with no counted smp_first is discarded with MISMATCH while aligned
    fork
      send_samples(3816, 1272, 1'b0);
      begin
        while (samples_sent < 3816 + 1) @(negedge clk);
        send_llrs(3816, 0, 24, 1'b1, 0);
      end
    join
    wait_idle(100);
    if (empty_beats != 7) fail($sformatf("%0d closing drops, expected 7", empty_beats));
    reg_expect(8'h02, 32'h2, 32'h0);
    reg_expect(8'h03, 32'h2, 32'h2);
    reg_write_word(8'h03, 32'h2);

    // a symbol without LLRs is skipped, the next aligns with no event
    send_samples(5088, 1272, 1'b1);
    fork
      send_samples(6360, 1272, 1'b1);
      begin
        while (samples_sent < 6360 + 1) @(negedge clk);
        send_llrs(6360, 0, 1272, 1'b1, 0);
      end
    join
    wait_idle(100);
    reg_expect(8'h03, 32'h2, 32'h0);
    reg_expect(8'h02, 32'h2, 32'h2);

    // an LLR past subcarrier 1,271 sets MISMATCH and leaves alignment
    fork
      send_samples(7632, 20, 1'b0);
      send_llrs(7632, 1272, 3, 1'b0, 0);
    join
    wait_idle(100);
    reg_expect(8'h03, 32'h2, 32'h2);
    reg_expect(8'h02, 32'h2, 32'h0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    start_up();

    // llr_ready falls on the sixth clk edge after rst_n falls
    @(negedge clk);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 7; edge_count++) begin
      @(posedge clk);
      #1;
      if (llr_ready !== (edge_count < 6))
        fail($sformatf("llr_ready %b after edge %0d of the reset", llr_ready, edge_count));
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    reg_expect(8'h00, 32'hFFFFFFFF, 32'h454C4A59);
    reg_expect(8'h04, 32'hFFFFFFFF, 32'h010000);
    reg_expect(8'h05, 32'hFFFFFFFF, 32'h20000);
    reg_expect(8'h06, 32'hFFFFFFFF, 32'h7E00);
    reg_expect(8'h07, 32'hFFFFFFFF, 32'h00800);
    reg_expect(8'h08, 32'hFFFFFFFF, 32'h7F00);
    reg_expect(8'h09, 32'hFFFFFFFF, 32'h0);
    reg_expect(8'h02, 32'hFFFFFFFF, 32'h0);
    reg_expect(8'h0C, 32'hFFFFFFFF, 32'h0);
    reg_write_word(8'h04, 32'hFFFFFFFF);
    reg_write_word(8'h05, 32'h12345);
    reg_write_word(8'h06, 32'hABCD);
    reg_write_word(8'h07, 32'h7FFFF);
    reg_write_word(8'h08, 32'h1234);
    reg_write_word(8'h09, 32'hE4);
    reg_write_word(8'h00, 32'h0);
    reg_write_word(8'h33, 32'hFFFFFFFF);
    reg_expect(8'h04, 32'hFFFFFFFF, 32'hFFFFFF);
    reg_expect(8'h05, 32'hFFFFFFFF, 32'h12345);
    reg_expect(8'h06, 32'hFFFFFFFF, 32'hABCD);
    reg_expect(8'h07, 32'hFFFFFFFF, 32'h7FFFF);
    reg_expect(8'h08, 32'hFFFFFFFF, 32'h1234);
    reg_expect(8'h09, 32'hFFFFFFFF, 32'hE4);
    reg_expect(8'h00, 32'hFFFFFFFF, 32'h454C4A59);
    if (dut.cfg_noise !== 24'hFFFFFF || dut.cfg_cov_init !== 20'h12345 || dut.cfg_cov_scale !== 16'hABCD
        || dut.cfg_proc_noise !== 20'h7FFFF || dut.cfg_mean_scale !== 16'h1234)
      fail("configuration does not reach the partitions");

    // clear: busy, then idle again, counters zero
    reg_write_word(8'h01, 32'h1);
    reg_expect(8'h02, 32'h1, 32'h1);
    repeat (400) @(posedge clk);
    reg_expect(8'h02, 32'h1, 32'h0);
    if (!llr_ready) fail("llr_ready low after the clear");

    // a request made while the core is in reset is served after it
    fork
      core_reset(60);
      begin
        repeat (10) @(posedge clk);
        @(posedge reg_clk);
        reg_write <= 1'b0;
        reg_addr  <= 8'h05;
        reg_req   <= 1'b1;
      end
    join
    begin
      int waited = 0;
      while (!reg_ack && waited < 400) begin
        @(posedge reg_clk);
        waited++;
        if (reg_ack && !rst_n) fail("acknowledge during core reset");
      end
    end
    if (!reg_ack) fail("access lost over a core reset");
    if (reg_rdata !== 32'h20000) fail($sformatf("read after core reset gave %h", reg_rdata));
    repeat (3) @(posedge reg_clk);
    if (!reg_ack) fail("acknowledge fell while reg_req was high");
    reg_req <= 1'b0;
    repeat (4) @(posedge reg_clk);
    if (reg_ack) fail("acknowledge stuck after core reset");
    wait_ready();

    // register reset in the middle of a write: the write completes, acknowledge falls
    @(posedge reg_clk);
    reg_write <= 1'b1;
    reg_addr  <= 8'h08;
    reg_wdata <= 32'h5555;
    reg_req   <= 1'b1;
    @(posedge reg_clk);
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (5) @(posedge reg_clk);
    if (reg_ack || reg_rdata !== 0) fail("register reset leaves acknowledge or data");
    reg_rst_n <= 1'b1;
    // reg_req still high from before: no new access until it has been low
    repeat (20) @(posedge reg_clk);
    if (reg_ack) fail("request taken without reg_req low after the reset");
    reg_req <= 1'b0;
    @(posedge reg_clk);
    reg_expect(8'h08, 32'hFFFFFFFF, 32'h5555);

    // reg_req low during the reset then high before its end: taken after the reset
    reg_rst_n <= 1'b0;
    repeat (2) @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr  <= 8'h00;
    reg_req   <= 1'b1;
    repeat (3) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    begin
      int waited = 0;
      while (!reg_ack && waited < 50) begin
        @(posedge reg_clk);
        waited++;
      end
    end
    if (!reg_ack || reg_rdata !== 32'h454C4A59) fail("request raised during the reset was not served");
    reg_req <= 1'b0;
    repeat (4) @(posedge reg_clk);

    // back-to-back accesses
    for (int i = 0; i < 20; i++) begin
      logic [31:0] data = $urandom & 32'hFFFFF;
      reg_write_word(8'h05, data);
      reg_expect(8'h05, 32'hFFFFFFFF, data);
    end
  endtask

  task automatic test_clear();
    logic [31:0] value;
    start_up();
    lead_limit = 64;
    fork
      symbol(0, 10);
      begin
        repeat (5000) @(posedge clk);
        reg_write_word(8'h01, 32'h1);
        // a second clear during the first is ignored
        reg_write_word(8'h01, 32'h1);
      end
    join
    wait_idle(300);
    reg_expect(8'h02, 32'h1, 32'h0);
    if (beats != 1272 || rows != 106 * 8) fail($sformatf("clear lost work: %0d beats %0d rows", beats, rows));
    reg_access(1'b0, 8'h0B, 0, value);
    $display("clear: SUBCARRIERS after the clear %0d", value);
  endtask

  // watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "builder";
    case (test)
      "builder":      test_builder();
      "sustained":    test_sustained();
      "latency":      test_latency();
      "backpressure": test_backpressure();
      "overrun":      test_overrun();
      "align":        test_align();
      "registers":    test_registers();
      "clear":        test_clear();
      default:        fail({"unknown test ", test});
    endcase
    repeat (10) @(posedge clk);
    $display("%s: %0d beats, %0d rows, %0d errors", test, beats, rows, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
