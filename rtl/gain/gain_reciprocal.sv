module gain_reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        drop,
  input  logic        role,
  input  logic [9:0]  value_high,
  input  logic        value_high_nonzero,
  input  logic [17:0] value_low_n,
  output logic        result_valid,
  output logic        result_role,
  output logic [18:0] result
);

  function automatic logic [15:0] seed_table(input logic [6:0] index);
    case (index)
      7'd0: seed_table = 16'd65280;
      7'd1: seed_table = 16'd64776;
      7'd2: seed_table = 16'd64280;
      7'd3: seed_table = 16'd63791;
      7'd4: seed_table = 16'd63310;
      7'd5: seed_table = 16'd62836;
      7'd6: seed_table = 16'd62368;
      7'd7: seed_table = 16'd61908;
      7'd8: seed_table = 16'd61455;
      7'd9: seed_table = 16'd61008;
      7'd10: seed_table = 16'd60567;
      7'd11: seed_table = 16'd60133;
      7'd12: seed_table = 16'd59705;
      7'd13: seed_table = 16'd59283;
      7'd14: seed_table = 16'd58867;
      7'd15: seed_table = 16'd58457;
      7'd16: seed_table = 16'd58052;
      7'd17: seed_table = 16'd57653;
      7'd18: seed_table = 16'd57260;
      7'd19: seed_table = 16'd56871;
      7'd20: seed_table = 16'd56488;
      7'd21: seed_table = 16'd56111;
      7'd22: seed_table = 16'd55738;
      7'd23: seed_table = 16'd55370;
      7'd24: seed_table = 16'd55007;
      7'd25: seed_table = 16'd54648;
      7'd26: seed_table = 16'd54295;
      7'd27: seed_table = 16'd53946;
      7'd28: seed_table = 16'd53601;
      7'd29: seed_table = 16'd53261;
      7'd30: seed_table = 16'd52924;
      7'd31: seed_table = 16'd52593;
      7'd32: seed_table = 16'd52265;
      7'd33: seed_table = 16'd51941;
      7'd34: seed_table = 16'd51622;
      7'd35: seed_table = 16'd51306;
      7'd36: seed_table = 16'd50994;
      7'd37: seed_table = 16'd50686;
      7'd38: seed_table = 16'd50382;
      7'd39: seed_table = 16'd50081;
      7'd40: seed_table = 16'd49784;
      7'd41: seed_table = 16'd49490;
      7'd42: seed_table = 16'd49200;
      7'd43: seed_table = 16'd48913;
      7'd44: seed_table = 16'd48629;
      7'd45: seed_table = 16'd48349;
      7'd46: seed_table = 16'd48072;
      7'd47: seed_table = 16'd47798;
      7'd48: seed_table = 16'd47527;
      7'd49: seed_table = 16'd47259;
      7'd50: seed_table = 16'd46995;
      7'd51: seed_table = 16'd46733;
      7'd52: seed_table = 16'd46474;
      7'd53: seed_table = 16'd46218;
      7'd54: seed_table = 16'd45964;
      7'd55: seed_table = 16'd45714;
      7'd56: seed_table = 16'd45466;
      7'd57: seed_table = 16'd45221;
      7'd58: seed_table = 16'd44979;
      7'd59: seed_table = 16'd44739;
      7'd60: seed_table = 16'd44501;
      7'd61: seed_table = 16'd44267;
      7'd62: seed_table = 16'd44034;
      7'd63: seed_table = 16'd43804;
      7'd64: seed_table = 16'd43577;
      7'd65: seed_table = 16'd43351;
      7'd66: seed_table = 16'd43129;
      7'd67: seed_table = 16'd42908;
      7'd68: seed_table = 16'd42690;
      7'd69: seed_table = 16'd42473;
      7'd70: seed_table = 16'd42259;
      7'd71: seed_table = 16'd42048;
      7'd72: seed_table = 16'd41838;
      7'd73: seed_table = 16'd41630;
      7'd74: seed_table = 16'd41425;
      7'd75: seed_table = 16'd41221;
      7'd76: seed_table = 16'd41020;
      7'd77: seed_table = 16'd40820;
      7'd78: seed_table = 16'd40622;
      7'd79: seed_table = 16'd40427;
      7'd80: seed_table = 16'd40233;
      7'd81: seed_table = 16'd40041;
      7'd82: seed_table = 16'd39850;
      7'd83: seed_table = 16'd39662;
      7'd84: seed_table = 16'd39475;
      7'd85: seed_table = 16'd39290;
      7'd86: seed_table = 16'd39107;
      7'd87: seed_table = 16'd38926;
      7'd88: seed_table = 16'd38746;
      7'd89: seed_table = 16'd38568;
      7'd90: seed_table = 16'd38391;
      7'd91: seed_table = 16'd38216;
      7'd92: seed_table = 16'd38043;
      7'd93: seed_table = 16'd37871;
      7'd94: seed_table = 16'd37701;
      7'd95: seed_table = 16'd37532;
      7'd96: seed_table = 16'd37365;
      7'd97: seed_table = 16'd37200;
      7'd98: seed_table = 16'd37035;
      7'd99: seed_table = 16'd36873;
      7'd100: seed_table = 16'd36711;
      7'd101: seed_table = 16'd36551;
      7'd102: seed_table = 16'd36393;
      7'd103: seed_table = 16'd36235;
      7'd104: seed_table = 16'd36080;
      7'd105: seed_table = 16'd35925;
      7'd106: seed_table = 16'd35772;
      7'd107: seed_table = 16'd35620;
      7'd108: seed_table = 16'd35469;
      7'd109: seed_table = 16'd35320;
      7'd110: seed_table = 16'd35172;
      7'd111: seed_table = 16'd35025;
      7'd112: seed_table = 16'd34879;
      7'd113: seed_table = 16'd34735;
      7'd114: seed_table = 16'd34592;
      7'd115: seed_table = 16'd34450;
      7'd116: seed_table = 16'd34309;
      7'd117: seed_table = 16'd34169;
      7'd118: seed_table = 16'd34030;
      7'd119: seed_table = 16'd33893;
      7'd120: seed_table = 16'd33756;
      7'd121: seed_table = 16'd33621;
      7'd122: seed_table = 16'd33487;
      7'd123: seed_table = 16'd33354;
      7'd124: seed_table = 16'd33222;
      7'd125: seed_table = 16'd33091;
      7'd126: seed_table = 16'd32961;
      7'd127: seed_table = 16'd32832;
    endcase
  endfunction

  logic [27:0] value;
  logic [4:0]  zeros_high;
  logic [4:0]  zeros_low;
  logic [4:0]  zeros;
  logic        valid_count;
  logic        drop_count;
  logic        role_count;
  logic [27:0] value_count;
  logic [4:0]  zeros_count;
  logic [15:0] mantissa;
  logic        valid_seed;
  logic        drop_seed;
  logic        role_seed;
  logic [4:0]  zeros_seed;
  logic [15:0] mantissa_seed;
  logic [15:0] seed;
  logic [31:0] first_product;
  logic [15:0] error;
  logic        valid_refine;
  logic        role_refine;
  logic [15:0] seed_refine;
  logic [15:0] error_refine;
  logic [12:0] shift_refine;
  logic [31:0] second_product;
  logic [16:0] quotient;
  logic [15:0] refined;

  // leading zeros
  // the low bits arrive inverted through the kept inverters beside the S register,
  // and the zero test of the high bits chooses between the two counts
  assign value = {value_high, ~value_low_n};

  always_comb begin
    zeros_high = 5'd10;
    for (int index = 0; index < 10; index++) begin
      if (value_high[index]) begin
        zeros_high = 5'(9 - index);
      end
    end
  end

  always_comb begin
    zeros_low = 5'd28;
    for (int index = 0; index < 18; index++) begin
      if (value[index]) begin
        zeros_low = 5'(27 - index);
      end
    end
  end

  assign zeros = value_high_nonzero ? zeros_high : zeros_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_count <= 1'b0;
    end else begin
      valid_count <= start;
    end
  end

  always_ff @(posedge clk) begin
    drop_count <= drop;
    role_count <= role;
    value_count <= value;
    zeros_count <= zeros;
  end

  // normalize and seed
  assign mantissa = 16'((value_count << zeros_count) >> 12);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_seed <= 1'b0;
    end else begin
      valid_seed <= valid_count;
    end
  end

  always_ff @(posedge clk) begin
    drop_seed <= drop_count;
    role_seed <= role_count;
    zeros_seed <= zeros_count;
    mantissa_seed <= mantissa;
    seed <= seed_table(mantissa[14:8]);
  end

  // error of the seed
  assign first_product = mantissa_seed * seed;
  assign error = 16'((32'd0 - first_product) >> 16);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_refine <= 1'b0;
    end else begin
      valid_refine <= valid_seed;
    end
  end

  // shift_refine is one-hot over the leading zeros 0 to 11, then saturation, and
  // all zero for a dropped subcarrier, which forces r to 0
  always_ff @(posedge clk) begin
    role_refine <= role_seed;
    seed_refine <= seed;
    error_refine <= error;
    for (int index = 0; index < 12; index++) begin
      shift_refine[index] <= !drop_seed && zeros_seed == 5'(index);
    end
    shift_refine[12] <= !drop_seed && zeros_seed >= 5'd12;
  end

  // newton step and scaling
  assign second_product = seed_refine * error_refine;
  assign quotient = 17'(second_product >> 15);
  assign refined = quotient[16] ? 16'hFFFF : quotient[15:0];

  // the one-hot select as an and-or, so that a random start trips no case check
  logic [18:0] scaled [13];

  assign scaled[0] = 19'(refined >> 7);
  assign scaled[1] = 19'(refined >> 6);
  assign scaled[2] = 19'(refined >> 5);
  assign scaled[3] = 19'(refined >> 4);
  assign scaled[4] = 19'(refined >> 3);
  assign scaled[5] = 19'(refined >> 2);
  assign scaled[6] = 19'(refined >> 1);
  assign scaled[7] = 19'(refined);
  assign scaled[8] = {2'b0, refined, 1'b0};
  assign scaled[9] = {1'b0, refined, 2'b0};
  assign scaled[10] = {refined, 3'b0};
  assign scaled[11] = refined[15] ? 19'h7FFFF : {refined[14:0], 4'b0};
  assign scaled[12] = 19'h7FFFF;

  always_comb begin
    result = '0;
    for (int index = 0; index < 13; index++)
      result = result | ({19{shift_refine[index]}} & scaled[index]);
  end

  assign result_valid = valid_refine;
  assign result_role = role_refine;

endmodule
