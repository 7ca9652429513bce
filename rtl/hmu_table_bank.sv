module hmu_table_bank
  import hmu_pkg::*;
#(
  parameter logic [BANK_W-1:0] BANK = '0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic init_done,
  input  logic [SET_W-1:0] init_set,

  // requests at c2
  input  logic sweep_request,
  input  logic sweep_urgent,
  input  logic [SET_W-1:0] sweep_set,
  input  logic record_request,
  input  logic record_fresh,
  input  logic [SET_W-1:0] record_set,
  input  logic [TAG_W-1:0] record_tag,
  input  logic record_tier,
  input  logic record_write,
  input  logic debug_request,
  input  logic [SET_W-1:0] debug_set,
  input  logic debug_way,
  input  logic select_request,
  input  logic select_mark,
  input  logic [SET_W-1:0] select_set,
  input  logic select_way,
  input  logic [TAG_W-1:0] select_tag,
  output logic sweep_grant,
  output logic record_grant,
  output logic debug_grant,
  output logic select_grant,

  input  logic epoch_change,
  input  logic [EPOCH_W-1:0] c3_epoch,
  input  logic [EPOCH_W-1:0] c4_epoch,
  input  logic [EPOCH_W-1:0] lifetime,

  // record outcome at c4
  output logic record_valid,
  output logic record_write_access,
  output logic record_miss,
  output logic record_eviction,

  // relink offers at c4
  output logic record_offer,
  output relink_t record_relink,
  input  logic record_accept,
  output logic mark_present,
  output logic sweep_present,
  output logic mark_offer,
  output relink_t mark_relink,
  input  logic mark_accept,
  output logic [WAYS-1:0] sweep_offer,
  output relink_t [WAYS-1:0] sweep_relink,
  input  logic [WAYS-1:0] sweep_accept,

  // read results at c4
  output logic walk_valid,
  output logic [INDEX_W-1:0] walk_index,
  output entry_t walk_entry,
  output logic debug_valid,
  output entry_t debug_entry,

  // occupancy
  output logic record_busy,
  output logic busy,

  // macro port
  output logic ram_ce,
  output logic ram_we,
  output logic [SET_W-1:0] ram_addr,
  output logic [TABLE_W-1:0] ram_wdata,
  input  logic [TABLE_W-1:0] ram_rdata
);

  // the queue pointers wrap, so the depth must be a power of two
  localparam int DEPTH = 8;
  localparam int POSITION_W = $clog2(DEPTH);

  // halving of one way for the current epoch
  function automatic entry_t halve(input entry_t way, input logic [EPOCH_W-1:0] epoch, input logic expiry_enable);
    entry_t result;
    result = way;
    if (way.valid && (way.parity != epoch[0])) begin
      result.parity = epoch[0];
      result.queue = (way.queue == '0) ? '0 : way.queue - 1'b1;
      if (expiry_enable && expired(epoch, way.expiry)) begin
        result.count = way.count >> 2;
      end else begin
        result.count = way.count >> 1;
      end
    end
    halve = result;
  endfunction

  // write queue state
  logic [POSITION_W-1:0] queue_head;
  logic [POSITION_W-1:0] queue_tail;
  logic [POSITION_W:0] queue_count;
  logic [DEPTH-1:0] queue_used;
  logic [SET_W-1:0] queue_set [DEPTH];
  logic [TABLE_W-1:0] queue_data [DEPTH];
  logic [DEPTH-1:0] merge_select;
  logic queue_merge;
  logic queue_push;
  logic queue_pop;

  // entry written to the macro in the previous cycle
  logic popped_valid;
  logic [POSITION_W-1:0] popped_position;

  // c3 stage
  logic c3_valid;
  logic c3_record;
  logic c3_sweep;
  logic c3_mark;
  logic c3_walk;
  logic c3_debug;
  logic c3_writer;
  logic c3_skip;
  logic [SET_W-1:0] c3_set;
  logic [TAG_W-1:0] c3_tag;
  logic c3_tier;
  logic c3_write;
  logic c3_way;

  // c4 stage
  logic c4_valid;
  logic c4_record;
  logic c4_sweep;
  logic c4_mark;
  logic c4_walk;
  logic c4_debug;
  logic c4_writer;
  logic [SET_W-1:0] c4_set;
  logic [TAG_W-1:0] c4_tag;
  logic c4_tier;
  logic c4_write;
  logic c4_way;
  logic [TABLE_W-1:0] c4_word;
  logic [TABLE_W-1:0] c4_result;

  // c2 arbitration
  logic [POSITION_W:0] writers;
  logic room;
  logic [SET_W-1:0] issue_set;
  logic sweep_urgent_request;
  logic sweep_in_flight;
  logic record_in_flight;
  logic debug_in_flight;
  logic select_in_flight;
  logic skip;
  logic issue;
  logic read;

  assign writers = queue_count + (POSITION_W + 1)'(c3_writer) + (POSITION_W + 1)'(c4_writer);
  assign room = (writers < (POSITION_W + 1)'(DEPTH));

  // a word that a writer in c3 or c4 or the queue still holds needs no macro
  // read, because c3 will find the newer copy. each request is compared on its
  // own to keep the compares off the grant path
  logic [SET_W-1:0] request_set [4];
  logic [3:0] request_in_flight;

  assign request_set[0] = sweep_set;
  assign request_set[1] = record_set;
  assign request_set[2] = debug_set;
  assign request_set[3] = select_set;

  always_comb begin
    for (int request = 0; request < 4; request++) begin
      request_in_flight[request] = (c3_valid && c3_writer && (c3_set == request_set[request]))
                                || (c4_valid && c4_writer && (c4_set == request_set[request]));
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (queue_used[entry] && (queue_set[entry] == request_set[request])) begin
          request_in_flight[request] = 1'b1;
        end
      end
    end
  end

  assign sweep_in_flight = request_in_flight[0];
  assign record_in_flight = request_in_flight[1];
  assign debug_in_flight = request_in_flight[2];
  assign select_in_flight = request_in_flight[3];

  // word and skip of the highest request, granted or not
  assign sweep_urgent_request = sweep_request && sweep_urgent;

  always_comb begin
    if (sweep_urgent_request) begin
      issue_set = sweep_set;
      skip = sweep_in_flight;
    end else if (record_request) begin
      issue_set = record_set;
      skip = record_in_flight;
    end else if (debug_request) begin
      issue_set = debug_set;
      skip = debug_in_flight;
    end else if (select_request) begin
      issue_set = select_set;
      skip = select_in_flight;
    end else begin
      issue_set = sweep_set;
      skip = sweep_in_flight;
    end
  end

  // strict priority: a blocked op keeps everything below it out of the bank.
  // the bank also pauses for a cycle when the epoch will change between a writer
  // and the op behind it, so that a word forwarded from c4 never needs halving.
  // a sweep word ahead of its schedule waits while the queue holds writes, so
  // that it never takes their drain slot
  always_comb begin
    sweep_grant = 1'b0;
    record_grant = 1'b0;
    debug_grant = 1'b0;
    select_grant = 1'b0;
    if (init_done && !(epoch_change && c3_writer)) begin
      if (sweep_urgent_request) begin
        sweep_grant = room;
      end else if (record_request) begin
        record_grant = room;
      end else if (debug_request) begin
        debug_grant = 1'b1;
      end else if (select_request && select_mark) begin
        select_grant = room;
      end else if (select_request) begin
        select_grant = 1'b1;
      end else if (sweep_request) begin
        sweep_grant = room && (queue_count == '0);
      end
    end
  end

  assign issue = sweep_grant || record_grant || debug_grant || select_grant;
  assign read = issue && !skip;

  // compares for the c3 copy select, one cycle ahead. the word in c4 next
  // cycle is the one in c3 now. a queue entry holds the issued set next
  // cycle if it holds it now, or if c4's write lands on the tail now; the
  // compares leave out whether the entry pops or the write merges, which
  // depend on this cycle's grant, and c3 masks them with the used bits and
  // the popped entry instead
  logic [3:0] ahead_equal;
  logic ahead_next;
  logic push_equal;
  logic [DEPTH-1:0] held_equal;
  logic [DEPTH-1:0] copy_next;
  logic ahead_selected;
  logic [DEPTH-1:0] copy_candidate;

  always_comb begin
    for (int request = 0; request < 4; request++) begin
      ahead_equal[request] = (c3_set == request_set[request]);
    end
    if (sweep_urgent_request) begin
      ahead_next = ahead_equal[0];
    end else if (record_request) begin
      ahead_next = ahead_equal[1];
    end else if (debug_request) begin
      ahead_next = ahead_equal[2];
    end else if (select_request) begin
      ahead_next = ahead_equal[3];
    end else begin
      ahead_next = ahead_equal[0];
    end
    ahead_next = ahead_next && c3_valid && c3_writer;
  end

  assign push_equal = (c4_set == issue_set);

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      held_equal[entry] = (queue_set[entry] == issue_set);
      copy_next[entry] = (queue_used[entry] && held_equal[entry])
                      || (c4_valid && c4_writer && (queue_tail == POSITION_W'(entry)) && push_equal);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_selected <= 1'b0;
      copy_candidate <= '0;
    end else begin
      ahead_selected <= ahead_next;
      copy_candidate <= copy_next;
    end
  end

  // c3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
      c3_record <= 1'b0;
      c3_sweep <= 1'b0;
      c3_mark <= 1'b0;
      c3_walk <= 1'b0;
      c3_debug <= 1'b0;
      c3_writer <= 1'b0;
      c3_skip <= 1'b0;
      c3_set <= '0;
      c3_tag <= '0;
      c3_tier <= 1'b0;
      c3_write <= 1'b0;
      c3_way <= 1'b0;
    end else begin
      c3_valid <= issue;
      c3_record <= record_grant;
      c3_sweep <= sweep_grant;
      c3_mark <= select_grant && select_mark;
      c3_walk <= select_grant && !select_mark;
      c3_debug <= debug_grant;
      c3_writer <= record_grant || sweep_grant || (select_grant && select_mark);
      c3_skip <= issue && skip;
      c3_set <= issue_set;
      c3_tag <= record_grant ? record_tag : select_tag;
      c3_tier <= record_tier;
      c3_write <= record_write;
      c3_way <= debug_grant ? debug_way : select_way;
    end
  end

  // newest copy of the c3 word
  logic ahead_match;
  logic [DEPTH-1:0] queue_select;
  logic [DEPTH-1:0] popped_select;
  logic queue_match;
  logic popped_match;
  logic [TABLE_W-1:0] queue_word;
  logic [TABLE_W-1:0] older_word;
  entry_t [WAYS-1:0] older_halved;
  logic [TABLE_W-1:0] capture_word;
  logic expiry_on;

  assign ahead_match = ahead_selected;

  // merging leaves at most one queue entry per word. the entry written to the
  // macro in the c2 cycle still holds its word, because a push never lands on
  // the head while it pops, and is the oldest copy. only an op that skipped its
  // read can need it
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      popped_select[entry] = copy_candidate[entry] && popped_valid && (popped_position == POSITION_W'(entry));
      queue_select[entry] = copy_candidate[entry] && queue_used[entry];
    end
  end

  assign queue_match = |queue_select;
  assign popped_match = |popped_select;

  always_comb begin
    logic [DEPTH-1:0] select;
    select = queue_match ? queue_select : popped_select;
    queue_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      queue_word = queue_word | ({TABLE_W{select[entry]}} & queue_data[entry]);
    end
  end

  // halving for the epoch of the next cycle, raw words for debug reads
  assign older_word = (queue_match || popped_match) ? queue_word : ram_rdata;
  assign expiry_on = (lifetime != '0);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      older_halved[way] = halve(older_word[way*64 +: 64], c3_epoch, expiry_on);
    end
  end

  // the op one cycle ahead is taken straight from its c4 result, which is already
  // halved for this epoch
  always_comb begin
    if (ahead_match) begin
      capture_word = c4_result;
    end else if (c3_debug) begin
      capture_word = older_word;
    end else begin
      capture_word = older_halved;
    end
  end

  // c4 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      c4_valid <= 1'b0;
      c4_record <= 1'b0;
      c4_sweep <= 1'b0;
      c4_mark <= 1'b0;
      c4_walk <= 1'b0;
      c4_debug <= 1'b0;
      c4_writer <= 1'b0;
      c4_set <= '0;
      c4_tag <= '0;
      c4_tier <= 1'b0;
      c4_write <= 1'b0;
      c4_way <= 1'b0;
      c4_word <= '0;
    end else begin
      c4_valid <= c3_valid;
      c4_record <= c3_record;
      c4_sweep <= c3_sweep;
      c4_mark <= c3_mark;
      c4_walk <= c3_walk;
      c4_debug <= c3_debug;
      c4_writer <= c3_writer;
      c4_set <= c3_set;
      c4_tag <= c3_tag;
      c4_tier <= c3_tier;
      c4_write <= c3_write;
      c4_way <= c3_way;
      c4_word <= capture_word;
    end
  end

  // c4 word, already halved unless the op is a debug read
  entry_t [WAYS-1:0] current;
  logic [EPOCH_W-1:0] new_expiry;

  assign current = c4_word;
  assign new_expiry = c4_epoch + lifetime;

  // record hit and victim
  logic [WAYS-1:0] hit;
  logic record_way;
  logic victim_way;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      hit[way] = current[way].valid && (current[way].tag == c4_tag);
    end
  end

  always_comb begin
    if (!current[0].valid) begin
      victim_way = 1'b0;
    end else if (!current[1].valid) begin
      victim_way = 1'b1;
    end else begin
      victim_way = (current[1].queue < current[0].queue);
    end
  end

  assign record_way = hit[0] ? 1'b0 : (hit[1] ? 1'b1 : victim_way);

  // per-way update, offer and write data
  entry_t [WAYS-1:0] updated;
  entry_t [WAYS-1:0] final_way;
  logic [WAYS-1:0] offer;
  logic [WAYS-1:0] accept;
  relink_t [WAYS-1:0] relink;
  logic [WAYS-1:0] mark_match;

  // offers are formed per way before the hit and victim select them
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      entry_t entry;
      logic [COUNT_W-1:0] bumped;
      logic [QUEUE_W-1:0] bumped_queue;
      logic [QUEUE_W-1:0] swept_queue;
      logic record_here;
      logic mark_here;
      logic record_wants;
      logic sweep_wants;

      entry = current[way];
      mark_match[way] = current[way].valid && (current[way].tag == c4_tag);
      record_here = c4_record && (record_way == 1'(way));
      mark_here = c4_mark && (c4_way == 1'(way)) && mark_match[way];

      bumped = (current[way].count == '1) ? current[way].count : current[way].count + 1'b1;
      bumped_queue = count_queue(bumped);
      swept_queue = count_queue(current[way].count);

      // record: bump on a hit, fill on a miss
      if (record_here) begin
        if (hit[way]) begin
          entry.count = bumped;
        end else begin
          entry.reserved = '0;
          entry.tag = c4_tag;
          entry.count = COUNT_W'(1);
          entry.parity = c4_epoch[0];
          entry.valid = 1'b1;
        end
        entry.tier = c4_tier;
        entry.expiry = new_expiry;
        entry.parked = 1'b0;
      end

      // mark: park the way if it still holds the page
      if (mark_here) begin
        entry.parked = 1'b1;
      end

      updated[way] = entry;

      // relink request for the updated way
      record_wants = !current[way].linked || (current[way].queue != (hit[way] ? bumped_queue : '0));
      if (current[way].parked) begin
        sweep_wants = current[way].linked;
      end else begin
        sweep_wants = !current[way].linked || (current[way].queue != swept_queue);
      end

      offer[way] = (record_here && record_wants)
                || (mark_here && current[way].linked)
                || (c4_sweep && current[way].valid && sweep_wants);

      relink[way].index = {BANK, c4_set, 1'(way)};
      relink[way].from_queue = current[way].queue;
      relink[way].parity = c4_epoch[0];
      if (mark_here || (c4_sweep && current[way].parked)) begin
        relink[way].kind = RELINK_UNLINK;
        relink[way].to_queue = current[way].queue;
      end else if (!current[way].linked) begin
        relink[way].kind = RELINK_APPEND;
        relink[way].to_queue = c4_record ? (hit[way] ? bumped_queue : '0) : swept_queue;
      end else begin
        relink[way].kind = RELINK_MOVE;
        relink[way].to_queue = c4_record ? (hit[way] ? bumped_queue : '0) : swept_queue;
      end
    end
  end

  // queue field and linked bit follow an accepted request only
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (c4_record) begin
        accept[way] = record_accept;
      end else if (c4_mark) begin
        accept[way] = mark_accept;
      end else begin
        accept[way] = sweep_accept[way];
      end

      final_way[way] = updated[way];
      if (offer[way] && accept[way]) begin
        if (relink[way].kind == RELINK_UNLINK) begin
          final_way[way].linked = 1'b0;
        end else begin
          final_way[way].linked = 1'b1;
          final_way[way].queue = relink[way].to_queue;
        end
      end
    end
  end

  assign c4_result = final_way;

  // offers to the packer
  assign record_offer = c4_record && offer[record_way];
  assign record_relink = relink[record_way];
  assign mark_offer = c4_mark && offer[c4_way];
  assign mark_relink = relink[c4_way];
  assign mark_present = c4_mark;
  assign sweep_present = c4_sweep;
  assign sweep_offer = c4_sweep ? offer : '0;
  assign sweep_relink = relink;

  // record outcome
  assign record_valid = c4_record;
  assign record_write_access = c4_record && c4_write;
  assign record_miss = c4_record && !(hit[0] || hit[1]);
  assign record_eviction = record_miss && current[record_way].valid;

  // read results
  assign walk_valid = c4_walk;
  assign walk_index = {BANK, c4_set, c4_way};
  assign walk_entry = current[c4_way];
  assign debug_valid = c4_debug;
  assign debug_entry = current[c4_way];

  // write queue
  // a write to a word that already waits replaces that entry, unless the entry
  // goes to the macro in this cycle. the pop enters last to keep the merge off
  // the arbitration path
  logic [DEPTH-1:0] merge_hit;
  logic head_hit;
  logic writing;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      merge_hit[entry] = queue_used[entry] && (queue_set[entry] == c4_set);
      merge_select[entry] = merge_hit[entry] && !(queue_pop && (queue_head == POSITION_W'(entry)));
    end
  end

  assign head_hit = merge_hit[queue_head];
  assign writing = c4_valid && c4_writer;
  assign queue_merge = writing && (|merge_hit) && !(queue_pop && head_hit);
  assign queue_push = writing && !queue_merge;
  assign queue_pop = init_done && !read && queue_used[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_used <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (queue_push && (queue_tail == POSITION_W'(entry))) begin
          queue_used[entry] <= 1'b1;
        end else if (queue_pop && (queue_head == POSITION_W'(entry))) begin
          queue_used[entry] <= 1'b0;
        end
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic load;
    logic gated_clk;
    logic [SET_W-1:0] held_set;
    logic [TABLE_W-1:0] held_data;

    assign load = rst
               || (queue_push && (queue_tail == POSITION_W'(entry)))
               || (queue_merge && merge_select[entry]);

    hmu_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        held_set <= '0;
        held_data <= '0;
      end else begin
        held_set <= c4_set;
        held_data <= c4_result;
      end
    end

    assign queue_set[entry] = held_set;
    assign queue_data[entry] = held_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      popped_valid <= 1'b0;
      popped_position <= '0;
    end else begin
      popped_valid <= queue_pop;
      popped_position <= queue_head;
    end
  end

  // macro port: init, then reads from c2, then queue drain
  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = queue_set[queue_head];
    if (!init_done) begin
      ram_ce = !rst;
      ram_we = 1'b1;
      ram_addr = init_set;
    end else if (read) begin
      ram_ce = 1'b1;
      ram_addr = issue_set;
    end else if (queue_pop) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
    end
  end

  // queue entries are zero after reset, so the init writes need no mux
  assign ram_wdata = queue_data[queue_head];

  assign record_busy = c3_record || c4_record;
  assign busy = c3_valid || c4_valid || (queue_count != '0);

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

  logic [3:0] grant_set;

  assign grant_set = {sweep_grant, record_grant, debug_grant, select_grant};

  assert property (@(posedge clk) disable iff (checks_off) $onehot0(grant_set))
    else $error("bank %0d: two ops issued in one cycle", BANK);

  assert property (@(posedge clk) disable iff (checks_off) (writers <= (POSITION_W + 1)'(DEPTH)))
    else $error("bank %0d: writes in flight exceed the queue", BANK);

  assert property (@(posedge clk) disable iff (checks_off) !(queue_push && !queue_pop && (queue_count == (POSITION_W + 1)'(DEPTH))))
    else $error("bank %0d: write queue overflow", BANK);

  assert property (@(posedge clk) disable iff (checks_off) !(queue_pop && (queue_count == '0)))
    else $error("bank %0d: write queue underflow", BANK);

  assert property (@(posedge clk) disable iff (checks_off) ($countones(queue_used) == int'(queue_count)))
    else $error("bank %0d: queue count and used entries disagree", BANK);

  assert property (@(posedge clk) disable iff (checks_off) !(queue_merge && !$onehot(merge_select)))
    else $error("bank %0d: merge into more than one entry", BANK);

  // one queue entry per word
  logic twice_queued;

  always_comb begin
    twice_queued = 1'b0;
    for (int first = 0; first < DEPTH; first++) begin
      for (int second = first + 1; second < DEPTH; second++) begin
        if (queue_used[first] && queue_used[second] && (queue_set[first] == queue_set[second])) begin
          twice_queued = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (checks_off) !twice_queued)
    else $error("bank %0d: a word waits twice in the write queue", BANK);

  // the entry leaving for the macro keeps its word for one more cycle
  assert property (@(posedge clk) disable iff (checks_off) !(queue_pop && queue_push && (queue_tail == queue_head)))
    else $error("bank %0d: push onto the entry being written to the macro", BANK);

  // the selects taken from last cycle's compares equal the direct ones
  assert property (@(posedge clk) disable iff (checks_off)
    ahead_match == (c4_valid && c4_writer && (c4_set == c3_set)))
    else $error("bank %0d: c4 copy select differs from its compare", BANK);

  always_ff @(posedge clk) begin
    if (!checks_off) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        assert (queue_select[entry] == (queue_used[entry] && (queue_set[entry] == c3_set)))
          else $error("bank %0d: queue copy select of entry %0d differs from its compare", BANK, entry);
        assert (popped_select[entry] == (popped_valid && (popped_position == POSITION_W'(entry)) && (queue_set[entry] == c3_set)))
          else $error("bank %0d: popped copy select of entry %0d differs from its compare", BANK, entry);
      end
    end
  end

  // an op without a macro read must find its word in flight
  assert property (@(posedge clk) disable iff (checks_off) !(c3_valid && c3_skip && !(ahead_match || queue_match || popped_match)))
    else $error("bank %0d: skipped read found no copy of its word", BANK);

  // a record issued straight from c1 into a quiet bank is written in its c5
  logic quiet_record;

  assign quiet_record = record_grant && record_fresh && !c3_valid && !c4_valid && (queue_count == '0);

  assert property (@(posedge clk) disable iff (checks_off) ($past(quiet_record, 3) && !read) |-> (ram_ce && ram_we))
    else $error("bank %0d: record write later than five cycles after c1", BANK);
`endif

endmodule
