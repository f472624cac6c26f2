`timescale 1ns/10ps

module scan_shift_tb;
  import scan_chains::*;

  localparam int PATTERN = 64;

  // shift clocks, both at 100 MHz
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;
  wire          llr_ready, row_valid, reg_ack;
  wire  [6:0]   row_block;
  wire  [2:0]   row_antenna;
  wire  [127:0] row_data;
  wire  [31:0]  reg_rdata;

  ellijay dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_first   (1'b0),
    .smp_data    (256'b0),
    .llr_valid   (1'b0),
    .llr_first   (1'b0),
    .llr_data    (160'b0),
    .llr_ready   (llr_ready),
    .row_valid   (row_valid),
    .row_ready   (1'b0),
    .row_block   (row_block),
    .row_antenna (row_antenna),
    .row_data    (row_data),
    .reg_clk     (clk),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_write   (1'b0),
    .reg_addr    (8'b0),
    .reg_wdata   (32'b0),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // each chain gets its own pseudo-random stream, and each bit must come
  // out exactly LENGTH shifts after it went in, inverted where the chain
  // has an odd number of inversions
  logic [31:0] state [CHAINS];
  logic        sent  [CHAINS][LONGEST + PATTERN];
  int          errors [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1 + chain * 32'h9E3779B9;
      errors[chain] = 0;
    end

    for (int shift = 0; shift < LONGEST + PATTERN; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain] && shift < LENGTH[chain] + PATTERN
            && scan_out[OUTPUT_BIT[chain]] !== (sent[chain][shift - LENGTH[chain]] ^ INVERTED[chain])) begin
          if (errors[chain] == 0)
            $display("chain %0d: bit %0d came out as %b after %0d shifts", chain, shift - LENGTH[chain],
                     scan_out[OUTPUT_BIT[chain]], LENGTH[chain]);
          errors[chain]++;
        end
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        sent[chain][shift] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (errors[chain] != 0) begin
          $display("chain %0d: %0d of %0d bits wrong", chain, errors[chain], PATTERN);
          failed++;
        end
      if (failed != 0) begin
        $display("FAIL scan shift: %0d of %0d chains lose the pattern", failed, CHAINS);
        $error("scan shift failed");
      end else
        $display("PASS scan shift: %0d chains of %0d to %0d flops, %0d bits each out after exactly the chain's length",
                 CHAINS, SHORTEST, LONGEST, PATTERN);
    end
    $finish;
  end

endmodule
