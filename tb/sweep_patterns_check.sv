// Check of the reciprocal sweep's pattern family (stimulus package): for every sign word and
// every sweep target of both parts, some pattern of the family gives, by the reference model,
// an S that fits the target (sweep_fits) from a fresh block at the part's configuration (its
// COV_INIT, 256QAM on every layer, NOISE 0). The sweep draws its sign words at random, so this
// shows that it reaches every target at every seed. +patterns=N uses only the first N patterns,
// for the check's failing case. Prints PASS or FAIL as its last verdict line.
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
    int total;
    logic [7:0] signs;
    patterns = SWEEP_PATTERNS;
    void'($value$plusargs("patterns=%d", patterns));
    model = new();
    model.cfg.modulation = 8'hFF;
    fewest = patterns;
    misses = 0;
    total = 0;
    for (int part = 0; part < SWEEP_PARTS; part++) begin
      model.cfg.cov_init = SWEEP_COV_INIT[part];
      sweep_targets(part, targets);
      total += targets.size();
      for (int word = 0; word < 256; word++) begin
        signs = 8'(word);
        for (int p = 0; p < patterns; p++)
          model.fresh_subcarrier(sweep_pattern(p, signs), s[p], g_peak);
        foreach (targets[t]) begin
          automatic int count = 0;
          for (int p = 0; p < patterns; p++)
            if (sweep_fits(s[p], targets[t]))
              count++;
          if (count < fewest)
            fewest = count;
          if (count == 0) begin
            misses++;
            if (misses <= 10)
              $display("no pattern fits target %h of part %0d with signs %b", targets[t], part, signs);
          end
        end
      end
    end
    $display("%0d targets, 256 sign words, %0d patterns: fewest patterns in range %0d", total, patterns, fewest);
    if (misses > 0) begin
      $display("FAIL sweep-patterns: %0d target and sign pairs without a pattern", misses);
      $error("sweep pattern family incomplete");
    end else
      $display("PASS sweep-patterns: every target has a pattern under every sign word");
    $finish;
  end
endmodule
