module gain_writeback (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         initialize,
  input  logic [19:0]  cov_init,
  input  logic [15:0]  cov_scale,
  input  logic [19:0]  proc_noise,
  input  logic         capture,
  input  logic         capture_half,
  input  logic [159:0] capture_data,
  input  logic [6:0]   capture_block,
  input  logic         write_grant,
  output logic         write_request,
  output logic [6:0]   write_block,
  output logic [319:0] write_data
);

  localparam logic [19:0] DIAGONAL_MAX = 20'h7FFFF;
  localparam int          LANES = 2;
  localparam int          STEPS = 16 / LANES;

  function automatic logic [19:0] saturate20(input logic signed [22:0] x);
    if (x > 23'sd524287) begin
      return 20'h7FFFF;
    end
    if (x < -23'sd524288) begin
      return 20'h80000;
    end
    return x[19:0];
  endfunction

  logic         select_active;
  logic [2:0]   select_step;
  logic         multiply_active;
  logic [2:0]   multiply_step;
  logic         sum_active;
  logic [2:0]   sum_step;
  logic         busy;
  logic         clk_operand;
  logic         clk_product;
  logic [19:0]  operand [LANES];
  logic [36:0]  product [LANES];
  logic [39:0]  predicted;

  // step through the eight groups of two elements
  // groups 0 and 1 hold the diagonal, so only they add the process noise
  always_ff @(posedge clk) begin
    if (reset) begin
      select_active <= 1'b0;
      select_step <= '0;
      multiply_active <= 1'b0;
      multiply_step <= '0;
      sum_active <= 1'b0;
      sum_step <= '0;
      busy <= 1'b0;
      write_request <= 1'b0;
    end else begin
      if (capture && !capture_half) begin
        select_active <= 1'b1;
        select_step <= '0;
        busy <= 1'b1;
      end else if (select_active) begin
        select_step <= select_step + 3'd1;
        if (select_step == 3'(STEPS - 1)) begin
          select_active <= 1'b0;
        end
      end
      multiply_active <= select_active;
      multiply_step <= select_step;
      sum_active <= multiply_active;
      sum_step <= multiply_step;
      if (sum_active && sum_step == 3'(STEPS - 1)) begin
        write_request <= 1'b1;
      end else if (write_grant) begin
        write_request <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture && !capture_half) begin
      write_block <= capture_block;
    end
  end

  // operands
  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (select_active),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand[lane] <= write_data[40 * select_step + 20 * lane +: 20];
    end
  end

  // products
  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (multiply_active),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (clk_product)
  );

  always_ff @(posedge clk_product) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product[lane] <= 37'($signed(operand[lane]) * $signed({1'b0, cov_scale}));
    end
  end

  // rounding, process noise and saturation
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_round
    logic signed [22:0] rounded;
    logic [21:0]        diagonal;

    assign rounded = 23'(($signed(product[lane]) + 37'sd16384) >>> 15);
    assign diagonal = 22'(rounded[20:0]) + 22'(proc_noise);
    assign predicted[20 * lane +: 20] = sum_step > 3'd1 ? saturate20(rounded)
                                      : diagonal > 22'(DIAGONAL_MAX) ? DIAGONAL_MAX
                                      : diagonal[19:0];
  end

  // the register itself, in eight gated groups
  for (genvar group = 0; group < STEPS; group++) begin : gen_group
    logic        clk_group;
    logic        load_capture;
    logic        load_predicted;
    logic [39:0] stored;

    assign load_capture = capture && capture_half == 1'(group / 4);
    assign load_predicted = sum_active && sum_step == 3'(group);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (initialize || load_capture || load_predicted),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (clk_group)
    );

    always_ff @(posedge clk_group) begin
      if (initialize) begin
        stored <= group < 2 ? {2{cov_init}} : 40'd0;
      end else if (load_capture) begin
        stored <= capture_data[40 * (group % 4) +: 40];
      end else begin
        stored <= predicted;
      end
    end

    assign write_data[40 * group +: 40] = stored;
  end

`ifndef SYNTHESIS
  // a random start can hold the reset chain's five stages high, so the checks
  // arm only after six edges of reset in a row
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk)
    if (reset_edges != 3'd6)
      reset_edges <= reset === 1'b1 ? reset_edges + 3'd1 : 3'd0;

  wire armed = reset_edges == 3'd6;

  always_ff @(posedge clk) begin
    if (armed && !reset && capture && !capture_half) begin
      assert (!busy)
        else $error("write-back register still busy when the next block's last update arrives");
    end
  end
`endif

endmodule
