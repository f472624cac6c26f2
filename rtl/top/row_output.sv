module row_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   lane_row_valid,
  input  logic [3:0]   lane_row_antenna,
  input  logic [6:0]   lane_row_block [4],
  input  logic [127:0] lane_row_data  [4],

  output logic         row_valid,
  input  logic         row_ready,
  output logic [6:0]   row_block,
  output logic [2:0]   row_antenna,
  output logic [127:0] row_data,

  output logic         row_taken
);

  localparam int ENTRIES = 16;

  typedef struct packed {
    logic [6:0]   block;
    logic [2:0]   antenna;
    logic [127:0] data;
  } row_t;

  // one bus a side, its two lanes never overlap
  logic [1:0] side_valid;
  row_t       side_row [2];

  always_ff @(posedge clk) begin
    if (reset)
      side_valid <= 2'b00;
    else
      for (int side = 0; side < 2; side++)
        side_valid[side] <= lane_row_valid[2*side] || lane_row_valid[2*side+1];
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      row_t merged;
      merged = '0;
      for (int k = 0; k < 2; k++) begin
        logic [1:0] lane;
        lane = 2'(2*side + k);
        if (lane_row_valid[lane])
          merged = merged | {lane_row_block[lane], lane, lane_row_antenna[lane], lane_row_data[lane]};
      end
      side_row[side] <= merged;
    end
  end

`ifndef SYNTHESIS
  // a random start can hold the reset chain's five stages high, so the checks
  // arm only after six edges of reset in a row
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk)
    if (reset_edges != 3'd6)
      reset_edges <= reset === 1'b1 ? reset_edges + 3'd1 : 3'd0;

  wire armed = reset_edges == 3'd6;

  lanes_one_row_a_cycle : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    $onehot0(lane_row_valid));
`endif

  // fifo
  row_t       stored [ENTRIES];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] fill;

  wire  push     = side_valid[0] || side_valid[1];
  row_t incoming;
  assign incoming = (side_valid[0] ? side_row[0] : '0) | (side_valid[1] ? side_row[1] : '0);

  wire  load     = fill != 5'd0 && (!row_valid || row_ready);
  assign row_taken = load;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 4'(i)),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    row_t value;

    always_ff @(posedge gated_clk)
      value <= incoming;

    assign stored[i] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fill          <= 5'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (load)
        read_pointer <= read_pointer + 4'd1;
      fill <= fill + 5'(push) - 5'(load);
    end
  end

`ifndef SYNTHESIS
  fifo_never_overflows : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    !(push && fill == 5'(ENTRIES) && !load));
  sides_never_overlap : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !armed)
    !(side_valid[0] && side_valid[1]));
`endif

  // output register, held until taken
  row_t head;
  assign head = stored[read_pointer];

  always_ff @(posedge clk) begin
    if (reset)
      row_valid <= 1'b0;
    else if (load)
      row_valid <= 1'b1;
    else if (row_ready)
      row_valid <= 1'b0;
  end

  // block and antenna are reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      row_block   <= 7'd0;
      row_antenna <= 3'd0;
    end else if (load) begin
      row_block   <= head.block;
      row_antenna <= head.antenna;
    end
  end

  always_ff @(posedge clk)
    if (load)
      row_data <= head.data;

endmodule
