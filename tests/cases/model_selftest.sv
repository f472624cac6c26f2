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
      b = model.resolve(now, model.closed_blocks[0].block);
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
    b = model.resolve(now, model.closed_blocks[0].block);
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
    b = model.resolve(now, model.closed_blocks[0].block);
    if (b == null) begin
      $display("MISMATCH edge block: %s", model.error_text);
      failures++;
      return;
    end
    expect_value("edge first drop", b.subcarriers[0].drop, 1);
    expect_value("edge second drop", b.subcarriers[1].drop, 0);
    expect_value("edge drops", b.dropped, 1);
  endtask

  initial begin
    check_reciprocal();
    check_table();
    check_soft_symbols();
    check_subcarriers();
    check_stream();
    if (failures != 0)
      $fatal(1, "MODEL SELFTEST FAIL (%0d)", failures);
    $display("MODEL SELFTEST PASS");
    $finish;
  end
endmodule
