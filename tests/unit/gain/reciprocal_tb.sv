`timescale 1ns / 1ps

module reciprocal_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic        drop = 1'b0;
  logic        role = 1'b0;
  logic [27:0] value = '0;
  logic        result_valid;
  logic        result_role;
  logic [18:0] result;

  longint      expected [$];
  longint      checked = 0;
  int          errors = 0;

  gain_reciprocal u_reciprocal (
    .clk                (clk),
    .reset              (reset),
    .start              (start),
    .drop               (drop),
    .role               (role),
    .value_high         (value[27:18]),
    .value_high_nonzero (value[27:18] != 10'd0),
    .value_low_n        (~value[17:0]),
    .result_valid       (result_valid),
    .result_role        (result_role),
    .result             (result)
  );

  always #5 clk = ~clk;

  function automatic longint recip(longint s);
    int     n;
    longint z;
    longint m;
    longint i;
    longint y0;
    longint p;
    longint d;
    longint y1;
    if (s == 0) begin
      return (64'sd1 <<< 19) - 1;
    end
    n = 0;
    while (((s >>> (27 - n)) & 1) == 0) begin
      n++;
    end
    z = (s <<< n) & 64'hFFFFFFF;
    m = z >>> 12;
    i = (m >>> 8) & 127;
    y0 = (64'sd1 <<< 31) / (32768 + 256 * i + 128);
    p = m * y0;
    d = (64'sd1 <<< 32) - p;
    y1 = (y0 * (d >>> 16)) >>> 15;
    if (y1 > 65535) begin
      y1 = 65535;
    end
    if (n < 7) begin
      return y1 >>> (7 - n);
    end
    y1 = y1 <<< (n - 7);
    return y1 > (64'sd1 <<< 19) - 1 ? (64'sd1 <<< 19) - 1 : y1;
  endfunction

  always @(negedge clk) begin
    if (result_valid) begin
      if (expected.size() == 0) begin
        $error("result with none expected");
        errors++;
      end else begin
        if (longint'(result) != expected[0] || result_role != 1'(checked % 2)) begin
          $error("recip of %0d: got %0d expected %0d", checked, result, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
        checked++;
      end
    end
  end

  // every S below 2^24 in order, then every sixteenth one at a random offset, which
  // still gives every mantissa there, with every eighth one dropped further on
  initial begin
    longint count;
    longint stride;
    longint s;
    if (!$value$plusargs("stride=%d", stride)) begin
      stride = 1;
    end
    count = 0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (longint step = 0; step < (64'sd1 <<< 24) + (64'sd15 <<< 20); step += stride) begin
      s = step < (64'sd1 <<< 24) ? step : (step - (64'sd1 <<< 24)) * 16 + (64'sd1 <<< 24) + $urandom_range(15);
      start = 1'b1;
      value = 28'(s);
      drop = count % 8 == 7 && s > 100000;
      role = 1'(count % 2);
      expected.push_back(drop ? 0 : recip(s));
      count++;
      @(negedge clk);
    end
    start = 1'b0;
    repeat (6) @(negedge clk);
    $display("checked %0d values", checked);
    if (errors != 0 || checked != count) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
