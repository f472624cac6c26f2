module register_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,

  input  logic        busy,
  input  logic        aligned,
  input  logic        overrun,
  input  logic        mismatch,
  input  logic        subcarrier_done,
  input  logic        counters_clear,

  output logic        clear_request,
  output logic [23:0] noise,
  output logic [19:0] cov_init,
  output logic [15:0] cov_scale,
  output logic [19:0] proc_noise,
  output logic [15:0] mean_scale,
  output logic [7:0]  modulation
);

  localparam logic [7:0] ID          = 8'h00;
  localparam logic [7:0] CONTROL     = 8'h01;
  localparam logic [7:0] STATUS      = 8'h02;
  localparam logic [7:0] EVENTS      = 8'h03;
  localparam logic [7:0] NOISE       = 8'h04;
  localparam logic [7:0] COV_INIT    = 8'h05;
  localparam logic [7:0] COV_SCALE   = 8'h06;
  localparam logic [7:0] PROC_NOISE  = 8'h07;
  localparam logic [7:0] MEAN_SCALE  = 8'h08;
  localparam logic [7:0] MODULATION  = 8'h09;
  localparam logic [7:0] DROP_COUNT  = 8'h0A;
  localparam logic [7:0] SUBCARRIERS = 8'h0B;

  wire write = access && access_write;

  // configuration, one clock gate a register
  logic noise_clk;

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (write && access_address == NOISE),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk)
    noise <= reset ? 24'h010000 : access_data[23:0];

  logic cov_init_clk;

  clock_gate u_cov_init_gate (
    .clk         (clk),
    .enable      (write && access_address == COV_INIT),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (cov_init_clk)
  );

  always_ff @(posedge cov_init_clk)
    cov_init <= reset ? 20'h20000 : access_data[19:0];

  logic cov_scale_clk;

  clock_gate u_cov_scale_gate (
    .clk         (clk),
    .enable      (write && access_address == COV_SCALE),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (cov_scale_clk)
  );

  always_ff @(posedge cov_scale_clk)
    cov_scale <= reset ? 16'h7E00 : access_data[15:0];

  logic proc_noise_clk;

  clock_gate u_proc_noise_gate (
    .clk         (clk),
    .enable      (write && access_address == PROC_NOISE),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (proc_noise_clk)
  );

  always_ff @(posedge proc_noise_clk)
    proc_noise <= reset ? 20'h00800 : access_data[19:0];

  logic mean_scale_clk;

  clock_gate u_mean_scale_gate (
    .clk         (clk),
    .enable      (write && access_address == MEAN_SCALE),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (mean_scale_clk)
  );

  always_ff @(posedge mean_scale_clk)
    mean_scale <= reset ? 16'h7F00 : access_data[15:0];

  logic modulation_clk;

  clock_gate u_modulation_gate (
    .clk         (clk),
    .enable      (write && access_address == MODULATION),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (modulation_clk)
  );

  always_ff @(posedge modulation_clk)
    modulation <= reset ? 8'h00 : access_data[7:0];

  // control, events and counters
  logic [1:0]  events;
  logic [15:0] drop_count;
  logic [31:0] subcarriers;

  wire events_write = write && access_address == EVENTS;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 1'b0;
      events        <= 2'b00;
      drop_count    <= 16'd0;
      subcarriers   <= 32'd0;
    end else begin
      clear_request <= write && access_address == CONTROL && access_data[0];
      // an event in the cycle of its clearing write wins
      events <= (events & ~(events_write ? access_data[1:0] : 2'b00)) | {mismatch, overrun};
      if (counters_clear)
        drop_count <= 16'd0;
      else if (overrun && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;
      if (counters_clear)
        subcarriers <= 32'd0;
      else if (subcarrier_done)
        subcarriers <= subcarriers + 32'd1;
    end
  end

  // read mux, bit 2 of EVENTS reads 0 in this revision
  always_comb begin
    case (access_address)
      ID:          read_data = 32'h454C4A59;
      STATUS:      read_data = {30'd0, aligned, busy};
      EVENTS:      read_data = {29'd0, 1'b0, events};
      NOISE:       read_data = {8'd0, noise};
      COV_INIT:    read_data = {12'd0, cov_init};
      COV_SCALE:   read_data = {16'd0, cov_scale};
      PROC_NOISE:  read_data = {12'd0, proc_noise};
      MEAN_SCALE:  read_data = {16'd0, mean_scale};
      MODULATION:  read_data = {24'd0, modulation};
      DROP_COUNT:  read_data = {16'd0, drop_count};
      SUBCARRIERS: read_data = subcarriers;
      default:     read_data = 32'd0;
    endcase
  end

endmodule
