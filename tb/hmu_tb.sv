module hmu_tb;
  import hmu_model_pkg::*;

  localparam bit [7:0] CTRL = 8'h00;
  localparam bit [7:0] LIFETIME = 8'h04;
  localparam bit [7:0] EPOCH = 8'h08;
  localparam bit [7:0] STATUS = 8'h0C;
  localparam bit [7:0] ACCESSES = 8'h10;
  localparam bit [7:0] WRITES = 8'h14;
  localparam bit [7:0] MISSES = 8'h18;
  localparam bit [7:0] EVICTIONS = 8'h1C;
  localparam bit [7:0] RELINKS = 8'h20;
  localparam bit [7:0] DROPPED = 8'h24;
  localparam bit [7:0] PROMOTIONS = 8'h28;
  localparam bit [7:0] DEMOTIONS = 8'h2C;
  localparam bit [7:0] DEBUG_INDEX = 8'h30;
  localparam bit [7:0] DEBUG_ENTRY_LO = 8'h34;
  localparam bit [7:0] DEBUG_ENTRY_HI = 8'h38;
  localparam bit [7:0] DEBUG_LINK = 8'h3C;
  localparam bit [7:0] QUEUE0 = 8'h40;

  localparam int MAX_ERRORS = 20;

  logic clk_core = 0;
  logic clk_fabric = 0;
  logic rst_core_n = 0;
  logic rst_fabric_n = 0;
  logic rec_valid = 0;
  logic rec_ready;
  logic [127:0] rec_data = '0;
  logic desc_valid;
  logic desc_ready = 0;
  logic [63:0] desc_data;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  hmu dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  hmu_model model;
  string test_name;
  int seed;
  int errors;
  bit [63:0] rng_state;

  // random numbers

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("error: %s (%0.3f ns)", message, $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  // clocks

  real core_period = 1.25;
  real fabric_period = 1.0;
  real core_phase;
  real fabric_phase;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(rand32());
    core_phase = 0.05 * real'(rand_below(20));
    fabric_phase = 0.05 * real'(rand_below(20));
  end

  initial begin
    real plus_period;
    #0.001;
    if ($value$plusargs("period_ns=%f", plus_period)) core_period = plus_period;
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.001;
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // times of the last 512 core edges, taken from the clock itself because a
  // simulator may round the half period
  longint core_edges = 0;
  realtime core_edge_time[512];

  always @(posedge clk_core) begin
    core_edge_time[core_edges % 512] = $realtime;
    core_edges++;
  end

  function automatic realtime edge_time(longint index);
    return core_edge_time[index % 512];
  endfunction

  // the first recorded core edge at or after the given time
  function automatic longint edge_from(realtime time_ns);
    longint index;
    index = core_edges - 1;
    while (index > core_edges - 511 && index > 0 && edge_time(index - 1) >= time_ns - 0.0005) index--;
    return index;
  endfunction

  // watchdog

  real watchdog_ns = 2.0e6;

  initial begin
    #(watchdog_ns);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog in %s", test_name);
    $finish;
  end

  // record stream driver

  logic [127:0] beats[$];
  bit [63:0] pending_slot;
  bit pending_full = 0;
  int rec_gap_percent = 0;
  longint accepted_beats = 0;
  bit [63:0] accepted_log[$];
  bit log_accepted = 0;
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  realtime fabric_fall_time = 0;
  realtime fabric_rise_time = 0;
  int beat_limit = 4;
  bit measuring = 0;
  longint starved_cycles = 0;
  longint blocked_cycles = 0;

  realtime accepted_time[$];
  realtime last_accept_time = 0;

  always @(negedge rst_core_n) core_fall_time = $realtime;
  always @(posedge rst_core_n) core_rise_time = $realtime;
  always @(negedge rst_fabric_n) fabric_fall_time = $realtime;
  always @(posedge rst_fabric_n) fabric_rise_time = $realtime;

  // reset windows at the record port, counted in clock edges
  localparam real FABRIC_READY_FALL = 3.0;
  localparam real CORE_READY_FALL = 6.75;
  localparam real CORE_READY_RELEASE = 7.0;

  // times are whole picoseconds, so a small margin keeps a difference that
  // equals a limit from reading as beyond it
  function automatic bit later_than(realtime since, real limit);
    return $realtime - since > limit + 0.0005;
  endfunction

  // a pin change in the time step of a clock edge may be seen here before
  // its time is recorded, and then counts as happening now
  function automatic realtime core_fall();
    return core_rise_time > core_fall_time ? $realtime : core_fall_time;
  endfunction

  function automatic realtime core_rise();
    return core_fall_time > core_rise_time ? $realtime : core_rise_time;
  endfunction

  function automatic realtime fabric_fall();
    return fabric_rise_time > fabric_fall_time ? $realtime : fabric_fall_time;
  endfunction

  function automatic realtime fabric_rise();
    return fabric_fall_time > fabric_rise_time ? $realtime : fabric_rise_time;
  endfunction

  function automatic bit core_ready_low();
    if (!rst_core_n) return later_than(core_fall(), CORE_READY_FALL);
    return !later_than(core_rise(), CORE_READY_RELEASE);
  endfunction

  initial begin
    forever begin
      @(posedge clk_fabric);
      if (rec_valid && rec_ready) begin
        check_acceptance();
        accepted_beats++;
        last_accept_time = $realtime;
        if (log_accepted) begin
          accepted_log.push_back(rec_data[63:0]);
          accepted_log.push_back(rec_data[127:64]);
          accepted_time.push_back($realtime);
        end
        void'(beats.pop_front());
      end
      if (!outputs_unknown && fabric_fall_time > 0 && !rst_fabric_n && later_than(fabric_fall(), FABRIC_READY_FALL) && rec_ready !== 1'b0)
        fail("rec_ready not low while the fabric side is in reset");
      if (!outputs_unknown && core_ready_low() && rec_ready !== 1'b0)
        fail($sformatf("rec_ready high %0.3f ns after rst_core_n %s", $realtime - (rst_core_n ? core_rise() : core_fall()),
                       rst_core_n ? "rose" : "fell"));
      if (measuring) begin
        if (!rec_valid) starved_cycles++;
        else if (!rec_ready) blocked_cycles++;
      end
      #0.4;
      if (beats.size() > 0 && (rec_gap_percent == 0 || rand_below(100) >= rec_gap_percent)) begin
        rec_valid = 1;
        rec_data = beats[0];
      end else begin
        rec_valid = 0;
        rec_data = {rand64(), rand64()};
      end
    end
  end

  // acceptance windows follow the synchronizer depths of the resets
  function automatic void check_acceptance();
    realtime now;
    now = $realtime;
    if (!rst_fabric_n && later_than(fabric_fall(), FABRIC_READY_FALL)) fail("beat accepted while the fabric side is in reset");
    if (!rst_core_n && later_than(core_fall(), CORE_READY_FALL)) fail("beat accepted while the core is in reset");
    if (rst_fabric_n && now - fabric_rise() < 2.0) fail("beat accepted right after the fabric reset ended");
    if (rst_core_n && !later_than(core_rise(), CORE_READY_RELEASE)) fail("beat accepted right after the core reset ended");
  endfunction

  function automatic void clear_accepted();
    accepted_log.delete();
    accepted_time.delete();
  endfunction

  function automatic void push_slot(bit [63:0] slot);
    if (!pending_full) begin
      pending_slot = slot;
      pending_full = 1;
    end else begin
      pending_full = 0;
      beats.push_back({slot, pending_slot});
    end
  endfunction

  // keeps the records close to the time they are sent
  task automatic throttle();
    while (beats.size() >= beat_limit) @(posedge clk_fabric);
  endtask

  function automatic bit [63:0] empty_slot();
    bit [63:0] slot;
    slot = rand64();
    slot[63:62] = 0;
    return slot;
  endfunction

  function automatic void flush();
    if (pending_full) push_slot(empty_slot());
  endfunction

  task automatic drain();
    flush();
    while (beats.size() > 0) @(posedge clk_fabric);
    @(posedge clk_fabric);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // descriptor monitor

  bit [63:0] responses[$];
  bit [63:0] promotions_seen[$];
  bit [63:0] demotions_seen[$];
  longint promotion_cycles[$];
  longint demotion_cycles[$];
  int ready_percent = 100;
  bit ready_low = 0;
  bit held_valid = 0;
  bit [63:0] held_data;
  longint stall_start = 0;
  longint longest_stall = 0;
  longint reset_release_cycle = -100000;

  bit page_known[bit [39:0]];
  bit page_tier[bit [39:0]];
  longint last_access_cycle[bit [39:0]];
  longint last_promotion_cycle[bit [39:0]];
  longint last_demotion_cycle[bit [39:0]];
  int sent_since_sync[bit [39:0]];

  // set from a rise of scan_en until the next core reset, while the
  // descriptor port carries nothing defined
  bit outputs_unknown = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      if (outputs_unknown) begin
        held_valid = 0;
      end else if (rst_core_n) begin
        if (held_valid && (!desc_valid || desc_data !== held_data)) fail($sformatf("descriptor %h changed before it was taken", held_data));
        if (desc_valid && core_cycle - reset_release_cycle < 256) fail("desc_valid high before the memories could be cleared");
        if (desc_valid && desc_ready) take_descriptor(desc_data);
        held_valid = desc_valid && !desc_ready;
        held_data = desc_data;
      end else begin
        if (desc_valid && $realtime - core_fall_time > 12.0) fail("desc_valid high while the core is in reset");
        held_valid = 0;
        reset_release_cycle = core_cycle;
      end
      #0.3;
      desc_ready = !ready_low && (ready_percent >= 100 || rand_below(100) < ready_percent);
      if (desc_ready) begin
        if (core_cycle - stall_start > longest_stall) longest_stall = core_cycle - stall_start;
        stall_start = core_cycle;
      end
    end
  end

  bit [63:0] transfer_log[$];
  bit log_transfers = 0;

  function automatic void take_descriptor(bit [63:0] data);
    bit [1:0] kind;
    bit [39:0] page;
    bit [7:0] count;
    longint window;
    kind = data[63:62];
    page = data[39:0];
    count = data[47:40];
    if (log_transfers) transfer_log.push_back(data);
    if (kind == 3) begin
      if (data[61:40] != 0) fail($sformatf("read response %h has reserved bits set", data));
      responses.push_back(data);
      return;
    end
    if (kind == 0) begin
      fail($sformatf("descriptor %h of kind 0", data));
      return;
    end
    if (data[61:48] != 0) fail($sformatf("descriptor %h has reserved bits set", data));
    if (!page_known.exists(page)) begin
      fail($sformatf("descriptor %h names page %h, which was never sent", data, page));
      return;
    end
    window = 4700 + longest_stall + (core_cycle - stall_start);
    if (kind == 1) begin
      if (!page_tier[page]) fail($sformatf("promotion of fast-tier page %h", page));
      if (count < 128) fail($sformatf("promotion of page %h with count %0d", page, count));
      if (last_promotion_cycle.exists(page) && last_access_cycle[page] < last_promotion_cycle[page] - window)
        fail($sformatf("page %h promoted twice with no access in between", page));
      last_promotion_cycle[page] = core_cycle;
      promotions_seen.push_back(data);
      promotion_cycles.push_back(core_cycle);
      model.promotions++;
    end else begin
      if (page_tier[page]) fail($sformatf("demotion of slow-tier page %h", page));
      if (count > 1) fail($sformatf("demotion of page %h with count %0d", page, count));
      if (last_demotion_cycle.exists(page) && last_access_cycle[page] < last_demotion_cycle[page] - window)
        fail($sformatf("page %h demoted twice with no access in between", page));
      last_demotion_cycle[page] = core_cycle;
      demotions_seen.push_back(data);
      demotion_cycles.push_back(core_cycle);
      model.demotions++;
    end
  endfunction

  // slots

  function automatic bit [63:0] access_slot(bit [39:0] page, bit write, bit tier);
    bit [63:0] slot;
    slot = rand64();
    slot[63:62] = 2'd1;
    slot[61] = write;
    slot[60] = tier;
    slot[39:0] = page;
    return slot;
  endfunction

  function automatic bit [63:0] write_slot(bit [7:0] address, bit [31:0] data);
    bit [63:0] slot;
    slot = rand64();
    slot[63:62] = 2'd2;
    slot[39:32] = address;
    slot[31:0] = data;
    return slot;
  endfunction

  function automatic bit [63:0] read_slot(bit [7:0] address);
    bit [63:0] slot;
    slot = rand64();
    slot[63:62] = 2'd3;
    slot[39:32] = address;
    return slot;
  endfunction

  // relink pacing for the exact checks: a token bucket kept well below
  // the relink rate and the 16-entry request FIFO

  bit pacing = 0;
  real tokens = 8.0;
  longint token_cycle = 0;
  int pace_cycles = 10;
  int pace_burst = 6;

  task automatic pace();
    tokens += real'(core_cycle - token_cycle) / real'(pace_cycles);
    token_cycle = core_cycle;
    if (tokens > real'(pace_burst)) tokens = real'(pace_burst);
    if (tokens < 1.0) begin
      drain();
      while (tokens < 1.0) begin
        wait_core(1);
        tokens += 1.0 / real'(pace_cycles);
        token_cycle = core_cycle;
      end
    end
    tokens -= 1.0;
  endtask

  bit touched_word[WORDS];

  task automatic send_access(bit [39:0] page, bit write = 0, bit tier = 0);
    model.access(page, write, tier);
    page_known[page] = 1;
    page_tier[page] = tier;
    last_access_cycle[page] = core_cycle;
    if (sent_since_sync.exists(page)) sent_since_sync[page]++;
    else sent_since_sync[page] = 1;
    touched_word[word_of(page)] = 1;
    if (pacing && model.last_request) pace();
    throttle();
    push_slot(access_slot(page, write, tier));
  endtask

  task automatic write_reg(bit [7:0] address, bit [31:0] data);
    model.reg_write(address, data);
    push_slot(write_slot(address, data));
  endtask

  task automatic take_response(bit [7:0] address, output bit [31:0] data);
    bit [63:0] response;
    wait (responses.size() > 0);
    response = responses.pop_front();
    if (response[39:32] != address) fail($sformatf("read response for address %h where %h was read", response[39:32], address));
    data = response[31:0];
  endtask

  task automatic read_reg(bit [7:0] address, output bit [31:0] data);
    push_slot(read_slot(address));
    flush();
    take_response(address, data);
  endtask

  // read and compare with the model at this point of the stream
  task automatic check_reg(bit [7:0] address, string label = "");
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    model.reg_expect(address, expected, mask);
    read_reg(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s register %h reads %h, model %h (mask %h)", label, address, value, expected, mask));
  endtask

  task automatic set_ctrl(bit hold, bit select);
    write_reg(CTRL, {30'd0, select, hold});
  endtask

  task automatic wait_idle();
    bit [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_reg(STATUS, status);
      tries++;
      if (tries > 2000) begin
        fail("STATUS.IDLE never rose");
        return;
      end
    end while (!status[1]);
  endtask

  task automatic wait_ready();
    bit [31:0] status;
    read_reg(STATUS, status);
    if (!status[0]) fail("first read response came before STATUS.READY");
  endtask

  task automatic read_epoch(output int number, output int cycle);
    bit [31:0] value;
    read_reg(EPOCH, value);
    number = int'(value[7:0]);
    cycle = int'(value[27:16]);
  endtask

  // table dump through the debug registers

  entry_t dut_entry[ENTRIES];
  bit [31:0] dut_link[ENTRIES];
  bit have_entry[ENTRIES];
  bit [31:0] dut_queue[QUEUES];
  bit [31:0] dut_counter[8];

  task automatic fetch_entries(int indices[$]);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] link;
    foreach (indices[k]) begin
      throttle();
      push_slot(write_slot(DEBUG_INDEX, indices[k]));
      push_slot(read_slot(DEBUG_ENTRY_LO));
      push_slot(read_slot(DEBUG_ENTRY_HI));
      push_slot(read_slot(DEBUG_LINK));
    end
    flush();
    foreach (indices[k]) begin
      take_response(DEBUG_ENTRY_LO, low);
      take_response(DEBUG_ENTRY_HI, high);
      take_response(DEBUG_LINK, link);
      dut_entry[indices[k]] = {high, low};
      dut_link[indices[k]] = link;
      have_entry[indices[k]] = 1;
    end
    model.debug_index = indices.size() > 0 ? indices[indices.size() - 1][10:0] : model.debug_index;
  endtask

  task automatic dump_table();
    int indices[$];
    foreach (have_entry[i]) have_entry[i] = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (touched_word[word_of_index(i)] || model.table_entry[i].valid) indices.push_back(i);
    end
    fetch_entries(indices);
    for (int q = 0; q < QUEUES; q++) push_slot(read_slot(QUEUE0 + 8'(4 * q)));
    for (int k = 0; k < 8; k++) push_slot(read_slot(ACCESSES + 8'(4 * k)));
    flush();
    for (int q = 0; q < QUEUES; q++) take_response(QUEUE0 + 8'(4 * q), dut_queue[q]);
    for (int k = 0; k < 8; k++) take_response(ACCESSES + 8'(4 * k), dut_counter[k]);
  endtask

  task automatic fetch_one(int index);
    int one[$];
    one.push_back(index);
    fetch_entries(one);
  endtask

  // list check on the dumped state alone
  int list_of_entry[ENTRIES];

  // an entry the sweep has not reached yet still holds the queue number
  // of the last epoch
  function automatic int stored_queue(entry_t e);
    if (e.valid && e.parity != epoch_number[0] && e.queue != 0) return int'(e.queue) - 1;
    return int'(e.queue);
  endfunction

  task automatic check_lists(string label);
    bit problem;
    problem = 0;
    foreach (list_of_entry[i]) list_of_entry[i] = NULL;
    for (int q = 0; q < QUEUES; q++) begin
      int index;
      int previous;
      int steps;
      int tail_index;
      index = pointer_index(dut_queue[q][11:0]);
      tail_index = pointer_index(dut_queue[q][27:16]);
      if ((index == NULL) != (tail_index == NULL)) begin
        fail($sformatf("%s: queue %0d has head %h and tail %h", label, q, dut_queue[q][11:0], dut_queue[q][27:16]));
        problem = 1;
      end
      previous = NULL;
      steps = 0;
      while (index != NULL) begin
        if (!have_entry[index]) fetch_one(index);
        if (list_of_entry[index] != NULL) begin
          fail($sformatf("%s: entry %0d met twice in the lists (queue %0d and %0d)", label, index, list_of_entry[index], q));
          problem = 1;
          break;
        end
        list_of_entry[index] = q;
        if (!dut_entry[index].valid || !dut_entry[index].linked || stored_queue(dut_entry[index]) != q) begin
          fail($sformatf("%s: entry %0d in queue %0d has valid %0d linked %0d queue field %0d", label, index, q,
                         dut_entry[index].valid, dut_entry[index].linked, dut_entry[index].queue));
          problem = 1;
        end
        if (pointer_index(dut_link[index][11:0]) != previous) begin
          fail($sformatf("%s: entry %0d in queue %0d points back to %h, expected %0d", label, index, q, dut_link[index][11:0], previous));
          problem = 1;
        end
        previous = index;
        index = pointer_index(dut_link[index][23:12]);
        steps++;
        if (steps > ENTRIES) begin
          fail($sformatf("%s: queue %0d loops", label, q));
          problem = 1;
          break;
        end
      end
      if (previous != tail_index) begin
        fail($sformatf("%s: queue %0d ends at %0d but its tail is %0d", label, q, previous, tail_index));
        problem = 1;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (have_entry[i] && dut_entry[i].valid && dut_entry[i].linked && list_of_entry[i] == NULL) begin
        fail($sformatf("%s: entry %0d is marked linked in queue %0d but is in no list", label, i, dut_entry[i].queue));
        problem = 1;
      end
      if (have_entry[i] && !dut_entry[i].valid && dut_entry[i] != 0) begin
        fail($sformatf("%s: invalid entry %0d holds %h", label, i, dut_entry[i]));
        problem = 1;
      end
      if (have_entry[i] && dut_entry[i].reserved != 0) fail($sformatf("%s: entry %0d has reserved bits set", label, i));
    end
    if (!problem) list_checks++;
  endtask

  int list_checks = 0;
  int exact_checks = 0;
  bit adopt_pending = 0;

  // exact comparison with the model

  task automatic compare_model(string label, bit relaxed_dropped = 0);
    int shown;
    bit [31:0] expected;
    bit [31:0] mask;
    shown = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!have_entry[i]) continue;
      if (dut_entry[i] != model.table_entry[i]) begin
        if (shown < 6) fail($sformatf("%s: entry %0d (page %h) is %h, model %h", label, i, page_of(i, model.table_entry[i].tag), dut_entry[i], model.table_entry[i]));
        shown++;
      end else if (model.table_entry[i].linked && dut_link[i][23:0] != model.link_word(i)[23:0]) begin
        if (shown < 6) fail($sformatf("%s: entry %0d links %h, model %h", label, i, dut_link[i][23:0], model.link_word(i)[23:0]));
        shown++;
      end
    end
    if (shown > 6) fail($sformatf("%s: %0d entries differ from the model", label, shown));
    if (shown > 0) adopt_pending = 1;
    for (int q = 0; q < QUEUES; q++) begin
      if ((dut_queue[q] & model.queue_mask(q)) != model.queue_word(q))
        fail($sformatf("%s: QUEUE%0d reads %h, model %h", label, q, dut_queue[q], model.queue_word(q)));
    end
    for (int k = 0; k < 8; k++) begin
      model.reg_expect(ACCESSES + 8'(4 * k), expected, mask);
      if (k == 5 && relaxed_dropped) begin
        if (dut_counter[k] < expected) fail($sformatf("%s: DROPPED %0d is below the %0d relinks found lost", label, dut_counter[k], expected));
        model.dropped = dut_counter[k];
      end else if (dut_counter[k] != expected) begin
        fail($sformatf("%s: counter %h reads %0d, model %0d", label, ACCESSES + 8'(4 * k), dut_counter[k], expected));
      end
    end
    if (shown == 0) exact_checks++;
  endtask

  // quiet point: hold, idle, dump, lists, model

  int epoch_number;
  int epoch_cycle;
  bit [31:0] last_status;

  task automatic quiesce();
    set_ctrl(1, model.select);
    flush();
    wait_idle();
    read_epoch(epoch_number, epoch_cycle);
    read_reg(STATUS, last_status);
  endtask

  task automatic check_exact_body(string label, bit resolve);
    string problem;
    int lost;
    quiesce();
    if (epoch_number != int'(model.epoch)) fail($sformatf("%s: EPOCH number %0d, model %0d", label, epoch_number, model.epoch));
    dump_table();
    check_lists(label);
    if (resolve) begin
      lost = model.resolve(dut_entry, problem);
      if (problem != "") fail($sformatf("%s: %s", label, problem));
      if (lost > 0) $display("%s: %0d relinks were dropped and will be offered again", label, lost);
    end else begin
      model.snapshot();
    end
    adopt_pending = 0;
    compare_model(label, resolve);
    // after a reported difference the model takes the state read, so
    // that one fault is not reported again at every later check
    if (adopt_pending) adopt();
    reset_sync_counts();
  endtask

  // loose check: bounds and invariants, then the model takes the state read

  int valid_at_sync = 0;
  bit [31:0] counter_at_sync[8];
  bit consistent_at_sync = 1;
  int count_at_sync[bit [39:0]];
  int epoch_at_sync = 0;

  function automatic void reset_sync_counts();
    int valid;
    valid = 0;
    count_at_sync.delete();
    sent_since_sync.delete();
    consistent_at_sync = 1;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_t e;
      e = model.table_entry[i];
      if (!e.valid) continue;
      valid++;
      count_at_sync[page_of(i, e.tag)] = int'(e.count);
      if (e.parked ? e.linked : (!e.linked || int'(e.queue) != queue_of(e.count))) consistent_at_sync = 0;
    end
    valid_at_sync = valid;
    epoch_at_sync = int'(model.epoch);
    for (int k = 0; k < 8; k++) begin
      bit [31:0] mask;
      model.reg_expect(ACCESSES + 8'(4 * k), counter_at_sync[k], mask);
    end
  endfunction

  // with HOLD clear, wait until the sweep is through and the walk window
  // is still well ahead before stopping
  task automatic settle(string label);
    bit [31:0] status;
    if (model.hold) return;
    for (int tries = 0; tries < 40; tries++) begin
      read_epoch(epoch_number, epoch_cycle);
      read_reg(STATUS, status);
      if (status[2] && epoch_cycle < 3000) return;
      wait_core(256);
    end
    fail($sformatf("%s: STATUS.SWEPT did not rise in time", label));
  endtask

  task automatic check_loose_body(string label, bit expect_swept);
    int valid;
    int shown;
    bit spanned;
    if (expect_swept) settle(label);
    quiesce();
    if (expect_swept && !last_status[2]) fail($sformatf("%s: STATUS.SWEPT is 0 at the quiet point", label));
    dump_table();
    check_lists(label);
    spanned = epoch_number != epoch_at_sync;
    valid = 0;
    shown = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_t e;
      bit [39:0] page;
      int bound;
      bit [7:0] age;
      if (!have_entry[i] || !dut_entry[i].valid) continue;
      e = dut_entry[i];
      valid++;
      page = page_of(i, e.tag);
      if (!page_known.exists(page)) begin
        fail($sformatf("%s: entry %0d holds page %h, which was never sent", label, i, page));
        continue;
      end
      if (i[0] == 0 && have_entry[i + 1] && dut_entry[i + 1].valid && dut_entry[i + 1].tag == e.tag)
        fail($sformatf("%s: page %h held in both ways", label, page));
      if (e.tier != page_tier[page]) fail($sformatf("%s: page %h has tier %0d, last record gave %0d", label, page, e.tier, page_tier[page]));
      bound = count_at_sync.exists(page) ? count_at_sync[page] : 0;
      if (sent_since_sync.exists(page)) bound += sent_since_sync[page];
      if (bound > 255) bound = 255;
      if (int'(e.count) > bound && shown < 6) begin
        fail($sformatf("%s: page %h counts %0d, above the %0d it can have", label, page, e.count, bound));
        shown++;
      end
      if (last_status[2] && e.parity != epoch_number[0]) fail($sformatf("%s: entry %0d not halved in a swept epoch", label, i));
      if (sent_since_sync.exists(page)) begin
        age = 8'(e.expiry - model.lifetime - 8'(epoch_at_sync));
        if (int'(age) > epoch_number - epoch_at_sync) fail($sformatf("%s: page %h has expiry %0d, lifetime %0d, epochs %0d to %0d", label, page, e.expiry, model.lifetime, epoch_at_sync, epoch_number));
      end
      if (dut_counter[5] == counter_at_sync[5] && (consistent_at_sync || spanned)) begin
        if (e.parked ? e.linked : (!e.linked || int'(e.queue) != queue_of(e.count))) begin
          if (shown < 6) fail($sformatf("%s: entry %0d out of place (parked %0d linked %0d queue %0d count %0d) though nothing was dropped", label, i, e.parked, e.linked, e.queue, e.count));
          shown++;
        end
      end
    end
    if (dut_counter[0] != model.accesses) fail($sformatf("%s: ACCESSES %0d, %0d records sent", label, dut_counter[0], model.accesses));
    if (dut_counter[1] != model.writes) fail($sformatf("%s: WRITES %0d, %0d write records sent", label, dut_counter[1], model.writes));
    if ((dut_counter[2] - counter_at_sync[2]) - (dut_counter[3] - counter_at_sync[3]) != valid - valid_at_sync)
      fail($sformatf("%s: misses less evictions %0d, but %0d entries became valid", label, (dut_counter[2] - counter_at_sync[2]) - (dut_counter[3] - counter_at_sync[3]), valid - valid_at_sync));
    if (dut_counter[6] != model.promotions) fail($sformatf("%s: PROMOTIONS %0d, %0d seen", label, dut_counter[6], model.promotions));
    if (dut_counter[7] != model.demotions) fail($sformatf("%s: DEMOTIONS %0d, %0d seen", label, dut_counter[7], model.demotions));
    adopt();
  endtask

  function automatic void adopt();
    for (int i = 0; i < ENTRIES; i++) begin
      model.table_entry[i] = have_entry[i] ? dut_entry[i] : '0;
      model.next_index[i] = NULL;
      model.prev_index[i] = NULL;
      if (have_entry[i] && dut_entry[i].valid && dut_entry[i].linked) begin
        model.next_index[i] = pointer_index(dut_link[i][23:12]);
        model.prev_index[i] = pointer_index(dut_link[i][11:0]);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      model.head[q] = pointer_index(dut_queue[q][11:0]);
      model.tail[q] = pointer_index(dut_queue[q][27:16]);
    end
    model.epoch = 8'(epoch_number);
    model.accesses = dut_counter[0];
    model.writes = dut_counter[1];
    model.misses = dut_counter[2];
    model.evictions = dut_counter[3];
    model.relinks = dut_counter[4];
    model.dropped = dut_counter[5];
    model.snapshot();
    reset_sync_counts();
  endfunction

  // one epoch with no records: release HOLD, run through the walks and the
  // boundary, stop again mid-way through the next epoch and compare
  int epoch_steps = 0;

  task automatic run_epoch_body(string label, int stop_cycle);
    int wait_cycles;
    int promotions_before;
    int demotions_before;
    read_epoch(epoch_number, epoch_cycle);
    if (epoch_cycle > 3000) fail($sformatf("%s: epoch step started at cycle %0d", label, epoch_cycle));
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    set_ctrl(0, model.select);
    flush();
    wait_cycles = EPOCH_CYCLES - epoch_cycle + stop_cycle;
    wait_core(wait_cycles);
    model.epoch_step();
    if (model.promote_list.size() > CANDIDATES || model.demote_list.size() > CANDIDATES) fail("model chose too many candidates");
    expect_descriptors();
    check_exact_body(label, 1);
    if (epoch_cycle < stop_cycle - 200 || epoch_cycle > stop_cycle + 200) fail($sformatf("%s: stopped at cycle %0d", label, epoch_cycle));
    if (!last_status[2]) fail($sformatf("%s: STATUS.SWEPT is 0 at cycle %0d", label, epoch_cycle));
    check_descriptors(label, promotions_before, demotions_before);
    epoch_steps++;
  endtask

  candidate_t expected_promotions[$];
  candidate_t expected_demotions[$];

  function automatic void expect_descriptors();
    foreach (model.promote_list[k]) expected_promotions.push_back(model.promote_list[k]);
    foreach (model.demote_list[k]) expected_demotions.push_back(model.demote_list[k]);
    model.promote_list.delete();
    model.demote_list.delete();
  endfunction

  task automatic check_descriptors(string label, int promotions_before, int demotions_before);
    int waited;
    int promotions_new;
    int demotions_new;
    waited = 0;
    while ((promotions_seen.size() - promotions_before < expected_promotions.size() ||
            demotions_seen.size() - demotions_before < expected_demotions.size()) && waited < 20000) begin
      wait_core(16);
      waited += 16;
    end
    promotions_new = promotions_seen.size() - promotions_before;
    demotions_new = demotions_seen.size() - demotions_before;
    if (promotions_new != expected_promotions.size())
      fail($sformatf("%s: %0d promotions sent, %0d expected", label, promotions_new, expected_promotions.size()));
    if (demotions_new != expected_demotions.size())
      fail($sformatf("%s: %0d demotions sent, %0d expected", label, demotions_new, expected_demotions.size()));
    for (int k = 0; k < expected_promotions.size() && k < promotions_new; k++) begin
      bit [63:0] d;
      d = promotions_seen[promotions_before + k];
      if (d[39:0] != expected_promotions[k].page || d[47:40] != expected_promotions[k].count)
        fail($sformatf("%s: promotion %0d is page %h count %0d, expected page %h count %0d", label, k, d[39:0], d[47:40], expected_promotions[k].page, expected_promotions[k].count));
    end
    for (int k = 0; k < expected_demotions.size() && k < demotions_new; k++) begin
      bit [63:0] d;
      d = demotions_seen[demotions_before + k];
      if (d[39:0] != expected_demotions[k].page || d[47:40] != expected_demotions[k].count)
        fail($sformatf("%s: demotion %0d is page %h count %0d, expected page %h count %0d", label, k, d[39:0], d[47:40], expected_demotions[k].page, expected_demotions[k].count));
    end
    check_alternation(label, promotions_before, demotions_before, promotions_new, demotions_new);
    expected_promotions.delete();
    expected_demotions.delete();
  endtask

  // while both kinds wait, the kinds alternate
  function automatic void check_alternation(string label, int promotions_before, int demotions_before, int promotions_new, int demotions_new);
    int p;
    int d;
    bit [1:0] previous;
    p = 0;
    d = 0;
    previous = 0;
    while (p < promotions_new && d < demotions_new) begin
      bit [1:0] kind;
      kind = promotion_cycles[promotions_before + p] < demotion_cycles[demotions_before + d] ? 2'd1 : 2'd2;
      if (kind == previous) fail($sformatf("%s: two descriptors of kind %0d in a row while the other kind waited", label, kind));
      previous = kind;
      if (kind == 1) p++;
      else d++;
    end
  endfunction

  // core cycle at which the running epoch was at its cycle 0, from an
  // EPOCH read with HOLD clear
  localparam int WALK_FIRST = EPOCH_CYCLES - 512;
  longint epoch_base = 0;

  task automatic release_and_time();
    bit [31:0] value;
    set_ctrl(0, model.select);
    read_reg(EPOCH, value);
    epoch_base = core_cycle - longint'(value[27:16]);
  endtask

  task automatic wait_epoch_cycle(int cycle);
    if (epoch_base + cycle > core_cycle) wait_core(int'(epoch_base + cycle - core_cycle));
  endtask

  // stop in the next epoch and compare, after the model has closed the epoch
  task automatic close_window(string label, int promotions_before, int demotions_before, int stop_cycle = 1500);
    wait_epoch_cycle(EPOCH_CYCLES + stop_cycle);
    expect_descriptors();
    check_exact(label, 1);
    if (epoch_cycle < stop_cycle - 200 || epoch_cycle > stop_cycle + 200) fail($sformatf("%s: stopped at cycle %0d", label, epoch_cycle));
    check_descriptors(label, promotions_before, demotions_before);
    epoch_steps++;
  endtask

  // reset and start

  task automatic power_up();
    rst_core_n = 0;
    rst_fabric_n = 0;
    outputs_unknown = 0;
    wait_core(30);
    rst_core_n = 1;
    #(0.1 * real'(rand_below(20)));
    rst_fabric_n = 1;
    model.reset();
    reset_sync_counts();
    wait_ready();
  endtask

  // pages

  function automatic bit [29:0] rand_tag();
    bit [31:0] value;
    value = rand32();
    return value[29:0];
  endfunction

  function automatic bit [39:0] random_page();
    bit [63:0] value;
    value = rand64();
    return value[39:0];
  endfunction

  function automatic bit [39:0] page_in_bank(int bank);
    bit [9:0] word;
    word = 10'(rand32());
    word[1:0] = 2'(bank);
    return page_at(word, rand_tag());
  endfunction


  // the large checks run in one process of their own and are called
  // through it, which keeps each test small for the simulator's compiler
  typedef enum int {SERVICE_EXACT, SERVICE_LOOSE, SERVICE_EPOCH} service_t;

  service_t service_kind;
  string service_label;
  int service_value;
  bit service_busy = 0;
  event service_start;

  task automatic call_service(service_t kind, string label, int value);
    service_kind = kind;
    service_label = label;
    service_value = value;
    service_busy = 1;
    -> service_start;
    wait (!service_busy);
  endtask

  task automatic check_exact(string label, bit resolve = 0);
    call_service(SERVICE_EXACT, label, resolve);
  endtask

  task automatic check_loose(string label, bit expect_swept = 1);
    call_service(SERVICE_LOOSE, label, expect_swept);
  endtask

  task automatic run_epoch(string label, int stop_cycle = 1500);
    call_service(SERVICE_EPOCH, label, stop_cycle);
  endtask

  initial begin
    forever begin
      @(service_start);
      case (service_kind)
        SERVICE_EXACT: check_exact_body(service_label, service_value[0]);
        SERVICE_LOOSE: check_loose_body(service_label, service_value[0]);
        default: run_epoch_body(service_label, service_value);
      endcase
      service_busy = 0;
    end
  end

  // workload

  real figure;

  // records at full rate from a mix of hot pages and a long tail
  task automatic stream(bit [39:0] hot[$], int hot_percent, int records, int sample_after, output real rate);
    bit [31:0] accesses_first;
    bit [31:0] accesses_last;
    int number_first;
    int cycle_first;
    int number_last;
    int cycle_last;
    bit sampled;
    sampled = 0;
    rate = 0;
    for (int r = 0; r < records; r++) begin
      bit [39:0] page;
      bit tier;
      if (rand_below(100) < hot_percent) begin
        page = hot[rand_below(hot.size()) % (rand_below(4) == 0 ? hot.size() : (hot.size() + 7) / 8)];
      end else begin
        page = random_page();
      end
      tier = page_known.exists(page) ? page_tier[page] : rand_below(4) == 0;
      send_access(page, rand_below(3) == 0, tier);
      if (r == sample_after) begin
        measuring = 1;
        push_slot(read_slot(ACCESSES));
        push_slot(read_slot(EPOCH));
        sampled = 1;
      end
    end
    if (sampled) begin
      bit [31:0] epoch_value;
      measuring = 0;
      $display("record stream: %0d fabric cycles without a beat, %0d with the beat held back", starved_cycles, blocked_cycles);
      push_slot(read_slot(ACCESSES));
      push_slot(read_slot(EPOCH));
      flush();
      take_response(ACCESSES, accesses_first);
      take_response(EPOCH, epoch_value);
      number_first = int'(epoch_value[7:0]);
      cycle_first = int'(epoch_value[27:16]);
      take_response(ACCESSES, accesses_last);
      take_response(EPOCH, epoch_value);
      number_last = int'(epoch_value[7:0]);
      cycle_last = int'(epoch_value[27:16]);
      rate = 1000.0 * real'(accesses_last - accesses_first) /
             real'((number_last - number_first) * EPOCH_CYCLES + cycle_last - cycle_first);
      $display("throughput: %0d records in epochs %0d.%0d to %0d.%0d", accesses_last - accesses_first,
               number_first, cycle_first, number_last, cycle_last);
    end
  endtask

  function automatic void hot_set(ref bit [39:0] hot[$], input int size, input int slow_percent);
    for (int k = 0; k < size; k++) begin
      bit [39:0] page;
      page = random_page();
      hot.push_back(page);
      page_known[page] = 1;
      page_tier[page] = rand_below(100) < slow_percent;
    end
  endfunction

  task automatic test_workload();
    bit [39:0] hot[$];
    power_up();
    ready_percent = 95;
    hot_set(hot, 256, 50);
    // about six epochs of records; the figure covers five whole epochs from the first sample
    stream(hot, 75, 5 * EPOCH_CYCLES + 20, 20, figure);
    $display("FIGURE updates_per_kcycle %0.1f", figure);
    if (figure < 990.0) fail($sformatf("throughput %0.1f updates per 1000 cycles is below the goal of 990", figure));
    drain();
    check_loose("workload");
    run_epoch("workload epoch");
  endtask

  // full table

  bit [39:0] table_pages[$];

  task automatic fill_table();
    int order[$];
    for (int w = 0; w < WORDS; w++) begin
      bit [29:0] tag;
      tag = rand_tag();
      table_pages.push_back(page_at(10'(w), tag));
      table_pages.push_back(page_at(10'(w), tag ^ 30'h1555));
    end
    for (int k = 0; k < table_pages.size(); k++) order.push_back(k);
    order.shuffle();
    foreach (order[k]) send_access(table_pages[order[k]], rand_below(2), rand_below(2));
  endtask

  task automatic test_full_table();
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    fill_table();
    check_exact("table filled");
    if (model.valid_count() != ENTRIES) fail("model does not hold 2048 pages");
    // a few hot slow pages, many warm ones
    for (int round = 0; round < 140; round++) begin
      for (int k = 0; k < 40; k++) send_access(table_pages[k * 37], 0, 1);
      if (round < 12) begin
        for (int k = 0; k < 24; k++) send_access(table_pages[1000 + round * 24 + k], 1, 0);
      end
    end
    run_epoch("full table epoch 1");
    run_epoch("full table epoch 2");
  endtask

  // miss-heavy stream

  task automatic miss_stream(int words, int per_word, int records);
    bit [39:0] pages[$];
    for (int w = 0; w < words; w++) begin
      bit [9:0] word;
      word = 10'(rand32());
      for (int k = 0; k < per_word; k++) begin
        bit [39:0] page;
        page = page_at(word, rand_tag());
        pages.push_back(page);
        page_known[page] = 1;
        page_tier[page] = rand_below(2);
      end
    end
    for (int r = 0; r < records; r++) begin
      bit [39:0] page;
      int w;
      w = rand_below(words);
      page = pages[w * per_word + (rand_below(3) == 0 ? 0 : rand_below(per_word))];
      send_access(page, rand_below(2), page_tier[page]);
    end
  endtask

  task automatic test_miss_heavy();
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    miss_stream(64, 6, 1500);
    check_exact("miss-heavy 1");
    miss_stream(200, 5, 1500);
    check_exact("miss-heavy 2");
    run_epoch("miss-heavy epoch");
    pacing = 0;
    set_ctrl(0, 1);
    miss_stream(300, 8, 4000);
    drain();
    check_loose("miss-heavy free running");
  endtask

  // one bank

  bit [39:0] bank_pages[$];

  task automatic one_bank(int bank, int pages, int records, bit write_mix);
    bit [39:0] set_pages[$];
    for (int k = 0; k < pages; k++) begin
      bit [39:0] page;
      page = page_in_bank(bank);
      set_pages.push_back(page);
      page_known[page] = 1;
      page_tier[page] = rand_below(2);
    end
    for (int r = 0; r < records; r++) begin
      bit [39:0] page;
      page = set_pages[rand_below(pages)];
      send_access(page, write_mix && rand_below(2), page_tier[page]);
    end
    bank_pages = set_pages;
  endtask

  task automatic test_one_bank();
    longint start;
    bit [31:0] accesses_start;
    bit [31:0] accesses_end;
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    $display("subtest DR-6 every record to one bank");
    one_bank(0, 60, 3000, 1);
    check_exact("DR-6 bank 0");
    one_bank(3, 300, 2000, 1);
    check_exact("DR-6 bank 3");
    // rate with one bank, no relinks: hits only
    read_reg(ACCESSES, accesses_start);
    start = core_cycle;
    for (int r = 0; r < 2000; r++) begin
      bit [39:0] page;
      page = bank_pages[rand_below(4)];
      send_access(page, 0, page_tier[page]);
    end
    read_reg(ACCESSES, accesses_end);
    $display("one bank rate: %0.1f records per 1000 cycles", 1000.0 * real'(accesses_end - accesses_start) / real'(core_cycle - start));
    check_exact("DR-6 one page");
    run_epoch("one bank epoch");
  endtask

  // registers among records

  typedef struct {
    bit [7:0]  address;
    bit [31:0] value;
    bit [31:0] mask;
    bit        relinks;
  } read_expect_t;

  read_expect_t read_expects[$];

  task automatic queue_read(bit [7:0] address, bit defined = 1);
    read_expect_t x;
    model.reg_expect(address, x.value, x.mask);
    x.address = address;
    x.relinks = address == RELINKS;
    if (!defined) x.mask = 0;
    read_expects.push_back(x);
    throttle();
    push_slot(read_slot(address));
  endtask

  task automatic collect_reads(bit all);
    while (read_expects.size() > 0 && (all || responses.size() > 0)) begin
      read_expect_t x;
      bit [31:0] value;
      x = read_expects.pop_front();
      flush();
      take_response(x.address, value);
      if (x.relinks) begin
        if (value > x.value || value + 17 < x.value) fail($sformatf("RELINKS reads %0d where %0d had been requested", value, x.value));
      end else if ((value & x.mask) != (x.value & x.mask)) begin
        fail($sformatf("register %h reads %h among records, expected %h (mask %h)", x.address, value, x.value, x.mask));
      end
    end
  endtask

  task automatic test_registers();
    bit [7:0] listed[$];
    bit [7:0] unlisted[$];
    bit [39:0] pool[$];
    int number_first;
    int cycle_first;
    int number_second;
    int cycle_second;
    power_up();
    for (int a = 0; a < 8'h60; a += 4) listed.push_back(8'(a));
    unlisted = '{8'h60, 8'h64, 8'h7C, 8'h80, 8'hC0, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h11, 8'h42};
    $display("subtest reset values");
    foreach (listed[k]) begin
      if (listed[k] >= DEBUG_ENTRY_LO && listed[k] != DEBUG_INDEX) continue;
      if (listed[k] == EPOCH) continue;
      check_reg(listed[k], "reset value");
    end
    foreach (unlisted[k]) check_reg(unlisted[k], "unlisted");
    $display("subtest registers among records");
    rec_gap_percent = 30;
    set_ctrl(1, 1);
    pacing = 1;
    for (int k = 0; k < 150; k++) begin
      bit [39:0] page;
      page = random_page();
      pool.push_back(page);
      page_known[page] = 1;
      page_tier[page] = rand_below(2);
    end
    for (int i = 0; i < 2400; i++) begin
      int choice;
      choice = rand_below(100);
      if (choice < 70) begin
        bit [39:0] page;
        page = pool[rand_below(pool.size())];
        send_access(page, rand_below(2), page_tier[page]);
      end else begin
        bit [7:0] address;
        address = rand_below(5) == 0 ? unlisted[rand_below(unlisted.size())] : listed[rand_below(listed.size())];
        if (choice < 85) begin
          bit [31:0] data;
          data = rand32();
          if (address == CTRL) data[0] = 1;
          if (address == STATUS || address == EPOCH) data = 32'hffff_ffff;
          // relinks are counted when they complete, so clear RELINKS only at rest
          if (address == RELINKS) begin
            collect_reads(1);
            wait_idle();
          end
          write_reg(address, data);
        end else begin
          queue_read(address, address < DEBUG_ENTRY_LO || address >= 8'h60);
        end
      end
      collect_reads(0);
      if (i % 800 == 799) begin
        collect_reads(1);
        check_exact($sformatf("registers %0d", i));
        for (int k = 0; k < 8; k++) check_reg(QUEUE0 + 8'(4 * k), "queue at rest");
        check_reg(DEBUG_ENTRY_LO, "debug at rest");
      end
    end
    collect_reads(1);
    $display("subtest HOLD and EPOCH");
    read_epoch(number_first, cycle_first);
    wait_core(300);
    read_epoch(number_second, cycle_second);
    if (number_first != number_second || cycle_first != cycle_second) fail("EPOCH moved while HOLD was set");
    set_ctrl(0, 1);
    push_slot(read_slot(EPOCH));
    wait_core(200);
    push_slot(read_slot(EPOCH));
    flush();
    begin
      bit [31:0] first;
      bit [31:0] second;
      int advance;
      take_response(EPOCH, first);
      take_response(EPOCH, second);
      advance = int'(second[27:16]) - int'(first[27:16]);
      if (advance < 0) advance += EPOCH_CYCLES;
      if (advance < 150 || advance > 300) fail($sformatf("EPOCH advanced %0d cycles in 200", advance));
    end
    $display("subtest counters clear on write");
    for (int k = 0; k < 8; k++) begin
      write_reg(ACCESSES + 8'(4 * k), rand32());
      check_reg(ACCESSES + 8'(4 * k), "cleared");
    end
    reset_sync_counts();
    for (int r = 0; r < 100; r++) begin
      bit [39:0] page;
      page = pool[rand_below(pool.size())];
      send_access(page, 1, page_tier[page]);
    end
    check_reg(ACCESSES, "after clear");
    check_reg(WRITES, "after clear");
    check_loose("registers free running", 0);
    $display("subtest STATUS in the beat of a filling record");
    // IDLE may read 1 only once the fill's append has completed
    for (int k = 0; k < 8; k++) begin
      bit [31:0] status;
      bit [31:0] relinks;
      wait_idle();
      send_access(random_page(), 0, rand_below(2));
      push_slot(read_slot(STATUS));
      push_slot(read_slot(RELINKS));
      flush();
      take_response(STATUS, status);
      take_response(RELINKS, relinks);
      if (!status[0]) fail("STATUS.READY is 0 behind a record");
      if (status[1] && relinks != model.relinks) fail($sformatf("STATUS.IDLE is 1 behind a filling record, with RELINKS %0d of %0d", relinks, model.relinks));
    end
    check_exact("STATUS behind records");
  endtask

  // descriptor backpressure

  task automatic hot_and_cold(int hot, int hot_count, int cold);
    bit [39:0] hot_pages[$];
    for (int k = 0; k < hot; k++) begin
      bit [39:0] page;
      page = random_page();
      hot_pages.push_back(page);
    end
    for (int k = 0; k < cold; k++) send_access(random_page(), rand_below(2), 0);
    for (int round = 0; round < hot_count; round++) begin
      foreach (hot_pages[k]) send_access(hot_pages[k], 0, 1);
    end
  endtask

  task automatic test_backpressure();
    int promotions_before;
    int demotions_before;
    bit [63:0] held;
    bit was_held;
    bit [31:0] status;
    int promote_room;
    int demote_room;
    int taken_promotions;
    int taken_demotions;
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    hot_and_cold(48, 140, 80);
    check_exact("backpressure setup");
    $display("subtest random desc_ready");
    ready_percent = 25;
    run_epoch("random ready");
    ready_percent = 100;
    hot_and_cold(20, 135, 40);
    check_exact("second setup");
    $display("subtest desc_ready low across two boundaries");
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    read_epoch(epoch_number, epoch_cycle);
    ready_low = 1;
    set_ctrl(0, 1);
    flush();
    model.epoch_step();
    expect_descriptors();
    // how many of the second window's candidates fit depends on what the
    // lists still hold then, so the count sent decides the model's walk
    wait_core(2 * EPOCH_CYCLES - epoch_cycle - 1096);
    @(posedge clk_core);
    promote_room = CANDIDATES - expected_promotions.size() + (promotions_seen.size() - promotions_before);
    demote_room = CANDIDATES - expected_demotions.size() + (demotions_seen.size() - demotions_before);
    if (desc_valid && desc_data[63:62] == 1) promote_room++;
    if (desc_valid && desc_data[63:62] == 2) demote_room++;
    wait_core(2596);
    set_ctrl(1, 1);
    push_slot(read_slot(STATUS));
    flush();
    wait_core(300);
    @(posedge clk_core);
    was_held = desc_valid;
    held = desc_data;
    transfer_log.delete();
    log_transfers = 1;
    ready_low = 0;
    take_response(STATUS, status);
    log_transfers = 0;
    if (transfer_log.size() > (was_held ? 2 : 1) || (was_held && transfer_log[0] != held) || transfer_log[transfer_log.size() - 1][63:62] != 3) begin
      fail($sformatf("read response came after %0d other descriptors, with %h held at the output", transfer_log.size() - 1, held));
      foreach (transfer_log[k]) $display("  transfer %0d: %h", k, transfer_log[k]);
    end
    wait_core(600);
    taken_promotions = promotions_seen.size() - promotions_before - expected_promotions.size();
    taken_demotions = demotions_seen.size() - demotions_before - expected_demotions.size();
    $display("second window: %0d promotions and %0d demotions taken, %0d and %0d free outside the output register",
             taken_promotions, taken_demotions, promote_room, demote_room);
    model.epoch_step(taken_promotions, taken_demotions);
    expect_descriptors();
    check_exact("after long stall", 1);
    check_descriptors("after long stall", promotions_before, demotions_before);
    $display("subtest random desc_ready with reads");
    ready_percent = 40;
    hot_and_cold(10, 130, 30);
    for (int k = 0; k < 40; k++) queue_read(ACCESSES);
    collect_reads(1);
    check_exact("reads under backpressure");
    run_epoch("random ready 2");
    ready_percent = 100;
    $display("subtest sixteen promotions, then the same pages again");
    sixteen_twice();
    $display("subtest pages found again while their descriptors wait");
    held_pages_found_again();
    $display("subtest demotion list full at the window");
    demote_list_full();
  endtask

  // candidate lists across boundaries

  task automatic sixteen_twice();
    bit [39:0] hot[$];
    bit [39:0] sent[$];
    int promotions_before;
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    for (int k = 0; k < 20; k++) hot.push_back(random_page());
    for (int r = 0; r < 150; r++) begin
      foreach (hot[k]) send_access(hot[k], 0, 1);
    end
    check_exact("sixteen set up");
    promotions_before = promotions_seen.size();
    run_epoch("sixteen promotions");
    if (promotions_seen.size() - promotions_before != CANDIDATES)
      fail($sformatf("%0d promotions from 20 hot slow pages, %0d expected", promotions_seen.size() - promotions_before, CANDIDATES));
    // every list slot has been used once, and the same pages climb back
    // into queue 7 in the order they were sent
    for (int k = promotions_before; k < promotions_seen.size(); k++) sent.push_back(promotions_seen[k][39:0]);
    for (int r = 0; r < 60; r++) begin
      foreach (sent[k]) send_access(sent[k], 0, 1);
    end
    check_exact("sixteen heated again");
    promotions_before = promotions_seen.size();
    run_epoch("same sixteen again");
    if (promotions_seen.size() - promotions_before != CANDIDATES)
      fail($sformatf("%0d promotions of the 16 pages heated again, %0d expected", promotions_seen.size() - promotions_before, CANDIDATES));
  endtask

  // desc_ready stays low from before the first window to after the second.
  // the first window fills the promotion list, and the last 12 of its pages
  // are heated again while their descriptors wait, followed by a new page.
  // the room left in the list at the second window is not fixed, so the
  // model takes the number of late promotions from what is sent
  task automatic held_pages_found_again();
    bit [39:0] hot[$];
    bit [39:0] later;
    int promotions_before;
    int demotions_before;
    int late;
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    for (int k = 0; k < CANDIDATES; k++) hot.push_back(random_page());
    for (int r = 0; r < 150; r++) begin
      foreach (hot[k]) send_access(hot[k], 0, 1);
    end
    later = random_page();
    check_exact("held set up");
    read_epoch(epoch_number, epoch_cycle);
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    ready_low = 1;
    set_ctrl(0, 1);
    flush();
    // register reads cannot return while desc_ready is low, so the epoch is
    // timed from the CTRL write, a few cycles early
    epoch_base = core_cycle - epoch_cycle;
    model.walk(CANDIDATES, CANDIDATES);
    model.mark_all();
    model.close_epoch();
    expect_descriptors();
    wait_epoch_cycle(EPOCH_CYCLES + 1000);
    for (int r = 0; r < 60; r++) begin
      for (int k = CANDIDATES - 12; k < CANDIDATES; k++) send_access(hot[k], 0, 1);
    end
    for (int r = 0; r < 130; r++) send_access(later, 0, 1);
    drain();
    wait_epoch_cycle(2 * EPOCH_CYCLES + 300);
    ready_low = 0;
    wait_core(600);
    late = promotions_seen.size() - promotions_before - expected_promotions.size();
    $display("held pages: %0d promotions from the first window, %0d from the second", expected_promotions.size(), late);
    if (late < 0) late = 0;
    // the model has not closed the second epoch yet, so its walk sees the window's state
    foreach (expected_promotions[k]) model.promote_waiting[expected_promotions[k].index] = 1;
    model.walk(late, 0);
    model.promote_waiting.delete();
    model.mark_all();
    model.close_epoch();
    expect_descriptors();
    check_descriptors("held pages found again", promotions_before, demotions_before);
    wait_epoch_cycle(2 * EPOCH_CYCLES + 1500);
    check_exact("held pages found again", 1);
    epoch_steps += 2;
  endtask

  // the demotion list fills over two windows with desc_ready low, so the
  // third window finds it full. the room left once the first window's
  // descriptors are published is not fixed, so the model takes the number
  // of late demotions from what is sent
  task automatic demote_list_full();
    int promotions_before;
    int demotions_before;
    int late;
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    for (int k = 0; k < 40; k++) send_access(random_page(), 0, 0);
    check_exact("full list set up");
    read_epoch(epoch_number, epoch_cycle);
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    ready_low = 1;
    set_ctrl(0, 1);
    flush();
    epoch_base = core_cycle - epoch_cycle;
    model.walk(CANDIDATES, CANDIDATES);
    model.mark_all();
    model.close_epoch();
    expect_descriptors();
    model.close_epoch();
    model.close_epoch();
    wait_epoch_cycle(3 * EPOCH_CYCLES + 300);
    ready_low = 0;
    wait_core(800);
    late = demotions_seen.size() - demotions_before - expected_demotions.size();
    $display("full list: %0d demotions from the first window, %0d from the two later ones", expected_demotions.size(), late);
    if (late < 0) late = 0;
    // the late pages are the next ones in walk order, with counts already 0
    model.walk(0, late);
    model.mark_all();
    expect_descriptors();
    check_descriptors("full list", promotions_before, demotions_before);
    wait_epoch_cycle(3 * EPOCH_CYCLES + 1500);
    check_exact("full list", 1);
    epoch_steps += 3;
  endtask

  // expiry and saturation

  task automatic pages_with_counts(int pages, int top, bit tier);
    bit [39:0] list[$];
    int counts[$];
    for (int k = 0; k < pages; k++) begin
      list.push_back(random_page());
      counts.push_back(1 + rand_below(top));
    end
    for (int round = 0; round < top; round++) begin
      foreach (list[k]) begin
        if (round < counts[k]) send_access(list[k], 0, tier ^ (k % 3 == 0));
      end
    end
  endtask

  task automatic test_expiry();
    bit [39:0] saturated;
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    $display("subtest saturation");
    saturated = random_page();
    for (int r = 0; r < 300; r++) send_access(saturated, 0, 1);
    check_exact("saturated");
    $display("subtest lifetimes 0, 1, 2, 128, 255");
    write_reg(LIFETIME, 0);
    pages_with_counts(20, 200, 1);
    write_reg(LIFETIME, 1);
    pages_with_counts(20, 100, 0);
    write_reg(LIFETIME, 2);
    pages_with_counts(20, 60, 1);
    write_reg(LIFETIME, 128);
    pages_with_counts(10, 40, 0);
    write_reg(LIFETIME, 255);
    pages_with_counts(10, 40, 1);
    write_reg(LIFETIME, 3);
    check_exact("lifetimes set");
    run_epoch("expiry epoch 1");
    run_epoch("expiry epoch 2");
    write_reg(LIFETIME, 0);
    run_epoch("expiry off");
    write_reg(LIFETIME, 1);
    pages_with_counts(10, 30, 1);
    check_exact("refreshed");
    run_epoch("expiry epoch 4");
    run_epoch("expiry epoch 5");
    for (int r = 0; r < 10; r++) send_access(saturated, 0, 1);
    run_epoch("expiry epoch 6");
  endtask

  // resets

  bit [39:0] reset_pages[$];
  bit traffic_on = 0;

  task automatic raw_beat();
    bit [39:0] first;
    bit [39:0] second;
    first = reset_pages[rand_below(reset_pages.size())];
    second = reset_pages[rand_below(reset_pages.size())];
    throttle();
    beats.push_back({access_slot(second, 0, page_tier[second]), access_slot(first, 1, page_tier[first])});
  endtask

  task automatic background_traffic(int count);
    traffic_on = 1;
    fork
      begin
        for (int k = 0; k < count; k++) raw_beat();
        traffic_on = 0;
      end
    join_none
  endtask

  function automatic void replay(int from, int to);
    for (int k = from; k < to; k++) begin
      bit [63:0] slot;
      slot = accepted_log[k];
      case (slot[63:62])
        2'd1: model.access(slot[39:0], slot[61], slot[60]);
        2'd2: model.reg_write(slot[39:32], slot[31:0]);
        default: ;
      endcase
    end
  endfunction

  function automatic int access_slots(int from, int to);
    int total;
    total = 0;
    for (int k = from; k < to; k++) begin
      if (accepted_log[k][63:62] == 2'd1) total++;
    end
    return total;
  endfunction

  task automatic pulse(bit core, bit fabric, real length = 20.0);
    if (core) rst_core_n = 0;
    if (fabric) rst_fabric_n = 0;
    #(length);
    rst_core_n = 1;
    rst_fabric_n = 1;
  endtask

  // core reset during traffic: the model restarts and takes what was
  // accepted after the pin rose
  task automatic core_reset_during_traffic(string label, real phase, bit with_fabric);
    int after_reset;
    bit [31:0] accesses;
    background_traffic(60);
    wait_core(20 + rand_below(30));
    @(posedge clk_fabric);
    #(phase);
    log_accepted = 1;
    pulse(1, with_fabric);
    after_reset = accepted_log.size();
    while (traffic_on) @(posedge clk_fabric);
    drain();
    log_accepted = 0;
    model.reset();
    replay(after_reset, accepted_log.size());
    clear_accepted();
    wait_ready();
    if (model.accesses == 0) fail($sformatf("%s: no beat taken after the reset", label));
    check_reg(CTRL, label);
    check_reg(LIFETIME, label);
    check_exact(label);
  endtask

  // fabric reset during traffic: beats still in the FIFO are lost, the
  // rest is counted once; ACCESSES tells how many were lost
  task automatic fabric_reset_during_traffic(string label, real phase);
    hmu_model saved;
    int before_reset;
    int after_reset;
    int lost;
    bit [31:0] accesses;
    bit [31:0] start_accesses;
    saved = new();
    saved.copy_from(model);
    start_accesses = model.accesses;
    log_accepted = 1;
    background_traffic(60);
    wait_core(20 + rand_below(40));
    @(posedge clk_fabric);
    #(phase);
    before_reset = accepted_log.size();
    pulse(0, 1);
    after_reset = accepted_log.size();
    while (traffic_on) @(posedge clk_fabric);
    drain();
    log_accepted = 0;
    read_reg(ACCESSES, accesses);
    lost = access_slots(0, accepted_log.size()) - int'(accesses - start_accesses);
    if (lost < 0) fail($sformatf("%s: %0d more records counted than accepted", label, -lost));
    // whatever is lost was in the FIFO when the core side saw the reset
    if (lost % 2 != 0 || lost > 16) fail($sformatf("%s: %0d records lost at the fabric reset", label, lost));
    if (after_reset - before_reset > 8) fail($sformatf("%s: %0d slots accepted while the fabric reset was low", label, after_reset - before_reset));
    model.copy_from(saved);
    if (lost >= 0 && lost <= after_reset) begin
      replay(0, after_reset - lost);
      replay(after_reset, accepted_log.size());
    end
    clear_accepted();
    check_exact(label);
  endtask

  // a core reset of the minimum length whose pin changes 0.3 ns after a
  // core edge. the fabric edges repeat every 4 core edges, so the class of
  // the last edge before the rise (mod 4) sets the phase of every later one
  task automatic core_reset_aligned(int rise_class, output longint rise_index);
    @(posedge clk_core);
    #0.3;
    while ((core_edges + 15) % 4 != rise_class) begin
      @(posedge clk_core);
      #0.3;
    end
    rst_core_n = 0;
    repeat (16) @(posedge clk_core);
    #0.3;
    rise_index = core_edges - 1;
    rst_core_n = 1;
  endtask

  bit [39:0] pop_pages[$];

  // 12 beats of one record each: the first 8 fill the FIFO while the
  // memories are cleared, the other 4 wait in the bench
  task automatic fill_after_core_reset(int rise_class, output longint rise_index);
    core_reset_aligned(rise_class, rise_index);
    model.reset();
    clear_accepted();
    log_accepted = 1;
    foreach (pop_pages[k]) beats.push_back({empty_slot(), access_slot(pop_pages[k], k % 2, 0)});
  endtask

  // the core side pops its first beat at a fixed edge after the core reset,
  // one per cycle from then on. a fabric reset that falls up to 5.6 ns
  // before that edge finds all 8 beats waiting, and at most 5 of them may
  // still be counted
  task automatic fabric_reset_at_first_pop();
    localparam int MOST_COUNTED = 5;
    localparam real BEFORE_POP[11] = '{0.1, 0.35, 0.6, 0.85, 1.1, 1.35, 1.85, 2.6, 3.6, 4.6, 5.6};
    longint rise_index;
    longint first_pop;
    int ready_edges;
    int most;
    pop_pages.delete();
    for (int k = 0; k < 12; k++) begin
      bit [39:0] page;
      page = random_page();
      pop_pages.push_back(page);
      page_known[page] = 1;
      page_tier[page] = 0;
      touched_word[word_of(page)] = 1;
    end

    // the first pop shows as the first beat accepted after the FIFO was
    // full: 3 fabric edges to cross the read pointer and register
    // rec_ready, and one more to take the beat
    fill_after_core_reset(0, rise_index);
    while (accepted_time.size() < 9) @(posedge clk_fabric);
    first_pop = edge_from(accepted_time[8] - 4.0);
    ready_edges = int'(first_pop - rise_index);
    $display("first pop %0d core edges after the core reset, %0.3f ns before the ninth beat was taken",
             ready_edges, accepted_time[8] - edge_time(first_pop));
    if (accepted_time[7] > edge_time(first_pop) || accepted_time[8] - edge_time(first_pop) <= 3.0)
      fail("first pop: the ninth beat does not follow one pop from a full FIFO");
    drain();
    log_accepted = 0;
    replay(0, accepted_log.size());
    clear_accepted();
    check_reg(ACCESSES, "first pop");
    check_reg(WRITES, "first pop");

    // fine steps where the count is largest, coarse ones out to 5.6 ns
    most = 0;
    for (int rise_class = 0; rise_class < 4; rise_class++) begin
      foreach (BEFORE_POP[step]) begin
        string label;
        real before_pop;
        realtime fall;
        int counted;
        bit [31:0] accesses;
        before_pop = BEFORE_POP[step];
        label = $sformatf("fabric reset %0.2f ns before the first pop, class %0d", before_pop, rise_class);
        fill_after_core_reset(rise_class, rise_index);

        // the pin falls timed from the edge 5 cycles ahead of the first pop
        do begin
          @(posedge clk_core);
          #0.1;
        end while (core_edges - 1 < rise_index + ready_edges - 5);
        fall = edge_time(rise_index + ready_edges - 5)
             + 5.0 * (edge_time(rise_index + ready_edges - 5) - edge_time(rise_index + ready_edges - 6)) - before_pop;
        #(fall - $realtime);
        if (accepted_log.size() != 16 || beats.size() != 4)
          fail($sformatf("%s: %0d beats in the FIFO and %0d waiting at the fall, not 8 and 4", label, accepted_log.size() / 2, beats.size()));
        pulse(0, 1);
        if (accepted_log.size() != 16) fail($sformatf("%s: %0d beats accepted while the fabric reset was low", label, accepted_log.size() / 2 - 8));
        drain();
        log_accepted = 0;
        read_reg(ACCESSES, accesses);
        counted = int'(accesses) - access_slots(16, accepted_log.size());
        if (counted < 0 || counted > MOST_COUNTED) begin
          fail($sformatf("%s: %0d of the 8 waiting beats counted", label, counted));
          if (counted < 0) counted = 0;
          if (counted > 8) counted = 8;
        end
        if (counted > most) most = counted;
        replay(0, 2 * counted);
        replay(16, accepted_log.size());
        clear_accepted();
        check_exact(label);
      end
    end
    $display("fabric reset before the first pop: at most %0d of the 8 waiting beats counted", most);
  endtask

  // records at full rate to new pages, most of them in bank 0, so that its
  // write queue fills, the relink sequencer is busy and beats still wait in
  // the FIFO when scan_en rises. the state is unknown after the shift, so
  // both resets follow as at power-up, and the run goes on from a clean table
  task automatic scan_with_writes_queued();
    bit [39:0] pages[$];
    set_ctrl(1, 1);
    pacing = 0;
    for (int k = 0; k < 64; k++) pages.push_back(page_in_bank(k % 4 == 0 ? rand_below(4) : 0));
    foreach (pages[k]) send_access(pages[k], k % 2, 0);
    flush();
    while (beats.size() > 0) @(posedge clk_fabric);

    // the clock gates open under scan_en, so every gated register loads
    // whatever reaches it, and reads return unknown words. both resets are
    // asserted before scan_en falls, so that the state is cleared before
    // the RTL's own checks, which hold in functional mode only, look again
    @(negedge clk_core);
    outputs_unknown = 1;
    scan_en = 1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk_core);
      scan_in = 16'(rand32());
      if (cycle == 170) begin
        rst_core_n = 0;
        rst_fabric_n = 0;
      end
    end
    scan_en = 0;
    scan_in = '0;

    // in the netlist the flops shift while scan_en is 1, so the resets take
    // hold only once it has fallen; the ports stay undefined until then
    repeat (8) @(negedge clk_fabric);
    power_up();

    set_ctrl(1, 1);
    pacing = 1;
    foreach (pages[k]) send_access(pages[k], 0, 1);
    check_exact("after scan");
  endtask

  task automatic test_resets();
    power_up();
    set_ctrl(1, 1);
    for (int k = 0; k < 4; k++) begin
      bit [39:0] page;
      page = random_page();
      reset_pages.push_back(page);
      page_known[page] = 1;
      page_tier[page] = rand_below(2);
      touched_word[word_of(page)] = 1;
    end
    foreach (reset_pages[k]) send_access(reset_pages[k], 0, page_tier[reset_pages[k]]);
    write_reg(LIFETIME, 5);
    check_exact("reset setup");
    $display("subtest DR-8 core reset at each phase of the fabric clock");
    for (int step = 0; step < 10; step++) begin
      core_reset_during_traffic($sformatf("core reset phase %0d", step), 0.1 * real'(step), 0);
      set_ctrl(1, 1);
      write_reg(LIFETIME, 7);
    end
    $display("subtest fabric reset at each phase of the fabric clock");
    for (int step = 0; step < 10; step++) begin
      fabric_reset_during_traffic($sformatf("fabric reset phase %0d", step), 0.1 * real'(step));
    end
    $display("subtest both resets together");
    for (int step = 0; step < 3; step++) begin
      core_reset_during_traffic($sformatf("both resets %0d", step), 0.3 * real'(step), 1);
      set_ctrl(1, 1);
    end
    $display("subtest R2-2 fabric reset with traffic stopped");
    for (int n = 1; n <= 12; n++) begin
      for (int k = 0; k < 2 * n; k++) send_access(reset_pages[rand_below(reset_pages.size())], 0, 0);
      drain();
      wait_idle();
      wait_core(rand_below(8));
      pulse(0, 1);
      send_access(reset_pages[n % reset_pages.size()], 1, 0);
      check_reg(ACCESSES, $sformatf("R2-2 pointer %0d", n));
    end
    check_exact("R2-2 counts");
    $display("subtest fabric reset with a beat offered while it is low");
    for (int n = 1; n <= 6; n++) begin
      for (int k = 0; k < 2 * n + 1; k++) send_access(reset_pages[rand_below(reset_pages.size())], 0, 0);
      drain();
      wait_idle();
      @(posedge clk_fabric);
      #(0.1 * real'(rand_below(10)));
      rst_fabric_n = 0;
      repeat (4) @(posedge clk_fabric);
      send_access(reset_pages[n % reset_pages.size()], 1, 0);
      flush();
      #(20.0 + 0.1 * real'(rand_below(10)));
      rst_fabric_n = 1;
      drain();
      check_reg(ACCESSES, $sformatf("beat offered in fabric reset %0d", n));
      check_reg(WRITES, $sformatf("beat offered in fabric reset %0d", n));
    end
    check_exact("beats offered in fabric resets");
    $display("subtest fabric reset with the FIFO full behind a stalled read");
    // with desc_ready low the fourth read waits in the beat register, so the
    // core side pops nothing more and the FIFO fills with the last 8 beats
    // accepted. desc_ready stays low until long after the core side has seen
    // the reset, so exactly those 8 beats are lost
    for (int n = 0; n < 3; n++) begin
      int before_reset;
      int after_reset;
      int kept;
      int expected;
      bit [31:0] start_accesses;
      bit [31:0] accesses;
      bit [31:0] value;
      wait_idle();
      start_accesses = model.accesses;
      ready_low = 1;
      wait_core(2);
      clear_accepted();
      log_accepted = 1;
      for (int k = 0; k < 4; k++) push_slot(read_slot(ACCESSES));
      for (int k = 0; k < 12; k++) begin
        bit [39:0] first;
        bit [39:0] second;
        first = reset_pages[rand_below(reset_pages.size())];
        second = reset_pages[rand_below(reset_pages.size())];
        beats.push_back({access_slot(second, 0, page_tier[second]), access_slot(first, k % 2, page_tier[first])});
      end
      wait_core(60 + rand_below(20));
      @(posedge clk_fabric);
      #(0.1 * real'(rand_below(10)));
      before_reset = accepted_log.size();
      if (beats.size() == 0 || !later_than(last_accept_time, 20.0) || before_reset < 20)
        fail($sformatf("stalled FIFO: not full at the fabric reset (%0d slots accepted, %0d beats waiting)", before_reset, beats.size()));
      pulse(0, 1);
      after_reset = accepted_log.size();
      if (after_reset != before_reset) fail($sformatf("stalled FIFO: %0d slots accepted while the fabric reset was low", after_reset - before_reset));
      ready_low = 0;
      drain();
      log_accepted = 0;
      for (int k = 0; k < 4; k++) take_response(ACCESSES, value);
      read_reg(ACCESSES, accesses);
      kept = int'(accesses - start_accesses) - access_slots(after_reset, accepted_log.size());
      expected = access_slots(0, before_reset - 16);
      $display("stalled FIFO %0d: %0d slots accepted before the fabric reset, %0d of their records counted", n, before_reset, kept);
      if (kept != expected)
        fail($sformatf("stalled FIFO: %0d records counted from before the reset, %0d expected with the last 8 beats lost", kept, expected));
      replay(0, before_reset - 16);
      replay(after_reset, accepted_log.size());
      clear_accepted();
      check_reg(ACCESSES, $sformatf("stalled FIFO %0d", n));
      check_reg(WRITES, $sformatf("stalled FIFO %0d", n));
    end
    check_exact("stalled FIFO");
    $display("subtest fabric reset as the core side starts to pop");
    fabric_reset_at_first_pop();
    $display("subtest scan_en high with writes queued");
    scan_with_writes_queued();
  endtask

  // design review cases

  task automatic test_review_lists();
    bit [39:0] buffer[$];
    bit [9:0] word;
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    $display("subtest DR-1 fill the table, then miss into one set");
    // the fill runs at full rate, so some appends are dropped and the
    // lists are checked without the model
    pacing = 0;
    fill_table();
    drain();
    check_loose("DR-1 filled", 0);
    pacing = 1;
    word = 10'(rand32());
    for (int r = 0; r < 40; r++) begin
      bit [39:0] page;
      page = page_at(word, rand_tag());
      send_access(page, 0, rand_below(2));
      for (int k = 0; k < r % 5; k++) send_access(page, 0, page_tier[page]);
    end
    check_exact("DR-1 one set");
    // a debug read of the whole table is slow, so the later cases start
    // from a fresh table
    power_up();
    foreach (touched_word[w]) touched_word[w] = 0;
    set_ctrl(1, 1);
    $display("subtest DR-2 a buffer read twice in the same order");
    for (int k = 0; k < 48; k++) buffer.push_back(page_at(10'(k * 21), rand_tag()));
    for (int pass = 0; pass < 4; pass++) begin
      foreach (buffer[k]) send_access(buffer[k], pass[0], 0);
    end
    check_exact("DR-2 paced");
    pacing = 0;
    foreach (buffer[k]) send_access(buffer[k], 0, 0);
    foreach (buffer[k]) send_access(buffer[k], 0, 0);
    foreach (buffer[k]) send_access(buffer[k], 0, 0);
    foreach (buffer[k]) send_access(buffer[k], 0, 0);
    drain();
    check_loose("DR-2 full rate", 0);
    $display("subtest R2-4 two entries moved into an empty queue 7 back to back");
    begin
      bit [39:0] first;
      bit [39:0] second;
      first = random_page();
      second = random_page();
      pacing = 1;
      for (int r = 0; r < 127; r++) begin
        send_access(first, 0, 1);
        send_access(second, 0, 1);
      end
      check_exact("R2-4 set up");
      if (model.head[7] != NULL) fail("R2-4: queue 7 is not empty in the model");
      pacing = 0;
      send_access(first, 0, 1);
      send_access(second, 0, 1);
      check_exact("R2-4 moved");
    end
    $display("subtest DR-4 relinks in the last 16 cycles before a boundary");
    begin
      bit [39:0] movers[$];
      for (int k = 0; k < 60; k++) begin
        bit [39:0] page;
        page = buffer[k % buffer.size()];
        movers.push_back(page);
      end
      for (int attempt = 0; attempt < 3; attempt++) begin
        read_epoch(epoch_number, epoch_cycle);
        set_ctrl(0, 1);
        flush();
        // records start about 70 cycles before the boundary, allowing for
        // the crossing and the pipeline, and run one per cycle past it
        wait_core(EPOCH_CYCLES - epoch_cycle - 70 + 8 * attempt);
        for (int k = 0; k < 40; k++) begin
          if (k % 2 == 0) send_access(random_page(), 0, 0);
          else send_access(movers[(k + attempt * 13) % movers.size()], 0, 0);
        end
        drain();
        wait_core(1200);
        check_loose($sformatf("DR-4 attempt %0d", attempt));
      end
    end
  endtask

  task automatic test_review_epochs();
    bit [39:0] cold[$];
    int words[$];
    bit [39:0] filler[$];
    int demoted[bit [39:0]];
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    $display("subtest R2-1 cold fast pages demoted once each");
    // one page per word, so that no fill evicts a cold page
    for (int w = 0; w < WORDS; w++) words.push_back(w);
    words.shuffle();
    for (int k = 0; k < 60; k++) begin
      bit [39:0] page;
      page = page_at(10'(words[k]), rand_tag());
      filler.push_back(page);
      send_access(page, 0, 1);
    end
    for (int k = 0; k < 100; k++) begin
      bit [39:0] page;
      page = page_at(10'(words[60 + k]), rand_tag());
      cold.push_back(page);
      send_access(page, 0, 0);
    end
    check_exact("R2-1 set up");
    // one epoch more than the lists need for 100 pages
    for (int e = 0; e < (100 + CANDIDATES - 1) / CANDIDATES + 1; e++) begin
      int demotions_before;
      demotions_before = demotions_seen.size();
      run_epoch($sformatf("R2-1 epoch %0d", e));
      $display("R2-1 epoch %0d: %0d demotions, DROPPED %0d", e, demotions_seen.size() - demotions_before, model.dropped);
    end
    foreach (demotions_seen[k]) begin
      if (demoted.exists(demotions_seen[k][39:0])) demoted[demotions_seen[k][39:0]]++;
      else demoted[demotions_seen[k][39:0]] = 1;
    end
    foreach (cold[k]) begin
      if (!demoted.exists(cold[k])) begin
        int index;
        int distance;
        index = model.tail[0];
        distance = 0;
        while (index != NULL && page_of(index, model.table_entry[index].tag) != cold[k]) begin
          index = model.prev_index[index];
          distance++;
        end
        fail($sformatf("R2-1: cold page %h never demoted in time (entry %h, %0d steps from the tail of queue 0)",
                       cold[k], index == NULL ? 64'd0 : 64'(model.table_entry[index]), distance));
      end
      else if (demoted[cold[k]] != 1) fail($sformatf("R2-1: cold page %h demoted %0d times", cold[k], demoted[cold[k]]));
    end
    $display("subtest R2-3 fill over a queue 7 victim while the relink FIFO is full");
    begin
      bit [9:0] word;
      bit [39:0] victim;
      bit [39:0] other;
      bit [39:0] newcomer;
      bit [31:0] dropped_before;
      bit [31:0] dropped_after;
      word = 10'(rand32());
      victim = page_at(word, rand_tag());
      other = page_at(word, rand_tag());
      newcomer = page_at(word, rand_tag());
      for (int r = 0; r < 200; r++) begin
        send_access(victim, 0, 0);
        send_access(other, 0, 0);
      end
      check_exact("R2-3 set up");
      read_reg(DROPPED, dropped_before);
      read_epoch(epoch_number, epoch_cycle);
      pacing = 0;
      set_ctrl(0, 1);
      flush();
      if (epoch_cycle < 3000) wait_core(3000 - epoch_cycle);
      for (int k = 0; k < 40; k++) send_access(random_page(), 0, 0);
      send_access(newcomer, 0, 1);
      for (int k = 0; k < 10; k++) send_access(random_page(), 0, 0);
      drain();
      wait_core(2200);
      read_reg(DROPPED, dropped_after);
      $display("R2-3: %0d relinks dropped around the fill", dropped_after - dropped_before);
      if (last_promotion_cycle.exists(newcomer)) fail("R2-3: page filled once was promoted");
      check_loose("R2-3");
    end
    $display("subtest DR-3 records to every set across a boundary");
    begin
      bit [39:0] everywhere[$];
      for (int w = 0; w < WORDS; w++) everywhere.push_back(page_at(10'(w), rand_tag()));
      read_epoch(epoch_number, epoch_cycle);
      set_ctrl(0, 1);
      for (int pass = 0; pass < 6; pass++) begin
        foreach (everywhere[k]) send_access(everywhere[k], 0, k % 2);
      end
      drain();
      check_loose("DR-3");
    end
    $display("subtest DR-5 relinks during the walks");
    begin
      bit [39:0] hot[$];
      for (int k = 0; k < 48; k++) hot.push_back(random_page());
      pacing = 0;
      set_ctrl(0, 1);
      for (int round = 0; round < 3 * EPOCH_CYCLES / 60; round++) begin
        foreach (hot[k]) send_access(hot[k], 0, 1);
        for (int k = 0; k < 12; k++) send_access(cold[rand_below(cold.size())], 0, 0);
        wait_core(20);
      end
      drain();
      check_loose("DR-5");
    end
  endtask

  task automatic test_review_exact();
    bit [39:0] fillers[$];
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    $display("subtest DR-12 two ways of one set at distances 1 to 6");
    // fillers sit at count 33, so the records between the pair never change queue
    for (int k = 0; k < 24; k++) fillers.push_back(random_page());
    for (int round = 0; round < 33; round++) begin
      foreach (fillers[k]) send_access(fillers[k], 0, 1);
    end
    check_exact("DR-12 fillers");
    pacing = 0;
    for (int distance = 1; distance <= 6; distance++) begin
      for (int trial = 0; trial < 8; trial++) begin
        bit [9:0] word;
        bit [39:0] first;
        bit [39:0] second;
        word = 10'(rand32());
        first = page_at(word, rand_tag());
        second = page_at(word, rand_tag());
        if (trial % 2 == 1) begin
          send_access(first, 0, 0);
          send_access(second, 0, 1);
          drain();
        end
        for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
          send_access(first, 1, 0);
          for (int k = 1; k < distance; k++) send_access(fillers[rand_below(fillers.size())], 0, 1);
          send_access(second, 0, 1);
        end
        drain();
        wait_core(80);
      end
      check_exact($sformatf("DR-12 distance %0d", distance));
    end
    pacing = 1;
    $display("subtest DR-11 counts halved and read back");
    hot_and_cold(12, 150, 20);
    check_exact("DR-11 set up");
    run_epoch("DR-11 halved once");
    run_epoch("DR-11 halved twice");
    test_review_windows();
  endtask

  // walk window cases

  function automatic bit [39:0] bank_zero_page(int set);
    return page_at({8'(set), 2'b00}, rand_tag());
  endfunction

  // the lists do not change while the walks read them, so every debug read
  // made during the walks is exact
  task automatic debug_through_window(string label, int indices[$]);
    int promotions_before;
    int demotions_before;
    int shown;
    int reads;
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    shown = 0;
    reads = 0;
    release_and_time();
    wait_epoch_cycle(WALK_FIRST - 30);
    while (core_cycle < epoch_base + WALK_FIRST + 300) begin
      int batch[$];
      for (int k = 0; k < 12; k++) batch.push_back(indices[rand_below(indices.size())]);
      foreach (batch[k]) begin
        write_reg(DEBUG_INDEX, batch[k]);
        push_slot(read_slot(DEBUG_LINK));
        if (k % 4 == 0) begin
          push_slot(read_slot(DEBUG_ENTRY_LO));
          push_slot(read_slot(DEBUG_ENTRY_HI));
        end
      end
      flush();
      foreach (batch[k]) begin
        bit [31:0] link;
        bit [31:0] low;
        bit [31:0] high;
        take_response(DEBUG_LINK, link);
        if (link[23:0] != model.link_word(batch[k])[23:0]) begin
          if (shown < 6) fail($sformatf("%s: DEBUG_LINK of entry %0d reads %h during the walks, model %h", label, batch[k], link[23:0], model.link_word(batch[k])[23:0]));
          shown++;
        end
        if (k % 4 == 0) begin
          take_response(DEBUG_ENTRY_LO, low);
          take_response(DEBUG_ENTRY_HI, high);
          if ({high, low} != model.table_entry[batch[k]]) begin
            if (shown < 6) fail($sformatf("%s: entry %0d reads %h during the walks, model %h", label, batch[k], {high, low}, model.table_entry[batch[k]]));
            shown++;
          end
        end
        reads++;
      end
    end
    $display("%s: %0d link reads from cycle %0d to %0d", label, reads, WALK_FIRST - 30, WALK_FIRST + 300);
    model.epoch_step();
    close_window(label, promotions_before, demotions_before);
  endtask

  // pages taken by the walks are replaced by fills before their marks, one
  // in way 0 (promotion) and one in way 1 (demotion). the marks wait for the
  // walk of queue 0, which runs its full 32 steps over slow pages
  task automatic mark_after_eviction(string label);
    bit [9:0] hot_word;
    bit [9:0] cold_word;
    bit [39:0] hot_chosen;
    bit [39:0] hot_neighbour;
    bit [39:0] hot_newcomer;
    bit [39:0] cold_neighbour;
    bit [39:0] cold_chosen;
    bit [39:0] cold_newcomer;
    int promotions_before;
    int demotions_before;
    hot_word = {8'd240, 2'b00};
    cold_word = {8'd241, 2'b00};
    hot_chosen = page_at(hot_word, rand_tag());
    hot_neighbour = page_at(hot_word, rand_tag());
    hot_newcomer = page_at(hot_word, rand_tag());
    cold_neighbour = page_at(cold_word, rand_tag());
    cold_chosen = page_at(cold_word, rand_tag());
    cold_newcomer = page_at(cold_word, rand_tag());
    // both hot ways reach queue 7, so the fill takes way 0
    for (int r = 0; r < 141; r++) begin
      send_access(hot_chosen, 0, 1);
      send_access(hot_neighbour, 0, 0);
    end
    // the cold pair: way 0 in queue 3, way 1 at the tail of queue 0, so the fill takes way 1
    for (int r = 0; r < 10; r++) send_access(cold_neighbour, 0, 0);
    send_access(cold_chosen, 0, 0);
    check_exact($sformatf("%s set up", label));
    if (model.head[7] != index_of(hot_word, 0) || model.tail[0] != index_of(cold_word, 1))
      fail($sformatf("%s: set up did not put the chosen pages first in their walks", label));
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    release_and_time();
    wait_epoch_cycle(WALK_FIRST + 50);
    model.walk(CANDIDATES, CANDIDATES);
    if (model.promote_list.size() != 1 || model.demote_list.size() != 1)
      fail($sformatf("%s: model takes %0d and %0d pages, not the chosen pair", label, model.promote_list.size(), model.demote_list.size()));
    send_access(hot_newcomer, 0, 1);
    send_access(cold_newcomer, 0, 1);
    drain();
    model.mark_all();
    model.close_epoch();
    close_window(label, promotions_before, demotions_before);
    if (model.table_entry[index_of(hot_word, 0)].tag != tag_of(hot_newcomer) || model.table_entry[index_of(cold_word, 1)].tag != tag_of(cold_newcomer))
      fail($sformatf("%s: the fills did not replace the chosen pages", label));
  endtask

  // HOLD set in the last 32 cycles of an epoch: relinks must still run
  task automatic hold_in_drain(string label);
    int offset;
    int promotions_before;
    int demotions_before;
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    // the delay from the CTRL write to HOLD taking effect, measured at a quiet cycle
    release_and_time();
    wait_epoch_cycle(2000);
    set_ctrl(1, model.select);
    read_epoch(epoch_number, epoch_cycle);
    offset = epoch_cycle - 2000;
    release_and_time();
    wait_epoch_cycle(EPOCH_CYCLES - 16 - offset);
    set_ctrl(1, model.select);
    read_epoch(epoch_number, epoch_cycle);
    $display("%s: HOLD took effect at epoch %0d cycle %0d, %0d cycles after its write", label, epoch_number, epoch_cycle, offset);
    if (epoch_number != int'(model.epoch) || epoch_cycle < EPOCH_CYCLES - 32) begin
      fail($sformatf("%s: HOLD took effect at epoch %0d cycle %0d, outside the last 32 cycles of epoch %0d", label, epoch_number, epoch_cycle, model.epoch));
      return;
    end
    model.walk(CANDIDATES, CANDIDATES);
    model.mark_all();
    for (int k = 0; k < 12; k++) send_access(random_page(), 0, 1);
    check_exact($sformatf("%s, relinks while held", label));
    release_and_time();
    model.close_epoch();
    close_window(label, promotions_before, demotions_before);
  endtask

  // records to bank 0 from before the window to past its end keep the walks
  // from reading the table, so both are still running when the window ends
  task automatic walk_cut_at_window_end(string label);
    bit [39:0] hot[$];
    bit [39:0] flood[$];
    for (int k = 0; k < 4; k++) hot.push_back(bank_zero_page(200 + k));
    for (int k = 0; k < 8; k++) flood.push_back(bank_zero_page(220 + k));
    for (int r = 0; r < 200; r++) begin
      foreach (hot[k]) send_access(hot[k], 0, 1);
    end
    for (int r = 0; r < 20; r++) begin
      foreach (flood[k]) send_access(flood[k], 0, 0);
    end
    check_exact($sformatf("%s set up", label));
    pacing = 0;
    release_and_time();
    wait_epoch_cycle(WALK_FIRST - 40);
    while (core_cycle < epoch_base + EPOCH_CYCLES + 60) send_access(flood[rand_below(flood.size())], 0, 0);
    drain();
    pacing = 1;
    check_loose(label);
    run_epoch($sformatf("%s, next epoch", label));
  endtask

  task automatic test_review_windows();
    bit [39:0] slow[$];
    int indices[$];
    power_up();
    foreach (touched_word[w]) touched_word[w] = 0;
    set_ctrl(1, 1);
    pacing = 1;
    // slow pages in queue 0, all in bank 0, give a full-length walk that takes nothing
    for (int k = 0; k < 40; k++) begin
      bit [39:0] page;
      page = bank_zero_page(1 + 5 * k);
      slow.push_back(page);
      indices.push_back(index_of(word_of(page), 0));
      send_access(page, 0, 1);
    end
    check_exact("window set up");
    $display("subtest debug reads during the walks");
    debug_through_window("debug reads, window 1", indices);
    debug_through_window("debug reads, window 2", indices);
    $display("subtest mark after the chosen page was replaced");
    mark_after_eviction("mark after eviction");
    $display("subtest HOLD in the last 32 cycles of an epoch");
    hold_in_drain("hold before boundary");
    $display("subtest walks cut at the end of the window");
    walk_cut_at_window_end("walk cut");
  endtask

  task automatic test_review_throughput();
    real rate;
    bit [39:0] hot[$];
    power_up();
    $display("subtest DR-7 throughput with a full table and a miss-heavy stream");
    set_ctrl(1, 1);
    fill_table();
    drain();
    set_ctrl(0, 1);
    stream(hot, 0, 3 * EPOCH_CYCLES, 1500, rate);
    $display("FIGURE miss_heavy_updates_per_kcycle %0.1f", rate);
    drain();
    check_loose("DR-7");
  endtask

  bit test_started = 0;
  bit test_done = 0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "full_table") begin
      test_full_table();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "miss_heavy") begin
      test_miss_heavy();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "one_bank") begin
      test_one_bank();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "expiry") begin
      test_expiry();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_lists") begin
      test_review_lists();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_epochs") begin
      test_review_epochs();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_exact") begin
      test_review_exact();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_throughput") begin
      test_review_throughput();
      test_done = 1;
    end
  end


  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    #0.01;
    $display("test %s seed %0d core phase %0.2f ns fabric phase %0.2f ns", test_name, seed, core_phase, fabric_phase);
    test_started = 1;
    if (!(test_name inside {"workload", "full_table", "miss_heavy", "one_bank", "registers", "backpressure", "expiry",
                            "resets", "review_lists", "review_epochs", "review_exact", "review_throughput"}))
      fail($sformatf("unknown test %s", test_name));
    else
      wait (test_done);
    drain();
    wait_core(50);
    $display("checks: %0d exact, %0d list, %0d epoch steps, %0d promotions, %0d demotions",
             exact_checks, list_checks, epoch_steps, promotions_seen.size(), demotions_seen.size());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
