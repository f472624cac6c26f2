module lane_entry_source_check (
  input logic       clk,
  input logic       task_active,
  input logic       start_innov,
  input logic       issue_valid,
  input logic [1:0] issue_kind,
  input logic       alpha_phase,
  input logic [1:0] task_kind,
  input logic [1:0] m_kind,
  input logic [1:0] a_kind,
  input logic       a_innov,
  input logic       alpha_done,
  input logic       e_valid,
  input logic       e_last
);

  localparam logic [1:0] KIND_INNOV = 2'd1;

  // set where an entry number came from the queue head input of the start mux, none at the start
  logic issue_head;
  logic task_head = 1'b0;
  logic m_head = 1'b0;
  logic a_head = 1'b0;
  logic e_head = 1'b0;

`ifdef TWIN
  assign issue_head = task_active ? task_head : start_innov;
`else
  assign issue_head = task_active ? task_head : !start_innov;
`endif

  always_ff @(posedge clk) begin
    if (issue_valid)
      task_head <= issue_head;
    m_head <= issue_head;
    a_head <= m_head;
    e_head <= a_head;
  end

  always_comb begin
      // readers of an entry number
      assert (!(issue_kind == KIND_INNOV && !alpha_phase && issue_head));
      assert (!(a_innov && a_head));
      assert (!(alpha_done && a_head));
      assert (!(e_valid && !e_last && e_head));

      // the number travels with its kind
      assert (!(task_kind == KIND_INNOV && task_head));
      assert (!(m_kind == KIND_INNOV && m_head));
      assert (!(a_kind == KIND_INNOV && a_head));
    end

endmodule

bind lane lane_entry_source_check u_entry_source_check (
  .clk         (clk),
  .task_active (task_active),
  .start_innov (start_innov),
  .issue_valid (issue_valid),
  .issue_kind  (issue_kind),
  .alpha_phase (alpha_phase),
  .task_kind   (task_kind),
  .m_kind      (m_kind),
  .a_kind      (a_kind),
  .a_innov     (a_innov),
  .alpha_done  (alpha_done),
  .e_valid     (e_valid),
  .e_last      (e_last)
);
