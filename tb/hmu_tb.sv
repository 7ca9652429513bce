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

  // every delay worked out at run time is taken here, so that one which
  // would lie in the past fails the run with its reason instead of stopping
  // the simulator
  task automatic pause(real delay_ns, string what);
    if (delay_ns < 0.0) begin
      fail($sformatf("negative delay of %0.3f ns: %s", delay_ns, what));
      $display("BENCH FAIL negative delay in %s", test_name);
      $finish;
    end
    #(delay_ns);
  endtask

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
    if (core_period <= 0.0) begin
      fail($sformatf("core period of %0.3f ns", core_period));
      $display("BENCH FAIL core period in %s", test_name);
      $finish;
    end
    pause(core_phase, "core clock phase");
    forever begin
      pause(core_period / 2.0, "core half period");
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.001;
    pause(fabric_phase, "fabric clock phase");
    forever begin
      pause(fabric_period / 2.0, "fabric half period");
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

  // the core period as simulated, which is rounded to the time precision
  function automatic real measured_period();
    if (core_edges < 2) return core_period;
    return edge_time(core_edges - 1) - edge_time(core_edges - 2);
  endfunction

  // the quarter of the fabric period in which a time falls, counted from a
  // fabric edge. at a 1.25 ns core period the core edges lie at four
  // phases a quarter period apart, each at least 25 ps from a border
  realtime fabric_edge_time = 0;

  always @(posedge clk_fabric) fabric_edge_time = $realtime;

  function automatic int fabric_quarter(realtime time_ns);
    real offset;
    offset = time_ns - fabric_edge_time;
    offset = offset - fabric_period * $floor(offset / fabric_period);
    return int'($floor(offset / fabric_period * 4.0)) % 4;
  endfunction

  // the first recorded core edge at or after the given time
  function automatic longint edge_from(realtime time_ns);
    longint index;
    index = core_edges - 1;
    while (index > core_edges - 511 && index > 0 && edge_time(index - 1) >= time_ns - 0.0005) index--;
    return index;
  endfunction

  // edge grids of the running clocks, in ps
  longint core_grid_ps;
  longint fabric_grid_ps;
  longint core_step_ps;
  localparam longint FABRIC_STEP_PS = 1000;
  localparam longint RESET_PS = 20000;

  function automatic longint time_ps(realtime t);
    return longint'(t * 1000.0);
  endfunction

  function automatic void take_grids();
    core_step_ps = time_ps(edge_time(core_edges - 1)) - time_ps(edge_time(core_edges - 2));
    core_grid_ps = time_ps(edge_time(core_edges - 1));
    fabric_grid_ps = time_ps(fabric_edge_time);
  endfunction

  // nth edge strictly after a time
  function automatic longint edge_after(longint grid, longint step, longint t, int n);
    longint whole;
    whole = (t - grid) / step;
    if (t < grid && (t - grid) % step != 0) whole--;
    return grid + (whole + longint'(n)) * step;
  endfunction

  function automatic longint core_edge_after(longint t, int n = 1);
    return edge_after(core_grid_ps, core_step_ps, t, n);
  endfunction

  function automatic longint fabric_edge_after(longint t, int n = 1);
    return edge_after(fabric_grid_ps, FABRIC_STEP_PS, t, n);
  endfunction

  // watchdog

  real watchdog_ns = 2.0e6;

  initial begin
    pause(watchdog_ns, "watchdog");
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
  function automatic real fabric_ready_fall();
    return 3.0 * fabric_period;
  endfunction

  // a core reset that starts before rec_ready has risen from an earlier
  // reset may find the earlier acknowledgement still up. the new hold then
  // waits until it has cleared, which opens rec_ready for up to one more
  // hold request, 3 core and 3 fabric periods
  bit core_overlapped = 0;

  function automatic real core_ready_fall();
    if (core_overlapped) return 6.0 * measured_period() + 6.0 * fabric_period;
    return 3.0 * measured_period() + 3.0 * fabric_period;
  endfunction

  function automatic real core_ready_release();
    return 4.0 * measured_period() + 2.0 * fabric_period;
  endfunction

  // times are whole picoseconds, so a small margin keeps a difference that
  // equals a limit from reading as beyond it
  function automatic bit later_than(realtime since, real limit);
    return $realtime - since > limit + 0.0005;
  endfunction

  // set from a rise of scan_en until the next core reset, while the
  // descriptor port carries nothing defined
  bit outputs_unknown = 0;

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
    if (!rst_core_n) return later_than(core_fall(), core_ready_fall());
    return !later_than(core_rise(), core_ready_release());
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
      if (!outputs_unknown && fabric_fall_time > 0 && !rst_fabric_n && later_than(fabric_fall(), fabric_ready_fall()) && rec_ready !== 1'b0)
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
    if (!rst_fabric_n && later_than(fabric_fall(), fabric_ready_fall())) fail("beat accepted while the fabric side is in reset");
    if (!rst_core_n && later_than(core_fall(), core_ready_fall())) fail("beat accepted while the core is in reset");
    if (rst_fabric_n && now - fabric_rise() < 2.0) fail("beat accepted right after the fabric reset ended");
    if (rst_core_n && !later_than(core_rise(), core_ready_release())) fail("beat accepted right after the core reset ended");
  endfunction

  function automatic void clear_accepted();
    accepted_log.delete();
    accepted_time.delete();
  endfunction

  // STATUS.DROP may fall only after a clearing write to DROPPED or a core
  // reset, so each STATUS read carries the number of both sent before it
  int drop_clears = 0;
  int status_clears[$];
  bit drop_seen = 0;
  int drop_seen_clears = -1;

  always @(negedge rst_core_n) drop_clears++;

  function automatic void push_slot(bit [63:0] slot);
    if (slot[63:62] == 2'd2 && slot[39:32] == DROPPED) drop_clears++;
    if (slot[63:62] == 2'd3 && slot[39:32] == STATUS) status_clears.push_back(drop_clears);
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

  // descriptor port in a core reset. the port runs as in functional mode
  // until the reset reaches the core logic at one core edge, after which
  // desc_valid stays low until READY. that edge follows from the pins and
  // from rec_ready, which for a reset that overlaps an earlier one is known
  // only once the pin has risen, so the port is logged meanwhile and
  // judged 8 core edges after the rise or at the next fall of the pin
  typedef struct {
    realtime   at;
    bit        valid;
    bit        dropped;
    bit [63:0] data;
  } port_sample_t;

  port_sample_t reset_samples[$];
  // from power-up, and from a shift, the descriptor port holds whatever the
  // flops held until the reset of power_up has reached the core logic, so
  // it is not judged before the core pin rises again
  bit port_unknown = 1;
  bit reset_open = 0;
  bit reset_released;
  int reset_serial = 0;
  longint reset_fall_ps;
  longint reset_fabric_fall_ps;
  longint reset_rise_ps;
  longint reset_edge_ps;
  realtime ready_rise_time = 0;
  realtime ready_falls[$];
  bit [63:0] discarded[$];
  int reset_edges_judged = 0;

  always @(posedge rec_ready) ready_rise_time = $realtime;
  always @(negedge rec_ready) ready_falls.push_back($realtime);

  // a pin change in the time step of an edge is taken by the flops at that
  // edge, so edges are counted from 1 ps before the change. a reset that
  // starts once rec_ready has risen from every earlier one raises the core
  // hold at the third core edge, or through a fabric reset already under
  // way; the acknowledgement returns at the third fabric edge after the
  // hold, the core logic enters reset two core edges later and the port
  // clears at the fourth core edge after the acknowledgement. a reset that
  // overlaps an earlier hold reaches the core logic at the fourth core edge
  // after the pin falls if the hold is still acknowledged, or else at the
  // fourth core edge after rec_ready falls again
  function automatic longint core_reset_edge();
    longint hold;
    longint reached;
    if (!reset_released) begin
      reached = core_edge_after(reset_fall_ps - 1, 4);
      foreach (ready_falls[k]) begin
        if (time_ps(ready_falls[k]) > reset_fall_ps && time_ps(ready_falls[k]) <= reset_rise_ps)
          reached = core_edge_after(time_ps(ready_falls[k]), 4);
      end
      return reached;
    end
    hold = core_edge_after(reset_fall_ps - 1, 3);
    if (reset_fabric_fall_ps >= 0 && core_edge_after(fabric_edge_after(reset_fabric_fall_ps - 1, 3), 3) < hold)
      hold = core_edge_after(fabric_edge_after(reset_fabric_fall_ps - 1, 3), 3);
    reached = core_edge_after(fabric_edge_after(hold, 3), 4);
    if (reached < core_edge_after(reset_fall_ps - 1, 4)) reached = core_edge_after(reset_fall_ps - 1, 4);
    return reached;
  endfunction

  function automatic void judge_core_reset();
    reset_open = 0;
    reset_edge_ps = core_reset_edge();
    foreach (reset_samples[k]) begin
      longint at;
      at = time_ps(reset_samples[k].at);
      if (reset_samples[k].dropped) begin
        if (at == core_edge_after(reset_edge_ps)) discarded.push_back(reset_samples[k].data);
        else fail($sformatf("descriptor %h dropped at the core edge %0d ps after rst_core_n fell, where the reset reaches the core logic at %0d ps",
                            reset_samples[k].data, at - reset_fall_ps, reset_edge_ps - reset_fall_ps));
      end
      if (reset_samples[k].valid && at > reset_edge_ps)
        fail($sformatf("desc_valid high before the core edge %0d ps after rst_core_n fell, after the reset reached the core logic at %0d ps",
                       at - reset_fall_ps, reset_edge_ps - reset_fall_ps));
    end
    reset_samples.delete();
    reset_edges_judged++;
  endfunction

  always @(negedge rst_core_n) begin
    if (reset_open) judge_core_reset();
    take_grids();
    reset_released = ready_rise_time > core_rise_time && ready_rise_time > fabric_rise_time;
    core_overlapped = !reset_released;
    reset_fall_ps = time_ps($realtime);
    reset_fabric_fall_ps = !rst_fabric_n && fabric_fall_time > fabric_rise_time && fabric_fall_time < $realtime ? time_ps(fabric_fall_time) : -1;
    reset_rise_ps = reset_fall_ps + 1000000;
    reset_serial++;
    ready_falls.delete();
    reset_samples.delete();
    reset_open = !outputs_unknown && !port_unknown;
  end

  initial begin
    forever begin
      int serial;
      @(posedge rst_core_n);
      reset_rise_ps = time_ps($realtime);
      serial = reset_serial;
      repeat (8) @(posedge clk_core);
      if (reset_open && serial == reset_serial && rst_core_n) judge_core_reset();
    end
  end

  initial begin
    forever begin
      bit dropped;
      @(posedge clk_core);
      if (outputs_unknown || port_unknown) begin
        held_valid = 0;
        reset_open = 0;
        if (!rst_core_n) reset_release_cycle = core_cycle;
      end else begin
        dropped = held_valid && (!desc_valid || desc_data !== held_data);
        if (dropped && !reset_open) fail($sformatf("descriptor %h changed before it was taken", held_data));
        if (reset_open) begin
          port_sample_t sample;
          sample.at = $realtime;
          sample.valid = desc_valid;
          sample.dropped = dropped;
          sample.data = held_data;
          reset_samples.push_back(sample);
        end
        if (desc_valid && rst_core_n && core_cycle - reset_release_cycle < 256) fail("desc_valid high before the memories could be cleared");
        if (desc_valid && desc_ready) begin
          take_descriptor(desc_data);
          last_transfer_time = $realtime;
          if (rec_ready === 1'b0 && (!rst_fabric_n || fabric_rise_time > ready_rise_time)) fabric_reset_transfers++;
        end
        held_valid = desc_valid && !desc_ready;
        held_data = desc_data;
        if (!rst_core_n) reset_release_cycle = core_cycle;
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
  bit stale_page[bit [39:0]];
  realtime last_transfer_time = 0;
  int fabric_reset_transfers = 0;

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
    if (stale_page.exists(page)) fail($sformatf("descriptor %h names page %h, which a core reset took out of the table", data, page));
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
    touch_word(word_of(page));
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
    if (address == STATUS) note_status(data);
  endtask

  function automatic void note_status(bit [31:0] status);
    int clears;
    if (status[31:4] != 0) fail($sformatf("STATUS reads %h, with bits 31:4 set", status));
    if (status_clears.size() == 0) return;
    clears = status_clears.pop_front();
    if (drop_seen && !status[3] && clears == drop_seen_clears)
      fail("STATUS.DROP fell with no write to DROPPED and no core reset since the last STATUS read");
    drop_seen = status[3];
    drop_seen_clears = clears;
  endfunction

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
    compare_status("first read after reset", status);
  endtask

  task automatic read_epoch(output int number, output int cycle);
    bit [31:0] value;
    read_reg(EPOCH, value);
    number = int'(value[7:0]);
    cycle = int'(value[27:16]);
  endtask

  // epoch as last read from the registers
  int epoch_number;
  int epoch_cycle;

  // table dump through the debug registers

  entry_t dut_entry[ENTRIES];
  bit [31:0] dut_link[ENTRIES];
  bit have_entry[ENTRIES];
  bit have_link[ENTRIES];
  bit [31:0] dut_queue[QUEUES];
  bit [31:0] dut_counter[8];

  // a debug read costs the design some 17 cycles an entry, so a link word
  // is read only where the model expects a link, and afterwards for any
  // entry that reads back linked without one. the tag half of an entry
  // that no record has named since it last passed a check is taken as read
  // then, and in an exact check so is its link word if the model has not
  // moved it since, except for a quarter of the entries in turn at each
  // dump, so that a sweep, mark or relink that writes where it should not
  // still shows within four checks
  bit [31:0] kept_high[ENTRIES];
  bit [31:0] kept_link[ENTRIES];
  bit [31:0] kept_model_link[ENTRIES];
  longint kept_touches[ENTRIES];
  int kept_clears[ENTRIES];
  int memory_clears = 0;
  int dumps = 0;

  always @(negedge rst_core_n) memory_clears++;

  function automatic bit entry_kept(int i);
    return kept_touches[i] > 0 && kept_clears[i] == memory_clears && last_touch[word_of_index(i)] < kept_touches[i]
        && i % 4 != dumps % 4;
  endfunction

  task automatic fetch_entries(int indices[$], bit all_links = 1, bit exact = 0);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] link;
    bit with_high[$];
    bit with_link[$];
    int unlinked[$];
    foreach (indices[k]) begin
      int i;
      bit kept;
      i = indices[k];
      kept = entry_kept(i);
      with_high.push_back(!kept);
      with_link.push_back(all_links || (model.table_entry[i].linked && !(exact && kept && model.link_word(i) == kept_model_link[i])));
      throttle();
      push_slot(write_slot(DEBUG_INDEX, i));
      push_slot(read_slot(DEBUG_ENTRY_LO));
      if (with_high[k]) push_slot(read_slot(DEBUG_ENTRY_HI));
      if (with_link[k]) push_slot(read_slot(DEBUG_LINK));
    end
    flush();
    foreach (indices[k]) begin
      int i;
      bit linked_kept;
      i = indices[k];
      linked_kept = !with_link[k] && exact && entry_kept(i) && model.table_entry[i].linked;
      take_response(DEBUG_ENTRY_LO, low);
      if (with_high[k]) take_response(DEBUG_ENTRY_HI, high);
      else high = kept_high[i];
      if (with_link[k]) take_response(DEBUG_LINK, link);
      else link = kept_link[i];
      dut_entry[i] = {high, low};
      dut_link[i] = link;
      have_entry[i] = 1;
      have_link[i] = with_link[k] || linked_kept;
      if (!have_link[i] && dut_entry[i].linked) unlinked.push_back(i);
    end
    model.debug_index = indices.size() > 0 ? indices[indices.size() - 1][10:0] : model.debug_index;
    if (unlinked.size() > 0) fetch_links(unlinked);
  endtask

  task automatic fetch_links(int indices[$]);
    foreach (indices[k]) begin
      throttle();
      push_slot(write_slot(DEBUG_INDEX, indices[k]));
      push_slot(read_slot(DEBUG_LINK));
    end
    flush();
    foreach (indices[k]) begin
      take_response(DEBUG_LINK, dut_link[indices[k]]);
      have_link[indices[k]] = 1;
    end
    model.debug_index = indices[indices.size() - 1][10:0];
  endtask

  // an entry read back as all zero stays so until a record names its word,
  // as long as the epoch engine stands still, so a dump leaves it out until
  // then. once the engine has run, a quarter of such entries is read again
  // at each dump, in turn, so that a sweep or walk that writes to invalid
  // entries still shows
  bit seen_clear[ENTRIES];
  longint clear_position = -1;
  longint touches = 0;
  longint last_touch[WORDS];
  longint dump_touches = 0;

  function automatic void touch_word(bit [9:0] word);
    touched_word[word] = 1;
    seen_clear[index_of(word, 0)] = 0;
    seen_clear[index_of(word, 1)] = 0;
    touches++;
    last_touch[word] = touches;
  endfunction

  task automatic dump_table(bit exact = 0);
    int indices[$];
    longint position;
    bit moved;
    position = longint'(epoch_number) * EPOCH_CYCLES + longint'(epoch_cycle);
    moved = position != clear_position;
    foreach (have_entry[i]) have_entry[i] = 0;
    foreach (have_link[i]) have_link[i] = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!touched_word[word_of_index(i)] && !model.table_entry[i].valid) continue;
      if (seen_clear[i] && !(moved && i % 4 == dumps % 4)) continue;
      indices.push_back(i);
    end
    dumps++;
    dump_touches = touches;
    fetch_entries(indices, 0, exact);
    foreach (indices[k]) begin
      int i;
      i = indices[k];
      seen_clear[i] = dut_entry[i] == 0 && model.table_entry[i] == 0 && last_touch[word_of_index(i)] <= dump_touches;
    end
    clear_position = position;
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

  int list_checks = 0;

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
        if (!have_entry[index] || !have_link[index]) fetch_one(index);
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
      end else begin
        kept_high[i] = dut_entry[i][63:32];
        kept_link[i] = dut_link[i];
        kept_model_link[i] = model.link_word(i);
        kept_touches[i] = dump_touches + 1;
        kept_clears[i] = memory_clears;
        continue;
      end
      kept_touches[i] = 0;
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

  bit [31:0] last_status;

  function automatic void check_quiet_drop(string label, bit [31:0] status, bit [31:0] dropped);
    if (status[3] != (dropped != 0)) fail($sformatf("%s: STATUS.DROP is %0d at a quiet point with DROPPED %0d", label, status[3], dropped));
  endfunction

  // STATUS against the model
  function automatic void compare_status(string label, bit [31:0] status);
    bit [31:0] expected;
    bit [31:0] mask;
    model.reg_expect(STATUS, expected, mask);
    if ((status & mask) != (expected & mask)) fail($sformatf("%s: STATUS reads %h, model %h (mask %h)", label, status, expected, mask));
  endfunction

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
    dump_table(1);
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
    check_quiet_drop(label, last_status, dut_counter[5]);
    compare_status(label, last_status);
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
    check_quiet_drop(label, last_status, dut_counter[5]);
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
    for (int i = 0; i < ENTRIES; i++) begin
      if (!have_entry[i]) continue;
      kept_high[i] = dut_entry[i][63:32];
      kept_link[i] = dut_link[i];
      kept_model_link[i] = model.link_word(i);
      kept_touches[i] = dump_touches + 1;
      kept_clears[i] = memory_clears;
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
    port_unknown = 1;
    rst_core_n = 0;
    rst_fabric_n = 0;
    outputs_unknown = 0;
    wait_core(30);
    port_unknown = 0;
    rst_core_n = 1;
    pause(0.1 * real'(rand_below(20)), "fabric reset release");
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
    // a few words of each bank again and again, so that writes keep meeting
    // earlier ones to the same word in every place of the bank's write queue
    for (int bank = 0; bank < 4; bank++) begin
      one_bank(bank, 12, 600, 1);
      check_exact($sformatf("DR-6 bank %0d, few words", bank));
    end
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
      compare_status("behind a filling record", status);
    end
    check_exact("STATUS behind records");
    $display("subtest beats of two empty slots");
    empty_beats();
    $display("subtest the sweep one word at a time");
    sweep_one_word_at_a_time();
    $display("subtest debug reads of words in a write queue");
    debug_read_skip_timing();
  endtask

  // beats of two empty slots
  task automatic empty_beats();
    for (int k = 0; k < 4; k++) begin
      bit [31:0] value;
      bit [31:0] expected;
      bit [31:0] mask;
      int waited;
      send_access(random_page(), k % 2, 0);
      flush();
      beats.push_back({empty_slot(), empty_slot()});
      if (k % 2 == 1) beats.push_back({empty_slot(), empty_slot()});
      push_slot(read_slot(ACCESSES));
      flush();
      model.reg_expect(ACCESSES, expected, mask);
      // a stopped record port would otherwise wait for the watchdog
      waited = 0;
      while (responses.size() == 0 && waited < 2000) begin
        wait_core(1);
        waited++;
      end
      if (responses.size() == 0) begin
        fail("no read response behind a beat of two empty slots");
        $display("BENCH FAIL record port stopped in %s", test_name);
        $finish;
      end
      take_response(ACCESSES, value);
      if (value != expected) fail($sformatf("ACCESSES reads %0d behind empty beats, model %0d", value, expected));
    end
  endtask

  // slots queued behind a read that waits on desc_ready fill the FIFO, and
  // leave it one per cycle once desc_ready rises, whatever the clock phases
  task automatic hold_slots();
    ready_low = 1;
    beat_limit = 64;
    wait_core(2);
    for (int k = 0; k < 4; k++) push_slot(read_slot(STATUS));
  endtask

  task automatic release_slots();
    bit [31:0] value;
    flush();
    wait_core(60);
    ready_low = 0;
    beat_limit = 4;
    for (int k = 0; k < 4; k++) take_response(STATUS, value);
  endtask

  // HOLD clear for one core cycle, so one epoch cycle and at most one sweep word
  task automatic step_one_cycle();
    flush();
    set_ctrl(0, model.select);
    set_ctrl(1, model.select);
  endtask

  // a step from the last cycle of an epoch leaves the sweep at word 0, and
  // each later step sweeps one more word. the pages were counted with
  // LIFETIME 255, so they have expired and every swept word asks for a
  // relink, which IDLE must cover
  task automatic sweep_one_word_at_a_time();
    bit [39:0] stepped[$];
    bit [39:0] unswept[$];
    int busy_reads;
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    write_reg(LIFETIME, 255);
    for (int w = 0; w < 8; w++) stepped.push_back(page_at(10'(w), rand_tag()));
    for (int bank = 0; bank < 4; bank++) unswept.push_back(page_at(10'(64 + 5 * bank), rand_tag()));
    for (int r = 0; r < 8; r++) begin
      foreach (stepped[k]) send_access(stepped[k], 0, 0);
      foreach (unswept[k]) send_access(unswept[k], 0, 0);
    end
    check_exact("one word at a time, set up");

    // last cycle of the epoch, then the boundary
    release_and_time();
    wait_epoch_cycle(EPOCH_CYCLES - 300);
    set_ctrl(1, model.select);
    read_epoch(epoch_number, epoch_cycle);
    if (epoch_number != int'(model.epoch) || epoch_cycle < EPOCH_CYCLES - 300) begin
      fail($sformatf("one word at a time: HOLD took effect at epoch %0d cycle %0d", epoch_number, epoch_cycle));
      return;
    end
    for (int c = epoch_cycle; c < EPOCH_CYCLES - 1; c++) step_one_cycle();
    read_epoch(epoch_number, epoch_cycle);
    if (epoch_cycle != EPOCH_CYCLES - 1) fail($sformatf("one word at a time: steps stopped at cycle %0d", epoch_cycle));
    model.walk(CANDIDATES, CANDIDATES);
    model.mark_all();
    expect_descriptors();
    step_one_cycle();
    model.boundary();
    read_epoch(epoch_number, epoch_cycle);
    read_reg(STATUS, last_status);
    if (epoch_number != int'(model.epoch) || epoch_cycle != 0 || last_status[2])
      fail($sformatf("one word at a time: epoch %0d cycle %0d SWEPT %0d after the boundary step", epoch_number, epoch_cycle, last_status[2]));

    // words 0 to 7, one at a time
    busy_reads = 0;
    foreach (stepped[k]) begin
      bit [31:0] status;
      bit [31:0] relinks;
      bit [31:0] relinks_after;
      hold_slots();
      step_one_cycle();
      for (int way = 0; way < 2; way++) model.halve(index_of(word_of(stepped[k]), way[0]));
      for (int way = 0; way < 2; way++) model.offer(index_of(word_of(stepped[k]), way[0]));
      push_slot(read_slot(STATUS));
      push_slot(read_slot(RELINKS));
      release_slots();
      take_response(STATUS, status);
      take_response(RELINKS, relinks);
      if (!status[1]) busy_reads++;
      wait_idle();
      read_reg(RELINKS, relinks_after);
      if (status[1] && relinks_after != relinks)
        fail($sformatf("STATUS.IDLE read 1 behind the sweep of word %0d, and RELINKS went from %0d to %0d after it", k, relinks, relinks_after));
    end
    if (busy_reads == 0) fail("no STATUS read right behind a swept word found it in flight");

    // a record right behind a debug read of its unswept word must still
    // halve the word before it counts
    pacing = 0;
    foreach (unswept[k]) begin
      bit [31:0] value;
      int index;
      index = index_of(word_of(unswept[k]), 0);
      if (model.table_entry[index].tag != tag_of(unswept[k])) index++;
      flush();
      write_reg(DEBUG_INDEX, index);
      flush();
      push_slot(read_slot(DEBUG_ENTRY_LO));
      send_access(unswept[k], 0, 0);
      take_response(DEBUG_ENTRY_LO, value);
    end
    pacing = 1;

    // rest of the sweep
    release_and_time();
    wait_epoch_cycle(1500);
    model.sweep();
    check_exact("one word at a time", 1);
    check_descriptors("one word at a time", promotions_seen.size(), demotions_seen.size());
  endtask

  // a debug read of a word in its bank's write queue skips the macro, and
  // leaves that cycle to a queue write. the same slots are sent with the
  // debug read on a queued word and on another word of the bank, and STATUS
  // a growing number of cycles later turns idle a cycle sooner in the first
  // case. counts stay within 16 to 31, so no record asks for a relink, which
  // would hold IDLE low
  task automatic debug_read_skip_timing();
    localparam int FIRST = 7;
    localparam int SECOND = 3;
    localparam int LATEST = 6;
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    for (int bank = 0; bank < 4; bank++) begin
      bit [39:0] first[$];
      bit [39:0] second[$];
      bit [LATEST-1:0] idle_queued;
      bit [LATEST-1:0] idle_other;
      int queued_index;
      int other_index;
      for (int k = 0; k < FIRST; k++) first.push_back(page_at({8'(10 + k), 2'(bank)}, rand_tag()));
      for (int k = 0; k < SECOND; k++) second.push_back(page_at({8'(30 + k), 2'(bank)}, rand_tag()));
      for (int r = 0; r < 16; r++) begin
        foreach (first[k]) send_access(first[k], 0, 0);
        foreach (second[k]) send_access(second[k], 0, 0);
      end
      wait_idle();
      queued_index = index_of(word_of(first[FIRST - 1]), 0);
      if (model.table_entry[queued_index].tag != tag_of(first[FIRST - 1])) queued_index++;
      other_index = index_of({8'd50, 2'(bank)}, 0);
      pacing = 0;
      for (int delay = 0; delay < LATEST; delay++) begin
        for (int queued = 0; queued < 2; queued++) begin
          bit [31:0] value;
          bit [31:0] status;
          hold_slots();
          write_reg(DEBUG_INDEX, queued ? queued_index : other_index);
          foreach (first[k]) send_access(first[k], 0, 0);
          push_slot(read_slot(DEBUG_ENTRY_LO));
          foreach (second[k]) send_access(second[k], 0, 0);
          for (int k = 0; k < delay; k++) write_reg(LIFETIME, model.lifetime);
          push_slot(read_slot(STATUS));
          release_slots();
          take_response(DEBUG_ENTRY_LO, value);
          take_response(STATUS, status);
          if (queued) idle_queued[delay] = status[1];
          else idle_other[delay] = status[1];
          wait_idle();
        end
      end
      pacing = 1;
      $display("bank %0d: idle with the word queued %b, with another word %b", bank, idle_queued, idle_other);
      if ((idle_other & ~idle_queued) != 0 || (idle_queued & ~idle_other) == 0)
        fail($sformatf("bank %0d: STATUS.IDLE with the debug word queued %b, with another word %b, by register writes before the read", bank, idle_queued, idle_other));
    end
    check_exact("debug reads of queued words");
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
    hot_and_cold(CANDIDATES + 4, 135, CANDIDATES * 5 / 2);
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
    $display("subtest a full promotion list, then the same pages again");
    full_list_twice();
    $display("subtest pages found again while their descriptors wait");
    held_pages_found_again();
    $display("subtest demotion list full at the window");
    demote_list_full();
  endtask

  // candidate lists across boundaries

  // four hot pages more than the list holds
  task automatic full_list_twice();
    bit [39:0] hot[$];
    bit [39:0] sent[$];
    int promotions_before;
    power_up();
    set_ctrl(1, 1);
    pacing = 1;
    for (int k = 0; k < CANDIDATES + 4; k++) hot.push_back(random_page());
    for (int r = 0; r < 150; r++) begin
      foreach (hot[k]) send_access(hot[k], 0, 1);
    end
    check_exact("promotion list set up");
    promotions_before = promotions_seen.size();
    run_epoch("full list of promotions");
    if (promotions_seen.size() - promotions_before != CANDIDATES)
      fail($sformatf("%0d promotions from %0d hot slow pages, %0d expected", promotions_seen.size() - promotions_before, hot.size(), CANDIDATES));
    // every list slot has been used once, and the same pages climb back
    // into queue 7 in the order they were sent
    for (int k = promotions_before; k < promotions_seen.size(); k++) sent.push_back(promotions_seen[k][39:0]);
    for (int r = 0; r < 60; r++) begin
      foreach (sent[k]) send_access(sent[k], 0, 1);
    end
    check_exact("promoted pages heated again");
    promotions_before = promotions_seen.size();
    run_epoch("same pages promoted again");
    if (promotions_seen.size() - promotions_before != CANDIDATES)
      fail($sformatf("%0d promotions of the %0d pages heated again, %0d expected", promotions_seen.size() - promotions_before, sent.size(), CANDIDATES));
  endtask

  // desc_ready stays low from before the first window to after the second.
  // the first window fills the promotion list, and the last three quarters
  // of its pages are heated again while their descriptors wait, followed by
  // a new page.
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
      for (int k = CANDIDATES / 4; k < CANDIDATES; k++) send_access(hot[k], 0, 1);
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
    for (int k = 0; k < CANDIDATES * 5 / 2; k++) send_access(random_page(), 0, 0);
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
    pause(length, "reset pulse");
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
    pause(phase, label);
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
    pause(phase, label);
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
  // core edge. the class is the quarter of the fabric period in which the
  // last core edge before the rise falls, which sets the phase of the later
  // edges. the rise is predicted from the measured period, so that the pin
  // is low for the shortest whole number of core periods of at least 20 ns
  task automatic core_reset_aligned(int rise_class, output longint rise_index);
    int length_edges;
    int searched;
    real period;
    @(posedge clk_core);
    #0.3;
    period = measured_period();
    length_edges = int'($ceil(20.0 / period - 0.001));
    searched = 0;
    while (fabric_quarter(edge_time(core_edges - 1) + real'(length_edges) * period) != rise_class) begin
      searched++;
      if (searched == 64) begin
        fail($sformatf("no core edge in quarter %0d of the fabric period", rise_class));
        break;
      end
      @(posedge clk_core);
      #0.3;
    end
    rst_core_n = 0;
    repeat (length_edges) @(posedge clk_core);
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
    int lead;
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
    // rec_ready, and one more to take the beat. only one core edge can lie
    // in that fabric period while the core period is the longer one
    if (core_period <= fabric_period) begin
      fail($sformatf("first pop: core period %0.3f ns not above the fabric period", core_period));
      return;
    end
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

    // the fall is timed from the core edge lead cycles ahead of the first
    // pop, the nearest one at least 0.2 ns further ahead than the largest step
    lead = int'($ceil((BEFORE_POP[10] + 0.2) / measured_period()));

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

        do begin
          @(posedge clk_core);
          #0.1;
        end while (core_edges - 1 < rise_index + ready_edges - lead);
        fall = edge_time(rise_index + ready_edges - lead)
             + real'(lead) * (edge_time(rise_index + ready_edges - lead) - edge_time(rise_index + ready_edges - lead - 1)) - before_pop;
        pause(fall - $realtime, label);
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

  // rec_ready after resets of the minimum length. the core side ends its
  // hold at the fifth core edge after rst_core_n rises, or at the fourth
  // core edge after the fabric side drops its reset flag, three fabric
  // edges after rst_fabric_n rises, whichever is later. rec_ready rises at
  // the third fabric edge after that. a FIFO pointer cleared when it should
  // be kept, or kept when it should be cleared, leaves the read pointer
  // steps to make first
  longint beats_at_clear = 0;
  realtime core_path_end;
  realtime fabric_path_end;

  task automatic release_deadlines(bit core);
    core_path_end = core ? 0 : $realtime;
    fabric_path_end = 0;
    fork
      begin
        if (core) begin
          repeat (5) @(posedge clk_core);
          repeat (3) @(posedge clk_fabric);
          core_path_end = $realtime;
        end
      end
      begin
        repeat (3) @(posedge clk_fabric);
        repeat (4) @(posedge clk_core);
        repeat (3) @(posedge clk_fabric);
        fabric_path_end = $realtime;
      end
    join_none
  endtask

  task automatic check_release(bit core, string label);
    realtime rise;
    wait_core(20 + rand_below(8));
    #0.3;
    if (core) beats_at_clear = accepted_beats;
    pulse(core, 1);
    rise = $realtime;
    release_deadlines(core);
    wait (core_path_end > 0 && fabric_path_end > 0);
    #0.1;
    if (rec_ready !== 1'b1) fail($sformatf("%s: rec_ready still low %0.3f ns after the reset pins rose", label, $realtime - rise));
  endtask

  // both resets with the FIFO pointers at several places, then fabric
  // resets with one beat between them
  task automatic reset_release_deadlines();
    localparam int PLACES[8] = '{1, 2, 3, 4, 6, 9, 12, 15};
    pulse(1, 1);
    beats_at_clear = accepted_beats;
    model.reset();
    wait_ready();
    foreach (PLACES[k]) begin
      int place;
      set_ctrl(1, 1);
      drain();
      wait_idle();
      place = int'((accepted_beats - beats_at_clear) % 16);
      while (place != PLACES[k]) begin
        bit [39:0] page;
        page = reset_pages[rand_below(reset_pages.size())];
        model.access(page, 0, page_tier[page]);
        beats.push_back({empty_slot(), access_slot(page, 0, page_tier[page])});
        place = (place + 1) % 16;
      end
      drain();
      check_release(1, $sformatf("both resets with the FIFO pointers at %0d", PLACES[k]));
      model.reset();
      wait_ready();
    end
    set_ctrl(1, 1);
    for (int n = 0; n < 12; n++) begin
      send_access(reset_pages[rand_below(reset_pages.size())], 0, 0);
      drain();
      check_release(0, $sformatf("fabric reset %0d", n));
    end
    check_exact("resets of the minimum length");
  endtask

  // candidate lists across resets

  // hot slow pages reach queue 7 and cold fast pages stay at the tail of
  // queue 0, so the next walks take all of them
  bit [39:0] list_pages[$];

  task automatic list_candidates(int hot, int cold);
    bit [39:0] hot_pages[$];
    list_pages.delete();
    pacing = 1;
    for (int k = 0; k < cold; k++) begin
      list_pages.push_back(random_page());
      send_access(list_pages[k], 0, 0);
    end
    for (int k = 0; k < hot; k++) hot_pages.push_back(random_page());
    for (int r = 0; r < 130; r++) begin
      foreach (hot_pages[k]) send_access(hot_pages[k], 0, 1);
    end
    foreach (hot_pages[k]) list_pages.push_back(hot_pages[k]);
    flush();
  endtask

  // a read whose slot the core side has taken, then a fabric reset alone
  // at the given epoch cycle. the response must still come
  task automatic fabric_reset_after_read(int cycle, string label);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    model.reg_expect(LIFETIME, expected, mask);
    push_slot(read_slot(LIFETIME));
    flush();
    drain();
    wait_core(16);
    wait_epoch_cycle(cycle);
    pulse(0, 1);
    take_response(LIFETIME, value);
    if (value != expected) fail($sformatf("%s: LIFETIME read before the reset returns %h, %h expected", label, value, expected));
  endtask

  // fabric resets alone at rest, while the walks run and as the lists
  // drain with desc_ready toggling. the walks and the descriptors sent
  // must be those of the same epoch without the resets
  task automatic fabric_resets_around_walks();
    int promotions_before;
    int demotions_before;
    int transfers_before;
    set_ctrl(1, 1);
    write_reg(LIFETIME, 40);
    list_candidates(4, 6);
    check_exact("lists before fabric resets", 1);
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    release_and_time();
    fabric_reset_after_read(0, "fabric reset at rest");
    fabric_reset_after_read(WALK_FIRST + 4, "fabric reset during the walks");
    model.epoch_step();
    ready_percent = 15;
    transfers_before = fabric_reset_transfers;
    fabric_reset_after_read(EPOCH_CYCLES + 4, "fabric reset as the lists drain");
    while (rec_ready !== 1'b1) @(posedge clk_fabric);
    ready_percent = 100;
    if (fabric_reset_transfers == transfers_before) fail("no descriptor left while a fabric reset held rec_ready low");
    close_window("fabric resets around the walks", promotions_before, demotions_before);
    check_reg(CTRL, "fabric resets around the walks");
    check_reg(LIFETIME, "fabric resets around the walks");
  endtask

  // what left before a core reset is the start of what the model chose,
  // kind by kind, and the pages of before the reset may never come again
  function automatic void check_sent_before_reset(string label, int promotions_before, int demotions_before);
    int promotions_new;
    int demotions_new;
    promotions_new = promotions_seen.size() - promotions_before;
    demotions_new = demotions_seen.size() - demotions_before;
    if (promotions_new > expected_promotions.size() || demotions_new > expected_demotions.size())
      fail($sformatf("%s: %0d promotions and %0d demotions sent, %0d and %0d chosen", label, promotions_new, demotions_new,
                     expected_promotions.size(), expected_demotions.size()));
    for (int k = 0; k < promotions_new && k < expected_promotions.size(); k++) begin
      if (promotions_seen[promotions_before + k][39:0] != expected_promotions[k].page)
        fail($sformatf("%s: promotion %0d is page %h, the model chose %h", label, k, promotions_seen[promotions_before + k][39:0], expected_promotions[k].page));
    end
    for (int k = 0; k < demotions_new && k < expected_demotions.size(); k++) begin
      if (demotions_seen[demotions_before + k][39:0] != expected_demotions[k].page)
        fail($sformatf("%s: demotion %0d is page %h, the model chose %h", label, k, demotions_seen[demotions_before + k][39:0], expected_demotions[k].page));
    end
    foreach (list_pages[k]) stale_page[list_pages[k]] = 1;
    expected_promotions.delete();
    expected_demotions.delete();
  endfunction

  // the core reset edge that the interface states for a reset from rest
  function automatic longint reset_reach(longint fall);
    take_grids();
    return core_edge_after(fabric_edge_after(core_edge_after(fall - 1, 3), 3), 4);
  endfunction

  task automatic core_pulse(string label);
    rst_core_n = 0;
    model.reset();
    reset_sync_counts();
    pause(20.0, label);
    rst_core_n = 1;
  endtask

  // three core resets. the first comes as the lists drain with desc_ready
  // toggling and then high up to and past the edge where the reset reaches
  // the core logic, the second in the walk window of the first epoch after
  // READY, and the third once half the descriptors of the next walk have
  // gone, with the next one waiting at the port. that walk runs over the
  // pages sent since the second reset, in the last 512 cycles of the first
  // epoch after READY
  task automatic core_resets_around_walks();
    int promotions_before;
    int demotions_before;
    int number;
    int cycle;
    longint reach;
    bit [63:0] held;
    int discarded_before;

    // as the lists drain
    set_ctrl(1, 1);
    list_candidates(4, 6);
    check_exact("lists before a core reset", 1);
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    release_and_time();
    model.epoch_step();
    expect_descriptors();
    wait_epoch_cycle(EPOCH_CYCLES - 8);
    ready_percent = 50;
    for (int cycles = 0; cycles < 400 && promotions_seen.size() - promotions_before + demotions_seen.size() - demotions_before < 2; cycles++)
      @(posedge clk_core);
    reach = reset_reach(time_ps($realtime));
    fork
      core_pulse("core reset as the lists drain");
      begin
        pause(real'(reach - 2 * core_step_ps - time_ps($realtime)) / 1000.0, "desc_ready high at the reset edge");
        ready_percent = 100;
      end
    join
    if (promotions_seen.size() - promotions_before + demotions_seen.size() - demotions_before < expected_promotions.size() + expected_demotions.size()
        && time_ps(last_transfer_time) != reach)
      fail($sformatf("core reset as the lists drain: no descriptor taken at the reset edge %0d ps after the pin fell, with desc_ready high",
                     reach - (time_ps(core_fall_time))));
    wait_ready();
    check_sent_before_reset("core reset as the lists drain", promotions_before, demotions_before);

    // in the walk window
    list_candidates(4, 6);
    release_and_time();
    read_epoch(number, cycle);
    if (number != 0 || cycle > WALK_FIRST - 100) fail($sformatf("core reset in the walk window: records through only at epoch %0d cycle %0d", number, cycle));
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    wait_epoch_cycle(WALK_FIRST + 4);
    core_pulse("core reset in the walk window");
    wait_ready();
    check_sent_before_reset("core reset in the walk window", promotions_before, demotions_before);

    // the first walk after READY, cut once half of it has gone
    list_candidates(4, 6);
    release_and_time();
    read_epoch(number, cycle);
    if (number != 0 || cycle > WALK_FIRST - 100) fail($sformatf("first walk after a core reset: records through only at epoch %0d cycle %0d", number, cycle));
    promotions_before = promotions_seen.size();
    demotions_before = demotions_seen.size();
    model.epoch_step();
    expect_descriptors();
    wait_epoch_cycle(EPOCH_CYCLES - 2);
    if (promotions_seen.size() != promotions_before || demotions_seen.size() != demotions_before)
      fail("first walk after a core reset: descriptors before the first boundary");
    ready_percent = 50;
    for (int cycles = 0; cycles < 400 && promotions_seen.size() - promotions_before + demotions_seen.size() - demotions_before < 5; cycles++)
      @(posedge clk_core);
    ready_low = 1;
    ready_percent = 100;
    wait_core(4);
    held = desc_data;
    if (desc_valid !== 1'b1 || held[63:62] == 2'd3) fail("first walk after a core reset: no promotion or demotion waiting at the port");
    discarded_before = discarded.size();
    core_pulse("core reset with a descriptor waiting");
    ready_low = 0;
    wait_ready();
    if (discarded.size() != discarded_before + 1 || discarded[discarded.size() - 1] != held)
      fail($sformatf("core reset with descriptor %h waiting: it was not discarded at the reset edge", held));
    if (held[63:62] == 2'd1 && (promotions_seen.size() - promotions_before >= expected_promotions.size() ||
                                 held[39:0] != expected_promotions[promotions_seen.size() - promotions_before].page))
      fail($sformatf("core reset with descriptor %h waiting: not the next promotion chosen", held));
    if (held[63:62] == 2'd2 && (demotions_seen.size() - demotions_before >= expected_demotions.size() ||
                                 held[39:0] != expected_demotions[demotions_seen.size() - demotions_before].page))
      fail($sformatf("core reset with descriptor %h waiting: not the next demotion chosen", held));
    check_sent_before_reset("core reset with a descriptor waiting", promotions_before, demotions_before);
    set_ctrl(1, 1);
    check_exact("after core resets around the walks");
  endtask

  // two resets of the minimum length, the second falling a gap after the
  // first has risen. beats are offered from once the first has dropped
  // rec_ready, so the only beats that either reset can discard are those
  // accepted between the two. the bench keeps, for each kind of pair, the
  // longest time that rec_ready was high between two resets where the
  // second fell before rec_ready had risen from the first, and whether a
  // beat accepted then was ever counted
  string pair_names[4] = '{"fabric then fabric", "fabric then core", "core then fabric", "core then core"};
  int pair_window_most[4];
  int pair_window_counted[4];
  int pair_count[4];
  int pair_late_releases = 0;
  bit pair_traffic = 0;

  // a time 1 ps away from every edge, so that no pin change races a clock
  function automatic longint off_edges(longint t);
    if (core_edge_after(t - 1) == t || fabric_edge_after(t - 1) == t) return t + 1;
    return t;
  endfunction

  task automatic reset_pair(int kind, real gap);
    bit first_core;
    bit second_core;
    longint fall;
    longint rise;
    longint second_fall;
    longint second_rise;
    longint hold_end;
    longint ready_rise;
    int at_second_rise;
    int window;
    int between;
    bit early;
    bit clears;
    bit [31:0] accesses;
    string label;
    first_core = kind[1];
    second_core = kind[0];
    label = $sformatf("%s %0.2f ns apart", pair_names[kind], gap);
    drain();
    clear_accepted();
    log_accepted = 1;
    @(posedge clk_fabric);
    take_grids();
    fall = off_edges(time_ps($realtime) + 370);
    rise = off_edges(fall + RESET_PS);
    second_fall = off_edges(rise + longint'(gap * 1000.0));
    second_rise = off_edges(second_fall + RESET_PS);

    pause(real'(fall - time_ps($realtime)) / 1000.0, label);
    if (first_core) begin
      rst_core_n = 0;
      model.reset();
    end else begin
      rst_fabric_n = 0;
    end
    while (rec_ready !== 1'b0) @(posedge clk_fabric);
    @(posedge clk_fabric);
    pair_traffic = 1;
    fork
      while (pair_traffic) raw_beat();
    join_none
    pause(real'(rise - time_ps($realtime)) / 1000.0, label);
    rst_core_n = 1;
    rst_fabric_n = 1;
    pause(real'(second_fall - time_ps($realtime)) / 1000.0, label);
    early = time_ps(ready_rise_time) <= rise;
    if (second_core) begin
      rst_core_n = 0;
      model.reset();
    end else begin
      rst_fabric_n = 0;
    end
    pause(real'(second_rise - time_ps($realtime)) / 1000.0, label);
    rst_core_n = 1;
    rst_fabric_n = 1;
    at_second_rise = accepted_log.size();
    window = accepted_time.size();

    // rec_ready as after the second reset alone. a fabric reset that the
    // fabric side takes while it still sees the core reset flag clears the
    // write pointer, and the core side steps its read pointer round to it
    // before it ends the hold. at 1.25 ns that held rec_ready low for one
    // fabric cycle more at some places of the pointers
    hold_end = second_core ? core_edge_after(second_rise - 1, 5) : core_edge_after(fabric_edge_after(second_rise - 1, 3), 4);
    ready_rise = fabric_edge_after(hold_end, 3);
    clears = first_core && !second_core && fabric_edge_after(second_fall - 1, 3) < fabric_edge_after(core_edge_after(rise - 1, 3), 2);
    while (rec_ready !== 1'b1 && time_ps($realtime) < ready_rise + 20000) @(posedge clk_fabric);
    if (time_ps(ready_rise_time) != ready_rise && !(clears && time_ps(ready_rise_time) == ready_rise + FABRIC_STEP_PS))
      fail($sformatf("%s: rec_ready rose %0d ps after the second reset, %0d ps expected", label, time_ps(ready_rise_time) - second_rise, ready_rise - second_rise));
    if (time_ps(ready_rise_time) != ready_rise) pair_late_releases++;
    while (accepted_time.size() < window + 8) @(posedge clk_fabric);
    pair_traffic = 0;
    drain();
    log_accepted = 0;

    // counted records: after a core reset only those accepted after it, and
    // after a fabric reset a leading run of those accepted between the two
    read_reg(ACCESSES, accesses);
    between = 0;
    if (second_core) begin
      replay(at_second_rise, accepted_log.size());
    end else begin
      between = int'(accesses) - int'(model.accesses) - access_slots(at_second_rise, accepted_log.size());
      if (between < 0 || between > at_second_rise || between % 2 != 0) begin
        fail($sformatf("%s: %0d records counted of the %0d accepted between the resets", label, between, at_second_rise));
        between = 0;
      end
      replay(0, between);
      replay(at_second_rise, accepted_log.size());
    end
    if (accesses != model.accesses)
      fail($sformatf("%s: ACCESSES %0d, %0d records counted from the beats accepted after the resets", label, accesses, model.accesses));
    check_reg(WRITES, label);
    check_reg(CTRL, label);
    check_reg(LIFETIME, label);
    if (first_core || second_core) set_ctrl(1, 1);
    if (early && window > pair_window_most[kind]) pair_window_most[kind] = window;
    if (early && window > 0 && between > 0) pair_window_counted[kind]++;
    pair_count[kind]++;
    clear_accepted();
  endtask

  // gaps from 0 to past the rise of rec_ready in steps of 0.5 ns, and for
  // a core reset first up to past READY, which rises some 259 core cycles
  // after the pin
  task automatic reset_pairs();
    localparam int PAST_READY[6] = '{128, 255, 258, 261, 264, 272};
    real step;
    if (!$value$plusargs("pair_step_ns=%f", step)) step = 0.5;
    set_ctrl(1, 1);
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; real'(k) * step <= 14.0; k++) reset_pair(kind, real'(k) * step);
      if (kind >= 2) begin
        foreach (PAST_READY[k]) reset_pair(kind, real'(PAST_READY[k]) * measured_period());
      end
      check_exact(pair_names[kind]);
      $display("%s: %0d pairs, rec_ready high for at most %0d fabric cycles between resets where the second fell before it rose, a beat accepted then counted in %0d",
               pair_names[kind], pair_count[kind], pair_window_most[kind], pair_window_counted[kind]);
    end
    $display("reset pairs: rec_ready rose one fabric cycle late after %0d fabric resets that cleared the write pointer", pair_late_releases);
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
      pause(0.1 * real'(rand_below(10)), "fabric reset with a beat offered");
      rst_fabric_n = 0;
      repeat (4) @(posedge clk_fabric);
      send_access(reset_pages[n % reset_pages.size()], 1, 0);
      flush();
      pause(20.0 + 0.1 * real'(rand_below(10)), "fabric reset with a beat offered");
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
      pause(0.1 * real'(rand_below(10)), "fabric reset behind a stalled read");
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
    $display("subtest rec_ready after resets of the minimum length");
    reset_release_deadlines();
    $display("subtest fabric resets while the lists are walked and drained");
    fabric_resets_around_walks();
    $display("subtest core resets while the lists are walked and drained");
    core_resets_around_walks();
    $display("subtest two resets in a row");
    reset_pairs();
    test_reset_phases();
  endtask

  // resets released at every phase

  // a pin change acts at the next edge of each clock, so the gap between
  // edges in which it falls decides all that follows. a class is the
  // distance in ps from the first core edge after the change to the first
  // fabric edge after it, or for a pin that one clock samples, from that
  // clock's first edge to the other clock's next one. at 1.112 ns the core
  // edges take 125 places in the fabric period and the fabric edges 139 in
  // the core period, 8 ps apart, and both pins 264; at 1.25 ns there are 4,
  // 5 and 9
  typedef enum int {PINS_CORE, PINS_FABRIC, PINS_BOTH} pins_t;

  function automatic longint phase_class(pins_t pins, longint t);
    longint core_edge;
    longint fabric_edge;
    core_edge = core_edge_after(t);
    fabric_edge = fabric_edge_after(t);
    case (pins)
      PINS_CORE: return fabric_edge_after(core_edge) - core_edge;
      PINS_FABRIC: return core_edge_after(fabric_edge) - fabric_edge;
      default: return core_edge - fabric_edge;
    endcase
  endfunction

  // middle of the gap around a time, or -1 for a gap too short to split
  function automatic longint gap_middle(longint t, output longint gap_end);
    longint gap_start;
    gap_end = core_edge_after(t) < fabric_edge_after(t) ? core_edge_after(t) : fabric_edge_after(t);
    gap_start = core_edge_after(t - core_step_ps) > fabric_edge_after(t - FABRIC_STEP_PS)
              ? core_edge_after(t - core_step_ps) : fabric_edge_after(t - FABRIC_STEP_PS);
    if (gap_end - gap_start < 2) return -1;
    return gap_start + (gap_end - gap_start) / 2;
  endfunction

  function automatic longint gcd(longint a, longint b);
    while (b != 0) begin
      longint r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // classes over one whole round of both clocks
  function automatic void phase_classes(pins_t pins, ref bit classes[longint]);
    longint round;
    longint t;
    longint gap_end;
    classes.delete();
    round = core_step_ps / gcd(core_step_ps, FABRIC_STEP_PS) * FABRIC_STEP_PS;
    t = core_grid_ps;
    while (t < core_grid_ps + round) begin
      longint middle;
      middle = gap_middle(t, gap_end);
      if (middle >= 0) classes[phase_class(pins, middle)] = 1;
      t = gap_end;
    end
  endfunction

  // first release a reset length ahead in a class still to do
  function automatic longint next_release(pins_t pins, bit classes[longint]);
    longint t;
    longint gap_end;
    t = time_ps($realtime) + RESET_PS + 2000;
    forever begin
      longint middle;
      middle = gap_middle(t, gap_end);
      if (middle >= 0 && classes.exists(phase_class(pins, middle))) return middle;
      t = gap_end;
    end
  endfunction

  // one reset of the minimum length, rising at the given time. rec_ready
  // is sampled after every fabric edge against the edges counted in the
  // interface and the specification, and a beat offered once it is low must
  // be taken at the first edge after it rises
  longint beats_at_fabric_reset = 0;
  bit [39:0] phase_pages[$];

  task automatic phase_release(pins_t pins, longint rise, string label);
    bit core;
    bit fabric;
    longint fall;
    longint ready_fall;
    longint hold_end;
    longint ready_rise;
    longint sample;
    longint offered_at;
    bit [39:0] page;
    bit wrong;
    core = pins != PINS_FABRIC;
    fabric = pins != PINS_CORE;
    // a fall in the time step of an edge would race it, so it moves 1 ps
    // earlier
    fall = rise - RESET_PS;
    if (core_edge_after(fall - 1) == fall || fabric_edge_after(fall - 1) == fall) fall--;

    // edges counted from the pins
    if (core && fabric) begin
      ready_fall = fabric_edge_after(fall, 3) < fabric_edge_after(core_edge_after(fall, 3), 3)
                 ? fabric_edge_after(fall, 3) : fabric_edge_after(core_edge_after(fall, 3), 3);
      hold_end = core_edge_after(rise, 5) > core_edge_after(fabric_edge_after(rise, 3), 4)
               ? core_edge_after(rise, 5) : core_edge_after(fabric_edge_after(rise, 3), 4);
    end else if (core) begin
      ready_fall = fabric_edge_after(core_edge_after(fall, 3), 3);
      hold_end = core_edge_after(rise, 5);
    end else begin
      ready_fall = fabric_edge_after(fall, 3);
      hold_end = core_edge_after(fabric_edge_after(rise, 3), 4);
    end
    ready_rise = fabric_edge_after(hold_end, 3);

    pause(real'(fall - time_ps($realtime)) / 1000.0, label);
    if (rec_ready !== 1'b1) fail($sformatf("%s: rec_ready low as the reset begins", label));
    if (core) rst_core_n = 0;
    if (fabric) rst_fabric_n = 0;
    if (core) begin
      model.reset();
      reset_sync_counts();
    end
    fork
      begin
        pause(real'(rise - time_ps($realtime)) / 1000.0, label);
        rst_core_n = 1;
        rst_fabric_n = 1;
      end
      begin
        wrong = 0;
        offered_at = 0;
        sample = fabric_edge_after(fall);
        while (sample <= ready_rise) begin
          bit expected;
          pause(real'(sample + 100 - time_ps($realtime)) / 1000.0, label);
          expected = sample < ready_fall || sample >= ready_rise;
          if (rec_ready !== expected && !wrong) begin
            fail($sformatf("%s: rec_ready %b at the fabric edge %0d ps after the pins fell, falls at %0d and rises at %0d expected",
                           label, rec_ready, sample - fall, ready_fall - fall, ready_rise - fall));
            wrong = 1;
          end
          if (sample == ready_fall) begin
            page = phase_pages[rand_below(phase_pages.size())];
            offered_at = accepted_beats;
            send_access(page, rand_below(2), page_tier[page]);
            flush();
          end
          sample += FABRIC_STEP_PS;
        end
      end
    join
    if (fabric) beats_at_fabric_reset = accepted_beats;

    // first beat after the reset
    sample = ready_rise + FABRIC_STEP_PS;
    while (accepted_beats == offered_at && time_ps($realtime) < sample + 4000) @(posedge clk_fabric);
    if (accepted_beats != offered_at + 1 || time_ps(last_accept_time) != sample)
      fail($sformatf("%s: first beat after the reset taken %0d ps after the pins rose, %0d expected",
                     label, time_ps(last_accept_time) - rise, sample - rise));
  endtask

  // registers set away from their reset values and a read response held
  // at the descriptor port. the record FIFO takes beats until one more than
  // a multiple of 16 has passed since the last fabric reset, so that a
  // write pointer which that reset cleared would need the full 15 steps to
  // come round
  task automatic phase_setup(string label);
    ready_low = 1;
    write_reg(LIFETIME, 32'(9 + rand_below(200)));
    write_reg(DEBUG_INDEX, 32'(rand_below(ENTRIES)));
    push_slot(read_slot(LIFETIME));
    flush();
    repeat (int'((17 - (accepted_beats + beats.size() - beats_at_fabric_reset) % 16) % 16)) beats.push_back({empty_slot(), empty_slot()});
    drain();
    for (int cycles = 0; cycles < 200 && desc_valid !== 1'b1; cycles++) @(posedge clk_core);
    wait_core(4);
    if (desc_valid !== 1'b1 || desc_data[63:62] != 2'd3 || desc_data[39:32] != LIFETIME)
      fail($sformatf("%s: no LIFETIME response held at the descriptor port", label));
  endtask

  function automatic void compare_reg(string label, bit [7:0] address, bit [31:0] value);
    bit [31:0] expected;
    bit [31:0] mask;
    model.reg_expect(address, expected, mask);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, model %h (mask %h)", label, address, value, expected, mask));
  endfunction

  // after a core reset the held response is gone and the registers read
  // their reset values; after a fabric reset alone the response is still
  // held and the registers read as before
  localparam bit [7:0] FIRST_READS[4] = '{STATUS, CTRL, LIFETIME, DEBUG_INDEX};

  task automatic phase_results(pins_t pins, string label);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    bit [31:0] first_expected[4];
    bit [31:0] first_mask[4];
    bit [31:0] status;
    int tries;
    int busy;
    // held response
    model.reg_expect(LIFETIME, expected, mask);
    ready_low = 0;
    if (pins == PINS_FABRIC) begin
      take_response(LIFETIME, value);
      if (value != expected) fail($sformatf("%s: LIFETIME response held over the reset reads %h, %h expected", label, value, expected));
    end

    // first reads after the reset, then HOLD and SELECT and a STATUS read
    // in the same beats, which saves a round trip at each release
    foreach (FIRST_READS[k]) begin
      model.reg_expect(FIRST_READS[k], first_expected[k], first_mask[k]);
      push_slot(read_slot(FIRST_READS[k]));
    end
    set_ctrl(1, 1);
    push_slot(read_slot(STATUS));
    flush();
    foreach (FIRST_READS[k]) begin
      take_response(FIRST_READS[k], value);
      if (k == 0 && !value[0]) fail($sformatf("%s: first read response came before STATUS.READY", label));
      if ((value & first_mask[k]) != (first_expected[k] & first_mask[k]))
        fail($sformatf("%s: register %h reads %h, model %h (mask %h)", label, FIRST_READS[k], value, first_expected[k], first_mask[k]));
    end

    // IDLE at rest
    // no walk starts while HOLD is set, so once IDLE has risen every read
    // finds it set. the reads are spread by zero to two extra fabric edges,
    // so that a flag which toggles from cycle to cycle cannot read 1 at each
    take_response(STATUS, status);
    tries = 1;
    while (!status[1] && tries < 32) begin
      read_reg(STATUS, status);
      tries++;
    end
    if (!status[1]) fail($sformatf("%s: STATUS.IDLE did not rise with HOLD set", label));
    for (int k = 0; k < 8; k++) begin
      push_slot(read_slot(STATUS));
      flush();
      drain();
      repeat (k % 3) @(posedge clk_fabric);
    end

    // counters and queue registers at rest, behind the STATUS reads
    push_slot(read_slot(EPOCH));
    for (int k = 0; k < 8; k++) push_slot(read_slot(ACCESSES + 8'(4 * k)));
    for (int q = 0; q < QUEUES; q++) push_slot(read_slot(QUEUE0 + 8'(4 * q)));
    flush();
    busy = 0;
    for (int k = 0; k < 8; k++) begin
      take_response(STATUS, status);
      if (!status[1]) busy++;
      compare_status(label, status);
    end
    if (busy > 0) fail($sformatf("%s: STATUS.IDLE read 0 in %0d of 8 reads at rest with HOLD set", label, busy));
    take_response(EPOCH, value);
    compare_reg(label, EPOCH, value);
    for (int k = 0; k < 8; k++) begin
      take_response(ACCESSES + 8'(4 * k), value);
      compare_reg(label, ACCESSES + 8'(4 * k), value);
    end
    for (int q = 0; q < QUEUES; q++) begin
      take_response(QUEUE0 + 8'(4 * q), value);
      compare_reg(label, QUEUE0 + 8'(4 * q), value);
    end
  endtask

  task automatic reset_phases_of(pins_t pins, string name);
    bit classes[longint];
    int done;
    take_grids();
    phase_classes(pins, classes);
    done = 0;
    while (classes.size() > 0) begin
      longint rise;
      longint class_ps;
      string label;
      phase_setup(name);
      rise = next_release(pins, classes);
      class_ps = phase_class(pins, rise);
      classes.delete(class_ps);
      label = $sformatf("%s released in class %0d ps", name, class_ps);
      phase_release(pins, rise, label);
      phase_results(pins, label);
      done++;
    end
    $display("%s: %0d releases, one in each phase class", name, done);
    check_exact(name);
  endtask

  task automatic test_reset_phases();
    if (phase_pages.size() == 0) begin
      for (int k = 0; k < 4; k++) begin
        bit [39:0] page;
        page = random_page();
        phase_pages.push_back(page);
        page_known[page] = 1;
        page_tier[page] = rand_below(2);
        touched_word[word_of(page)] = 1;
      end
    end
    set_ctrl(1, 1);
    drain();
    $display("subtest core reset released at every phase");
    reset_phases_of(PINS_CORE, "core reset");
    $display("subtest fabric reset released at every phase");
    reset_phases_of(PINS_FABRIC, "fabric reset");
    $display("subtest both resets released at every phase");
    reset_phases_of(PINS_BOTH, "both resets");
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
    // slow fillers in queue 0 keep the last walk going to its step limit.
    // one cold fast page among them lies one step beyond that limit from
    // the tail once the cold pages have gone, so a walk that runs on past
    // 2 x CANDIDATES steps takes it
    for (int k = 0; k < 4 * CANDIDATES - 4; k++) begin
      bit [39:0] page;
      if (k == 2 * CANDIDATES - 4) send_access(page_at(10'(words[10 * CANDIDATES]), rand_tag()), 0, 0);
      page = page_at(10'(words[k]), rand_tag());
      filler.push_back(page);
      send_access(page, 0, 1);
    end
    for (int k = 0; k < 6 * CANDIDATES; k++) begin
      bit [39:0] page;
      page = page_at(10'(words[filler.size() + k]), rand_tag());
      cold.push_back(page);
      send_access(page, 0, 0);
    end
    check_exact("R2-1 set up");
    // one epoch more than the lists need for six lists of cold pages
    for (int e = 0; e < 7; e++) begin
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
  // walk of queue 0, which runs its full 2 x CANDIDATES steps over slow pages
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
    // slow pages in queue 0, all in bank 0, give a full-length walk that
    // takes nothing. they keep to sets 1 to 196, below those of the later cases
    for (int k = 0; k < 2 * CANDIDATES + 8; k++) begin
      bit [39:0] page;
      page = bank_zero_page(1 + k * 196 / (2 * CANDIDATES + 8));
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

  // STATUS.DROP

  // both resets as at power-up, with the pins released 0.3 ns after a core
  // edge. the slots that follow wait in the bench until rec_ready rises, so
  // the FIFO is full when READY rises and the core side then takes one slot
  // per cycle. every pass with the same slots repeats cycle for cycle
  task automatic restart_queued();
    rst_core_n = 0;
    rst_fabric_n = 0;
    wait_core(30);
    beats.delete();
    pending_full = 0;
    #0.3;
    rst_core_n = 1;
    rst_fabric_n = 1;
    model.reset();
    reset_sync_counts();
  endtask

  // a full table at count 1, a quarter of it at count 4, written with
  // LIFETIME 0 so that every expiry field holds epoch 0. LIFETIME 1 expires
  // the whole table at the first boundary, where the sweep asks to move
  // each entry at count 4 down one queue more than the halving does, and
  // offers again every append that the fill at full rate lost
  localparam int SWEEP_WARM = 512;
  localparam longint SWEEP_CLEAR = EPOCH_CYCLES - 40;
  localparam longint SWEEP_CHECK = EPOCH_CYCLES + 1400;

  bit [63:0] sweep_slots[$];
  bit [63:0] filler_slot;

  function automatic void build_sweep_slots();
    bit [39:0] pages[$];
    sweep_slots.delete();
    for (int w = 0; w < WORDS; w++) begin
      bit [29:0] tag;
      tag = rand_tag();
      pages.push_back(page_at(10'(w), tag));
      pages.push_back(page_at(10'(w), tag ^ 30'h1555));
    end
    for (int k = pages.size() - 1; k > 0; k--) begin
      int other;
      bit [39:0] page;
      other = rand_below(k + 1);
      page = pages[k];
      pages[k] = pages[other];
      pages[other] = page;
    end
    sweep_slots.push_back(write_slot(CTRL, 0));
    sweep_slots.push_back(write_slot(LIFETIME, 0));
    foreach (pages[k]) sweep_slots.push_back(access_slot(pages[k], k % 2, k % 3 == 0));
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < SWEEP_WARM; k++) sweep_slots.push_back(access_slot(pages[k], 0, 0));
    end
    sweep_slots.push_back(write_slot(LIFETIME, 1));
    sweep_slots.push_back(read_slot(DROPPED));
    sweep_slots.push_back(read_slot(EPOCH));
    filler_slot = write_slot(STATUS, 32'hffff_ffff);
  endfunction

  // a slot reaches the register unit after the crossing and the ingress,
  // a delay that the bench does not know but that is the same for every
  // slot, and the unit takes a write or samples a read in the cycle of its
  // slot. register slots with no record between them pass one per cycle,
  // so a slot's cycle is that of the EPOCH read plus its distance from the
  // read in slots. cycles here count from READY, epoch * 4096 + cycle
  longint ruler_next;

  typedef struct {
    bit [7:0] address;
    longint   cycle;
  } timed_read_t;

  timed_read_t ruler_reads[$];

  function automatic void ruler_push(bit [63:0] slot);
    push_slot(slot);
    if (slot[63:62] == 2'd3) begin
      timed_read_t read;
      read.address = slot[39:32];
      read.cycle = ruler_next;
      ruler_reads.push_back(read);
    end
    ruler_next++;
  endfunction

  function automatic void ruler_fill(longint cycle);
    while (ruler_next < cycle) ruler_push(filler_slot);
  endfunction

  function automatic longint absolute_cycle(bit [31:0] epoch_value);
    return longint'(epoch_value[7:0]) * EPOCH_CYCLES + longint'(epoch_value[27:16]);
  endfunction

  typedef struct {
    bit [31:0] fill_dropped;
    longint    calibration;
    bit [31:0] status_cleared;
    bit [31:0] status_after;
    bit [31:0] dropped_after;
    bit [31:0] status_end;
    bit [31:0] dropped_end;
    bit [31:0] relinks_end;
    longint    read_cycle[$];
    bit [31:0] read_value[$];
  } sweep_result_t;

  // the survey reads DROPPED every other cycle through the sweep. a pass
  // reads STATUS in the same cycles instead and clears DROPPED at clear_at,
  // reading STATUS one cycle and DROPPED three cycles after that write
  task automatic sweep_pass(bit survey, longint clear_at, output sweep_result_t result);
    bit [31:0] value;
    restart_queued();
    ruler_reads.delete();

    // fill, then the EPOCH read
    foreach (sweep_slots[k]) push_slot(sweep_slots[k]);
    for (int k = 0; k < 200; k++) push_slot(filler_slot);
    take_response(DROPPED, result.fill_dropped);
    take_response(EPOCH, value);
    result.calibration = absolute_cycle(value);
    ruler_next = result.calibration + 201;
    if (ruler_next > SWEEP_CLEAR) fail($sformatf("sweep case: the records were through only at cycle %0d", result.calibration));

    // DROPPED cleared once the sweep of epoch 0 is through
    ruler_fill(SWEEP_CLEAR);
    ruler_push(write_slot(DROPPED, 0));
    ruler_push(read_slot(STATUS));
    for (longint cycle = SWEEP_CLEAR + 3; cycle < SWEEP_CHECK - 1; cycle += 2) begin
      if (!survey && cycle >= clear_at && ruler_next <= clear_at) begin
        ruler_fill(clear_at);
        ruler_push(write_slot(DROPPED, rand32()));
        ruler_push(read_slot(STATUS));
        ruler_push(filler_slot);
        ruler_push(read_slot(DROPPED));
      end
      // a read right behind another waits a cycle for the response register
      if (cycle <= ruler_next) continue;
      ruler_fill(cycle);
      ruler_push(read_slot(survey ? DROPPED : STATUS));
    end
    if (!survey && ruler_next <= clear_at) fail($sformatf("sweep case: no room for the clearing write at cycle %0d", clear_at));
    ruler_fill(SWEEP_CHECK);
    ruler_push(read_slot(EPOCH));
    ruler_fill(SWEEP_CHECK + 4);
    ruler_push(write_slot(CTRL, 1));
    flush();

    // responses in the order of the reads
    foreach (ruler_reads[k]) begin
      longint cycle;
      cycle = ruler_reads[k].cycle;
      take_response(ruler_reads[k].address, value);
      if (ruler_reads[k].address == EPOCH) begin
        if (absolute_cycle(value) != cycle)
          fail($sformatf("sweep case: EPOCH read at cycle %0d where the slots put it at %0d", absolute_cycle(value), cycle));
      end else if (k == 0) begin
        result.status_cleared = value;
      end else if (!survey && cycle == clear_at + 1) begin
        result.status_after = value;
      end else if (!survey && cycle == clear_at + 3) begin
        result.dropped_after = value;
      end else begin
        result.read_cycle.push_back(cycle);
        result.read_value.push_back(value);
      end
    end

    // quiet point
    wait_idle();
    read_reg(STATUS, result.status_end);
    read_reg(DROPPED, result.dropped_end);
    read_reg(RELINKS, result.relinks_end);
    if (!result.status_end[2]) fail("sweep case: STATUS.SWEPT is 0 at the quiet point, so the sweep may not be through");
    check_quiet_drop("sweep case", result.status_end, result.dropped_end);
  endtask

  // passes repeat the survey up to the clearing write
  function automatic void compare_pass(string label, sweep_result_t pass, sweep_result_t survey);
    if (pass.fill_dropped != survey.fill_dropped || pass.calibration != survey.calibration ||
        pass.status_cleared != survey.status_cleared || pass.relinks_end != survey.relinks_end)
      fail($sformatf("%s: the pass does not repeat the survey (drops %0d/%0d, EPOCH read at %0d/%0d, STATUS %h/%h, RELINKS %0d/%0d)",
                     label, pass.fill_dropped, survey.fill_dropped, pass.calibration, survey.calibration,
                     pass.status_cleared, survey.status_cleared, pass.relinks_end, survey.relinks_end));
  endfunction

  // DROP in every STATUS read of a pass: before the write, set once the
  // survey's DROPPED has counted a drop in the same cycle, and after the
  // write, set once a drop has come at or after the write
  function automatic void check_pass(string label, sweep_result_t pass, sweep_result_t survey, longint clear_at, longint drop_cycle,
                                     bit drop_with_write);
    int shown;
    shown = 0;
    foreach (pass.read_cycle[k]) begin
      longint cycle;
      int index;
      bit expected;
      cycle = pass.read_cycle[k];
      index = int'((cycle - survey.read_cycle[0]) / 2);
      if (cycle < clear_at) expected = survey.read_value[index] != 0;
      else expected = drop_cycle >= clear_at;
      if (pass.read_value[k][3] != expected && shown < 4) begin
        fail($sformatf("%s: STATUS.DROP is %0d at cycle %0d, expected %0d", label, pass.read_value[k][3], cycle, expected));
        shown++;
      end
    end
    if (pass.status_after[3] != drop_with_write)
      fail($sformatf("%s: STATUS.DROP is %0d in the cycle after the clearing write, expected %0d", label, pass.status_after[3], drop_with_write));
    if (pass.dropped_after != pass.dropped_end)
      fail($sformatf("%s: DROPPED %0d three cycles after the write, %0d at the end, though no drop came later", label, pass.dropped_after, pass.dropped_end));
    if (pass.status_end[3] != (drop_cycle >= clear_at) || (pass.dropped_end != 0) != (drop_cycle >= clear_at))
      fail($sformatf("%s: DROP %0d and DROPPED %0d at the end", label, pass.status_end[3], pass.dropped_end));
    // at a cycle the survey read, the write leaves what the survey counted from there on
    if ((clear_at - survey.read_cycle[0]) % 2 == 0 && pass.dropped_end != survey.dropped_end - survey.read_value[(clear_at - survey.read_cycle[0]) / 2])
      fail($sformatf("%s: DROPPED %0d at the end, where the survey counted %0d drops from cycle %0d on", label, pass.dropped_end,
                     survey.dropped_end - survey.read_value[(clear_at - survey.read_cycle[0]) / 2], clear_at));
  endfunction

  // the clearing write of DROPPED one cycle before, in and after the last
  // drop of the sweep. the survey brackets that drop between two reads of
  // DROPPED, two cycles apart, and a pass with the write at the later of
  // the two cycles tells which it was. the sweep repeats cycle for cycle
  // from the core reset on, and a register slot's cycle is known from the
  // EPOCH read, so the write lands in the cycle that the bench names. the
  // write in the cycle of the last drop must leave DROPPED above 0 and the
  // write one cycle later must leave it at 0, which proves that the two met
  task automatic drop_sweep_steps();
    sweep_result_t survey;
    sweep_result_t deciding;
    sweep_result_t earlier;
    sweep_result_t meeting;
    sweep_result_t later;
    int last;
    longint step;
    longint drop_cycle;
    build_sweep_slots();
    sweep_pass(1, 0, survey);
    last = -1;
    foreach (survey.read_value[k]) begin
      if (k > 0 && survey.read_value[k] < survey.read_value[k - 1]) fail("survey: DROPPED fell with no write");
      if (survey.read_value[k] != survey.dropped_end) last = k;
    end
    $display("sweep case: %0d drops in the fill, records through at cycle %0d, %0d drops after the clear at cycle %0d",
             survey.fill_dropped, survey.calibration, survey.dropped_end, SWEEP_CLEAR);
    if (survey.read_value[0] == 0 && survey.status_cleared[3]) fail("survey: STATUS.DROP is 1 after the clear with no drop since");
    if (last < 0 || last + 1 >= survey.read_value.size() || survey.read_cycle[last] < EPOCH_CYCLES) begin
      fail("survey: no drop in the sweep of epoch 1, or drops until the end of the survey");
      return;
    end
    step = survey.read_cycle[last];
    sweep_pass(0, step + 1, deciding);
    if (deciding.dropped_end != 0) begin
      drop_cycle = step + 1;
      meeting = deciding;
      sweep_pass(0, step, earlier);
      sweep_pass(0, step + 2, later);
    end else begin
      drop_cycle = step;
      later = deciding;
      sweep_pass(0, step - 1, earlier);
      sweep_pass(0, step, meeting);
    end
    $display("sweep case: last drop at epoch 1 cycle %0d, DROPPED %0d to %0d between the reads at cycles %0d and %0d",
             drop_cycle - EPOCH_CYCLES, survey.read_value[last], survey.read_value[last + 1], step - EPOCH_CYCLES, step + 2 - EPOCH_CYCLES);
    $display("  write one cycle before: DROP %0d DROPPED %0d", earlier.status_end[3], earlier.dropped_end);
    $display("  write in the same cycle: DROP %0d DROPPED %0d, DROP %0d in the next cycle", meeting.status_end[3], meeting.dropped_end, meeting.status_after[3]);
    $display("  write one cycle after: DROP %0d DROPPED %0d", later.status_end[3], later.dropped_end);
    compare_pass("write before the last drop", earlier, survey);
    compare_pass("write with the last drop", meeting, survey);
    compare_pass("write after the last drop", later, survey);
    // the two earlier writes differ by the drops of the cycle before the last
    check_pass("write before the last drop", earlier, survey, drop_cycle - 1, drop_cycle, earlier.dropped_end > meeting.dropped_end);
    check_pass("write with the last drop", meeting, survey, drop_cycle, drop_cycle, 1);
    check_pass("write after the last drop", later, survey, drop_cycle + 1, drop_cycle, 0);
    if (meeting.dropped_end == 0 || later.dropped_end != 0) fail("sweep case: the clearing write did not meet the last drop");
    if (earlier.dropped_end < meeting.dropped_end) fail("sweep case: a write one cycle earlier kept fewer drops");
  endtask

  // fills at full rate, far above the relink rate
  function automatic void fill_burst(int records);
    for (int k = 0; k < records; k++) begin
      bit [39:0] page;
      page = random_page();
      page_known[page] = 1;
      page_tier[page] = 0;
      push_slot(access_slot(page, 0, 0));
    end
  endfunction

  task automatic drop_core_reset();
    bit [31:0] status;
    bit [31:0] dropped;
    power_up();

    // drops before the reset
    set_ctrl(1, 0);
    fill_burst(100);
    read_reg(STATUS, status);
    read_reg(DROPPED, dropped);
    if (dropped == 0 || !status[3]) fail($sformatf("core reset case: DROP %0d and DROPPED %0d after a burst of fills", status[3], dropped));

    // the pin falls while fills still arrive and are dropped
    fill_burst(300);
    flush();
    wait_core(80);
    rst_core_n = 0;
    #10.0;
    beats.delete();
    pending_full = 0;
    clear_accepted();
    log_accepted = 1;
    push_slot(read_slot(STATUS));
    flush();
    #10.0;
    rst_core_n = 1;
    model.reset();
    reset_sync_counts();

    // first slot after the reset
    take_response(STATUS, status);
    log_accepted = 0;
    if (accepted_log.size() == 0 || accepted_log[0][63:62] != 2'd3 || accepted_log[0][39:32] != STATUS)
      fail("core reset case: the STATUS read was not the first slot after the reset");
    $display("core reset case: first STATUS after the reset reads %h", status);
    if (!status[0] || status[2] || status[3])
      fail($sformatf("core reset case: first STATUS after the reset reads %h, READY 1 SWEPT 0 DROP 0 expected", status));
    check_reg(DROPPED, "core reset case");
    set_ctrl(1, 0);
    wait_idle();
    read_reg(STATUS, status);
    read_reg(DROPPED, dropped);
    check_quiet_drop("core reset case", status, dropped);
  endtask

  task automatic drop_fabric_reset();
    bit [31:0] status;
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;

    // DROP set at rest
    set_ctrl(1, 0);
    fill_burst(100);
    flush();
    wait_idle();
    read_reg(STATUS, status);
    read_reg(DROPPED, dropped_before);
    if (!status[3] || dropped_before == 0) fail($sformatf("fabric reset case: DROP %0d and DROPPED %0d before the reset", status[3], dropped_before));

    // fabric reset alone
    pulse(0, 1);
    read_reg(STATUS, status);
    read_reg(DROPPED, dropped_after);
    if (!status[3]) fail("fabric reset case: STATUS.DROP cleared by a fabric reset alone");
    if (dropped_after != dropped_before) fail($sformatf("fabric reset case: DROPPED %0d before the reset and %0d after", dropped_before, dropped_after));

    // a clearing write at rest
    write_reg(DROPPED, 0);
    read_reg(STATUS, status);
    read_reg(DROPPED, dropped_after);
    if (status[3] || dropped_after != 0) fail($sformatf("fabric reset case: DROP %0d and DROPPED %0d after the clearing write", status[3], dropped_after));

    // fills dropped around a fabric reset
    fill_burst(200);
    flush();
    wait_core(60);
    pulse(0, 1);
    drain();
    wait_idle();
    read_reg(STATUS, status);
    read_reg(DROPPED, dropped_after);
    if (!status[3] || dropped_after == 0) fail($sformatf("fabric reset case: DROP %0d and DROPPED %0d after fills around the reset", status[3], dropped_after));
  endtask

  task automatic test_drop_flag();
    $display("subtest DROPPED cleared in the cycles around the last sweep drop");
    drop_sweep_steps();
    $display("subtest core reset while fills are dropped");
    drop_core_reset();
    $display("subtest fabric reset alone with DROP set");
    drop_fabric_reset();
  endtask

  // every run ends at a quiet point, where DROP equals (DROPPED != 0)
  task automatic final_quiet_point();
    bit [31:0] status;
    bit [31:0] dropped;
    set_ctrl(1, model.select);
    flush();
    wait_idle();
    read_reg(STATUS, status);
    read_reg(DROPPED, dropped);
    check_quiet_drop("end of the run", status, dropped);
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

  // the bench allows twelve runs, so the run of the registers also takes
  // the cases of STATUS.DROP, which +test=drop_flag runs alone
  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_drop_flag();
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

  // the resets run also steps the releases over every phase, which
  // +test=reset_phases runs alone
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
    wait (test_started);
    if (test_name == "reset_phases") begin
      power_up();
      test_reset_phases();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "drop_flag") begin
      test_drop_flag();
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
                            "resets", "review_lists", "review_epochs", "review_exact", "review_throughput", "drop_flag",
                            "reset_phases"}))
      fail($sformatf("unknown test %s", test_name));
    else begin
      wait (test_done);
      final_quiet_point();
    end
    drain();
    wait_core(50);
    $display("checks: %0d exact, %0d list, %0d epoch steps, %0d promotions, %0d demotions",
             exact_checks, list_checks, epoch_steps, promotions_seen.size(), demotions_seen.size());
    $display("descriptor port: %0d core resets judged, %0d descriptors discarded at the reset edge", reset_edges_judged, discarded.size());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
