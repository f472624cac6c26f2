package ellijay_stimulus_pkg;
  import ellijay_model_pkg::*;

  // FFT samples and detector llrs of one carrier, from a static channel per resource block
  class detector_source;
    int channel_re [BLOCKS][ANTENNAS][LAYERS];
    int channel_im [BLOCKS][ANTENNAS][LAYERS];
    int bits_per_axis [LAYERS];
    bit junk;
    int weak_percent;
    int noise_amplitude;

    function new(bit junk_data);
      junk = junk_data;
      weak_percent = 10;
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
        magnitude = int'($urandom_range(15, 6));
      if ($urandom_range(99, 0) < 3)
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

endpackage
