module ellijay (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [255:0] smp_data,

  input  logic         llr_valid,
  input  logic         llr_first,
  input  logic [159:0] llr_data,
  output logic         llr_ready,

  output logic         row_valid,
  input  logic         row_ready,
  output logic [6:0]   row_block,
  output logic [2:0]   row_antenna,
  output logic [127:0] row_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // resets
  logic reset;
  logic partition_reset;
  logic reg_reset;

  reset_distribution u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .top_reset       (reset),
    .partition_reset (partition_reset)
  );

  reset_synchronizer u_reg_reset (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .reset (reg_reset)
  );

  // register port and registers
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;

  register_port u_register_port (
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
    .read_data      (read_data)
  );

  logic        busy;
  logic        aligned;
  logic        mismatch;
  logic        subcarrier_done;
  logic        counters_clear;
  logic        clear_request;
  logic [23:0] cfg_noise;
  logic [19:0] cfg_cov_init;
  logic [15:0] cfg_cov_scale;
  logic [19:0] cfg_proc_noise;
  logic [15:0] cfg_mean_scale;
  logic [7:0]  modulation;

  logic        launch_valid;
  logic [1:0]  launch_phase;
  logic [1:0]  launch_slot;
  logic [6:0]  launch_block;
  logic        launch_first;
  logic        launch_last;
  logic        launch_drop;
  logic        launch_empty;
  logic        launch_overrun;
  logic [15:0] launch_sequence;

  register_file u_registers (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data),
    .busy            (busy),
    .aligned         (aligned),
    .overrun         (launch_valid && launch_overrun),
    .mismatch        (mismatch),
    .subcarrier_done (subcarrier_done),
    .counters_clear  (counters_clear),
    .clear_request   (clear_request),
    .noise           (cfg_noise),
    .cov_init        (cfg_cov_init),
    .cov_scale       (cfg_cov_scale),
    .proc_noise      (cfg_proc_noise),
    .mean_scale      (cfg_mean_scale),
    .modulation      (modulation)
  );

  // llr input and alignment
  logic         accept_enable;
  logic         clearing;
  logic         oldest_valid;
  logic [15:0]  oldest_sequence;
  logic         pair_valid;
  logic [15:0]  pair_sequence;
  logic         stale_unread;
  logic [3:0]   blocks;
  logic         buffer_write;
  logic [6:0]   buffer_write_address;
  logic [191:0] buffer_write_word;
  logic         push;
  logic [15:0]  push_sequence;
  logic [6:0]   push_block;
  logic         tail_add;
  logic         tail_close;
  logic         convert;
  logic         symbol_start;
  logic [15:0]  samples;
  logic [127:0] stale;
  logic         block_open;
  logic         llr_busy;

  llr_input u_llr_input (
    .clk             (clk),
    .reset           (reset),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .llr_valid       (llr_valid),
    .llr_first       (llr_first),
    .llr_data        (llr_data),
    .llr_ready       (llr_ready),
    .accept_enable   (accept_enable),
    .clearing        (clearing),
    .oldest_valid    (oldest_valid),
    .oldest_sequence (oldest_sequence),
    .pair_valid      (pair_valid),
    .pair_sequence   (pair_sequence),
    .stale_unread    (stale_unread),
    .blocks          (blocks),
    .buffer_write    (buffer_write),
    .buffer_address  (buffer_write_address),
    .buffer_word     (buffer_write_word),
    .push            (push),
    .push_sequence   (push_sequence),
    .push_block      (push_block),
    .tail_add        (tail_add),
    .tail_close      (tail_close),
    .convert         (convert),
    .symbol_start    (symbol_start),
    .samples         (samples),
    .stale           (stale),
    .mismatch        (mismatch),
    .aligned         (aligned),
    .block_open      (block_open),
    .busy            (llr_busy)
  );

  // regrouping buffer
  logic         buffer_read;
  logic [6:0]   buffer_read_address;
  logic [191:0] buffer_read_word;

  regroup_buffer u_buffer (
    .clk           (clk),
    .write         (buffer_write),
    .write_address (buffer_write_address),
    .write_word    (buffer_write_word),
    .read          (buffer_read),
    .read_address  (buffer_read_address),
    .read_word     (buffer_read_word)
  );

  // issue
  logic row_taken;

  issue_control u_issue (
    .clk             (clk),
    .reset           (reset),
    .push            (push),
    .push_sequence   (push_sequence),
    .push_block      (push_block),
    .tail_add        (tail_add),
    .tail_close      (tail_close),
    .convert         (convert),
    .hold            (symbol_start),
    .samples         (samples),
    .stale           (stale),
    .row_taken       (row_taken),
    .oldest_valid    (oldest_valid),
    .oldest_sequence (oldest_sequence),
    .pair_valid      (pair_valid),
    .pair_sequence   (pair_sequence),
    .stale_unread    (stale_unread),
    .blocks          (blocks),
    .launch_valid    (launch_valid),
    .launch_phase    (launch_phase),
    .launch_slot     (launch_slot),
    .launch_block    (launch_block),
    .launch_first    (launch_first),
    .launch_last     (launch_last),
    .launch_drop     (launch_drop),
    .launch_empty    (launch_empty),
    .launch_overrun  (launch_overrun),
    .launch_sequence (launch_sequence)
  );

  // clear and initialization
  logic       partition_clear;
  logic [4:0] partition_ready;
  logic       beat_active;

  clear_control u_clear (
    .clk             (clk),
    .reset           (reset),
    .clear_request   (clear_request),
    .partition_ready (partition_ready),
    .block_open      (block_open),
    .llr_busy        (llr_busy),
    .llr_accept      (llr_valid && llr_ready),
    .launch_valid    (launch_valid),
    .blocks          (blocks),
    .beat_active     (beat_active),
    .accept_enable   (accept_enable),
    .clearing        (clearing),
    .partition_clear (partition_clear),
    .counters_clear  (counters_clear),
    .busy            (busy)
  );

  // soft symbols and beat
  logic         iss_valid;
  logic [1:0]   iss_phase;
  logic [1:0]   iss_slot;
  logic [6:0]   iss_block;
  logic         iss_first;
  logic         iss_last;
  logic         iss_drop;
  logic [127:0] iss_mean;
  logic [63:0]  iss_var;
  logic [6:0]   iss_seq;

  beat_path u_beat (
    .clk             (clk),
    .reset           (reset),
    .modulation      (modulation),
    .launch_valid    (launch_valid),
    .launch_phase    (launch_phase),
    .launch_slot     (launch_slot),
    .launch_block    (launch_block),
    .launch_first    (launch_first),
    .launch_last     (launch_last),
    .launch_drop     (launch_drop),
    .launch_empty    (launch_empty),
    .launch_sequence (launch_sequence),
    .read            (buffer_read),
    .read_address    (buffer_read_address),
    .read_word       (buffer_read_word),
    .iss_valid       (iss_valid),
    .iss_phase       (iss_phase),
    .iss_slot        (iss_slot),
    .iss_block       (iss_block),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    .iss_drop        (iss_drop),
    .iss_seq         (iss_seq),
    .iss_mean        (iss_mean),
    .iss_var         (iss_var),
    .active          (beat_active)
  );

  // gain engine
  logic         gain_out_valid;
  logic [159:0] gain_out_k;
  logic [1:0]   gain_spare;

  gain u_gain (
    .clk            (clk),
    .reset          (partition_reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0]),
    .spare_in       (2'b00),
    .spare_out      (gain_spare),
    .clear          (partition_clear),
    .ready          (partition_ready[0]),
    .iss_valid      (iss_valid),
    .iss_phase      (iss_phase),
    .iss_slot       (iss_slot),
    .iss_block      (iss_block),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_drop       (iss_drop),
    .iss_mean       (iss_mean),
    .iss_var        (iss_var),
    .gain_valid     (gain_out_valid),
    .gain_k         (gain_out_k),
    .cfg_noise      (cfg_noise),
    .cfg_cov_init   (cfg_cov_init),
    .cfg_cov_scale  (cfg_cov_scale),
    .cfg_proc_noise (cfg_proc_noise)
  );

  // gain vector to the lanes
  logic         k_valid;
  logic [159:0] k_value;

  always_ff @(posedge clk) begin
    if (reset)
      k_valid <= 1'b0;
    else
      k_valid <= gain_out_valid;
  end

  always_ff @(posedge clk)
    k_value <= gain_out_k;

  assign subcarrier_done = k_valid;

  // lanes
  logic [3:0]   lane_row_valid;
  logic [3:0]   lane_row_antenna;
  logic [6:0]   lane_row_block [4];
  logic [127:0] lane_row_data  [4];
  logic [1:0]   lane_spare [4];

  lane u_lane0 (
    .clk            (clk),
    .reset          (partition_reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5]),
    .spare_in       (2'b00),
    .spare_out      (lane_spare[0]),
    .clear          (partition_clear),
    .ready          (partition_ready[1]),
    .lane_index     (2'd0),
    .cfg_mean_scale (cfg_mean_scale),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data[63:0]),
    .iss_valid      (iss_valid),
    .iss_slot       (iss_slot),
    .iss_block      (iss_block),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_seq        (iss_seq),
    .iss_mean       (iss_mean),
    .gain_valid     (k_valid),
    .gain_k         (k_value),
    .row_valid      (lane_row_valid[0]),
    .row_antenna    (lane_row_antenna[0]),
    .row_block      (lane_row_block[0]),
    .row_data       (lane_row_data[0])
  );

  lane u_lane1 (
    .clk            (clk),
    .reset          (partition_reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10]),
    .spare_in       (2'b00),
    .spare_out      (lane_spare[1]),
    .clear          (partition_clear),
    .ready          (partition_ready[2]),
    .lane_index     (2'd1),
    .cfg_mean_scale (cfg_mean_scale),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data[127:64]),
    .iss_valid      (iss_valid),
    .iss_slot       (iss_slot),
    .iss_block      (iss_block),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_seq        (iss_seq),
    .iss_mean       (iss_mean),
    .gain_valid     (k_valid),
    .gain_k         (k_value),
    .row_valid      (lane_row_valid[1]),
    .row_antenna    (lane_row_antenna[1]),
    .row_block      (lane_row_block[1]),
    .row_data       (lane_row_data[1])
  );

  lane u_lane2 (
    .clk            (clk),
    .reset          (partition_reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15]),
    .spare_in       (2'b00),
    .spare_out      (lane_spare[2]),
    .clear          (partition_clear),
    .ready          (partition_ready[3]),
    .lane_index     (2'd2),
    .cfg_mean_scale (cfg_mean_scale),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data[191:128]),
    .iss_valid      (iss_valid),
    .iss_slot       (iss_slot),
    .iss_block      (iss_block),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_seq        (iss_seq),
    .iss_mean       (iss_mean),
    .gain_valid     (k_valid),
    .gain_k         (k_value),
    .row_valid      (lane_row_valid[2]),
    .row_antenna    (lane_row_antenna[2]),
    .row_block      (lane_row_block[2]),
    .row_data       (lane_row_data[2])
  );

  lane u_lane3 (
    .clk            (clk),
    .reset          (partition_reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24:20]),
    .scan_out       (scan_out[24:20]),
    .spare_in       (2'b00),
    .spare_out      (lane_spare[3]),
    .clear          (partition_clear),
    .ready          (partition_ready[4]),
    .lane_index     (2'd3),
    .cfg_mean_scale (cfg_mean_scale),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data[255:192]),
    .iss_valid      (iss_valid),
    .iss_slot       (iss_slot),
    .iss_block      (iss_block),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_seq        (iss_seq),
    .iss_mean       (iss_mean),
    .gain_valid     (k_valid),
    .gain_k         (k_value),
    .row_valid      (lane_row_valid[3]),
    .row_antenna    (lane_row_antenna[3]),
    .row_block      (lane_row_block[3]),
    .row_data       (lane_row_data[3])
  );

  // rows
  row_output u_rows (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lane_row_valid   (lane_row_valid),
    .lane_row_antenna (lane_row_antenna),
    .lane_row_block   (lane_row_block),
    .lane_row_data    (lane_row_data),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_block        (row_block),
    .row_antenna      (row_antenna),
    .row_data         (row_data),
    .row_taken        (row_taken)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[31:25] = 7'd0;

endmodule
