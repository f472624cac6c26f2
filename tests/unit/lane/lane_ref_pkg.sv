package lane_ref_pkg;

  function automatic longint rnd(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint sx16(logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint sx20(logic [19:0] value);
    return longint'(signed'(value));
  endfunction

  // one block of twelve beats, means word in and predicted means word out
  function automatic logic [255:0] run_block(
    input logic [255:0] start,
    input logic [63:0]  sample [12],
    input logic [127:0] mean [12],
    input logic [159:0] gain [12],
    input logic [15:0]  alpha
  );
    longint h_re [2][4];
    longint h_im [2][4];
    logic [255:0] result;
    longint scale;

    scale = longint'(alpha);
    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < 4; l++) begin
        h_re[r][l] = sx16(start[128 * r + 32 * l +: 16]);
        h_im[r][l] = sx16(start[128 * r + 32 * l + 16 +: 16]);
      end
    end

    for (int k = 0; k < 12; k++) begin
      for (int r = 0; r < 2; r++) begin
        longint sum_re;
        longint sum_im;
        longint e_re;
        longint e_im;

        // innovation
        sum_re = 0;
        sum_im = 0;
        for (int l = 0; l < 4; l++) begin
          longint a_re;
          longint a_im;
          a_re = sx16(mean[k][32 * l +: 16]);
          a_im = sx16(mean[k][32 * l + 16 +: 16]);
          sum_re += a_re * h_re[r][l] - a_im * h_im[r][l];
          sum_im += a_re * h_im[r][l] + a_im * h_re[r][l];
        end
        e_re = sat(sx16(sample[k][32 * r +: 16]) - rnd(sum_re, 13), 18);
        e_im = sat(sx16(sample[k][32 * r + 16 +: 16]) - rnd(sum_im, 13), 18);

        if (k < 11) begin
          // update
          for (int l = 0; l < 4; l++) begin
            longint k_re;
            longint k_im;
            k_re = sx20(gain[k][40 * l +: 20]);
            k_im = sx20(gain[k][40 * l + 20 +: 20]);
            h_re[r][l] = sat(h_re[r][l] + rnd(k_re * e_re - k_im * e_im, 15), 16);
            h_im[r][l] = sat(h_im[r][l] + rnd(k_re * e_im + k_im * e_re, 15), 16);
          end
        end else begin
          // prediction
          longint ae_re;
          longint ae_im;
          ae_re = sat(rnd(scale * e_re, 15), 18);
          ae_im = sat(rnd(scale * e_im, 15), 18);
          for (int l = 0; l < 4; l++) begin
            longint k_re;
            longint k_im;
            k_re = sx20(gain[k][40 * l +: 20]);
            k_im = sx20(gain[k][40 * l + 20 +: 20]);
            h_re[r][l] = sat(rnd(scale * h_re[r][l], 15) + rnd(k_re * ae_re - k_im * ae_im, 15), 16);
            h_im[r][l] = sat(rnd(scale * h_im[r][l], 15) + rnd(k_re * ae_im + k_im * ae_re, 15), 16);
          end
        end
      end
    end

    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < 4; l++) begin
        result[128 * r + 32 * l +: 16] = h_re[r][l][15:0];
        result[128 * r + 32 * l + 16 +: 16] = h_im[r][l][15:0];
      end
    end
    return result;
  endfunction

endpackage
