module hmu_select
  import hmu_pkg::*;
#(
  parameter int CANDIDATES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  logic epoch_boundary,
  input  logic walk_start,
  input  logic walk_window,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ptr_t [QUEUES-1:0] queue_head,
  input  ptr_t [QUEUES-1:0] queue_tail,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic table_valid,
  input  logic table_ready,
  output logic table_mark,
  output logic [INDEX_W-1:0] table_index,
  output logic [TAG_W-1:0] table_tag,
  input  logic table_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [INDEX_W-1:0] table_rsp_index,
  input  entry_t table_rsp_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic link_valid,
  input  logic link_ready,
  output logic [INDEX_W-1:0] link_index,
  input  logic link_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_t link_rsp,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic promote_valid,
  input  logic promote_ready,
  output logic [63:0] promote_desc,
  output logic demote_valid,
  input  logic demote_ready,
  output logic [63:0] demote_desc,

  output logic idle
);

  // walk 0 promotes from the head of queue 7, walk 1 demotes from the tail of queue 0
  localparam int WALKS = 2;
  localparam int STEP_LIMIT = 2 * CANDIDATES;
  localparam int STEP_BITS = $clog2(STEP_LIMIT + 1);

  typedef enum logic [1:0] {
    WALK_OFF,
    WALK_STEP,
    WALK_EVAL
  } walk_phase_t;

  walk_phase_t [WALKS-1:0] phase;
  logic [INDEX_W-1:0] current [WALKS];
  logic [INDEX_W-1:0] previous [WALKS];
  logic [WALKS-1:0] has_previous;
  logic [STEP_BITS-1:0] steps [WALKS];
  logic [WALKS-1:0] link_sent;
  logic [WALKS-1:0] table_sent;
  logic [WALKS-1:0] link_got;
  logic [WALKS-1:0] table_got;
  link_t step_link [WALKS];
  entry_t step_entry [WALKS];

  // candidate lists
  logic [WALKS-1:0] duplicate;
  logic [WALKS-1:0] full;
  logic [WALKS-1:0] almost_full;
  logic [WALKS-1:0] take;
  logic [WALKS-1:0] mark_pending;
  logic [INDEX_W-1:0] mark_index [WALKS];
  logic [TAG_W-1:0] mark_tag [WALKS];
  logic [WALKS-1:0] mark_sent;

  hmu_candidate_list #(
    .CANDIDATES (CANDIDATES),
    .KIND       (DESC_PROMOTE)
  ) u_promote_list (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .check_index  (current[0]),
    .duplicate    (duplicate[0]),
    .full         (full[0]),
    .almost_full  (almost_full[0]),
    .take         (take[0]),
    .take_index   (current[0]),
    .take_tag     (step_entry[0].tag),
    .take_count   (step_entry[0].count),
    .publish      (epoch_boundary),
    .mark_pending (mark_pending[0]),
    .mark_index   (mark_index[0]),
    .mark_tag     (mark_tag[0]),
    .mark_sent    (mark_sent[0]),
    .desc_valid   (promote_valid),
    .desc_ready   (promote_ready),
    .desc         (promote_desc)
  );

  hmu_candidate_list #(
    .CANDIDATES (CANDIDATES),
    .KIND       (DESC_DEMOTE)
  ) u_demote_list (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .check_index  (current[1]),
    .duplicate    (duplicate[1]),
    .full         (full[1]),
    .almost_full  (almost_full[1]),
    .take         (take[1]),
    .take_index   (current[1]),
    .take_tag     (step_entry[1].tag),
    .take_count   (step_entry[1].count),
    .publish      (epoch_boundary),
    .mark_pending (mark_pending[1]),
    .mark_index   (mark_index[1]),
    .mark_tag     (mark_tag[1]),
    .mark_sent    (mark_sent[1]),
    .desc_valid   (demote_valid),
    .desc_ready   (demote_ready),
    .desc         (demote_desc)
  );

  // start both walks together
  logic walks_off;
  logic marks_done;
  logic marking;
  logic [1:0] mark_gap;
  logic begin_walks;
  ptr_t [WALKS-1:0] start_ptr;
  logic request_valid;
  logic request_mark;

  assign walks_off = (phase[0] == WALK_OFF) && (phase[1] == WALK_OFF);
  assign marks_done = (mark_pending == '0) && !(request_valid && request_mark);
  assign marking = walks_off && (mark_pending != '0) && (mark_gap == '0) && !request_valid;
  assign begin_walks = walk_start && enable && walks_off && marks_done;
  assign start_ptr[0] = queue_head[QUEUES-1];
  assign start_ptr[1] = queue_tail[0];

  // port requests, promotion walk first
  logic [WALKS-1:0] link_want;
  logic [WALKS-1:0] table_want;
  logic link_walk;
  logic table_walk;
  logic mark_list;

  always_comb begin
    for (int walk = 0; walk < WALKS; walk++) begin
      link_want[walk] = (phase[walk] == WALK_STEP) && !link_sent[walk] && walk_window;
      table_want[walk] = (phase[walk] == WALK_STEP) && !table_sent[walk] && walk_window;
    end
  end

  assign link_walk = !link_want[0];
  assign table_walk = !table_want[0];
  assign mark_list = !mark_pending[0];

  assign link_valid = link_want != '0;
  assign link_index = current[link_walk];

  // table request register
  // the banks arbitrate on flops alone. the register loads only when empty,
  // and a load with the walks off is a mark, so walks_off picks the index,
  // ahead of marking. a walk read carries a stale tag, which the banks use
  // only for records and marks
  logic request_walk;
  logic [INDEX_W-1:0] request_index;
  logic [TAG_W-1:0] request_tag;
  logic request_load;
  logic request_done;
  logic mark_accept;

  assign request_load = !request_valid && (marking || (table_want != '0));
  assign request_done = (table_valid && table_ready) || (request_valid && !table_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_mark <= 1'b0;
      request_walk <= 1'b0;
      request_index <= '0;
      request_tag <= '0;
    end else if (request_load) begin
      request_valid <= 1'b1;
      request_mark <= marking;
      request_walk <= table_walk;
      request_index <= walks_off ? mark_index[mark_list] : current[table_walk];
      request_tag <= mark_tag[mark_list];
    end else if (request_done) begin
      request_valid <= 1'b0;
    end
  end

  // a walk read still waiting when the window closes is dropped, as an
  // unsent read was before. only the boundary cycle, the first one without
  // the window, can find a walk read here, and it stands in for walk_window
  // because it comes straight from a flop
  assign table_valid = request_valid && (request_mark || !epoch_boundary);
  assign table_mark = request_mark;
  assign table_index = request_index;
  assign table_tag = request_tag;

  always_comb begin
    mark_sent = '0;
    if (marking) begin
      mark_sent[mark_list] = 1'b1;
    end
  end

  // marks leave one every four cycles, near the relink unit's own rate, so
  // that their unlinks are seldom dropped at a full relink FIFO. the gap
  // counts from acceptance, and the next mark spends a cycle in the request
  // register, so it starts at 2
  assign mark_accept = table_valid && table_ready && request_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_gap <= '0;
    end else if (mark_accept) begin
      mark_gap <= 2'd2;
    end else if (mark_gap != '0) begin
      mark_gap <= mark_gap - 1'b1;
    end
  end

  // response order, at most one read per walk and port in flight
  logic [1:0] link_order;
  logic [1:0] link_order_count;
  logic [1:0] table_order;
  logic [1:0] table_order_count;
  logic link_accept;
  logic table_accept;

  assign link_accept = link_valid && link_ready;
  assign table_accept = table_valid && table_ready && !request_mark;

  // the ready inputs come late from the banks and the link unit, so both
  // outcomes are formed before acceptance picks one
  function automatic logic [1:0] order_taken(input logic [1:0] order, input logic [1:0] count,
                                             input logic response, input logic walk);
    order_taken = order;
    if (response) begin
      order_taken = (count == 2'd2) ? {walk, order[1]} : {1'b0, walk};
    end else begin
      order_taken[count[0]] = walk;
    end
  endfunction

  function automatic logic [1:0] order_kept(input logic [1:0] order, input logic response);
    order_kept = response ? {1'b0, order[1]} : order;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      link_order <= '0;
      link_order_count <= '0;
      table_order <= '0;
      table_order_count <= '0;
    end else begin
      link_order <= link_accept ? order_taken(link_order, link_order_count, link_rsp_valid, link_walk)
                                : order_kept(link_order, link_rsp_valid);
      link_order_count <= link_accept ? link_order_count + 2'd1 - 2'(link_rsp_valid)
                                      : link_order_count - 2'(link_rsp_valid);

      table_order <= table_accept ? order_taken(table_order, table_order_count, table_rsp_valid, request_walk)
                                  : order_kept(table_order, table_rsp_valid);
      table_order_count <= table_accept ? table_order_count + 2'd1 - 2'(table_rsp_valid)
                                        : table_order_count - 2'(table_rsp_valid);
    end
  end

  // step evaluation
  logic [WALKS-1:0] back_ok;
  logic [WALKS-1:0] entry_ok;
  logic [WALKS-1:0] go_on;
  ptr_t [WALKS-1:0] next_ptr;

  always_comb begin
    for (int walk = 0; walk < WALKS; walk++) begin
      logic [QUEUE_W-1:0] walked_queue;
      ptr_t back_ptr;
      walked_queue = (walk == 0) ? QUEUE_W'(QUEUES - 1) : '0;
      back_ptr = (walk == 0) ? step_link[walk].prev : step_link[walk].next;
      next_ptr[walk] = (walk == 0) ? step_link[walk].next : step_link[walk].prev;
      back_ok[walk] = !has_previous[walk] || (back_ptr.valid && back_ptr.index == previous[walk]);
      entry_ok[walk] = step_entry[walk].valid && !step_entry[walk].parked
        && step_entry[walk].queue == walked_queue
        && count_queue(step_entry[walk].count) == walked_queue
        && step_entry[walk].tier == ((walk == 0) ? TIER_SLOW : TIER_FAST);
      take[walk] = (phase[walk] == WALK_EVAL) && walk_window && back_ok[walk] && entry_ok[walk]
        && !full[walk] && !duplicate[walk];
      go_on[walk] = walk_window && back_ok[walk] && next_ptr[walk].valid
        && (steps[walk] + 1'b1 < STEP_BITS'(STEP_LIMIT))
        && !full[walk] && !(almost_full[walk] && take[walk]);
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= {WALKS{WALK_OFF}};
      has_previous <= '0;
      link_sent <= '0;
      table_sent <= '0;
      link_got <= '0;
      table_got <= '0;
      for (int walk = 0; walk < WALKS; walk++) begin
        current[walk] <= '0;
        previous[walk] <= '0;
        steps[walk] <= '0;
        step_link[walk] <= '0;
        step_entry[walk] <= '0;
      end
    end else begin
      if (link_accept) begin
        link_sent[link_walk] <= 1'b1;
      end
      if (table_accept) begin
        table_sent[request_walk] <= 1'b1;
      end
      if (link_rsp_valid) begin
        link_got[link_order[0]] <= 1'b1;
        step_link[link_order[0]] <= link_rsp;
      end
      if (table_rsp_valid) begin
        table_got[table_order[0]] <= 1'b1;
        step_entry[table_order[0]] <= table_rsp_entry;
      end

      for (int walk = 0; walk < WALKS; walk++) begin
        case (phase[walk])
          WALK_OFF: begin
            if (begin_walks && start_ptr[walk].valid) begin
              phase[walk] <= WALK_STEP;
              current[walk] <= start_ptr[walk].index;
              has_previous[walk] <= 1'b0;
              steps[walk] <= '0;
            end
          end
          WALK_STEP: begin
            // a read left unsent at the end of the window is dropped
            if (link_got[walk] && table_got[walk]) begin
              phase[walk] <= WALK_EVAL;
            end else if (!walk_window && (link_sent[walk] == link_got[walk]) && (table_sent[walk] == table_got[walk])) begin
              phase[walk] <= WALK_OFF;
              link_sent[walk] <= 1'b0;
              table_sent[walk] <= 1'b0;
              link_got[walk] <= 1'b0;
              table_got[walk] <= 1'b0;
            end
          end
          WALK_EVAL: begin
            phase[walk] <= go_on[walk] ? WALK_STEP : WALK_OFF;
            link_sent[walk] <= 1'b0;
            table_sent[walk] <= 1'b0;
            link_got[walk] <= 1'b0;
            table_got[walk] <= 1'b0;
            previous[walk] <= current[walk];
            has_previous[walk] <= 1'b1;
            current[walk] <= next_ptr[walk].index;
            steps[walk] <= steps[walk] + 1'b1;
          end
          default: begin
            phase[walk] <= WALK_OFF;
          end
        endcase
      end
    end
  end

  assign idle = walks_off && marks_done && (link_order_count == '0) && (table_order_count == '0);

`ifndef SYNTHESIS
  // checks, which hold in functional mode only. a shift leaves every flop
  // unknown, so they stay off from the rise of scan_en until a reset ends
  logic shifted = 1'b0;
  logic checks_off;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      shifted <= 1'b0;
    end else if (scan_en !== 1'b0) begin
      shifted <= 1'b1;
    end
  end

  assign checks_off = (rst !== 1'b0) || (scan_en !== 1'b0) || shifted;

  link_order_bound: assert property (@(posedge clk) disable iff (checks_off) link_order_count <= 2'd2);
  table_order_bound: assert property (@(posedge clk) disable iff (checks_off) table_order_count <= 2'd2);
  no_orphan_response: assert property (@(posedge clk) disable iff (checks_off) table_rsp_valid |-> table_order_count != '0);
  boundary_ends_window: assert property (@(posedge clk) disable iff (checks_off)
    request_valid && !request_mark |-> walk_window != epoch_boundary);
  mark_held: assert property (@(posedge clk) disable iff (checks_off)
    table_valid && table_mark && !table_ready |=> table_valid && table_mark && $stable(table_index) && $stable(table_tag));

  // the lists' duplicate check is exact only one step or more after a take
  // or a new index, which holds while the walk needs a step before evaluation
  for (genvar walk = 0; walk < WALKS; walk++) begin : g_check
    eval_after_step: assert property (@(posedge clk) disable iff (checks_off)
      phase[walk] == WALK_EVAL |-> $past(phase[walk]) == WALK_STEP);
  end
`endif

endmodule
