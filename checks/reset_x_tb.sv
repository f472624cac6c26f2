`timescale 1ns/10ps

module reset_x_tb;

  localparam realtime CLK_PERIOD       = 1.25;
  localparam realtime REG_CLK_PERIOD   = 10.0;
  localparam int CORE_RESET_CYCLES     = 8;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int CORE_KNOWN_EDGE       = 6;
  localparam int REGISTER_KNOWN_EDGE   = 3;
  localparam int RUN_CYCLES            = 400;

  // clocks, unrelated in phase
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.7;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  wire          llr_ready, row_valid, reg_ack;
  wire  [6:0]   row_block;
  wire  [2:0]   row_antenna;
  wire  [127:0] row_data;
  wire  [31:0]  reg_rdata;
  wire  [31:0]  scan_out;

  ellijay dut (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_write   (1'b0),
    .reg_addr    (8'b0),
    .reg_wdata   (32'b0),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (32'b0),
    .scan_out    (scan_out)
  );

  // control outputs of the clk domain, the partitions' ready, and reg_ack
  localparam int CORE_SIGNALS = 9;
  localparam int SIGNALS = CORE_SIGNALS + 1;
  string names [SIGNALS] = '{"llr_ready", "row_valid", "row_block", "row_antenna", "u_gain.ready",
                             "u_lane0.ready", "u_lane1.ready", "u_lane2.ready", "u_lane3.ready", "reg_ack"};

  // edges counted from each reset's fall
  int core_edges = -1;
  int register_edges = -1;
  int ready_edge = -1;
  int core_samples = 0;
  int unknown [SIGNALS];
  int first_unknown [SIGNALS];

  always @(posedge clk)
    if (core_edges >= 0)
      core_edges++;

  always @(posedge reg_clk)
    if (register_edges >= 0)
      register_edges++;

  always @(negedge clk)
    if (core_edges >= CORE_KNOWN_EDGE) begin
      bit now [CORE_SIGNALS];
      now = '{$isunknown(llr_ready), $isunknown(row_valid), $isunknown(row_block), $isunknown(row_antenna),
              $isunknown(dut.u_gain.ready), $isunknown(dut.u_lane0.ready), $isunknown(dut.u_lane1.ready),
              $isunknown(dut.u_lane2.ready), $isunknown(dut.u_lane3.ready)};
      core_samples++;
      for (int index = 0; index < CORE_SIGNALS; index++)
        if (now[index]) begin
          if (unknown[index] == 0)
            first_unknown[index] = core_edges;
          unknown[index]++;
        end
      if (ready_edge < 0 && llr_ready === 1'b1)
        ready_edge = core_edges;
    end

  always @(negedge reg_clk)
    if (register_edges >= REGISTER_KNOWN_EDGE && $isunknown(reg_ack)) begin
      if (unknown[CORE_SIGNALS] == 0)
        first_unknown[CORE_SIGNALS] = register_edges;
      unknown[CORE_SIGNALS]++;
    end

  string view = "rtl";

  // both resets fall between edges and last exactly their minimum length
  initial begin
    void'($value$plusargs("view=%s", view));
    #3.3;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_edges = 0;
    register_edges = 0;
    fork
      #(CORE_RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
      #(REGISTER_RESET_CYCLES * REG_CLK_PERIOD) reg_rst_n = 1'b1;
    join
    repeat (RUN_CYCLES) @(posedge clk);

    begin
      int failed;
      string list;
      failed = 0;
      list = "";
      for (int index = 0; index < SIGNALS; index++)
        if (unknown[index] != 0) begin
          $display("%s unknown in %0d samples, first after %s edge %0d from its reset's fall", names[index],
                   unknown[index], index == CORE_SIGNALS ? "reg_clk" : "clk", first_unknown[index]);
          list = failed == 0 ? names[index] : {list, ", ", names[index]};
          failed++;
        end
      if (ready_edge < 0)
        $display("llr_ready did not rise within %0d clk cycles of the reset's release", RUN_CYCLES);
      else
        $display("llr_ready rose after clk edge %0d from the reset's fall", ready_edge);
      if (failed != 0) begin
        $display("FAIL reset unknowns (%s): %0d of %0d control outputs unknown after reset (%s)", view, failed, SIGNALS, list);
        $error("control outputs unknown after reset");
      end else
        $display("PASS reset unknowns (%s): %0d control outputs known from clk edge %0d and reg_clk edge %0d, %0d clk cycles checked",
                 view, SIGNALS, CORE_KNOWN_EDGE, REGISTER_KNOWN_EDGE, core_samples);
    end
    $finish;
  end

endmodule
