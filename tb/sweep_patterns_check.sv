// Check of the reciprocal sweep's pattern family (stimulus package): for every sign word and
// every sweep target, some pattern of the family gives, by the reference model, an S in
// [target/2, target] from a fresh block at the sweep's configuration (COV_INIT 0x30000,
// 256QAM on every layer, NOISE 0). The sweep draws its sign words at random, so this shows that
// it reaches every target at every seed. +patterns=N uses only the first N patterns, for the
// check's failing case. Prints PASS or FAIL as its last verdict line.
module sweep_patterns_check;
  import ellijay_model_pkg::*;
  import ellijay_stimulus_pkg::*;

  initial begin
    ellijay_model model;
    int targets [$];
    int s [SWEEP_PATTERNS];
    int g_peak;
    int patterns;
    int fewest;
    int misses;
    logic [7:0] signs;
    patterns = SWEEP_PATTERNS;
    void'($value$plusargs("patterns=%d", patterns));
    model = new();
    model.cfg.cov_init = 20'h3_0000;
    model.cfg.modulation = 8'hFF;
    sweep_targets(targets);
    fewest = patterns;
    misses = 0;
    for (int word = 0; word < 256; word++) begin
      signs = 8'(word);
      for (int p = 0; p < patterns; p++)
        model.fresh_subcarrier(sweep_pattern(p, signs), s[p], g_peak);
      foreach (targets[t]) begin
        automatic int count = 0;
        for (int p = 0; p < patterns; p++)
          if (s[p] <= targets[t] && 2 * s[p] >= targets[t])
            count++;
        if (count < fewest)
          fewest = count;
        if (count == 0) begin
          misses++;
          if (misses <= 10)
            $display("no pattern gives S in [target/2, target] for target %h with signs %b", targets[t], signs);
        end
      end
    end
    $display("%0d targets, 256 sign words, %0d patterns: fewest patterns in range %0d", targets.size(), patterns,
             fewest);
    if (misses > 0) begin
      $display("FAIL sweep-patterns: %0d target and sign pairs without a pattern", misses);
      $error("sweep pattern family incomplete");
    end else
      $display("PASS sweep-patterns: every target has a pattern under every sign word");
    $finish;
  end
endmodule
