module register_port (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        reset,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  // reg_clk side
  logic        request;
  logic        armed;
  logic        ack_seen;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic [31:0] held_data;

  wire take = !request && !reg_ack && reg_req && armed && !ack_seen;

  // the request stays high while reg_req does, so that the clk side performs the
  // access again after a core reset, and reg_ack falls only after the clk side's
  // acknowledge, so that the next request is taken at once. After a reset that
  // met an access, a request counts only once reg_req has been low.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      armed     <= !reg_req || (armed && !request && !reg_ack);
    end else begin
      if (!reg_req)
        armed <= 1'b1;
      else if (take)
        armed <= 1'b0;
      if (take)
        request <= 1'b1;
      else if (!reg_req)
        request <= 1'b0;
      if (reg_req && request && ack_seen && !reg_ack) begin
        reg_ack   <= 1'b1;
        reg_rdata <= held_data;
      end else if (!reg_req && !ack_seen) begin
        reg_ack   <= 1'b0;
        reg_rdata <= 32'd0;
      end
    end
  end

  always_ff @(posedge reg_clk)
    if (take) begin
      command_write   <= reg_write;
      command_address <= reg_addr;
      command_data    <= reg_wdata;
    end

  // clk side
  logic        request_seen;
  logic        captured;
  logic        performed;
  logic        ack;
  logic        captured_write;
  logic [7:0]  captured_address;
  logic [31:0] captured_data;

  // neither synchronizer is reset, so each follows the other side through a reset
  synchronizer u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  synchronizer u_ack_sync (
    .clk   (reg_clk),
    .reset (1'b0),
    .d     (ack),
    .q     (ack_seen)
  );

  // the command is taken into the clk domain one cycle before the access, so
  // that the crossing ends at a register and the read multiplexer is timed
  // within clk alone
  wire capture = request_seen && !captured && !performed && !reset;

  always_ff @(posedge clk) begin
    if (reset)
      captured <= 1'b0;
    else if (capture)
      captured <= 1'b1;
    else if (!request_seen)
      captured <= 1'b0;
  end

  always_ff @(posedge clk)
    if (capture) begin
      captured_write   <= command_write;
      captured_address <= command_address;
      captured_data    <= command_data;
    end

  assign access         = captured && !performed && !reset;
  assign access_write   = captured_write;
  assign access_address = captured_address;
  assign access_data    = captured_data;

  // a core reset clears performed, so a request still high after it is
  // performed again
  always_ff @(posedge clk) begin
    if (reset)
      performed <= 1'b0;
    else if (access)
      performed <= 1'b1;
    else if (!request_seen)
      performed <= 1'b0;
  end

  // ack has no core reset and falls only after the request, so the reg_clk side
  // never sees an acknowledge pulse that the handshake did not make. held_data
  // is written only as ack rises, and an access repeated after a core reset
  // leaves it alone because the reg_clk side may be loading it.
  always_ff @(posedge clk) begin
    if (access)
      ack <= 1'b1;
    else if (!request_seen)
      ack <= 1'b0;
  end

  always_ff @(posedge clk)
    if (access && !ack)
      held_data <= captured_write ? 32'd0 : read_data;

endmodule
