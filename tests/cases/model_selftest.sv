module model_selftest;
  import ellijay_model_pkg::*;

  int failures = 0;

  task automatic expect_value(string what, longint got, longint want);
    if (got != want) begin
      $display("MISMATCH %s: got %0d, want %0d", what, got, want);
      failures++;
    end
  endtask

  // eight llrs of one layer, b0 first
  function automatic logic [39:0] layer(int b0, int b1, int b2, int b3, int b4, int b5, int b6, int b7);
    int value [8];
    logic [39:0] word;
    value = '{b0, b1, b2, b3, b4, b5, b6, b7};
    for (int b = 0; b < 8; b++)
      word[5 * b +: 5] = 5'(value[b]);
    return word;
  endfunction

  function automatic logic [255:0] samples_of(int re0, int re_step, int im0, int im_step);
    logic [255:0] word;
    for (int r = 0; r < ANTENNAS; r++) begin
      word[32 * r +: 16] = 16'(re0 + re_step * r);
      word[32 * r + 16 +: 16] = 16'(im0 + im_step * r);
    end
    return word;
  endfunction

  task automatic expect_row(ellijay_state st, int block, int antenna, int values [8]);
    logic [127:0] word;
    word = st.row(block, antenna);
    for (int u = 0; u < LAYERS; u++) begin
      expect_value($sformatf("row %0d user %0d re", antenna, u), longint'($signed(word[32 * u +: 16])), values[2 * u]);
      expect_value($sformatf("row %0d user %0d im", antenna, u), longint'($signed(word[32 * u + 16 +: 16])), values[2 * u + 1]);
    end
  endtask

  // reciprocal, worked by hand from the seed table and one Newton step
  task automatic check_reciprocal();
    expect_value("recip 0", recip(0), 524287);
    expect_value("recip 1", recip(1), 524287);
    expect_value("recip 2^22", recip(24'h400000), 16383);
    expect_value("recip 2^23", recip(24'h800000), 8191);
    expect_value("recip 2^20", recip(24'h100000), 65535);
    expect_value("recip 3 * 2^20", recip(24'h300000), 21845);
    expect_value("recip 0x0ABCDE", recip(24'h0ABCDE), 97652);
    expect_value("recip 0x123456", recip(24'h123456), 57600);
    expect_value("recip 0xFFFFFF", recip(24'hFFFFFF), 4095);

    // S of 4.0 and more, n = 3 and n = 0
    // 2^24 and 2^27: m = 0x8000, y0 = 65280, d >> 16 = 32896, y1 = 65535
    expect_value("recip 2^24", recip(28'h1000000), 4095);
    expect_value("recip 2^27", recip(28'h8000000), 511);
    // 6.0: m = 0xC000, i = 64, y0 = 43577, d >> 16 = 32853, y1 = 43690
    expect_value("recip 0x1800000", recip(28'h1800000), 2730);
    // the bound of S: m = 0xE17B, i = 97, y0 = 37200, d >> 16 = 32770, y1 = 37202
    expect_value("recip 0xE17BBFF", recip(28'hE17BBFF), 290);
    // saturated: m = 0xFFFF, i = 127, y0 = 32832, d >> 16 = 32704, y1 = 32767
    expect_value("recip 0xFFFFFFF", recip(28'hFFFFFFF), 255);
  endtask

  // tanh table against 127 tanh(L/4)
  task automatic check_table();
    for (int value = -16; value < 16; value++)
      expect_value($sformatf("T[%0d]", value), tanh_value(5'(value)), longint'($floor(127.0 * $tanh(value / 4.0) + 0.5)));
  endtask

  task automatic check_soft_symbols();
    int re;
    int im;
    int v;

    // qpsk: mu = (97, -97), V = 256 - 147
    soft_symbol(layer(4, -4, 0, 0, 0, 0, 0, 0), 1, re, im, v);
    expect_value("qpsk re", re, 4390);
    expect_value("qpsk im", im, -4390);
    expect_value("qpsk v", v, 6976);

    // 16qam: E = 256, F = 640, mu = 194, V = 1280 - 588
    soft_symbol(layer(4, -4, 0, 0, 0, 0, 0, 0), 2, re, im, v);
    expect_value("16qam re", re, 3926);
    expect_value("16qam im", im, -3926);
    expect_value("16qam v", v, 8858);

    soft_symbol(layer(15, -16, -3, 7, 2, -1, 9, -9), 3, re, im, v);
    expect_value("64qam re", re, 6241);
    expect_value("64qam im", im, -2390);
    expect_value("64qam v", v, 1627);

    soft_symbol(layer(15, -16, -3, 7, 2, -1, 9, -9), 4, re, im, v);
    expect_value("256qam re", re, 6381);
    expect_value("256qam im", im, -2228);
    expect_value("256qam v", v, 2059);
  endtask

  // two subcarriers of block 5 from a covariance of 0.125, then a dropped last one
  task automatic check_subcarriers();
    ellijay_state st;
    config_t cfg;
    logic [159:0] first_llr;
    logic [159:0] second_llr;
    logic [255:0] first_sample;
    logic [255:0] second_sample;

    cfg = config_reset();
    cfg.cov_init = 20'h04000;
    st = new(int'(cfg.cov_init));
    first_llr = {layer(-10, -2, 0, 0, 0, 0, 0, 0), layer(12, 12, 0, 0, 0, 0, 0, 0),
                 layer(-3, 8, 0, 0, 0, 0, 0, 0), layer(6, -5, 0, 0, 0, 0, 0, 0)};
    first_sample = samples_of(3000, -500, -1200, 300);
    second_llr = {layer(9, 9, -1, 1, 14, -14, 6, -5), layer(2, -2, 11, -12, 3, -4, 0, 0),
                  layer(-15, 4, 5, -6, 1, 0, 0, 0), layer(7, 3, -9, 2, 0, 0, 0, 0)};
    second_sample = samples_of(-2500, 700, 4000, -900);

    // X = 398083078, S = 1555012 + N0 + 17024 << 8
    st.subcarrier(5, first_llr, first_sample, 0, 0, cfg);
    expect_value("first S", st.last_s, 5978692);
    expect_value("first r", st.last_r, 11494);
    expect_value("first K0 re", st.last_k_re[0], 1825);
    expect_value("first K0 im", st.last_k_im[0], 1714);
    expect_value("first K3 re", st.last_k_re[3], -1984);
    expect_value("first K3 im", st.last_k_im[3], 937);
    expect_value("first d0", st.diag[5][0], 15293);
    expect_value("first d3", st.diag[5][3], 15546);
    expect_value("first P02 im", st.off_im[5][1], -1232);
    expect_value("first P23 re", st.off_re[5][5], 1017);
    expect_row(st, 5, 0, '{230, 90, -189, -130, 110, -256, -147, 158});
    expect_row(st, 5, 7, '{-75, 24, 73, -6, 24, 85, 5, -69});

    cfg.modulation = 8'hE4;
    st.subcarrier(5, second_llr, second_sample, 0, 1, cfg);
    expect_value("second S", st.last_s, 10143531);
    expect_value("second r", st.last_r, 6774);
    expect_value("second K1 re", st.last_k_re[1], -613);
    expect_value("second K1 im", st.last_k_im[1], -1180);
    expect_value("second d0", st.diag[5][0], 16572);
    expect_value("second P01 im", st.off_im[5][0], -747);
    expect_row(st, 5, 0, '{234, 281, 1, -114, -14, -276, -132, 350});
    expect_row(st, 5, 4, '{75, 59, -30, -77, 54, -50, -41, 35});
    expect_row(st, 5, 7, '{-45, -109, -55, -49, 104, 121, 29, -202});

    // dropped: K = 0, so only the prediction acts
    cfg.modulation = 8'h00;
    st.subcarrier(5, first_llr, first_sample, 1, 1, cfg);
    expect_value("dropped S", st.last_s, 5750509);
    expect_value("dropped r", st.last_r, 0);
    expect_value("dropped K2 im", st.last_k_im[2], 0);
    expect_value("dropped d0", st.diag[5][0], 18361);
    expect_value("dropped P23 im", st.off_im[5][5], -682);
    expect_row(st, 5, 0, '{232, 279, 1, -113, -14, -274, -131, 347});
    expect_row(st, 5, 7, '{-45, -108, -55, -49, 103, 120, 29, -200});

    // block 4 untouched
    expect_value("other block d0", st.diag[4][0], 16384);
    expect_row(st, 4, 0, '{0, 0, 0, 0, 0, 0, 0, 0});
  endtask

  // a block's first row no sooner than its twelve subcarriers can be issued
  function automatic longint block_issued(ref longint now);
    now += BLOCK_SUBCARRIERS * BLOCK_ISSUE_STEP;
    return now;
  endfunction

  // numbering, alignment and the drop rule
  task automatic check_stream();
    ellijay_model model;
    ellijay_block b;
    longint now;

    model = new();
    now = 100;

    // samples before the first smp_first and llrs before the first llr_first are ignored
    for (int n = 0; n < 3; n++)
      model.sample(0, '0, now++);
    for (int n = 0; n < 30; n++)
      model.sample(n == 0, 256'(n), now++);
    model.llr(0, '1, now++);
    expect_value("discarded llr", model.history.size() + model.subcarrier_count, 0);
    for (int n = 0; n < 24; n++)
      model.llr(n == 0, 160'(n), now++);
    expect_value("aligned", model.aligned, 1);
    expect_value("closed blocks", model.closed_blocks.size(), 2);
    expect_value("second block number", model.closed_blocks[1].subcarriers[0].number, 12);
    expect_value("second block", model.closed_blocks[1].block, 1);

    // llr_first in the middle of block 2: mismatch, block padded with dropped subcarriers
    for (int n = 0; n < 5; n++)
      model.llr(0, '0, now++);
    for (int n = 0; n < 12; n++)
      model.sample(n == 0, '0, now++);
    for (int n = 0; n < 12; n++)
      model.llr(n == 0, '0, now++);
    expect_value("mismatch", model.mismatch, 1);
    expect_value("closed blocks", model.closed_blocks.size(), 4);
    expect_value("padded block", model.closed_blocks[2].subcarriers[4].forced_drop, 0);
    expect_value("padded block", model.closed_blocks[2].subcarriers[5].forced_drop, 1);
    expect_value("realigned", model.closed_blocks[3].subcarriers[0].number, 30);
    expect_value("realigned block", model.closed_blocks[3].block, 0);

    // young samples, no overrun
    for (int n = 0; n < 4; n++) begin
      b = model.resolve(block_issued(now), model.closed_blocks[0].block);
      if (b == null) begin
        $display("MISMATCH block %0d: %s", n, model.error_text);
        failures++;
        return;
      end
      expect_value("drops", b.dropped, (n == 2) ? 7 : 0);
      expect_value("overruns", b.overruns, 0);
      for (int r = 0; r < 8; r++)
        model.row_taken(now++);
    end

    // 130 samples of a new symbol arrive before its llrs
    for (int n = 0; n < 130; n++)
      model.sample(n == 0, '0, now++);
    for (int n = 0; n < 12; n++)
      model.llr(n == 0, '0, now++);
    b = model.resolve(block_issued(now), model.closed_blocks[0].block);
    if (b == null) begin
      $display("MISMATCH overrun block: %s", model.error_text);
      failures++;
      return;
    end
    expect_value("overrun drops", b.overruns, 12);
    expect_value("overrun bit", model.overrun, 1);
    expect_value("drop count", model.drop_count, 12);
    expect_value("subcarrier count", model.subcarrier_count, 60);

    // sample j + 113 arrived for the first subcarrier of the block only
    for (int n = 0; n < 114; n++)
      model.sample(n == 0, '0, now++);
    now += 20;
    model.llr(1, '0, now++);
    for (int n = 0; n < 11; n++)
      model.llr(0, '0, now++);
    for (int r = 0; r < 8; r++)
      model.row_taken(now++);
    b = model.resolve(block_issued(now), model.closed_blocks[0].block);
    if (b == null) begin
      $display("MISMATCH edge block: %s", model.error_text);
      failures++;
      return;
    end
    expect_value("edge first drop", b.subcarriers[0].drop, 1);
    expect_value("edge second drop", b.subcarriers[1].drop, 0);
    expect_value("edge drops", b.dropped, 1);
  endtask

  // llr and sample words that vary with the subcarrier, so that a block's rows depend on its state
  function automatic logic [159:0] varied_llr(int n);
    logic [159:0] word;
    for (int b = 0; b < 32; b++)
      word[5 * b +: 5] = 5'((n * 7 + b * 11) % 31 - 15);
    return word;
  endfunction

  function automatic logic [255:0] varied_sample(int n);
    return samples_of(1500 - 37 * (n % 50), 211, -900 + 53 * (n % 40), -170);
  endfunction

  // a symbol's first subcarriers: their samples, then their llrs
  task automatic send_symbol(ellijay_model model, int count, int seed, ref longint now);
    for (int n = 0; n < count; n++)
      model.sample(n == 0, varied_sample(seed + n), now++);
    for (int n = 0; n < count; n++)
      model.llr(n == 0, varied_llr(seed + n), now++);
  endtask

  // the oldest closed block's rows, which the row port then takes
  task automatic take_rows(ellijay_model model, string what, ref longint now, output ellijay_block b);
    b = model.resolve(block_issued(now), model.closed_blocks[0].block);
    if (b == null) begin
      $display("MISMATCH %s: %s", what, model.error_text);
      failures++;
      return;
    end
    for (int r = 0; r < 8; r++)
      model.row_taken(now++);
  endtask

  // the same subcarriers applied to a separate state from the same configuration
  task automatic apply_symbol(ellijay_state st, int count, int seed, config_t cfg);
    for (int n = 0; n < count; n++)
      st.subcarrier(n / BLOCK_SUBCARRIERS, varied_llr(seed + n), varied_sample(seed + n), 0,
                    n % BLOCK_SUBCARRIERS == BLOCK_SUBCARRIERS - 1, cfg);
  endtask

  task automatic expect_rows(string what, ellijay_block b, ellijay_state st);
    for (int r = 0; r < ANTENNAS; r++)
      if (b.rows[r] !== st.row(b.block, r)) begin
        $display("MISMATCH %s: block %0d antenna %0d got %h, want %h", what, b.block, r, b.rows[r], st.row(b.block, r));
        failures++;
        return;
      end
  endtask

  // A clear written while block 1 is open: the block is taken to its twelfth llr and applied from
  // its state before the clear, and the next visit starts from COV_INIT and zero means.
  task automatic check_clear_open_block();
    ellijay_model model;
    ellijay_state earlier;
    ellijay_state later;
    ellijay_block b;
    longint now;

    model = new();
    now = 100;
    model.write_register(ADDR_COV_INIT, 32'h04000);
    earlier = new(int'(model.cfg.cov_init));
    earlier.initialize(int'(COV_INIT_RESET[19:0]));

    send_symbol(model, 24, 0, now);
    apply_symbol(earlier, 24, 0, model.cfg);
    take_rows(model, "first visit of block 0", now, b);
    take_rows(model, "first visit of block 1", now, b);

    // llr_ready falls after block 1's twelfth llr
    send_symbol(model, 24, 300, now);
    apply_symbol(earlier, 24, 300, model.cfg);
    model.clear_after_last_block();
    take_rows(model, "block 0 before the clear", now, b);
    if (b != null)
      expect_rows("block 0 before the clear", b, earlier);
    take_rows(model, "block 1 open at the clear", now, b);
    if (b != null)
      expect_rows("block 1 open at the clear", b, earlier);
    expect_value("subcarriers after the clear", model.subcarrier_count, 0);

    later = new(32'h04000);
    send_symbol(model, 24, 600, now);
    apply_symbol(later, 24, 600, model.cfg);
    take_rows(model, "block 0 after the clear", now, b);
    take_rows(model, "block 1 after the clear", now, b);
    if (b != null)
      expect_rows("block 1 after the clear", b, later);
    expect_value("subcarriers after the next visit", model.subcarrier_count, 24);
  endtask

  // Block 1 overtakes block 0 under a clear, and the next symbol's blocks close before block 0's rows
  // are seen: the clear still falls between the two symbols.
  task automatic check_clear_overtaken();
    ellijay_model model;
    ellijay_state earlier;
    ellijay_state later;
    ellijay_block b;
    longint now;

    model = new();
    now = 100;
    earlier = new(int'(model.cfg.cov_init));
    later = new(int'(model.cfg.cov_init));
    send_symbol(model, 24, 0, now);
    apply_symbol(earlier, 24, 0, model.cfg);
    model.clear_after_last_block();
    now += 2000;
    send_symbol(model, 24, 900, now);
    apply_symbol(later, 24, 900, model.cfg);

    b = model.resolve(block_issued(now), 1);
    if (b == null) begin
      $display("MISMATCH overtaking block: %s", model.error_text);
      failures++;
      return;
    end
    expect_rows("overtaking block", b, earlier);
    for (int r = 0; r < 8; r++)
      model.row_taken(now++);
    take_rows(model, "overtaken block", now, b);
    if (b != null)
      expect_rows("overtaken block", b, earlier);
    take_rows(model, "next symbol's block 0", now, b);
    if (b != null)
      expect_rows("next symbol's block 0", b, later);
    take_rows(model, "next symbol's block 1", now, b);
    if (b != null)
      expect_rows("next symbol's block 1", b, later);
  endtask

  // Counters across a clear: a block drained under the clear with one subcarrier dropped is counted
  // and then zeroed, OVERRUN stays, and only subcarriers accepted after the clear count.
  task automatic check_clear_counters();
    ellijay_model model;
    ellijay_block b;
    longint now;

    model = new();
    now = 100;

    // drained block whose rows are seen after the fall
    send_symbol(model, 12, 0, now);
    model.clear_after_last_block();
    expect_value("drained block waits for the clear", model.closed_blocks.size(), 1);
    take_rows(model, "drained block", now, b);
    expect_value("subcarriers after a drained block", model.subcarrier_count, 0);
    expect_value("drops after a drained block", model.drop_count, 0);

    // sample j + 113 arrived before the block's first llr, so that subcarrier is dropped
    for (int n = 0; n < 114; n++)
      model.sample(n == 0, varied_sample(n), now++);
    now += 20;
    for (int n = 0; n < 12; n++)
      model.llr(n == 0, varied_llr(n), now++);
    model.clear_after_last_block();

    // the next block is accepted well after the sweep, while the drained block's rows still wait
    now += 2000;
    for (int n = 0; n < 12; n++)
      model.sample(n == 0, varied_sample(n), now++);
    for (int n = 0; n < 12; n++)
      model.llr(n == 0, varied_llr(n), now++);
    take_rows(model, "drained block with a drop", now, b);
    if (b != null)
      expect_value("drained block's drops", b.overruns, 1);
    expect_value("drops after a dropped subcarrier", model.drop_count, 0);
    expect_value("overrun kept by the clear", model.overrun, 1);
    expect_value("subcarriers accepted after the clear", model.subcarrier_count, 12);
    take_rows(model, "block after the clear", now, b);
    expect_value("subcarriers after the next block", model.subcarrier_count, 12);
    expect_value("drops after the next block", model.drop_count, 0);
  endtask

  // COV_INIT written between two clears: each sweep writes the value held before its clear, even
  // when the rows of the block drained by the first are seen after the write
  task automatic check_clear_cov_init();
    ellijay_model model;
    ellijay_state first;
    ellijay_block b;
    longint now;

    model = new();
    now = 100;
    model.write_register(ADDR_COV_INIT, 32'h03000);
    send_symbol(model, 12, 0, now);
    model.clear_after_last_block();
    model.write_register(ADDR_COV_INIT, 32'h09000);
    take_rows(model, "block drained by the first clear", now, b);
    expect_value("untouched block after the first clear", model.state.diag[50][0], 32'h03000);

    first = new(32'h03000);
    send_symbol(model, 24, 200, now);
    apply_symbol(first, 24, 200, model.cfg);
    take_rows(model, "block 0 between the clears", now, b);
    take_rows(model, "block 1 between the clears", now, b);
    if (b != null)
      expect_rows("block 1 between the clears", b, first);

    model.clear_after_last_block();
    expect_value("untouched block after the second clear", model.state.diag[50][0], 32'h09000);
    expect_value("visited block after the second clear", model.state.diag[1][2], 32'h09000);
  endtask

  // the revision switch, and the floor at S below 2^18 in revisions B, C and D only
  task automatic check_revision();
    ellijay_model model;
    config_t cfg;
    logic [159:0] confident;
    string name;
    bit floored;

    name = "A";
    void'($value$plusargs("revision=%s", name));
    expect_value($sformatf("revision %s", name), revision() == name, 1);
    floored = name == "B" || name == "C" || name == "D";
    expect_value("revision_b", revision_b(), floored);

    // 16QAM at full confidence on every layer, N0 and the covariance at 0: S = 616 << 8
    model = new();
    expect_value("model floor", model.floor_revision, floored);
    cfg = model.cfg;
    cfg.noise = '0;
    cfg.cov_init = '0;
    cfg.modulation = 8'h55;
    model.state.initialize(0);
    confident = {32{5'd15}};
    model.state.subcarrier(9, confident, samples_of(100, 0, 100, 0), 0, 0, cfg);
    expect_value("floor engaged", model.state.last_floor, floored);
    expect_value("S before the reciprocal", model.state.last_s, floored ? 262143 : 157696);
    expect_value("r", model.state.last_r, recip(floored ? 262143 : 157696));
  endtask

  initial begin
    check_reciprocal();
    check_table();
    check_soft_symbols();
    check_subcarriers();
    check_stream();
    check_clear_open_block();
    check_clear_overtaken();
    check_clear_counters();
    check_clear_cov_init();
    check_revision();
    if (failures != 0)
      $fatal(1, "MODEL SELFTEST FAIL (%0d)", failures);
    $display("MODEL SELFTEST PASS");
    $finish;
  end
endmodule
