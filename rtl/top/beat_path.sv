module beat_path (
  input  logic         clk,
  input  logic         reset,
  input  logic [7:0]   modulation,

  input  logic         launch_valid,
  input  logic [1:0]   launch_phase,
  input  logic [1:0]   launch_slot,
  input  logic [6:0]   launch_block,
  input  logic         launch_first,
  input  logic         launch_last,
  input  logic         launch_drop,
  input  logic         launch_empty,
  input  logic [15:0]  launch_sequence,

  output logic         read,
  output logic [6:0]   read_address,
  input  logic [191:0] read_word,

  output logic         gain_valid,
  output logic [1:0]   gain_phase,
  output logic [1:0]   gain_slot,
  output logic [6:0]   gain_block,
  output logic         gain_first,
  output logic         gain_last,
  output logic         gain_drop,
  output logic [127:0] gain_mean,
  output logic [63:0]  gain_var,

  output logic [1:0]   lane_valid,
  output logic [1:0]   lane_phase [2],
  output logic [1:0]   lane_slot  [2],
  output logic [6:0]   lane_block [2],
  output logic [1:0]   lane_first,
  output logic [1:0]   lane_last,
  output logic [6:0]   lane_seq   [2],
  output logic [127:0] lane_mean  [2]
);

  typedef struct packed {
    logic [1:0] phase;
    logic [1:0] slot;
    logic [6:0] block;
    logic       first;
    logic       last;
    logic       drop;
    logic [6:0] seq;
  } beat_t;

  // stages: read, llr register, four builder stages, beat register
  localparam int STAGES = 7;

  logic [STAGES-1:0] valid;
  beat_t             beat [STAGES];

  assign read         = launch_valid && !launch_empty;
  assign read_address = launch_sequence[6:0];

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[STAGES-2:0], launch_valid};
  end

  always_ff @(posedge clk) begin
    beat[0] <= '{launch_phase, launch_slot, launch_block, launch_first, launch_last,
                 launch_drop, launch_sequence[6:0]};
    for (int s = 1; s < STAGES; s++)
      beat[s] <= beat[s-1];
  end

  // buffer word check against the issued sequence number
  logic [15:0] read_sequence;
  logic        read_checked;

  always_ff @(posedge clk) begin
    read_sequence <= launch_sequence;
    read_checked  <= launch_valid && !launch_empty;
  end

  buffer_word_current : assert property (@(posedge clk) disable iff (reset)
    read_checked |-> read_word[175:160] == read_sequence);

  // llr register
  logic [159:0] llr;
  logic [7:0]   mode;

  always_ff @(posedge clk) begin
    llr  <= read_word[159:0];
    mode <= modulation;
  end

  // soft symbols
  logic signed [15:0] mean_re  [4];
  logic signed [15:0] mean_im  [4];
  logic [15:0]        variance [4];

  for (genvar l = 0; l < 4; l++) begin : g_layer
    soft_symbol_layer u_layer (
      .clk      (clk),
      .llr      (llr[40*l +: 40]),
      .mode     (mode[2*l +: 2]),
      .mean_re  (mean_re[l]),
      .mean_im  (mean_im[l]),
      .variance (variance[l])
    );
  end

  // beat register, dropped subcarriers carry zeros
  logic [127:0] beat_mean;
  logic [63:0]  beat_var;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      beat_mean[32*l +: 32] <= beat[STAGES-2].drop ? 32'd0 : {mean_im[l], mean_re[l]};
      beat_var[16*l +: 16]  <= beat[STAGES-2].drop ? 16'd0 : variance[l];
    end
  end

  // broadcast registers, one for the gain and one for each side's lanes
  wire   beat_valid = valid[STAGES-1];
  beat_t last_beat;
  assign last_beat  = beat[STAGES-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_valid <= 1'b0;
      lane_valid <= 2'b00;
    end else begin
      gain_valid <= beat_valid;
      lane_valid <= {2{beat_valid}};
    end
  end

  always_ff @(posedge clk) begin
    gain_phase <= last_beat.phase;
    gain_slot  <= last_beat.slot;
    gain_block <= last_beat.block;
    gain_first <= last_beat.first;
    gain_last  <= last_beat.last;
    gain_drop  <= last_beat.drop;
    gain_mean  <= beat_mean;
    gain_var   <= beat_var;
    for (int side = 0; side < 2; side++) begin
      lane_phase[side] <= last_beat.phase;
      lane_slot[side]  <= last_beat.slot;
      lane_block[side] <= last_beat.block;
      lane_first[side] <= last_beat.first;
      lane_last[side]  <= last_beat.last;
      lane_seq[side]   <= last_beat.seq;
      lane_mean[side]  <= beat_mean;
    end
  end

endmodule
