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

  output logic         iss_valid,
  output logic [1:0]   iss_phase,
  output logic [1:0]   iss_slot,
  output logic [6:0]   iss_block,
  output logic         iss_first,
  output logic         iss_last,
  output logic         iss_drop,
  output logic [6:0]   iss_seq,
  output logic [127:0] iss_mean,
  output logic [63:0]  iss_var,
  output logic         active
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

  // stages: read, llr register, four layers through four builder stages, beat register
  localparam int STAGES = 10;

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

`ifndef SYNTHESIS
  // a random start can hold the reset chain's five stages high, so the checks
  // arm only after six edges of reset in a row
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk)
    if (reset_edges != 3'd6)
      reset_edges <= reset === 1'b1 ? reset_edges + 3'd1 : 3'd0;

  wire armed = reset_edges == 3'd6;

  buffer_word_current : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    read_checked |-> read_word[175:160] == read_sequence);
`endif

  // llr register, held while its layers go through the builder one a cycle
  logic [159:0] llr;
  logic [7:0]   mode;
  logic         feeding;
  logic [1:0]   layer;
  logic         zero;

  always_ff @(posedge clk)
    if (valid[0]) begin
      llr  <= read_word[159:0];
      mode <= modulation;
      zero <= beat[0].drop;
    end

  always_ff @(posedge clk) begin
    if (reset) begin
      feeding <= 1'b0;
      layer   <= 2'd0;
    end else if (valid[0]) begin
      feeding <= 1'b1;
      layer   <= 2'd0;
    end else if (feeding) begin
      feeding <= layer != 2'd3;
      layer   <= layer + 2'd1;
    end
  end

`ifndef SYNTHESIS
  builder_spacing : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    !(valid[0] && feeding && layer != 2'd3));
`endif

  // soft symbols
  logic               built;
  logic [1:0]         built_layer;
  logic               built_zero;
  logic signed [15:0] mean_re;
  logic signed [15:0] mean_im;
  logic [15:0]        variance;

  // layer select, written out as cases: the variable part-selects that stood here
  // were read wrongly by the reader of the mutant check, which then sent layer 0
  // alone in every beat
  logic [39:0] layer_llr;
  logic [1:0]  layer_mode;

  always_comb begin
    case (layer)
      2'd0: layer_llr = llr[39:0];
      2'd1: layer_llr = llr[79:40];
      2'd2: layer_llr = llr[119:80];
      default: layer_llr = llr[159:120];
    endcase
    case (layer)
      2'd0: layer_mode = mode[1:0];
      2'd1: layer_mode = mode[3:2];
      2'd2: layer_mode = mode[5:4];
      default: layer_mode = mode[7:6];
    endcase
  end

  soft_symbol_layer u_builder (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (feeding),
    .in_layer  (layer),
    .in_zero   (zero),
    .llr       (layer_llr),
    .mode      (layer_mode),
    .out_valid (built),
    .out_layer (built_layer),
    .out_zero  (built_zero),
    .mean_re   (mean_re),
    .mean_im   (mean_im),
    .variance  (variance)
  );

  // beat register, filled a layer a cycle, dropped subcarriers carry zeros
  logic [127:0] beat_mean;
  logic [63:0]  beat_var;

  logic [31:0] built_mean;
  logic [15:0] built_variance;

  assign built_mean     = built_zero ? 32'd0 : {mean_im, mean_re};
  assign built_variance = built_zero ? 16'd0 : variance;

  always_ff @(posedge clk)
    if (built)
      case (built_layer)
        2'd0: begin
          beat_mean[31:0] <= built_mean;
          beat_var[15:0]  <= built_variance;
        end
        2'd1: begin
          beat_mean[63:32] <= built_mean;
          beat_var[31:16]  <= built_variance;
        end
        2'd2: begin
          beat_mean[95:64] <= built_mean;
          beat_var[47:32]  <= built_variance;
        end
        default: begin
          beat_mean[127:96] <= built_mean;
          beat_var[63:48]   <= built_variance;
        end
      endcase

  // broadcast register, the same beat to the gain and every lane
  beat_t last_beat;
  assign last_beat = beat[STAGES-1];

  always_ff @(posedge clk) begin
    if (reset)
      iss_valid <= 1'b0;
    else
      iss_valid <= valid[STAGES-1];
  end

  // a beat launched, on its way or on the pins
  assign active = launch_valid || |valid || iss_valid;

  always_ff @(posedge clk) begin
    iss_phase <= last_beat.phase;
    iss_slot  <= last_beat.slot;
    iss_block <= last_beat.block;
    iss_first <= last_beat.first;
    iss_last  <= last_beat.last;
    iss_drop  <= last_beat.drop;
    iss_seq   <= last_beat.seq;
    iss_mean  <= beat_mean;
    iss_var   <= beat_var;
  end

endmodule
