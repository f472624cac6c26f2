package ellijay_stimulus_pkg;
  import ellijay_model_pkg::*;

  // FFT samples and detector llrs of one carrier, from a static channel per resource block
  class detector_source;
    int channel_re [BLOCKS][ANTENNAS][LAYERS];
    int channel_im [BLOCKS][ANTENNAS][LAYERS];
    int bits_per_axis [LAYERS];
    bit junk;
    int weak_percent;
    int wrong_percent;
    int strong_minimum;
    int noise_amplitude;

    function new(bit junk_data);
      junk = junk_data;
      weak_percent = 10;
      wrong_percent = 3;
      strong_minimum = 6;
      noise_amplitude = 120;
      for (int l = 0; l < LAYERS; l++)
        bits_per_axis[l] = 1;
      for (int b = 0; b < BLOCKS; b++)
        for (int r = 0; r < ANTENNAS; r++)
          for (int l = 0; l < LAYERS; l++) begin
            channel_re[b][r][l] = signed_random(2600);
            channel_im[b][r][l] = signed_random(2600);
          end
    endfunction

    static function int signed_random(int limit);
      return int'($urandom_range(2 * limit, 0)) - limit;
    endfunction

    function void set_modulation(logic [7:0] modulation);
      for (int l = 0; l < LAYERS; l++)
        bits_per_axis[l] = int'(modulation[2 * l +: 2]) + 1;
    endfunction

    // 3GPP Gray mapping of one axis, unit mean energy per symbol
    static function real axis_level(int bits [4], int m);
      real level;
      real energy;
      level = 1.0;
      if (m > 1) begin
        level = 2.0 - (1 - 2 * bits[m - 1]);
        for (int k = m - 2; k >= 1; k--)
          level = (2.0 ** (m - k)) - (1 - 2 * bits[k]) * level;
      end
      case (m)
        1: energy = 2.0;
        2: energy = 10.0;
        3: energy = 42.0;
        default: energy = 170.0;
      endcase
      return (1 - 2 * bits[0]) * level / $sqrt(energy);
    endfunction

    // llr of one bit, positive for 0, sometimes weak or wrong
    function logic [4:0] bit_llr(int value);
      int magnitude;
      if ($urandom_range(99, 0) < weak_percent)
        magnitude = int'($urandom_range(5, 0));
      else
        magnitude = int'($urandom_range(15, strong_minimum));
      if ($urandom_range(99, 0) < wrong_percent)
        value = 1 - value;
      if (value == 0)
        return 5'(magnitude);
      return 5'(-magnitude - int'($urandom_range(1, 0)));
    endfunction

    function void next(int block, output logic [255:0] sample, output logic [159:0] llr);
      int i_bits [4];
      int q_bits [4];
      real symbol_re [LAYERS];
      real symbol_im [LAYERS];
      real y_re;
      real y_im;
      if (junk) begin
        for (int w = 0; w < 8; w++)
          sample[32 * w +: 32] = $urandom();
        for (int w = 0; w < 5; w++)
          llr[32 * w +: 32] = $urandom();
        return;
      end
      llr = '0;
      for (int l = 0; l < LAYERS; l++) begin
        for (int k = 0; k < 4; k++) begin
          i_bits[k] = int'($urandom_range(1, 0));
          q_bits[k] = int'($urandom_range(1, 0));
        end
        symbol_re[l] = axis_level(i_bits, bits_per_axis[l]);
        symbol_im[l] = axis_level(q_bits, bits_per_axis[l]);
        for (int k = 0; k < 4; k++) begin
          llr[40 * l + 10 * k +: 5] = (k < bits_per_axis[l]) ? bit_llr(i_bits[k]) : 5'($urandom());
          llr[40 * l + 10 * k + 5 +: 5] = (k < bits_per_axis[l]) ? bit_llr(q_bits[k]) : 5'($urandom());
        end
      end
      for (int r = 0; r < ANTENNAS; r++) begin
        y_re = 0.0;
        y_im = 0.0;
        for (int l = 0; l < LAYERS; l++) begin
          y_re += symbol_re[l] * channel_re[block][r][l] - symbol_im[l] * channel_im[block][r][l];
          y_im += symbol_re[l] * channel_im[block][r][l] + symbol_im[l] * channel_re[block][r][l];
        end
        sample[32 * r +: 16] = 16'($rtoi(y_re) + signed_random(noise_amplitude));
        sample[32 * r + 16 +: 16] = 16'($rtoi(y_im) + signed_random(noise_amplitude));
      end
    endfunction
  endclass

  // The reciprocal sweep's family of LLR patterns: 256QAM at full strength (every LLR at -16 or
  // +15, so every axis sits on one of its eight levels), axis 0 (layer 0's I) at level choice
  // index[8:6], axis 1 (layer 0's Q) at index[5:3] and the other six axes at index[2:0], with the
  // sign bit of axis k from signs[k]. Which S each pattern gives is the model's answer; the
  // sweep_patterns check shows that, for every one of the 256 sign words, some pattern of the
  // family fits every sweep target of both parts.
  localparam int SWEEP_PATTERNS = 512;

  function automatic logic [159:0] sweep_pattern(int index, logic [7:0] signs);
    logic [159:0] word;
    int choice;
    word = '0;
    for (int l = 0; l < LAYERS; l++)
      for (int axis = 0; axis < 2; axis++) begin
        case (2 * l + axis)
          0: choice = (index >> 6) & 7;
          1: choice = (index >> 3) & 7;
          default: choice = index & 7;
        endcase
        // the sign bit of the axis, then its three level bits
        word[40 * l + 5 * axis +: 5] = signs[2 * l + axis] ? 5'b10000 : 5'd15;
        for (int j = 0; j < 3; j++)
          word[40 * l + 5 * (2 + 2 * j + axis) +: 5] = choice[j] ? 5'b10000 : 5'd15;
      end
    return word;
  endfunction

  // The sweep runs in two parts, each from a clear with its own COV_INIT. Part 0 covers S of
  // 2^19 to 2^23, part 1 covers 2^24 to 2^27 + 1. S of 2^28 - 1 is out of reach, because the
  // builder's soft means and the registers give at most 236,436,479.
  localparam int SWEEP_PARTS = 2;
  localparam logic [19:0] SWEEP_COV_INIT [SWEEP_PARTS] = '{20'h3_0000, 20'h7_FFFF};
  localparam int SWEEP_NOISE_LIMIT = (1 << 24) - 1;

  // the targets of S of one part: powers of two and one either side, and both ends of every
  // eighth seed interval of the reciprocal at one exponent
  function automatic void sweep_targets(int part, ref int targets [$]);
    int low_power;
    int high_power;
    int shift;
    low_power = (part == 0) ? 19 : 24;
    high_power = (part == 0) ? 23 : 27;
    shift = (part == 0) ? 5 : 11;
    targets.delete();
    for (int n = high_power; n >= low_power; n--)
      for (int offset = -1; offset <= 1; offset++)
        targets.push_back((1 << n) + offset);
    for (int i = 0; i < 128; i += 8) begin
      targets.push_back((32'h8000 + 256 * i) << shift);
      targets.push_back(((32'h8000 + 256 * i + 255) << shift) + (1 << shift) - 1);
    end
  endfunction

  // an S from the llrs that NOISE can bring to the target, from at least half of it
  function automatic bit sweep_fits(int s, int target);
    return s <= target && 2 * s >= target && target - s <= SWEEP_NOISE_LIMIT;
  endfunction

endpackage
