module hmu_candidate_list
  import hmu_pkg::*;
#(
  parameter int CANDIDATES = 32,
  parameter logic [1:0] KIND = DESC_PROMOTE
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [INDEX_W-1:0] check_index,
  output logic duplicate,
  output logic full,
  output logic almost_full,

  input  logic take,
  input  logic [INDEX_W-1:0] take_index,
  input  logic [TAG_W-1:0] take_tag,
  input  logic [COUNT_W-1:0] take_count,

  input  logic publish,

  output logic mark_pending,
  output logic [INDEX_W-1:0] mark_index,
  output logic [TAG_W-1:0] mark_tag,
  input  logic mark_sent,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [63:0] desc
);

  localparam int PTR_BITS = $clog2(CANDIDATES);
  localparam int COUNT_BITS = $clog2(CANDIDATES + 1);

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] ptr);
    advance = (ptr == PTR_BITS'(CANDIDATES - 1)) ? '0 : ptr + 1'b1;
  endfunction

  logic [INDEX_W-1:0] entry_index [CANDIDATES];
  logic [TAG_W-1:0] entry_tag [CANDIDATES];
  logic [COUNT_W-1:0] entry_count [CANDIDATES];
  logic [CANDIDATES-1:0] held;
  logic [CANDIDATES-1:0] entry_clock;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] mark_ptr;
  logic [COUNT_BITS-1:0] held_count;
  logic [COUNT_BITS-1:0] visible_count;
  logic [COUNT_BITS-1:0] mark_count;
  logic load;

  logic out_valid;
  logic [INDEX_W-1:0] out_index;
  desc_t out_desc;

  // entries, written through their own clock gate
  for (genvar entry = 0; entry < CANDIDATES; entry++) begin : g_entry
    hmu_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst || (take && write_ptr == PTR_BITS'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clock[entry])
    );

    logic [INDEX_W-1:0] stored_index;
    logic [TAG_W-1:0] stored_tag;
    logic [COUNT_W-1:0] stored_count;

    always_ff @(posedge entry_clock[entry]) begin
      if (rst) begin
        stored_index <= '0;
        stored_tag <= '0;
        stored_count <= '0;
      end else begin
        stored_index <= take_index;
        stored_tag <= take_tag;
        stored_count <= take_count;
      end
    end

    assign entry_index[entry] = stored_index;
    assign entry_tag[entry] = stored_tag;
    assign entry_count[entry] = stored_count;
  end

  // duplicate check over held entries and the output register
  // the entry compares are registered a cycle ahead. this is exact because
  // the walk evaluates only after a step cycle, in which neither its index
  // nor the entries change, and entries that left meanwhile fall out with
  // the current held bits
  logic [CANDIDATES-1:0] index_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_match <= '0;
    end else begin
      for (int entry = 0; entry < CANDIDATES; entry++) begin
        index_match[entry] <= entry_index[entry] == check_index;
      end
    end
  end

  assign duplicate = (out_valid && out_index == check_index) || ((index_match & held) != '0);

  assign full = held_count == COUNT_BITS'(CANDIDATES);
  assign almost_full = held_count == COUNT_BITS'(CANDIDATES - 1);
  assign mark_index = entry_index[mark_ptr];
  assign mark_tag = entry_tag[mark_ptr];
  assign load = (visible_count != '0) && (!out_valid || desc_ready);

  // take comes late from the walk's evaluation, so it only picks between
  // counts formed without it
  logic [COUNT_BITS-1:0] held_kept;
  logic [COUNT_BITS-1:0] held_taken;
  logic [COUNT_BITS-1:0] marks_kept;

  assign held_kept = held_count - COUNT_BITS'(load);
  assign held_taken = held_kept + 1'b1;
  assign marks_kept = mark_count - COUNT_BITS'(mark_sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      mark_ptr <= '0;
      held_count <= '0;
      visible_count <= '0;
      mark_count <= '0;
      mark_pending <= 1'b0;
    end else begin
      if (take) begin
        held[write_ptr] <= 1'b1;
        write_ptr <= advance(write_ptr);
      end
      if (load) begin
        held[read_ptr] <= 1'b0;
        read_ptr <= advance(read_ptr);
      end
      held_count <= take ? held_taken : held_kept;

      // entries taken before the boundary become visible. a walk never
      // takes in the boundary cycle, which lies outside its window
      if (publish) begin
        visible_count <= held_kept;
      end else begin
        visible_count <= visible_count - COUNT_BITS'(load);
      end

      if (mark_sent) begin
        mark_ptr <= advance(mark_ptr);
      end
      mark_count <= take ? marks_kept + 1'b1 : marks_kept;

      // kept as a flop of its own, off the selector's request path
      mark_pending <= take || (marks_kept != '0);
    end
  end

  // descriptor register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_desc <= '0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_index <= entry_index[read_ptr];
      out_desc.kind <= KIND;
      out_desc.reserved <= '0;
      out_desc.count <= entry_count[read_ptr];
      out_desc.page <= rebuild_page(entry_tag[read_ptr], {entry_index[read_ptr][SET_W:1], entry_index[read_ptr][INDEX_W-1 -: BANK_W]});
    end else if (desc_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign desc_valid = out_valid;
  assign desc = out_desc;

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

  always_ff @(posedge clk) begin
    if (!checks_off) begin
      for (int first = 0; first < CANDIDATES; first++) begin
        for (int second = first + 1; second < CANDIDATES; second++) begin
          no_duplicate: assert (!(held[first] && held[second] && entry_index[first] == entry_index[second]));
        end
      end
    end
  end

  pending_count: assert property (@(posedge clk) disable iff (checks_off) mark_pending == (mark_count != '0));
  no_take_at_boundary: assert property (@(posedge clk) disable iff (checks_off) !(take && publish));
  no_overflow: assert property (@(posedge clk) disable iff (checks_off) take |-> !full);

  logic exact_duplicate;

  always_comb begin
    exact_duplicate = out_valid && out_index == check_index;
    for (int entry = 0; entry < CANDIDATES; entry++) begin
      exact_duplicate = exact_duplicate || (held[entry] && entry_index[entry] == check_index);
    end
  end

  duplicate_exact: assert property (@(posedge clk) disable iff (checks_off)
    !$past(take) && $stable(check_index) |-> duplicate == exact_duplicate);
`endif

endmodule
