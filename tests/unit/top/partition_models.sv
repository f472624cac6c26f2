module gain (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic [1:0]   spare_in,
  output logic [1:0]   spare_out,
  input  logic         clear,
  output logic         ready,
  input  logic         iss_valid,
  input  logic [1:0]   iss_phase,
  input  logic [1:0]   iss_slot,
  input  logic [6:0]   iss_block,
  input  logic         iss_first,
  input  logic         iss_last,
  input  logic         iss_drop,
  input  logic [127:0] iss_mean,
  input  logic [63:0]  iss_var,
  output logic         gain_valid,
  output logic [159:0] gain_k,
  input  logic [23:0]  cfg_noise,
  input  logic [19:0]  cfg_cov_init,
  input  logic [15:0]  cfg_cov_scale,
  input  logic [19:0]  cfg_proc_noise
);

  int unsigned sweep;
  longint      cycle;
  logic        reset_q;
  longint      due [$];
  logic [159:0] value [$];

  assign scan_out  = '0;
  assign spare_out = '0;

  always_ff @(posedge clk) begin
    cycle   <= cycle + 1;
    reset_q <= reset;
    if (reset_q || clear) begin
      sweep <= 130;
      ready <= 1'b0;
    end else if (sweep != 0) begin
      sweep <= sweep - 1;
      ready <= sweep == 1;
    end
    if (reset_q) begin
      due.delete();
      value.delete();
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= 1'b0;
      if (iss_valid) begin
        // K leaves the engine as in the schedule: 21 cycles after a single beat, 35 and 29 in a pair
        due.push_back(cycle + (iss_phase == 2'd0 ? 21 : iss_phase == 2'd1 ? 35 : 29));
        value.push_back({iss_drop, iss_last, iss_first, iss_block, iss_slot, iss_phase, 18'd0, iss_mean});
      end
      if (due.size() != 0 && due[0] <= cycle) begin
        gain_valid <= 1'b1;
        gain_k     <= value[0];
        void'(due.pop_front());
        void'(value.pop_front());
      end
    end
  end

endmodule

module lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic [1:0]   spare_in,
  output logic [1:0]   spare_out,
  input  logic         clear,
  output logic         ready,
  input  logic [1:0]   lane_index,
  input  logic [15:0]  cfg_mean_scale,
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [63:0]  smp_data,
  input  logic         iss_valid,
  input  logic [1:0]   iss_slot,
  input  logic [6:0]   iss_block,
  input  logic         iss_first,
  input  logic         iss_last,
  input  logic [6:0]   iss_seq,
  input  logic [127:0] iss_mean,
  input  logic         gain_valid,
  input  logic [159:0] gain_k,
  output logic         row_valid,
  output logic         row_antenna,
  output logic [6:0]   row_block,
  output logic [127:0] row_data
);

  int unsigned  sweep;
  longint       cycle;
  logic         reset_q;
  logic [6:0]   beat_block [$];
  logic         beat_last  [$];
  logic [6:0]   beat_seq   [$];
  longint       row_due    [$];
  logic [7:0]   row_tag    [$];
  logic [127:0] row_value  [$];
  logic         started;
  logic [63:0]  delay [128];
  logic [6:0]   count;

  assign scan_out  = '0;
  assign spare_out = '0;

  always_ff @(posedge clk) begin
    cycle   <= cycle + 1;
    reset_q <= reset;
    if (reset_q || clear) begin
      sweep <= 130;
      ready <= 1'b0;
    end else if (sweep != 0) begin
      sweep <= sweep - 1;
      ready <= sweep == 1;
    end
    if (reset_q) begin
      started <= 1'b0;
      count   <= '0;
    end else if (smp_valid && (started || smp_first)) begin
      started <= 1'b1;
      delay[started ? count : 7'd0] <= smp_data;
      count <= (started ? count : 7'd0) + 7'd1;
    end
    if (reset_q) begin
      beat_block.delete();
      beat_last.delete();
      beat_seq.delete();
      row_due.delete();
      row_tag.delete();
      row_value.delete();
      row_valid <= 1'b0;
    end else begin
      row_valid <= 1'b0;
      if (iss_valid) begin
        beat_block.push_back(iss_block);
        beat_last.push_back(iss_last);
        beat_seq.push_back(iss_seq);
      end
      if (gain_valid) begin
        if (beat_block.size() == 0)
          $error("lane %0d: gain vector without a beat", lane_index);
        else begin
          if (beat_last[0])
            for (int a = 0; a < 2; a++) begin
              // rows leave 8 cycles after K, staggered 2k cycles by lane
              row_due.push_back(cycle + 8 + 2 * lane_index + a);
              row_tag.push_back({a[0], beat_block[0]});
              row_value.push_back({delay[beat_seq[0]], 32'(lane_index), 32'(a)});
            end
          void'(beat_block.pop_front());
          void'(beat_last.pop_front());
          void'(beat_seq.pop_front());
        end
      end
      if (row_due.size() != 0 && row_due[0] <= cycle) begin
        row_valid   <= 1'b1;
        row_antenna <= row_tag[0][7];
        row_block   <= row_tag[0][6:0];
        row_data    <= row_value[0];
        void'(row_due.pop_front());
        void'(row_tag.pop_front());
        void'(row_value.pop_front());
      end
    end
  end

endmodule
