`timescale 1ns / 1ps

module reciprocal_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic        drop = 1'b0;
  logic        role = 1'b0;
  logic [23:0] value = '0;
  logic        result_valid;
  logic        result_role;
  logic [18:0] result;

  longint      expected [$];
  longint      checked = 0;
  int          errors = 0;

  gain_reciprocal u_reciprocal (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .drop         (drop),
    .role         (role),
    .value_high   (value[23:18]),
    .value_low_n  (~value[17:0]),
    .result_valid (result_valid),
    .result_role  (result_role),
    .result       (result)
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
    while (((s >>> (23 - n)) & 1) == 0) begin
      n++;
    end
    z = (s <<< n) & 64'hFFFFFF;
    m = z >>> 8;
    i = (m >>> 8) & 127;
    y0 = (64'sd1 <<< 31) / (32768 + 256 * i + 128);
    p = m * y0;
    d = (64'sd1 <<< 32) - p;
    y1 = (y0 * (d >>> 16)) >>> 15;
    if (y1 > 65535) begin
      y1 = 65535;
    end
    if (n < 3) begin
      return y1 >>> (3 - n);
    end
    y1 = y1 <<< (n - 3);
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

  // every S in order, with every eighth one dropped further on
  initial begin
    longint count;
    longint stride;
    if (!$value$plusargs("stride=%d", stride)) begin
      stride = 1;
    end
    count = 0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (longint s = 0; s < (64'sd1 <<< 24); s += stride) begin
      start = 1'b1;
      value = 24'(s);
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
