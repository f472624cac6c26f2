package ellijay_model_pkg;

  localparam int BLOCKS = 106;
  localparam int BLOCK_SUBCARRIERS = 12;
  localparam int SYMBOL_SUBCARRIERS = 1272;
  localparam int ANTENNAS = 8;
  localparam int LAYERS = 4;
  localparam int PAIRS = 6;
  localparam int STALE_DISTANCE = 113;
  localparam int READY_SPAN = 48;

  // Two subcarriers of one block never share a frame, and frames start at least 18 cycles
  // apart. Three cycles are kept back because a B subcarrier is checked at its launch.
  localparam int BLOCK_ISSUE_STEP = 15;
  localparam int ROW_FIFO_DEPTH = 16;
  localparam int GAIN_MULTIPLIERS = 8;

  // register map
  localparam int ADDR_ID = 8'h00;
  localparam int ADDR_CONTROL = 8'h01;
  localparam int ADDR_STATUS = 8'h02;
  localparam int ADDR_EVENTS = 8'h03;
  localparam int ADDR_NOISE = 8'h04;
  localparam int ADDR_COV_INIT = 8'h05;
  localparam int ADDR_COV_SCALE = 8'h06;
  localparam int ADDR_PROC_NOISE = 8'h07;
  localparam int ADDR_MEAN_SCALE = 8'h08;
  localparam int ADDR_MODULATION = 8'h09;
  localparam int ADDR_DROP_COUNT = 8'h0A;
  localparam int ADDR_SUBCARRIERS = 8'h0B;
  localparam int REGISTER_COUNT = 12;

  localparam logic [31:0] ID_VALUE = 32'h454C4A59;
  localparam logic [31:0] NOISE_RESET = 32'h0001_0000;
  localparam logic [31:0] COV_INIT_RESET = 32'h0002_0000;
  localparam logic [31:0] COV_SCALE_RESET = 32'h0000_7E00;
  localparam logic [31:0] PROC_NOISE_RESET = 32'h0000_0800;
  localparam logic [31:0] MEAN_SCALE_RESET = 32'h0000_7F00;

  localparam int EVENT_OVERRUN = 0;
  localparam int EVENT_MISMATCH = 1;
  localparam int EVENT_FLOOR = 2;

  typedef struct packed {
    logic [23:0] noise;
    logic [19:0] cov_init;
    logic [15:0] cov_scale;
    logic [19:0] proc_noise;
    logic [15:0] mean_scale;
    logic [7:0] modulation;
  } config_t;

  function automatic config_t config_reset();
    config_t c;
    c.noise = NOISE_RESET[23:0];
    c.cov_init = COV_INIT_RESET[19:0];
    c.cov_scale = COV_SCALE_RESET[15:0];
    c.proc_noise = PROC_NOISE_RESET[19:0];
    c.mean_scale = MEAN_SCALE_RESET[15:0];
    c.modulation = 8'h00;
    return c;
  endfunction

  // writable bits of each register, 0 for read-only and unmapped
  function automatic logic [31:0] register_write_mask(int address);
    case (address)
      ADDR_NOISE: return 32'h00FF_FFFF;
      ADDR_COV_INIT: return 32'h000F_FFFF;
      ADDR_COV_SCALE: return 32'h0000_FFFF;
      ADDR_PROC_NOISE: return 32'h000F_FFFF;
      ADDR_MEAN_SCALE: return 32'h0000_FFFF;
      ADDR_MODULATION: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  // rounding and saturation
  function automatic longint rnd(longint x, int s);
    if (s == 0)
      return x;
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int n);
    longint high;
    longint low;
    high = (64'sd1 <<< (n - 1)) - 1;
    low = -(64'sd1 <<< (n - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint usat(longint x, int n);
    longint high;
    high = (64'sd1 <<< n) - 1;
    if (x > high)
      return high;
    if (x < 0)
      return 0;
    return x;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // soft-symbol builder
  function automatic int tanh_value(logic [4:0] llr);
    int table_value [32] = '{
      -127, -127, -127, -127, -126, -126, -125, -124,
      -122, -120, -115, -108, -97, -81, -59, -31,
      0, 31, 59, 81, 97, 108, 115, 120,
      122, 124, 125, 126, 126, 127, 127, 127};
    int index;
    index = int'($signed(llr)) + 16;
    return table_value[index];
  endfunction

  function automatic int mean_gain(int m);
    case (m)
      1: return 23170;
      2: return 10362;
      3: return 5056;
      default: return 2513;
    endcase
  endfunction

  function automatic int variance_gain(int m);
    case (m)
      1: return 32768;
      2: return 6554;
      3: return 1560;
      default: return 386;
    endcase
  endfunction

  function automatic void soft_axis(int t0, int t1, int t2, int t3, int m, output longint mu, output longint second);
    longint t [4];
    longint e;
    longint f;
    longint c;
    longint p;
    t[0] = t0;
    t[1] = t1;
    t[2] = t2;
    t[3] = t3;
    e = 128;
    f = 128;
    for (int k = m - 2; k >= 0; k--) begin
      c = 64'sd1 <<< (m - 1 - k);
      p = (t[k + 1] * e) >>> 7;
      f = c * c * 128 - 2 * c * p + f;
      e = c * 128 - p;
    end
    mu = (t[0] * e) >>> 7;
    second = f;
  endfunction

  // one layer: 8 LLRs of 5 bits, m bits an axis
  function automatic void soft_symbol(logic [39:0] llrs, int m, output int mean_re, output int mean_im, output int variance);
    int t [8];
    longint mu_i;
    longint mu_q;
    longint f_i;
    longint f_q;
    longint v;
    for (int b = 0; b < 8; b++)
      t[b] = tanh_value(llrs[5 * b +: 5]);
    soft_axis(t[0], t[2], t[4], t[6], m, mu_i, f_i);
    soft_axis(t[1], t[3], t[5], t[7], m, mu_q, f_q);
    v = max2(f_i + f_q - ((mu_i * mu_i + mu_q * mu_q) >>> 7), 0);
    mean_re = int'(rnd(mu_i * mean_gain(m), 9));
    mean_im = int'(rnd(mu_q * mean_gain(m), 9));
    variance = int'(usat(rnd(v * variance_gain(m), 9), 16));
  endfunction

  // stepping under test, from +revision=A, B, C or D
  function automatic string revision();
    string name;
    name = "A";
    void'($value$plusargs("revision=%s", name));
    if (name != "A" && name != "B" && name != "C" && name != "D")
      $fatal(1, "unknown revision %s, expected A, B, C or D", name);
    return name;
  endfunction

  // the variance floor and FLOOR, which revisions C and D keep
  function automatic bit revision_b();
    string name;
    name = revision();
    return name == "B" || name == "C" || name == "D";
  endfunction

  localparam int FLOOR_VALUE = (1 << 18) - 1;

  // reciprocal, 2^36 / S in Q5.14
  function automatic int recip(int s);
    int n;
    longint z;
    longint m;
    longint i;
    longint y0;
    longint p;
    longint d;
    longint y1;
    if (s == 0)
      return (1 << 19) - 1;
    n = 0;
    while (((s << n) & 32'h0800_0000) == 0)
      n++;
    z = (longint'(s) << n) & 64'hFFF_FFFF;
    m = z >> 12;
    i = (m >> 8) & 64'h7F;
    y0 = (64'sd1 <<< 31) / (32768 + 256 * i + 128);
    p = m * y0;
    d = (64'sd1 <<< 32) - p;
    y1 = min2((y0 * (d >> 16)) >> 15, 65535);
    if (n < 7)
      return int'(y1 >> (7 - n));
    return int'(min2(y1 << (n - 7), (1 << 19) - 1));
  endfunction

  function automatic int pair_index(int i, int j);
    case ({i[1:0], j[1:0]})
      4'b0001: return 0;
      4'b0010: return 1;
      4'b0011: return 2;
      4'b0110: return 3;
      4'b0111: return 4;
      default: return 5;
    endcase
  endfunction

  // filter state of every resource block
  class ellijay_state;
    int diag [BLOCKS][LAYERS];
    int off_re [BLOCKS][PAIRS];
    int off_im [BLOCKS][PAIRS];
    int mean_re [BLOCKS][ANTENNAS][LAYERS];
    int mean_im [BLOCKS][ANTENNAS][LAYERS];

    // revision B variance floor
    bit floor_enabled;
    int floor_count;
    bit last_floor;

    // results of the last subcarrier, for inspection
    int last_s;
    int last_r;
    int last_g_peak;
    int last_k_re [LAYERS];
    int last_k_im [LAYERS];
    int last_fit_re [ANTENNAS];
    int last_scaled_re [ANTENNAS];

    function new(int cov_init);
      floor_enabled = 0;
      floor_count = 0;
      last_floor = 0;
      initialize(cov_init);
    endfunction

    function void initialize(int cov_init);
      for (int b = 0; b < BLOCKS; b++)
        initialize_block(b, cov_init);
    endfunction

    function void initialize_block(int b, int cov_init);
      for (int i = 0; i < LAYERS; i++)
        diag[b][i] = cov_init;
      for (int p = 0; p < PAIRS; p++) begin
        off_re[b][p] = 0;
        off_im[b][p] = 0;
      end
      for (int r = 0; r < ANTENNAS; r++)
        for (int l = 0; l < LAYERS; l++) begin
          mean_re[b][r][l] = 0;
          mean_im[b][r][l] = 0;
        end
    endfunction

    function void copy_block(ellijay_state from, int block);
      diag[block] = from.diag[block];
      off_re[block] = from.off_re[block];
      off_im[block] = from.off_im[block];
      mean_re[block] = from.mean_re[block];
      mean_im[block] = from.mean_im[block];
    endfunction

    function void covariance(int block, int i, int j, output longint re, output longint im);
      if (i == j) begin
        re = diag[block][i];
        im = 0;
      end else if (i < j) begin
        re = off_re[block][pair_index(i, j)];
        im = off_im[block][pair_index(i, j)];
      end else begin
        re = off_re[block][pair_index(j, i)];
        im = -longint'(off_im[block][pair_index(j, i)]);
      end
    endfunction

    // gain engine: returns K and updates (and at the last subcarrier predicts) the covariance
    function void gain(int block, int a_re [LAYERS], int a_im [LAYERS], int v [LAYERS], bit drop, bit last,
                       config_t cfg, output int k_re [LAYERS], output int k_im [LAYERS]);
      longint g_re [LAYERS];
      longint g_im [LAYERS];
      longint sum_re;
      longint sum_im;
      longint p_re;
      longint p_im;
      longint x;
      longint v_sum;
      longint s;
      longint r;
      longint q;
      longint q_re;
      longint q_im;
      longint d;
      longint scale;
      longint noise;
      int p;

      // g = P a*
      for (int i = 0; i < LAYERS; i++) begin
        sum_re = 0;
        sum_im = 0;
        for (int j = 0; j < LAYERS; j++) begin
          covariance(block, i, j, p_re, p_im);
          sum_re += p_re * a_re[j] + p_im * a_im[j];
          sum_im += p_im * a_re[j] - p_re * a_im[j];
        end
        g_re[i] = sat(rnd(sum_re, 13), 20);
        g_im[i] = sat(rnd(sum_im, 13), 20);
      end
      last_g_peak = 0;
      for (int i = 0; i < LAYERS; i++)
        last_g_peak = int'(max2(last_g_peak, max2(max2(g_re[i], -g_re[i]), max2(g_im[i], -g_im[i]))));

      // innovation variance and reciprocal
      x = 0;
      v_sum = 0;
      for (int i = 0; i < LAYERS; i++) begin
        x += a_re[i] * g_re[i] - a_im[i] * g_im[i];
        v_sum += v[i];
      end
      noise = longint'(cfg.noise);
      s = usat(rnd(x, 8) + noise + (v_sum << 8), 28);
      last_floor = floor_enabled && !drop && s < (1 << 18);
      if (last_floor) begin
        s = FLOOR_VALUE;
        floor_count++;
      end
      r = drop ? 0 : recip(int'(s));
      last_s = int'(s);
      last_r = int'(r);

      // Riccati update from the old g
      for (int i = 0; i < LAYERS; i++) begin
        q = sat(rnd(g_re[i] * g_re[i] + g_im[i] * g_im[i], 17), 20);
        d = diag[block][i] - rnd(r * q, 14);
        diag[block][i] = int'(min2(max2(d, 0), (1 << 19) - 1));
      end
      for (int i = 0; i < LAYERS; i++)
        for (int j = i + 1; j < LAYERS; j++) begin
          p = pair_index(i, j);
          q_re = sat(rnd(g_re[i] * g_re[j] + g_im[i] * g_im[j], 17), 20);
          q_im = sat(rnd(g_im[i] * g_re[j] - g_re[i] * g_im[j], 17), 20);
          off_re[block][p] = int'(sat(off_re[block][p] - rnd(r * q_re, 14), 20));
          off_im[block][p] = int'(sat(off_im[block][p] - rnd(r * q_im, 14), 20));
        end
      for (int i = 0; i < LAYERS; i++) begin
        k_re[i] = int'(sat(rnd(r * g_re[i], 16), 20));
        k_im[i] = int'(sat(rnd(r * g_im[i], 16), 20));
        last_k_re[i] = k_re[i];
        last_k_im[i] = k_im[i];
      end

      // prediction to the next symbol
      if (last) begin
        scale = longint'(cfg.cov_scale);
        noise = longint'(cfg.proc_noise);
        for (int i = 0; i < LAYERS; i++)
          diag[block][i] = int'(min2(rnd(diag[block][i] * scale, 15) + noise, (1 << 19) - 1));
        for (int pair = 0; pair < PAIRS; pair++) begin
          off_re[block][pair] = int'(sat(rnd(off_re[block][pair] * scale, 15), 20));
          off_im[block][pair] = int'(sat(rnd(off_im[block][pair] * scale, 15), 20));
        end
      end
    endfunction

    // one lane antenna: innovation, then the mean update or the prediction
    function void lane(int block, int antenna, int a_re [LAYERS], int a_im [LAYERS], int y_re, int y_im,
                       int k_re [LAYERS], int k_im [LAYERS], bit last, config_t cfg);
      longint sum_re;
      longint sum_im;
      longint e_re;
      longint e_im;
      longint h_re;
      longint h_im;
      longint scale;
      sum_re = 0;
      sum_im = 0;
      for (int l = 0; l < LAYERS; l++) begin
        h_re = mean_re[block][antenna][l];
        h_im = mean_im[block][antenna][l];
        sum_re += a_re[l] * h_re - a_im[l] * h_im;
        sum_im += a_re[l] * h_im + a_im[l] * h_re;
      end
      e_re = sat(y_re - rnd(sum_re, 13), 18);
      e_im = sat(y_im - rnd(sum_im, 13), 18);
      last_fit_re[antenna] = int'(rnd(sum_re, 13));
      scale = cfg.mean_scale;
      if (last) begin
        e_re = sat(rnd(scale * e_re, 15), 18);
        e_im = sat(rnd(scale * e_im, 15), 18);
        last_scaled_re[antenna] = int'(e_re);
      end
      for (int l = 0; l < LAYERS; l++) begin
        h_re = mean_re[block][antenna][l];
        h_im = mean_im[block][antenna][l];
        if (last) begin
          h_re = rnd(scale * h_re, 15);
          h_im = rnd(scale * h_im, 15);
        end
        mean_re[block][antenna][l] = int'(sat(h_re + rnd(k_re[l] * e_re - k_im[l] * e_im, 15), 16));
        mean_im[block][antenna][l] = int'(sat(h_im + rnd(k_re[l] * e_im + k_im[l] * e_re, 15), 16));
      end
    endfunction

    // a whole subcarrier: llr and sample words as at the top's ports
    function void subcarrier(int block, logic [159:0] llr, logic [255:0] sample, bit drop, bit last, config_t cfg);
      int a_re [LAYERS];
      int a_im [LAYERS];
      int v [LAYERS];
      int k_re [LAYERS];
      int k_im [LAYERS];
      for (int l = 0; l < LAYERS; l++)
        soft_symbol(llr[40 * l +: 40], int'(cfg.modulation[2 * l +: 2]) + 1, a_re[l], a_im[l], v[l]);
      gain(block, a_re, a_im, v, drop, last, cfg, k_re, k_im);
      for (int r = 0; r < ANTENNAS; r++)
        lane(block, r, a_re, a_im, int'($signed(sample[32 * r +: 16])), int'($signed(sample[32 * r + 16 +: 16])),
             k_re, k_im, last, cfg);
    endfunction

    function logic [127:0] row(int block, int antenna);
      logic [127:0] word;
      for (int u = 0; u < LAYERS; u++) begin
        word[32 * u +: 16] = 16'(mean_re[block][antenna][u]);
        word[32 * u + 16 +: 16] = 16'(mean_im[block][antenna][u]);
      end
      return word;
    endfunction
  endclass

  // one accepted subcarrier as numbered by the top
  class ellijay_subcarrier;
    longint number;
    int position;
    int block;
    int index;
    bit last;
    bit forced_drop;
    logic [159:0] llr;
    config_t cfg;
    longint accepted_at;
    longint earliest;
    longint latest;
    bit drop;
    int s_value;
    int r_value;
    longint samples_low;
    longint samples_high;
    longint issued_by;
  endclass

  // one resource block of one symbol, from its first subcarrier to its rows
  class ellijay_block;
    int block;
    int ordinal;
    ellijay_subcarrier subcarriers [$];
    bit closed;
    bit resolved;
    bit clear_after;
    int clear_cov_init;
    int overtaken;
    longint first_row_at;
    longint last_earliest;
    longint last_latest;
    logic [127:0] rows [ANTENNAS];
    int dropped;
    int overruns;

    // state of the resource block before this block, for diagnosis
    int entry_diag [LAYERS];
    int entry_off_re [PAIRS];
    int entry_off_im [PAIRS];
    int entry_mean_re [ANTENNAS][LAYERS];
    int entry_mean_im [ANTENNAS][LAYERS];
  endclass

  // stream alignment, the drop rule and the rows, at the transaction level with cycle stamps
  class ellijay_model;
    ellijay_state state;
    ellijay_state fresh;
    config_t cfg;

    // sample numbering
    bit counting;
    longint sample_count;
    longint pending_start;
    logic [255:0] samples [longint];
    longint sample_at [$];

    // llr numbering
    bit aligned;
    longint next_sequence;
    int position;
    ellijay_block open_block;
    int block_ordinal;

    // blocks waiting for their rows, oldest first
    ellijay_block closed_blocks [$];
    ellijay_block history [$];
    longint row_taken_at [$];

    // sticky events, counters and their change times
    bit floor_revision;
    bit overrun;
    bit mismatch;
    bit floor;
    int drop_count;
    longint subcarrier_count;
    longint mismatch_at;
    longint alignment_changed_at;

    ellijay_block undecided_block;

    // llr_ready as seen from trace_start: bit 0 high, bit 1 free of reset, initialization,
    // a clear and the close of a cut block. next_trace is the next number after each cycle.
    byte ready_trace [$];
    longint next_trace [$];
    longint trace_start;
    longint bound_number;
    longint bound_scanned;
    longint last_added_at;

    // issue timing bounds
    int sample_lag;
    int liveness;
    int step;
    string error_text;

    function new();
      floor_revision = revision_b();
      cfg = config_reset();
      state = new(int'(cfg.cov_init));
      fresh = new(0);
      sample_lag = 8;
      liveness = 250;
      step = 100;
      core_reset(0);
    endfunction

    function void core_reset(longint now);
      cfg = config_reset();
      state = new(int'(cfg.cov_init));
      state.floor_enabled = floor_revision;
      counting = 0;
      sample_count = 0;
      pending_start = -1;
      samples.delete();
      sample_at.delete();
      aligned = 0;
      next_sequence = 0;
      position = 0;
      open_block = null;
      block_ordinal = 0;
      closed_blocks.delete();
      history.delete();
      row_taken_at.delete();
      overrun = 0;
      mismatch = 0;
      floor = 0;
      drop_count = 0;
      subcarrier_count = 0;
      mismatch_at = -1;
      alignment_changed_at = now;
      error_text = "";
      ready_trace.delete();
      next_trace.delete();
      trace_start = now;
      bound_number = -1;
      bound_scanned = -1;
      last_added_at = -1;
    endfunction

    function void write_register(int address, logic [31:0] data);
      case (address)
        ADDR_NOISE: cfg.noise = data[23:0];
        ADDR_COV_INIT: cfg.cov_init = data[19:0];
        ADDR_COV_SCALE: cfg.cov_scale = data[15:0];
        ADDR_PROC_NOISE: cfg.proc_noise = data[19:0];
        ADDR_MEAN_SCALE: cfg.mean_scale = data[15:0];
        ADDR_MODULATION: cfg.modulation = data[7:0];
        ADDR_EVENTS: begin
          if (data[EVENT_OVERRUN])
            overrun = 0;
          if (data[EVENT_MISMATCH])
            mismatch = 0;
          if (data[EVENT_FLOOR])
            floor = 0;
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] config_register(int address);
      case (address)
        ADDR_NOISE: return 32'(cfg.noise);
        ADDR_COV_INIT: return 32'(cfg.cov_init);
        ADDR_COV_SCALE: return 32'(cfg.cov_scale);
        ADDR_PROC_NOISE: return 32'(cfg.proc_noise);
        ADDR_MEAN_SCALE: return 32'(cfg.mean_scale);
        ADDR_MODULATION: return 32'(cfg.modulation);
        default: return 32'h0;
      endcase
    endfunction

    // samples: counted from the first smp_first after a core reset
    function void sample(bit first, logic [255:0] data, longint now);
      if (!counting && !first)
        return;
      counting = 1;
      if (first)
        pending_start = sample_count;
      samples[sample_count] = data;
      sample_at.push_back(now);
      sample_count++;
    endfunction

    // W as seen at the pins: samples that arrived in or before cycle now
    function longint samples_by(longint now);
      int low;
      int high;
      int middle;
      low = 0;
      high = sample_at.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (sample_at[middle] <= now)
          low = middle + 1;
        else
          high = middle;
      end
      return longint'(low);
    endfunction

    function ellijay_block start_block(int block);
      ellijay_block b;
      b = new();
      b.block = block;
      b.ordinal = block_ordinal;
      block_ordinal++;
      b.first_row_at = -1;
      return b;
    endfunction

    function void add_subcarrier(logic [159:0] llr, bit forced_drop, longint now);
      ellijay_subcarrier s;
      s = new();
      s.number = next_sequence;
      s.position = position;
      s.block = position / BLOCK_SUBCARRIERS;
      s.index = position % BLOCK_SUBCARRIERS;
      s.last = (s.index == BLOCK_SUBCARRIERS - 1);
      s.forced_drop = forced_drop;
      s.llr = llr;
      s.cfg = cfg;
      s.accepted_at = now;
      s.issued_by = 64'h7FFF_FFFF_FFFF_FFFF;
      last_added_at = now;
      if (s.index == 0)
        open_block = start_block(s.block);
      open_block.subcarriers.push_back(s);
      subcarrier_count++;
      if (s.last) begin
        open_block.closed = 1;
        closed_blocks.push_back(open_block);
        history.push_back(open_block);
        open_block = null;
      end
      next_sequence++;
      position++;
    endfunction

    function bit block_open();
      return aligned && (position % BLOCK_SUBCARRIERS != 0) && open_block != null;
    endfunction

    // the top pads an open block with dropped subcarriers up to its twelfth
    function void close_open_block(longint now);
      while (position % BLOCK_SUBCARRIERS != 0)
        add_subcarrier('0, 1, now);
    endfunction

    function void set_mismatch(longint now);
      mismatch = 1;
      mismatch_at = now;
    endfunction

    function void set_aligned(bit value, longint now);
      if (aligned != value)
        alignment_changed_at = now;
      aligned = value;
    endfunction

    // one accepted llr word
    function void llr(bit first, logic [159:0] data, longint now);
      if (first) begin
        if (aligned && position < SYMBOL_SUBCARRIERS) begin
          set_mismatch(now);
          if (block_open())
            close_open_block(now);
        end
        if (pending_start < 0) begin
          if (aligned)
            set_mismatch(now);
          set_aligned(0, now);
          return;
        end
        next_sequence = pending_start;
        pending_start = -1;
        position = 0;
        set_aligned(1, now);
      end else begin
        if (!aligned)
          return;
        if (position >= SYMBOL_SUBCARRIERS) begin
          set_mismatch(now);
          set_aligned(0, now);
          return;
        end
      end
      add_subcarrier(data, 0, now);
    endfunction

    // A clear applies after every block accepted so far, with COV_INIT as written before it. Call it
    // where llr_ready falls for the clear.
    function void clear_after_last_block();
      ellijay_block last;
      if (closed_blocks.size() == 0) begin
        clear_state(int'(cfg.cov_init));
        return;
      end
      last = closed_blocks[closed_blocks.size() - 1];
      last.clear_after = 1;
      last.clear_cov_init = int'(cfg.cov_init);
    endfunction

    function void row_taken(longint now);
      row_taken_at.push_back(now);
    endfunction

    // the earliest cycle at which the row FIFO has room for this block's rows
    function longint room_at(int ordinal);
      int needed;
      needed = 8 * (ordinal + 1) - ROW_FIFO_DEPTH;
      if (needed <= 0)
        return 0;
      if (row_taken_at.size() < needed)
        return -1;
      return row_taken_at[needed - 1];
    endfunction

    // blocks close in the order they open, so history is indexed by ordinal
    function ellijay_block block_by_ordinal(int ordinal);
      if (ordinal < 0 || ordinal >= history.size())
        return null;
      return history[ordinal];
    endfunction

    // drop decisions from the earliest and latest possible issue cycles, and where those leave one
    // open, from llr_ready in the cycles that the stale mark of the subcarrier can take
    function bit decide_drops(ellijay_block b, longint first_row_at);
      ellijay_block older;
      ellijay_subcarrier previous;
      longint own;
      longint earliest;
      longint latest;
      longint previous_earliest;
      longint previous_latest;
      longint older_earliest;
      longint older_latest;
      longint room;
      longint low;
      longint high;
      longint arrival;
      bit stale_seen;

      older = block_by_ordinal(b.ordinal - 2);
      older_earliest = 0;
      older_latest = 0;
      if (older != null) begin
        older_earliest = older.last_earliest + 1;
        older_latest = older.last_latest + liveness;
      end
      previous = null;
      previous_earliest = 0;
      previous_latest = 0;
      b.dropped = 0;
      b.overruns = 0;
      foreach (b.subcarriers[n]) begin
        ellijay_subcarrier s;
        s = b.subcarriers[n];
        own = s.accepted_at + 1;
        if (!s.forced_drop) begin
          if (s.number >= sample_at.size()) begin
            $sformat(error_text, "rows of block %0d before the sample of subcarrier %0d arrived", b.block, s.number);
            return 0;
          end
          own = max2(own, sample_at[s.number] + 1);
        end
        earliest = max2(max2(own, previous_earliest + issue_step(previous, s)), older_earliest);
        latest = max2(max2(own + liveness, previous_latest + step), older_latest);
        if (s.last) begin
          room = room_at(b.ordinal - b.overtaken);
          if (room < 0) begin
            $sformat(error_text, "rows of block %0d with the row FIFO full", b.block);
            return 0;
          end
          earliest = max2(earliest, room + 1);
          latest = max2(latest, room + liveness);
        end
        latest = min2(min2(latest, first_row_at), s.issued_by);
        stale_seen = 0;

        // stale once sample j + 113 has arrived before the issue
        if (s.forced_drop) begin
          s.drop = 1;
        end else begin
          low = max2(samples_by(earliest - sample_lag), s.number + 1);
          high = samples_by(latest);
          if (low <= s.number + STALE_DISTANCE && high > s.number + STALE_DISTANCE) begin
            arrival = sample_at[s.number + STALE_DISTANCE];
            earliest = max2(earliest, stale_hold(s, arrival, stale_seen));
            low = max2(samples_by(earliest - sample_lag), s.number + 1);
          end
          s.samples_low = low;
          s.samples_high = high;
          if (earliest > latest) begin
            $sformat(error_text, "subcarrier %0d (block %0d) waits until %0d at least but is issued by %0d", s.number,
                     b.block, earliest, latest);
            return 0;
          end
          if (stale_seen || low > s.number + STALE_DISTANCE) begin
            s.drop = 1;
            b.overruns++;
          end else if (high <= s.number + STALE_DISTANCE) begin
            s.drop = 0;
          end else if (ready_through(arrival + 1, arrival + sample_lag + 4)) begin
            // llr_ready high while the mark can land: issued before it
            s.drop = 0;
            latest = min2(latest, arrival + sample_lag + 4);
            s.issued_by = min2(s.issued_by, latest);
          end else begin
            $sformat(error_text, "drop of subcarrier %0d (block %0d) is undecided, %0d to %0d samples after it", s.number,
                     b.block, low - s.number - 1, high - s.number - 1);
            return 0;
          end
        end
        s.earliest = earliest;
        s.latest = latest;
        if (s.drop)
          b.dropped++;
        previous = s;
        previous_earliest = earliest;
        previous_latest = latest;
      end
      b.last_earliest = previous_earliest;
      b.last_latest = previous_latest;
      return 1;
    endfunction

    function int issue_step(ellijay_subcarrier previous, ellijay_subcarrier s);
      if (previous == null || previous.forced_drop || s.forced_drop)
        return 1;
      return BLOCK_ISSUE_STEP;
    endfunction

    // the closed block of the row, applied to the state when its first row is seen. Either of the two
    // oldest can finish first, because the older may wait for its block number or slot while the
    // younger issues. One that overtakes reserves its rows before the older, so its room comes a
    // block earlier.
    function ellijay_block resolve(longint first_row_at, int row_block);
      ellijay_block b;
      int index;
      index = -1;
      for (int i = 0; i < closed_blocks.size() && i < 2 && index < 0; i++)
        if (closed_blocks[i].block == row_block)
          index = i;
      if (index < 0) begin
        $sformat(error_text, "a row of block %0d, which is not one of the two oldest closed blocks", row_block);
        return null;
      end
      b = closed_blocks[index];
      closed_blocks.delete(index);
      b.overtaken = index;
      b.first_row_at = first_row_at;
      undecided_block = b;
      if (!decide_drops(b, first_row_at))
        return null;
      save_entry(b);
      foreach (b.subcarriers[n]) begin
        ellijay_subcarrier s;
        logic [255:0] y;
        s = b.subcarriers[n];
        y = '0;
        if (!s.forced_drop)
          if (samples.exists(s.number))
            y = samples[s.number];
        state.subcarrier(b.block, s.llr, y, s.drop, s.last, s.cfg);
        s.s_value = state.last_s;
        s.r_value = state.last_r;
        if (state.last_floor)
          floor = 1;
      end
      for (int r = 0; r < ANTENNAS; r++)
        b.rows[r] = state.row(b.block, r);
      b.resolved = 1;
      if (b.overruns > 0)
        overrun = 1;
      drop_count = int'(min2(drop_count + b.overruns, 65535));
      if (b.clear_after)
        pass_clear(b);
      return b;
    endfunction

    function void save_entry(ellijay_block b);
      b.entry_diag = state.diag[b.block];
      b.entry_off_re = state.off_re[b.block];
      b.entry_off_im = state.off_im[b.block];
      b.entry_mean_re = state.mean_re[b.block];
      b.entry_mean_im = state.mean_im[b.block];
    endfunction

    // rows of a resolved block from another entry state or with other drops, for diagnosis
    function void replay(ellijay_block b, ellijay_block entry, bit use_cov, bit use_means, longint drop_flips,
                         output logic [127:0] rows [ANTENNAS], input longint old_samples = 0,
                         input int sample_shift = 0);
      ellijay_state scratch;
      scratch = new(0);
      scratch.floor_enabled = floor_revision;
      scratch.diag[b.block] = use_cov ? entry.entry_diag : b.entry_diag;
      scratch.off_re[b.block] = use_cov ? entry.entry_off_re : b.entry_off_re;
      scratch.off_im[b.block] = use_cov ? entry.entry_off_im : b.entry_off_im;
      scratch.mean_re[b.block] = use_means ? entry.entry_mean_re : b.entry_mean_re;
      scratch.mean_im[b.block] = use_means ? entry.entry_mean_im : b.entry_mean_im;
      foreach (b.subcarriers[n]) begin
        ellijay_subcarrier s;
        logic [255:0] y;
        s = b.subcarriers[n];
        y = '0;
        if (!s.forced_drop)
          if (samples.exists(s.number - 128 * longint'(old_samples[n]) + sample_shift))
            y = samples[s.number - 128 * longint'(old_samples[n]) + sample_shift];
        scratch.subcarrier(b.block, s.llr, y, s.drop ^ drop_flips[n], s.last, s.cfg);
      end
      for (int r = 0; r < ANTENNAS; r++)
        rows[r] = scratch.row(b.block, r);
    endfunction

    // the previous block of the same resource block since reset
    function ellijay_block previous_visit(ellijay_block b);
      for (int k = b.ordinal - 1; k >= 0; k--)
        if (history[k].block == b.block)
          return history[k];
      return null;
    endfunction

    // A block that overtook an older one hands its clear to that one, because the sweep follows the
    // write-back of both. Blocks accepted after the clear are younger and never take it.
    function void pass_clear(ellijay_block b);
      ellijay_block older;
      older = null;
      foreach (closed_blocks[i])
        if (closed_blocks[i].ordinal < b.ordinal)
          if (older == null || closed_blocks[i].ordinal > older.ordinal)
            older = closed_blocks[i];
      if (older == null) begin
        clear_state(b.clear_cov_init);
        return;
      end
      older.clear_after = 1;
      older.clear_cov_init = b.clear_cov_init;
    endfunction

    // the sweep, and the counters zeroed after the drained blocks have completed
    function void clear_state(int cov_init);
      state.initialize(cov_init);
      drop_count = 0;
      subcarrier_count = 0;
      foreach (closed_blocks[i])
        subcarrier_count += closed_blocks[i].subcarriers.size();
      if (open_block != null)
        subcarrier_count += open_block.subcarriers.size();
    endfunction

    // S with N0 at 0 and the largest g component of a block's first subcarrier after a clear
    function void fresh_subcarrier(logic [159:0] llr, output int s, output int g_peak);
      int a_re [LAYERS];
      int a_im [LAYERS];
      int v [LAYERS];
      int k_re [LAYERS];
      int k_im [LAYERS];
      config_t quiet;
      quiet = cfg;
      quiet.noise = '0;
      fresh.initialize_block(0, int'(cfg.cov_init));
      for (int l = 0; l < LAYERS; l++)
        soft_symbol(llr[40 * l +: 40], int'(cfg.modulation[2 * l +: 2]) + 1, a_re[l], a_im[l], v[l]);
      fresh.gain(0, a_re, a_im, v, 0, 0, quiet, k_re, k_im);
      s = fresh.last_s;
      g_peak = fresh.last_g_peak;
    endfunction

    // llr_ready as the bench saw it in cycle now
    function void ready_seen(longint now, bit high, bit free);
      while (trace_start + ready_trace.size() < now)
        ready_trace.push_back(0);
      if (trace_start + ready_trace.size() == now)
        ready_trace.push_back(byte'({free, high}));
      if (high)
        ready_high(now);
    endfunction

    // the next number once the llrs accepted in cycle now are placed
    function void cycle_end(longint now);
      while (trace_start + next_trace.size() <= now)
        next_trace.push_back(next_sequence);
      next_trace[next_trace.size() - 1] = next_sequence;
    endfunction

    function bit trace_known(longint c, output bit high, output bit free);
      high = 0;
      free = 0;
      if (c < trace_start || c >= trace_start + ready_trace.size())
        return 0;
      high = ready_trace[c - trace_start][0];
      free = ready_trace[c - trace_start][1];
      return 1;
    endfunction

    function longint next_at(longint c);
      if (next_trace.size() == 0 || c < trace_start)
        return 0;
      if (c >= trace_start + next_trace.size())
        return next_trace[next_trace.size() - 1];
      return next_trace[c - trace_start];
    endfunction

    // llr_ready high in cycle now had room in a cycle between now - 3 and now - 1. Every
    // subcarrier 48 or more below the next llr had been issued then, and so had every stale one.
    function void ready_high(longint now);
      longint span_limit;
      longint stale_limit;
      longint limit;
      ellijay_block pending [$];
      span_limit = next_at(now - 2);
      for (longint c = now - 5; c < now - 2; c++)
        span_limit = min2(span_limit, next_at(c));
      span_limit -= READY_SPAN;
      stale_limit = samples_by(now - 3 - sample_lag) - STALE_DISTANCE - 1;
      limit = max2(span_limit, stale_limit);
      if (limit <= bound_number && last_added_at + 4 < bound_scanned)
        return;
      bound_number = limit;
      bound_scanned = now;
      pending = closed_blocks;
      if (open_block != null)
        pending.push_back(open_block);
      foreach (pending[i])
        foreach (pending[i].subcarriers[n]) begin
          ellijay_subcarrier s;
          s = pending[i].subcarriers[n];
          if (s.accepted_at <= now - 4 && (s.number <= span_limit || s.number <= stale_limit))
            s.issued_by = min2(s.issued_by, now);
        end
    endfunction

    function bit known_issued(ellijay_block b, ellijay_subcarrier s, longint by);
      return s.issued_by <= by || (b.first_row_at >= 0 && b.first_row_at <= by);
    endfunction

    function bit ready_through(longint from, longint to);
      bit high;
      bit free;
      for (longint c = from; c <= to; c++)
        if (!trace_known(c, high, free) || !high)
          return 0;
      return 1;
    endfunction

    // The subcarrier that llr_ready low in cycle c shows waiting, when the span and the queued
    // blocks cannot hold it low and every subcarrier that can be stale then lies in one block:
    // the last of them waits, as a block issues in order. alone when it is the only one, so it is
    // the stale one.
    function ellijay_subcarrier stale_suspect(longint c, output bit alone);
      ellijay_block pending [$];
      ellijay_block suspect_block;
      ellijay_subcarrier suspect;
      longint span_limit;
      int blocks;
      int count;
      bit high;
      bit free;
      alone = 0;
      if (!trace_known(c, high, free) || high || !free)
        return null;
      span_limit = next_at(c);
      for (longint k = c - 6; k < c; k++)
        span_limit = max2(span_limit, next_at(k));
      span_limit = span_limit + 2 - READY_SPAN;
      pending = history;
      if (open_block != null)
        pending.push_back(open_block);
      suspect_block = null;
      suspect = null;
      blocks = 0;
      count = 0;
      foreach (pending[i]) begin
        ellijay_block b;
        bit queued;
        b = pending[i];
        if (b.first_row_at >= 0 && b.first_row_at < c - 4)
          continue;
        queued = 0;
        foreach (b.subcarriers[n]) begin
          ellijay_subcarrier s;
          s = b.subcarriers[n];
          if (s.accepted_at > c - 1)
            continue;
          queued = 1;
          if (known_issued(b, s, c - 4))
            continue;
          if (s.number <= span_limit)
            return null;
          if (s.number + STALE_DISTANCE < sample_at.size() && sample_at[s.number + STALE_DISTANCE] <= c - 1) begin
            if (suspect_block != null && suspect_block != b)
              return null;
            suspect_block = b;
            suspect = s;
            count++;
          end
        end
        if (queued)
          blocks++;
      end
      if (blocks + 2 > 7)
        return null;
      alone = (count == 1);
      return suspect;
    endfunction

    // the earliest issue that llr_ready low shows for a subcarrier whose sample j + 113 arrived
    // in cycle arrival, and whether it was seen stale and waiting
    function longint stale_hold(ellijay_subcarrier s, longint arrival, output bit stale_seen);
      longint earliest;
      ellijay_subcarrier suspect;
      bit alone;
      earliest = 0;
      stale_seen = 0;
      for (longint c = arrival + 1; c <= arrival + sample_lag + 4; c++) begin
        suspect = stale_suspect(c, alone);
        if (suspect == s) begin
          earliest = c - 2;
          if (alone)
            stale_seen = 1;
        end
      end
      return earliest;
    endfunction

    // earliest and latest issue of every accepted subcarrier whose rows have not been seen, as
    // decide_drops bounds them, with the rows not yet seen. A last subcarrier without row credit
    // gets now + 1 and no latest.
    function void issue_scan(longint now);
      ellijay_block pending [$];
      longint last_earliest [int];
      longint last_latest [int];
      ellijay_block older;
      ellijay_subcarrier previous;
      longint older_earliest;
      longint older_latest;
      longint previous_earliest;
      longint previous_latest;
      longint own;
      longint room;
      pending = closed_blocks;
      if (open_block != null)
        pending.push_back(open_block);
      foreach (pending[i]) begin
        ellijay_block b;
        b = pending[i];
        older_earliest = 0;
        older_latest = 0;
        if (last_earliest.exists(b.ordinal - 2)) begin
          older_earliest = last_earliest[b.ordinal - 2] + 1;
          older_latest = last_latest[b.ordinal - 2] + liveness;
        end else begin
          older = block_by_ordinal(b.ordinal - 2);
          if (older != null) begin
            older_earliest = older.last_earliest + 1;
            older_latest = older.last_latest + liveness;
          end
        end
        previous = null;
        previous_earliest = 0;
        previous_latest = 0;
        foreach (b.subcarriers[n]) begin
          ellijay_subcarrier s;
          s = b.subcarriers[n];
          own = s.accepted_at + 1;
          if (!s.forced_drop)
            own = max2(own, (s.number < sample_at.size()) ? sample_at[s.number] + 1 : now + 1);
          s.earliest = max2(max2(own, previous_earliest + issue_step(previous, s)), older_earliest);
          s.latest = max2(max2(own + liveness, previous_latest + step), older_latest);
          if (s.last) begin
            room = room_at(b.ordinal - ((i > 0 && may_wait_for_number(pending[i - 1])) ? 1 : 0));
            s.earliest = (room < 0) ? max2(s.earliest, now + 1) : max2(s.earliest, room + 1);
            s.latest = (room < 0) ? 64'h7FFF_FFFF_FFFF_FFFF : max2(s.latest, room + liveness);
          end
          if (s.number >= sample_at.size() && !s.forced_drop)
            s.latest = 64'h7FFF_FFFF_FFFF_FFFF;
          s.latest = min2(s.latest, s.issued_by);
          previous = s;
          previous_earliest = s.earliest;
          previous_latest = s.latest;
        end
        last_earliest[b.ordinal] = previous_earliest;
        last_latest[b.ordinal] = previous_latest;
      end
    endfunction

    // a subcarrier 48 or more below an llr numbered number, accepted in cycle now, that was
    // surely waiting when the room for it was decided, or -1
    function longint span_breach(longint now, longint number);
      ellijay_block pending [$];
      issue_scan(now);
      pending = closed_blocks;
      if (open_block != null)
        pending.push_back(open_block);
      foreach (pending[i])
        foreach (pending[i].subcarriers[n])
          if (pending[i].subcarriers[n].number <= number - READY_SPAN && pending[i].subcarriers[n].earliest >= now - 1)
            return pending[i].subcarriers[n].number;
      return -1;
    endfunction

    // whether some term of the room can have been false in the cycles that set llr_ready in
    // cycle now: a subcarrier possibly waiting 48 or more below the next llr, a possibly stale
    // one, or eight blocks with the llrs in flight
    function bit room_may_lack(longint now);
      ellijay_block pending [$];
      longint span_limit;
      span_limit = next_at(now);
      for (longint c = now - 6; c < now; c++)
        span_limit = max2(span_limit, next_at(c));
      span_limit = span_limit + 2 - READY_SPAN;
      pending = closed_blocks;
      if (open_block != null)
        pending.push_back(open_block);
      if (pending.size() + 2 > 7)
        return 1;
      foreach (pending[i])
        foreach (pending[i].subcarriers[n]) begin
          ellijay_subcarrier s;
          s = pending[i].subcarriers[n];
          if (known_issued(pending[i], s, now - 6))
            continue;
          if (s.number <= span_limit)
            return 1;
          if (s.number + STALE_DISTANCE < samples_by(now))
            return 1;
        end
      return 0;
    endfunction

    // the cycle by which every accepted subcarrier that can be issued without row credit has
    // been issued, as far as the bounds tell
    function longint settled_at(longint now);
      ellijay_block pending [$];
      longint latest;
      issue_scan(now);
      pending = closed_blocks;
      if (open_block != null)
        pending.push_back(open_block);
      latest = -1;
      foreach (pending[i])
        foreach (pending[i].subcarriers[n])
          if (pending[i].subcarriers[n].earliest <= now)
            latest = max2(latest, pending[i].subcarriers[n].latest);
      return latest;
    endfunction

    // a block whose number one of the two blocks before it also has can wait for that one's
    // write-back while the next block issues
    function bit may_wait_for_number(ellijay_block b);
      for (int k = 1; k <= 2; k++) begin
        ellijay_block earlier;
        earlier = block_by_ordinal(b.ordinal - k);
        if (earlier != null && earlier.block == b.block)
          return 1;
      end
      return 0;
    endfunction

    // accepted subcarriers whose rows have not been seen, an upper bound of those waiting
    function int possibly_waiting();
      int count;
      count = 0;
      foreach (closed_blocks[i])
        count += closed_blocks[i].subcarriers.size();
      if (open_block != null)
        count += open_block.subcarriers.size();
      return count;
    endfunction

    function int rows_pending();
      return closed_blocks.size();
    endfunction
  endclass

endpackage
