module soft_symbol_layer (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic [1:0]         in_layer,
  input  logic               in_zero,
  input  logic [39:0]        llr,
  input  logic [1:0]         mode,
  output logic               out_valid,
  output logic [1:0]         out_layer,
  output logic               out_zero,
  output logic signed [15:0] mean_re,
  output logic signed [15:0] mean_im,
  output logic [15:0]        variance
);

  function automatic logic signed [7:0] tanh_table(input logic [4:0] value);
    case (value)
      5'd0:  tanh_table = 8'sd0;
      5'd1:  tanh_table = 8'sd31;
      5'd2:  tanh_table = 8'sd59;
      5'd3:  tanh_table = 8'sd81;
      5'd4:  tanh_table = 8'sd97;
      5'd5:  tanh_table = 8'sd108;
      5'd6:  tanh_table = 8'sd115;
      5'd7:  tanh_table = 8'sd120;
      5'd8:  tanh_table = 8'sd122;
      5'd9:  tanh_table = 8'sd124;
      5'd10: tanh_table = 8'sd125;
      5'd11: tanh_table = 8'sd126;
      5'd12: tanh_table = 8'sd126;
      5'd13: tanh_table = 8'sd127;
      5'd14: tanh_table = 8'sd127;
      5'd15: tanh_table = 8'sd127;
      5'd16: tanh_table = -8'sd127;
      5'd17: tanh_table = -8'sd127;
      5'd18: tanh_table = -8'sd127;
      5'd19: tanh_table = -8'sd127;
      5'd20: tanh_table = -8'sd126;
      5'd21: tanh_table = -8'sd126;
      5'd22: tanh_table = -8'sd125;
      5'd23: tanh_table = -8'sd124;
      5'd24: tanh_table = -8'sd122;
      5'd25: tanh_table = -8'sd120;
      5'd26: tanh_table = -8'sd115;
      5'd27: tanh_table = -8'sd108;
      5'd28: tanh_table = -8'sd97;
      5'd29: tanh_table = -8'sd81;
      5'd30: tanh_table = -8'sd59;
      default: tanh_table = -8'sd31;
    endcase
  endfunction

  // layer tags
  logic [3:0] valid;
  logic [1:0] layer [4];
  logic [3:0] zero;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= 4'b0000;
    else
      valid <= {valid[2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    layer[0] <= in_layer;
    zero[0]  <= in_zero;
    for (int s = 1; s < 4; s++) begin
      layer[s] <= layer[s-1];
      zero[s]  <= zero[s-1];
    end
  end

  assign out_valid = valid[3];
  assign out_layer = layer[3];
  assign out_zero  = zero[3];

  // stage 1: table, first two steps of the Gray recursion
  logic signed [7:0]  sign_s1   [2];
  logic signed [7:0]  third_s1  [2];
  logic signed [11:0] expect_s1 [2];
  logic signed [15:0] second_s1 [2];
  logic [1:0]         mode_s1;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [7:0]  t [4];
      logic signed [7:0]  step1;
      logic signed [7:0]  step2;
      logic signed [11:0] e1;
      logic signed [15:0] f1;
      logic signed [19:0] product;
      logic signed [11:0] p2;
      for (int k = 0; k < 4; k++)
        t[k] = tanh_table(llr[10*k + 5*axis +: 5]);
      step1   = t[mode];
      step2   = mode == 2'd3 ? t[2] : t[1];
      e1      = 12'sd256 - 12'(step1);
      f1      = 16'sd640 - 16'(step1) * 16'sd4;
      product = 20'(step2) * 20'(e1);
      p2      = 12'(product >>> 7);
      sign_s1[axis]  <= t[0];
      third_s1[axis] <= t[1];
      case (mode)
        2'd0: begin
          expect_s1[axis] <= 12'sd128;
          second_s1[axis] <= 16'sd128;
        end
        2'd1: begin
          expect_s1[axis] <= e1;
          second_s1[axis] <= f1;
        end
        default: begin
          expect_s1[axis] <= 12'sd512 - p2;
          second_s1[axis] <= 16'sd2048 - 16'(p2) * 16'sd8 + f1;
        end
      endcase
    end
    mode_s1 <= mode;
  end

  // stage 2: last step for 256QAM
  logic signed [7:0]  sign_s2   [2];
  logic signed [11:0] expect_s2 [2];
  logic signed [15:0] second_s2 [2];
  logic [1:0]         mode_s2;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [19:0] product;
      logic signed [11:0] p3;
      product = 20'(third_s1[axis]) * 20'(expect_s1[axis]);
      p3      = 12'(product >>> 7);
      sign_s2[axis] <= sign_s1[axis];
      if (mode_s1 == 2'd3) begin
        expect_s2[axis] <= 12'sd1024 - p3;
        second_s2[axis] <= 16'sd8192 - 16'(p3) * 16'sd16 + second_s1[axis];
      end else begin
        expect_s2[axis] <= expect_s1[axis];
        second_s2[axis] <= second_s1[axis];
      end
    end
    mode_s2 <= mode_s1;
  end

  // stage 3: soft means in Q.7
  logic signed [11:0] mu_s3 [2];
  logic signed [16:0] second_sum_s3;
  logic [1:0]         mode_s3;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [19:0] product;
      product = 20'(sign_s2[axis]) * 20'(expect_s2[axis]);
      mu_s3[axis] <= 12'(product >>> 7);
    end
    second_sum_s3 <= 17'(second_s2[0]) + 17'(second_s2[1]);
    mode_s3       <= mode_s2;
  end

  // stage 4: variance in Q.7 and scaled means
  logic [15:0] spread_s4;
  logic [1:0]  mode_s4;

  always_ff @(posedge clk) begin
    logic signed [15:0] scale;
    logic        [23:0] power;
    logic signed [17:0] spread;
    logic signed [27:0] re_product;
    logic signed [27:0] im_product;
    case (mode_s3)
      2'd0:    scale = 16'sd23170;
      2'd1:    scale = 16'sd10362;
      2'd2:    scale = 16'sd5056;
      default: scale = 16'sd2513;
    endcase
    power      = 24'(mu_s3[0] * mu_s3[0]) + 24'(mu_s3[1] * mu_s3[1]);
    spread     = 18'(second_sum_s3) - 18'(power >> 7);
    re_product = 28'(mu_s3[0]) * 28'(scale);
    im_product = 28'(mu_s3[1]) * 28'(scale);
    spread_s4 <= spread < 0 ? 16'd0 : 16'(spread);
    mean_re   <= 16'((re_product + 28'sd256) >>> 9);
    mean_im   <= 16'((im_product + 28'sd256) >>> 9);
    mode_s4   <= mode_s3;
  end

  // variance in Q2.14, taken by the beat register
  logic [15:0] weight;
  logic [31:0] weighted;
  logic [22:0] rounded;

  always_comb begin
    case (mode_s4)
      2'd0:    weight = 16'd32768;
      2'd1:    weight = 16'd6554;
      2'd2:    weight = 16'd1560;
      default: weight = 16'd386;
    endcase
    weighted = spread_s4 * weight;
    rounded  = 23'((weighted + 32'd256) >> 9);
    variance = rounded > 23'd65535 ? 16'hFFFF : rounded[15:0];
  end

endmodule
