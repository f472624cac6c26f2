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

  localparam int DEPTH = 4;

  localparam logic [1:0] KIND_INNOV = 2'd1;
  localparam logic [1:0] KIND_UPDATE = 2'd2;
  localparam logic [1:0] KIND_PREDICT = 2'd3;

  assign scan_out = '0;
  assign spare_out = '0;

  // port registers
  logic         reset_q;
  logic         clear_q;
  logic [1:0]   index_q;
  logic [15:0]  scale_q;
  logic         smp_valid_q;
  logic         smp_first_q;
  logic [63:0]  smp_data_q;
  logic         beat_valid_q;
  logic [1:0]   beat_slot_q;
  logic [6:0]   beat_block_q;
  logic         beat_first_q;
  logic         beat_last_q;
  logic [6:0]   beat_seq_q;
  logic [127:0] beat_mean_q;
  logic         gain_valid_q;
  logic [159:0] gain_k_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
    clear_q <= clear;
    index_q <= lane_index;
    scale_q <= cfg_mean_scale;
    smp_valid_q <= smp_valid;
    smp_first_q <= smp_first;
    smp_data_q <= smp_data;
    beat_valid_q <= iss_valid;
    beat_slot_q <= iss_slot;
    beat_block_q <= iss_block;
    beat_first_q <= iss_first;
    beat_last_q <= iss_last;
    beat_seq_q <= iss_seq;
    beat_mean_q <= iss_mean;
    gain_valid_q <= gain_valid;
    gain_k_q <= gain_k;
  end

  logic beat;
  logic gain;

  assign beat = beat_valid_q & ~reset_q;
  assign gain = gain_valid_q & ~reset_q;

  // sample delay
  logic       sample_enable;
  logic       counting;
  logic [6:0] sample_count;
  logic       sample_write;
  logic [6:0] sample_addr;
  logic [63:0] delay_rdata;

  // the sample pin registers have no reset, so the sample they hold in the first
  // cycle out of reset is dropped here, as the top drops it
  always_ff @(posedge clk)
    sample_enable <= ~reset_q;

  assign sample_write = smp_valid_q & (counting | smp_first_q) & sample_enable & ~reset_q;
  assign sample_addr = counting ? sample_count : 7'd0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      counting <= 1'b0;
      sample_count <= '0;
    end else if (sample_write) begin
      counting <= 1'b1;
      sample_count <= sample_addr + 7'd1;
    end
  end

  sram_1r1w_128x64 u_delay (
    .clk   (clk),
    .wen   (sample_write),
    .waddr (sample_addr),
    .wdata (smp_data_q),
    .ren   (beat),
    .raddr (beat_seq_q),
    .rdata (delay_rdata)
  );

  // memory port arbitration
  logic         load_grant;
  logic         write_grant;
  logic         write_wb;
  logic         sweep_active;
  logic [6:0]   sweep_count;

  // beat queue
  logic [1:0]   queue_head;
  logic [2:0]   queue_count;
  logic [1:0]   queue_tail;
  logic         queue_retire;

  logic [1:0]   entry_slot [DEPTH];
  logic [6:0]   entry_block [DEPTH];
  logic         entry_first [DEPTH];
  logic         entry_last [DEPTH];
  logic [127:0] entry_mean [DEPTH];
  logic [63:0]  entry_sample [DEPTH];
  logic         entry_wb [DEPTH];
  logic [DEPTH-1:0] entry_sampled;
  logic [DEPTH-1:0] entry_requested;
  logic [DEPTH-1:0] entry_loaded;
  logic [DEPTH-1:0] entry_started;
  logic [DEPTH-1:0] entry_ready;

  logic         sample_pending;
  logic [1:0]   sample_entry;

  assign queue_tail = queue_head + queue_count[1:0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_head <= '0;
      queue_count <= '0;
      sample_pending <= 1'b0;
    end else begin
      queue_head <= queue_head + {1'b0, queue_retire};
      queue_count <= queue_count + {2'b0, beat} - {2'b0, queue_retire};
      sample_pending <= beat;
    end
    sample_entry <= queue_tail;
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic sample_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat && queue_tail == e),
      .reset       (reset_q),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (sample_pending && sample_entry == e),
      .reset       (reset_q),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    logic [1:0]   slot;
    logic [6:0]   block;
    logic         first;
    logic         last;
    logic [127:0] mean;
    logic [63:0]  sample;

    always_ff @(posedge entry_clk) begin
      slot <= beat_slot_q;
      block <= beat_block_q;
      first <= beat_first_q;
      last <= beat_last_q;
      mean <= beat_mean_q;
    end

    always_ff @(posedge sample_clk)
      sample <= delay_rdata;

    assign entry_slot[e] = slot;
    assign entry_block[e] = block;
    assign entry_first[e] = first;
    assign entry_last[e] = last;
    assign entry_mean[e] = mean;
    assign entry_sample[e] = sample;
  end

  // context slots and write-back registers
  logic [15:0] slot_h_re [3][8];
  logic [15:0] slot_h_im [3][8];
  logic [17:0] slot_e_re [3][2];
  logic [17:0] slot_e_im [3][2];
  logic [3:0]  slot_owned;
  logic [3:0]  slot_wait;

  logic [16:0] wb_h_re [2][8];
  logic [16:0] wb_h_im [2][8];
  logic [17:0] wb_e_re [2][2];
  logic [17:0] wb_e_im [2][2];
  logic [6:0]  wb_block [2];
  logic [1:0]  wb_busy;
  logic [1:0]  wb_done;
  logic [1:0]  wb_write_pending;
  logic [1:0]  wb_row_pending;

  // gain vectors waiting for their update
  logic [159:0] k_store [2];
  logic         k_write;
  logic         k_read;
  logic [1:0]   k_count;
  logic         k_pop;
  logic [159:0] k_source;

  assign k_source = (k_count != 2'd0) ? k_store[k_read] : gain_k_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      k_write <= 1'b0;
      k_read <= 1'b0;
      k_count <= '0;
    end else begin
      k_write <= k_write ^ gain;
      k_read <= k_read ^ k_pop;
      k_count <= k_count + {1'b0, gain} - {1'b0, k_pop};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_k
    logic k_clk;

    clock_gate u_k_gate (
      .clk         (clk),
      .enable      (gain && k_write == k),
      .reset       (reset_q),
      .test_enable (scan_en),
      .gated_clk   (k_clk)
    );

    logic [159:0] store;

    always_ff @(posedge k_clk)
      store <= gain_k_q;

    assign k_store[k] = store;
  end

  // innovation candidate
  logic       innov_next_found;
  logic [1:0] innov_next_entry;
  logic       innov_found;
  logic [1:0] innov_entry;
  logic [1:0] innov_slot;
  logic       innov_last;
  logic       wb_free;
  logic       wb_pick;

  assign wb_free = ~wb_busy[0] | ~wb_busy[1];
  assign wb_pick = wb_busy[0];

  always_comb begin
    innov_next_found = 1'b0;
    innov_next_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      logic [1:0] e;
      logic blocked;
      e = queue_head + 2'(i);
      blocked = 1'b0;
      for (int j = 0; j < i; j++) begin
        logic [1:0] o;
        o = queue_head + 2'(j);
        if (entry_slot[o] == entry_slot[e] && !entry_started[o])
          blocked = 1'b1;
      end
      if (3'(i) < queue_count && entry_sampled[e] && !entry_started[e] && !blocked
          && (!entry_first[e] || entry_loaded[e]) && !slot_wait[entry_slot[e]]
          && (!entry_last[e] || wb_free)) begin
        innov_next_found = 1'b1;
        innov_next_entry = e;
      end
    end
  end

  // the choice is taken a cycle later and checked again then, so a start reads only registers
  always_ff @(posedge clk) begin
    if (reset_q)
      innov_found <= 1'b0;
    else
      innov_found <= innov_next_found;
    innov_entry <= innov_next_entry;
    innov_slot <= entry_slot[innov_next_entry];
    innov_last <= entry_last[innov_next_entry];
  end

  // load candidate
  logic       load_next_found;
  logic [1:0] load_next_entry;
  logic       load_found;
  logic [1:0] load_entry;

  always_comb begin
    load_next_found = 1'b0;
    load_next_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      logic [1:0] e;
      logic blocked;
      e = queue_head + 2'(i);
      blocked = 1'b0;
      for (int j = 0; j < i; j++) begin
        logic [1:0] o;
        o = queue_head + 2'(j);
        if (entry_block[o] == entry_block[e])
          blocked = 1'b1;
      end
      for (int w = 0; w < 2; w++)
        if (wb_busy[w] && (!wb_done[w] || wb_write_pending[w]) && wb_block[w] == entry_block[e])
          blocked = 1'b1;
      if (3'(i) < queue_count && entry_first[e] && !entry_requested[e] && !blocked
          && !slot_owned[entry_slot[e]])
      begin
        load_next_found = 1'b1;
        load_next_entry = e;
      end
    end
  end

  // the choice is registered to keep the age logic off the memory address path
  always_ff @(posedge clk) begin
    if (reset_q)
      load_found <= 1'b0;
    else
      load_found <= load_next_found & ~load_grant;
    load_entry <= load_next_entry;
  end

  // task sequencing
  logic       task_active;
  logic [1:0] task_kind;
  logic [3:0] task_cycle;
  logic [3:0] task_final;
  logic [1:0] task_slot;
  logic       task_wb;
  logic [1:0] task_entry;
  logic       task_last;

  logic       m_valid;
  logic       m_spec;
  logic       commit;

  logic       head_valid;
  logic       head_ready;
  logic [1:0] head_slot;
  logic       head_wb;
  logic       head_last;
  logic [1:0] head_next;
  logic       head_fresh;
  logic [1:0] head_kind;
  logic       start_commit;
  logic       start_update;
  logic       start_innov;
  logic       park;

  logic       issue_valid;
  logic [1:0] issue_kind;
  logic [3:0] issue_cycle;
  logic [1:0] issue_slot;
  logic       issue_wb;
  logic [1:0] issue_entry;
  logic       issue_last;

  // head entry fields, registered for the start of an update
  assign head_next = queue_head + {1'b0, queue_retire};
  assign head_fresh = queue_count == {2'b0, queue_retire};

  always_ff @(posedge clk) begin
    head_slot <= head_fresh ? beat_slot_q : entry_slot[head_next];
    head_last <= head_fresh ? beat_last_q : entry_last[head_next];
    head_wb <= entry_wb[head_next];
  end

  assign head_valid = queue_count != 3'd0;
  assign head_ready = head_valid & entry_ready[queue_head];
  assign head_kind = head_last ? KIND_PREDICT : KIND_UPDATE;
  assign commit = m_valid & m_spec & gain;

  assign start_commit = ~task_active & commit;
  assign start_update = ~task_active & ~commit & head_ready & ((k_count != 2'd0) | gain);
  assign start_innov = ~task_active & ~commit & ~start_update & innov_found & ~entry_started[innov_entry]
                       & ~slot_wait[innov_slot] & (~innov_last | wb_free);
  assign park = ~task_active & ~commit & ~start_update & ~start_innov & head_ready & ~reset_q;
  assign queue_retire = start_commit | start_update;
  assign issue_valid = task_active | start_commit | start_update | start_innov;

  always_comb begin
    issue_kind = task_kind;
    issue_cycle = task_cycle;
    issue_slot = task_slot;
    issue_wb = task_wb;
    issue_entry = task_entry;
    issue_last = task_last;
    if (!task_active) begin
      if (start_innov) begin
        issue_kind = KIND_INNOV;
        issue_cycle = 4'd0;
        issue_slot = innov_slot;
        issue_wb = wb_pick;
        issue_entry = innov_entry;
        issue_last = innov_last;
      end else begin
        issue_kind = head_kind;
        issue_cycle = start_commit ? 4'd1 : 4'd0;
        issue_slot = head_slot;
        issue_wb = head_wb;
        issue_entry = queue_head;
        issue_last = head_last;
      end
    end
  end

  assign k_pop = issue_valid & issue_kind != KIND_INNOV & issue_cycle == 4'd5;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      task_active <= 1'b0;
    end else if (task_active) begin
      task_active <= task_cycle != task_final;
    end else begin
      task_active <= start_commit | start_update | start_innov;
    end
    if (issue_valid) begin
      task_kind <= issue_kind;
      task_cycle <= issue_cycle + 4'd1;
      task_slot <= issue_slot;
      task_wb <= issue_wb;
      task_entry <= issue_entry;
      task_last <= issue_last;
    end
    if (start_innov)
      task_final <= innov_last ? 4'd9 : 4'd5;
    else if (start_commit | start_update)
      task_final <= 4'd5;
  end

  // operand selection
  logic [15:0] ctx_h_re [12];
  logic [15:0] ctx_h_im [12];
  logic [17:0] ctx_e_re [12];
  logic [17:0] ctx_e_im [12];
  logic [16:0] wbx_h_re [12];
  logic [16:0] wbx_h_im [12];
  logic [17:0] wbx_e_re [12];
  logic [17:0] wbx_e_im [12];
  logic [19:0] mean_re [12];
  logic [19:0] mean_im [12];
  logic [19:0] k_re [12];
  logic [19:0] k_im [12];
  logic [127:0] issue_mean;

  assign issue_mean = entry_mean[issue_entry];

  always_comb begin
    for (int n = 0; n < 12; n++) begin
      ctx_h_re[n] = '0;
      ctx_h_im[n] = '0;
      ctx_e_re[n] = '0;
      ctx_e_im[n] = '0;
      wbx_h_re[n] = '0;
      wbx_h_im[n] = '0;
      wbx_e_re[n] = '0;
      wbx_e_im[n] = '0;
      mean_re[n] = '0;
      mean_im[n] = '0;
      k_re[n] = '0;
      k_im[n] = '0;
      if (n < 8) begin
        case (issue_slot)
          2'd1: begin
            ctx_h_re[n] = slot_h_re[1][n];
            ctx_h_im[n] = slot_h_im[1][n];
            ctx_e_re[n] = slot_e_re[1][n / 4];
            ctx_e_im[n] = slot_e_im[1][n / 4];
          end
          2'd2: begin
            ctx_h_re[n] = slot_h_re[2][n];
            ctx_h_im[n] = slot_h_im[2][n];
            ctx_e_re[n] = slot_e_re[2][n / 4];
            ctx_e_im[n] = slot_e_im[2][n / 4];
          end
          default: begin
            ctx_h_re[n] = slot_h_re[0][n];
            ctx_h_im[n] = slot_h_im[0][n];
            ctx_e_re[n] = slot_e_re[0][n / 4];
            ctx_e_im[n] = slot_e_im[0][n / 4];
          end
        endcase
        wbx_h_re[n] = wb_h_re[issue_wb][n];
        wbx_h_im[n] = wb_h_im[issue_wb][n];
        wbx_e_re[n] = wb_e_re[issue_wb][n / 4];
        wbx_e_im[n] = wb_e_im[issue_wb][n / 4];
        mean_re[n] = 20'(signed'(issue_mean[32 * (n % 4) +: 16]));
        mean_im[n] = 20'(signed'(issue_mean[32 * (n % 4) + 16 +: 16]));
        k_re[n] = k_source[40 * (n % 4) +: 20];
        k_im[n] = k_source[40 * (n % 4) + 20 +: 20];
      end
    end
  end

  // multiplier pairs
  logic [19:0] op_u_re [3];
  logic [19:0] op_u_im [3];
  logic [17:0] op_v_re [3];
  logic [17:0] op_v_im [3];
  logic [16:0] op_base [3];
  logic [37:0] product_re [3];
  logic [37:0] product_im [3];
  logic [16:0] a_base [3];

  logic [1:0] m_kind;
  logic [3:0] m_cycle;
  logic [1:0] m_slot;
  logic       m_wb;
  logic [1:0] m_entry;
  logic       m_last;

  logic       a_valid;
  logic [1:0] a_kind;
  logic [3:0] a_cycle;
  logic [1:0] a_slot;
  logic       a_wb;
  logic [1:0] a_entry;
  logic       a_last;

  logic       alpha_phase;
  logic [1:0] issue_step;
  logic       issue_half;

  assign alpha_phase = issue_kind == KIND_INNOV && issue_cycle >= 4'd6;
  assign issue_step = alpha_phase ? 2'(issue_cycle - 4'd6) : issue_cycle[2:1];
  assign issue_half = issue_cycle[0];

  for (genvar p = 0; p < 3; p++) begin : g_pair
    logic [3:0]  index;
    logic [19:0] u_re;
    logic [19:0] u_im;
    logic [17:0] v_re;
    logic [17:0] v_im;
    logic [16:0] base;
    logic [19:0] spec_re;
    logic [19:0] spec_im;
    logic [19:0] mult_re;
    logic [19:0] mult_im;

    assign index = 4'(3 * p) + {2'b0, issue_step};

    always_comb begin
      u_re = '0;
      u_im = '0;
      v_re = '0;
      v_im = '0;
      base = '0;
      case (issue_kind)
        KIND_INNOV: begin
          if (alpha_phase) begin
            u_re = {4'b0, scale_q};
            u_im = {4'b0, scale_q};
            if (issue_step == 2'd3) begin
              v_re = p < 2 ? ctx_e_re[4 * p] : '0;
              v_im = p < 2 ? ctx_e_im[4 * p] : '0;
            end else begin
              v_re = 18'(signed'(ctx_h_re[index]));
              v_im = 18'(signed'(ctx_h_im[index]));
            end
          end else begin
            u_re = mean_re[index];
            u_im = mean_im[index];
            v_re = 18'(signed'(issue_half ? ctx_h_im[index] : ctx_h_re[index]));
            v_im = 18'(signed'(issue_half ? ctx_h_re[index] : ctx_h_im[index]));
          end
        end
        KIND_UPDATE: begin
          u_re = k_re[index];
          u_im = k_im[index];
          v_re = issue_half ? ctx_e_im[index] : ctx_e_re[index];
          v_im = issue_half ? ctx_e_re[index] : ctx_e_im[index];
          base = 17'(signed'(issue_half ? ctx_h_im[index] : ctx_h_re[index]));
        end
        default: begin
          u_re = k_re[index];
          u_im = k_im[index];
          v_re = issue_half ? wbx_e_im[index] : wbx_e_re[index];
          v_im = issue_half ? wbx_e_re[index] : wbx_e_im[index];
          base = issue_half ? wbx_h_im[index] : wbx_h_re[index];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      op_u_re[p] <= u_re;
      op_u_im[p] <= u_im;
      op_v_re[p] <= v_re;
      op_v_im[p] <= v_im;
      op_base[p] <= base;
    end

    // a parked first step takes its gain straight from the port register
    assign spec_re = gain_k_q[40 * ((3 * p) % 4) +: 20];
    assign spec_im = gain_k_q[40 * ((3 * p) % 4) + 20 +: 20];
    assign mult_re = m_spec ? spec_re : op_u_re[p];
    assign mult_im = m_spec ? spec_im : op_u_im[p];

    always_ff @(posedge clk) begin
      product_re[p] <= 38'(signed'(mult_re) * signed'(op_v_re[p]));
      product_im[p] <= 38'(signed'(mult_im) * signed'(op_v_im[p]));
      a_base[p] <= op_base[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      m_valid <= 1'b0;
      m_spec <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      m_valid <= issue_valid | park;
      m_spec <= park;
      a_valid <= m_valid & (~m_spec | commit);
    end
    m_kind <= issue_kind;
    m_cycle <= issue_cycle;
    m_slot <= issue_slot;
    m_wb <= issue_wb;
    m_entry <= issue_entry;
    m_last <= issue_last;
    a_kind <= m_kind;
    a_cycle <= m_cycle;
    a_slot <= m_slot;
    a_wb <= m_wb;
    a_entry <= m_entry;
    a_last <= m_last;
  end

  // pair results
  logic [38:0] pair_sum [3];
  logic [15:0] pair_mean [3];
  logic [16:0] pair_scaled_re [3];
  logic [16:0] pair_scaled_im [3];
  logic [17:0] pair_error_re [3];
  logic [17:0] pair_error_im [3];
  logic        a_alpha;
  logic [1:0]  a_step;
  logic        a_half;

  assign a_alpha = a_kind == KIND_INNOV && a_cycle >= 4'd6;
  assign a_step = a_alpha ? 2'(a_cycle - 4'd6) : a_cycle[2:1];
  assign a_half = a_cycle[0];

  function automatic logic [15:0] sat16(input logic signed [24:0] value);
    if (value > 25'sd32767)
      return 16'h7fff;
    else if (value < -25'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  function automatic logic [17:0] sat18(input logic signed [22:0] value);
    if (value > 23'sd131071)
      return 18'h1ffff;
    else if (value < -23'sd131072)
      return 18'h20000;
    else
      return value[17:0];
  endfunction

  for (genvar p = 0; p < 3; p++) begin : g_result
    logic signed [38:0] sum;
    logic signed [39:0] total;
    logic signed [22:0] scaled_re;
    logic signed [22:0] scaled_im;

    assign sum = a_half ? 39'(signed'(product_re[p])) + 39'(signed'(product_im[p]))
                        : 39'(signed'(product_re[p])) - 39'(signed'(product_im[p]));

    // base and rounding half enter one three-input sum, so a single carry chain is left
    assign total = 40'(signed'(product_re[p])) + (a_half ? 40'(signed'(product_im[p])) : -40'(signed'(product_im[p])))
                   + 40'(signed'({a_base[p], 15'h4000}));
    assign scaled_re = 23'((38'(signed'(product_re[p])) + 38'sd16384) >>> 15);
    assign scaled_im = 23'((38'(signed'(product_im[p])) + 38'sd16384) >>> 15);

    assign pair_sum[p] = sum;
    assign pair_mean[p] = sat16(25'(total >>> 15));
    assign pair_scaled_re[p] = scaled_re[16:0];
    assign pair_scaled_im[p] = scaled_im[16:0];
    assign pair_error_re[p] = sat18(scaled_re);
    assign pair_error_im[p] = sat18(scaled_im);
  end

  // innovation accumulators
  logic [35:0] acc_re [2];
  logic [35:0] acc_im [2];
  logic        a_innov;
  logic [63:0] a_sample;
  logic        e_valid;
  logic [1:0]  e_slot;
  logic [1:0]  e_entry;
  logic        e_last;

  assign a_innov = a_valid & a_kind == KIND_INNOV & ~a_alpha;
  assign a_sample = entry_sample[a_entry];

  for (genvar r = 0; r < 2; r++) begin : g_acc
    logic signed [35:0] start;
    logic signed [35:0] previous;
    logic signed [35:0] part;
    logic signed [35:0] next;

    // preloading y * 2^13 + 4095 makes the final shift give y - rnd(sum, 13)
    assign start = 36'(signed'(a_sample[32 * r + 16 * a_half +: 16])) * 36'sd8192 + 36'sd4095;
    assign previous = a_step == 2'd0 ? start : (a_half ? acc_im[r] : acc_re[r]);

    if (r == 0) begin : g_first
      assign part = 36'(pair_sum[0]) + (a_step == 2'd0 ? 36'(pair_sum[1]) : 36'sd0);
    end else begin : g_second
      assign part = 36'(pair_sum[2]) + (a_step != 2'd0 ? 36'(pair_sum[1]) : 36'sd0);
    end

    assign next = previous - part;

    always_ff @(posedge clk) begin
      if (a_innov && !a_half)
        acc_re[r] <= next;
      if (a_innov && a_half)
        acc_im[r] <= next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      e_valid <= 1'b0;
    else
      e_valid <= a_innov & a_cycle == 4'd5;
    e_slot <= a_slot;
    e_entry <= a_entry;
    e_last <= a_last;
  end

  // slot registers
  logic        load_stage1;
  logic        load_stage2;
  logic [1:0]  load_slot1;
  logic [1:0]  load_slot2;
  logic [1:0]  load_entry1;
  logic [1:0]  load_entry2;
  logic [255:0] mem_rdata;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic load;
    logic e_clk;

    assign load = load_stage2 && load_slot2 == s;

    for (genvar n = 0; n < 8; n++) begin : g_mean
      localparam int P = n / 3;
      localparam logic [1:0] STEP = 2'(n % 3);
      logic update;
      logic re_clk;
      logic im_clk;

      assign update = a_valid && a_kind == KIND_UPDATE && a_slot == s && a_step == STEP;

      clock_gate u_re_gate (
        .clk         (clk),
        .enable      (load || (update && !a_half)),
        .reset       (reset_q),
        .test_enable (scan_en),
        .gated_clk   (re_clk)
      );

      clock_gate u_im_gate (
        .clk         (clk),
        .enable      (load || (update && a_half)),
        .reset       (reset_q),
        .test_enable (scan_en),
        .gated_clk   (im_clk)
      );

      logic [15:0] re;
      logic [15:0] im;

      always_ff @(posedge re_clk)
        re <= load ? mem_rdata[32 * n +: 16] : pair_mean[P];

      always_ff @(posedge im_clk)
        im <= load ? mem_rdata[32 * n + 16 +: 16] : pair_mean[P];

      assign slot_h_re[s][n] = re;
      assign slot_h_im[s][n] = im;
    end

    clock_gate u_e_gate (
      .clk         (clk),
      .enable      (e_valid && e_slot == s),
      .reset       (reset_q),
      .test_enable (scan_en),
      .gated_clk   (e_clk)
    );

    for (genvar r = 0; r < 2; r++) begin : g_error
      logic [17:0] re;
      logic [17:0] im;

      always_ff @(posedge e_clk) begin
        re <= sat18(23'(signed'(acc_re[r]) >>> 13));
        im <= sat18(23'(signed'(acc_im[r]) >>> 13));
      end

      assign slot_e_re[s][r] = re;
      assign slot_e_im[s][r] = im;
    end
  end

  // write-back registers
  logic alpha_done;
  logic predict_done;

  assign alpha_done = a_valid & a_alpha & a_step == 2'd3;
  assign predict_done = a_valid & a_kind == KIND_PREDICT & a_cycle == 4'd5;

  for (genvar w = 0; w < 2; w++) begin : g_wb
    logic e_clk;

    for (genvar n = 0; n < 8; n++) begin : g_mean
      localparam int P = n / 3;
      localparam logic [1:0] STEP = 2'(n % 3);
      logic scale;
      logic predict;
      logic re_clk;
      logic im_clk;

      assign scale = a_valid && a_alpha && a_wb == w && a_step == STEP;
      assign predict = a_valid && a_kind == KIND_PREDICT && a_wb == w && a_step == STEP;

      clock_gate u_re_gate (
        .clk         (clk),
        .enable      (scale || (predict && !a_half)),
        .reset       (reset_q),
        .test_enable (scan_en),
        .gated_clk   (re_clk)
      );

      clock_gate u_im_gate (
        .clk         (clk),
        .enable      (scale || (predict && a_half)),
        .reset       (reset_q),
        .test_enable (scan_en),
        .gated_clk   (im_clk)
      );

      logic [16:0] re;
      logic [16:0] im;

      always_ff @(posedge re_clk)
        re <= a_alpha ? pair_scaled_re[P] : 17'(signed'(pair_mean[P]));

      always_ff @(posedge im_clk)
        im <= a_alpha ? pair_scaled_im[P] : 17'(signed'(pair_mean[P]));

      assign wb_h_re[w][n] = re;
      assign wb_h_im[w][n] = im;
    end

    clock_gate u_e_gate (
      .clk         (clk),
      .enable      (alpha_done && a_wb == w),
      .reset       (reset_q),
      .test_enable (scan_en),
      .gated_clk   (e_clk)
    );

    for (genvar r = 0; r < 2; r++) begin : g_error
      logic [17:0] re;
      logic [17:0] im;

      always_ff @(posedge e_clk) begin
        re <= pair_error_re[r];
        im <= pair_error_im[r];
      end

      assign wb_e_re[w][r] = re;
      assign wb_e_im[w][r] = im;
    end
  end

  // queue and slot bookkeeping
  always_ff @(posedge clk) begin
    if (reset_q) begin
      entry_sampled <= '0;
      entry_requested <= '0;
      entry_loaded <= '0;
      entry_started <= '0;
      entry_ready <= '0;
      slot_owned <= '0;
      slot_wait <= '0;
    end else begin
      if (beat) begin
        entry_sampled[queue_tail] <= 1'b0;
        entry_requested[queue_tail] <= 1'b0;
        entry_loaded[queue_tail] <= 1'b0;
        entry_started[queue_tail] <= 1'b0;
        entry_ready[queue_tail] <= 1'b0;
      end
      if (sample_pending)
        entry_sampled[sample_entry] <= 1'b1;
      if (load_grant) begin
        entry_requested[load_entry] <= 1'b1;
        slot_owned[entry_slot[load_entry]] <= 1'b1;
      end
      if (load_stage2)
        entry_loaded[load_entry2] <= 1'b1;
      if (start_innov) begin
        entry_started[innov_entry] <= 1'b1;
        slot_wait[innov_slot] <= 1'b1;
      end
      if (queue_retire && !head_last)
        slot_wait[head_slot] <= 1'b0;
      if (issue_valid && issue_kind == KIND_INNOV && issue_cycle == 4'd9) begin
        slot_wait[issue_slot] <= 1'b0;
        slot_owned[issue_slot] <= 1'b0;
      end
      if (e_valid && !e_last)
        entry_ready[e_entry] <= 1'b1;
      if (alpha_done)
        entry_ready[a_entry] <= 1'b1;
    end
    if (start_innov)
      entry_wb[innov_entry] <= wb_pick;
  end

  // write-back state and rows
  logic        window_active;
  logic [2:0]  window_position;
  logic        window_wb;
  logic        window_free;
  logic        window_waiting;
  logic        emit;
  logic [255:0] wb_word [2];

  for (genvar w = 0; w < 2; w++) begin : g_word
    for (genvar n = 0; n < 8; n++) begin : g_user
      assign wb_word[w][32 * n +: 16] = wb_h_re[w][n][15:0];
      assign wb_word[w][32 * n + 16 +: 16] = wb_h_im[w][n][15:0];
    end
  end

  // every lane sends its two rows in cycles 2k and 2k + 1 of the block's eight-cycle window,
  // and a prediction that completes six cycles after another waits for the earlier window
  assign window_free = ~window_active | window_position == 3'd7;
  assign window_waiting = window_active & wb_row_pending[~window_wb];
  assign emit = window_active & window_position[2:1] == index_q;

  assign load_grant = load_found & ~entry_requested[load_entry] & ~sweep_active & ~reset_q;
  assign write_grant = (wb_write_pending != 2'b00) & ~load_grant & ~sweep_active & ~reset_q;
  assign write_wb = ~wb_write_pending[0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      wb_busy <= '0;
      wb_done <= '0;
      wb_write_pending <= '0;
      wb_row_pending <= '0;
      window_active <= 1'b0;
      window_position <= '0;
    end else begin
      for (int w = 0; w < 2; w++)
        if (wb_busy[w] && wb_done[w] && !wb_write_pending[w] && !wb_row_pending[w]) begin
          wb_busy[w] <= 1'b0;
          wb_done[w] <= 1'b0;
        end

      window_position <= window_active ? window_position + 3'd1 : 3'd0;
      if (window_active && window_position == 3'd7)
        wb_row_pending[window_wb] <= 1'b0;
      if (window_free)
        window_active <= window_waiting | predict_done;
      if (start_innov && innov_last)
        wb_busy[wb_pick] <= 1'b1;
      if (predict_done) begin
        wb_done[a_wb] <= 1'b1;
        wb_write_pending[a_wb] <= 1'b1;
        wb_row_pending[a_wb] <= 1'b1;
      end
      if (write_grant)
        wb_write_pending[write_wb] <= 1'b0;
    end
    if (start_innov && innov_last)
      wb_block[wb_pick] <= entry_block[innov_entry];
    if (window_free)
      window_wb <= window_waiting ? ~window_wb : a_wb;
  end

  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (emit),
    .reset       (reset_q),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_q)
      row_valid <= 1'b0;
    else
      row_valid <= emit;
  end

  always_ff @(posedge row_clk) begin
    row_antenna <= window_position[0];
    row_block <= wb_block[window_wb];
    row_data <= window_position[0] ? wb_word[window_wb][255:128] : wb_word[window_wb][127:0];
  end

  // means memories and initialization sweep
  logic       mem_ce;
  logic       mem_we;
  logic [6:0] mem_addr;
  logic [1:0] mem_select;
  logic [255:0] mem_wdata;

  always_ff @(posedge clk) begin
    if (reset_q || clear_q) begin
      sweep_active <= 1'b1;
      sweep_count <= '0;
      ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 7'd1;
      sweep_active <= sweep_count != 7'd127;
      ready <= sweep_count == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_select <= '0;
      load_stage1 <= 1'b0;
      load_stage2 <= 1'b0;
    end else begin
      mem_ce <= sweep_active | load_grant | write_grant;
      mem_we <= sweep_active | ~load_grant;
      mem_select <= '0;
      if (write_grant)
        mem_select[write_wb] <= 1'b1;
      load_stage1 <= load_grant;
      load_stage2 <= load_stage1;
    end
    if (sweep_active)
      mem_addr <= sweep_count;
    else if (load_grant)
      mem_addr <= entry_block[load_entry];
    else
      mem_addr <= wb_block[write_wb];
    load_slot1 <= entry_slot[load_entry];
    load_entry1 <= load_entry;
    load_slot2 <= load_slot1;
    load_entry2 <= load_entry1;
  end

  assign mem_wdata = ({256{mem_select[0]}} & wb_word[0]) | ({256{mem_select[1]}} & wb_word[1]);

  for (genvar b = 0; b < 4; b++) begin : g_mem
    sram_sp_128x64 u_means (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata[64 * b +: 64]),
      .rdata (mem_rdata[64 * b +: 64])
    );
  end

`ifndef SYNTHESIS
  // a random start can hold the reset chain's five stages high, so the checks
  // arm only after six edges of reset in a row
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk)
    if (reset_edges != 3'd6)
      reset_edges <= reset_q === 1'b1 ? reset_edges + 3'd1 : 3'd0;

  wire armed = reset_edges == 3'd6;

  // protocol checks
  logic [2:0] slot_open;
  logic [5:0] slot_age [3];
  logic [4:0] beat_gap;

  always_ff @(posedge clk) begin
    if (reset_q || !armed) begin
      slot_open <= '0;
      beat_gap <= '1;
      for (int s = 0; s < 3; s++)
        slot_age[s] <= '1;
    end else begin
      for (int s = 0; s < 3; s++)
        if (slot_age[s] != '1)
          slot_age[s] <= slot_age[s] + 6'd1;
      if (beat_gap != '1)
        beat_gap <= beat_gap + 5'd1;
      if (beat) begin
        beat_gap <= '0;
        if (beat_first_q)
          slot_open[beat_slot_q] <= 1'b1;
        if (beat_last_q) begin
          slot_open[beat_slot_q] <= 1'b0;
          slot_age[beat_slot_q] <= '0;
        end
      end
    end
  end

  logic [2:0] awaiting;

  assign awaiting = queue_count - 3'(k_count) + 3'(task_active && task_kind != KIND_INNOV);

  always_ff @(posedge clk) begin
    if (armed && !reset && !reset_q) begin
      if (gain)
        assert (awaiting != 3'd0)
          else $error("gain vector with no beat waiting for it");
      if (gain)
        assert (k_count != 2'd2 || k_pop)
          else $error("gain vector store overflow");
      if (beat)
        assert (queue_count != 3'(DEPTH) || queue_retire)
          else $error("beat queue overflow");
      if (beat && beat_first_q)
        assert (!slot_open[beat_slot_q])
          else $error("slot %0d named while its block is open", beat_slot_q);
      if (beat && beat_first_q)
        assert (slot_age[beat_slot_q] >= 6'd33)
          else $error("slot %0d named %0d cycles after its last beat", beat_slot_q, slot_age[beat_slot_q] + 6'd1);
      if (beat)
        assert (beat_slot_q != 2'd3)
          else $error("beat names slot 3");
      if (beat)
        assert (beat_gap >= 5'd6)
          else $error("beats %0d cycles apart", beat_gap + 5'd1);
      if (beat && !beat_first_q)
        assert (slot_open[beat_slot_q])
          else $error("beat for slot %0d with no open block", beat_slot_q);
      if (load_stage2)
        assert (entry_first[load_entry2])
          else $error("load for a beat that is not first");
      if (predict_done)
        assert (!window_waiting && !(window_active && window_wb == a_wb))
          else $error("prediction while both write-back registers hold rows");
    end
  end
`endif

endmodule
