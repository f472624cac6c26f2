module register_port_hold (
  (* gclk *) input logic global_clock,
  input  logic        toggle_now,
  input  logic        next_reset,
  input  logic        next_reg_reset,
  input  logic        next_req,
  input  logic        next_write,
  input  logic [1:0]  next_address,
  input  logic [1:0]  next_data,
  input  logic [1:0]  read_data
);

  // clk toggles at every step, reg_clk every 7 to 9 steps, at any phase to clk
  logic       clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [3:0] reg_count = 4'd0;
  logic [6:0] steps = 7'd0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    if (reg_count >= 4'd6 && (toggle_now || reg_count == 4'd8)) begin
      reg_clk   <= !reg_clk;
      reg_count <= 4'd0;
    end else begin
      reg_count <= reg_count + 4'd1;
    end
    if (steps != 7'd127)
      steps <= steps + 7'd1;
  end

  // the core reset comes from a clk register in any pattern, reg_reset from a reg_clk
  // register for two edges or more, and the master drives its pins from reg_clk
  logic        reset;
  logic        reg_reset;
  logic        reg_reset_before;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  always_ff @(posedge clk)
    reset <= next_reset;

  always_ff @(posedge reg_clk) begin
    reg_reset        <= next_reg_reset;
    reg_reset_before <= reg_reset;
    reg_req          <= next_req;
    reg_write        <= next_write;
    reg_addr         <= {6'd0, next_address};
    reg_wdata        <= {30'd0, next_data};
  end

  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  register_port u_port (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .reset          (reset),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      ({30'd0, read_data})
  );

  // both resets and no request while the power-up state clears
  always_comb begin
    if (steps < 7'd60)
      assume (next_reset && next_reg_reset && !next_req);
    if (reg_reset && !reg_reset_before)
      assume (next_reg_reset);
    // a master holds its request until reg_ack, unless reg_rst_n is asserted
    if (reg_req && !reg_ack && !reg_reset)
      assume (next_req);
    // and raises the next one only after reg_ack has fallen
    if (!reg_req && reg_ack)
      assume (!next_req);
  end

  // held_data changes only in a clk cycle whose acknowledge and both stages of its
  // synchronizer were low, so every load that sees the acknowledge finds it settled
  logic        reg_clk_before = 1'b0;
  logic        load_before = 1'b0;
  logic        ack_before = 1'b0;
  logic        stage1_before = 1'b0;
  logic        ack_seen_before = 1'b0;
  logic [31:0] held_before;

  wire load = !reg_reset && reg_req && u_port.request && u_port.ack_seen && !reg_ack;
  wire loading = reg_clk && !reg_clk_before && load_before;
  wire changed = u_port.held_data != held_before;

  always_ff @(posedge global_clock) begin
    reg_clk_before  <= reg_clk;
    load_before     <= load;
    ack_before      <= u_port.ack;
    stage1_before   <= u_port.u_ack_sync.stage1;
    ack_seen_before <= u_port.ack_seen;
    held_before     <= u_port.held_data;
  end

`ifdef TWIN
  // loads and writes are reachable: some load follows the reset
  always_comb
    if (steps >= 7'd100)
      assert (!loading);
`else
  always_comb
    if (steps >= 7'd100) begin
      if (changed)
        assert (!ack_before && !stage1_before && !ack_seen_before && !loading);
      if (loading)
        assert (u_port.ack && !changed);
    end
`endif

endmodule
