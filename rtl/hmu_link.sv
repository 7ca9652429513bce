module hmu_link
  import hmu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic init_done,
  output logic idle,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EPOCH_W-1:0] epoch_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic epoch_boundary,
  input  logic epoch_drain,

  input  logic [1:0] relink_push,
  input  relink_t [1:0] relink_request,
  output logic [RELINK_COUNT_W-1:0] relink_held,

  input  logic walk_valid,
  output logic walk_ready,
  input  logic [INDEX_W-1:0] walk_index,
  output logic walk_rsp_valid,
  output link_t walk_rsp,

  input  logic debug_valid,
  output logic debug_ready,
  input  logic [INDEX_W-1:0] debug_index,
  output logic debug_rsp_valid,
  output link_t debug_rsp,

  output ptr_t [QUEUES-1:0] queue_head,
  output ptr_t [QUEUES-1:0] queue_tail,
  output logic stat_relink,

  output logic [BANKS-1:0] ram_ce,
  output logic [BANKS-1:0] ram_we,
  output logic [BANKS-1:0][SET_W-1:0] ram_addr,
  output logic [BANKS-1:0][LINK_W-1:0] ram_wdata,
  input  logic [BANKS-1:0][LINK_W-1:0] ram_rdata
);

  localparam int KEY_W = INDEX_W - 1;
  localparam int SLOTS = 4;
  localparam int DRAIN_CYCLES = 32;

  // word buffers: E, T, P and N each own one unless their word is already held
  localparam logic [1:0] SLOT_E = 2'd0;
  localparam logic [1:0] SLOT_T = 2'd1;
  localparam logic [1:0] SLOT_P = 2'd2;
  localparam logic [1:0] SLOT_N = 2'd3;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_START,
    SEQ_BUSY
  } seq_state_t;

  function automatic logic [1:0] key_bank(input logic [KEY_W-1:0] key);
    key_bank = 2'(key >> SET_W);
  endfunction

  function automatic logic [KEY_W-1:0] ptr_key(input ptr_t ptr);
    ptr_key = KEY_W'(ptr >> 1);
  endfunction

  function automatic link_t word_way(input logic [LINK_W-1:0] word, input logic way);
    word_way = way ? word[63:32] : word[31:0];
  endfunction

  function automatic ptr_t entry_ptr(input logic [INDEX_W-1:0] index);
    entry_ptr = {1'b1, index};
  endfunction

  function automatic logic [QUEUE_W-1:0] lower_queue(input logic [QUEUE_W-1:0] q);
    lower_queue = (q == '0) ? '0 : q - 1'b1;
  endfunction

  // init
  logic [SET_W-1:0] init_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 1'b1;
      if (init_count == '1) begin
        init_done <= 1'b1;
      end
    end
  end

  // request fifo
  logic fifo_pop;
  logic fifo_valid;
  logic fifo_empty;
  relink_t fifo_request;

  hmu_relink_fifo #(
    .DEPTH (RELINK_DEPTH)
  ) u_fifo (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (relink_push),
    .push_request (relink_request),
    .held         (relink_held),
    .pop          (fifo_pop),
    .pop_valid    (fifo_valid),
    .pop_request  (fifo_request),
    .empty        (fifo_empty)
  );

  // boundary and drain
  logic boundary_pending;
  logic [5:0] drain_count;
  logic drain_block;

  // drain is only honoured for its nominal length, because a hold can freeze it high
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
    end else if (!epoch_drain) begin
      drain_count <= '0;
    end else if (drain_count != 6'(DRAIN_CYCLES)) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  assign drain_block = epoch_drain && (drain_count != 6'(DRAIN_CYCLES));

  // sequencer state
  seq_state_t seq_state;
  logic splicing;
  logic [1:0] request_kind;
  logic [QUEUE_W-1:0] request_from;
  logic [QUEUE_W-1:0] request_to;
  logic find_neighbours;

  ptr_t role_e;
  ptr_t role_t;
  ptr_t role_p;
  ptr_t role_n;
  logic on_e;
  logic on_t;
  logic on_p;
  logic on_n;
  logic [1:0] slot_of_e;
  logic [1:0] slot_of_t;
  logic [1:0] slot_of_p;
  logic [1:0] slot_of_n;
  ptr_t value_e;
  ptr_t value_t;
  ptr_t value_p;
  ptr_t value_n;

  logic [SLOTS-1:0] slot_alloc;
  logic [SLOTS-1:0] slot_issued;
  logic [SLOTS-1:0] slot_inflight;
  logic [SLOTS-1:0] slot_loaded;
  logic [SLOTS-1:0] slot_written;
  logic [KEY_W-1:0] slot_key [SLOTS];
  logic [LINK_W-1:0] slot_data [SLOTS];

  // operation setup
  logic start_ok;
  logic seq_free;
  logic begin_relink;
  logic begin_splice;
  logic finish;
  logic noop;
  ptr_t start_tail;
  ptr_t splice_tail;
  ptr_t splice_head;
  logic splice_work;
  logic start_t_on;
  /* verilator lint_off UNUSEDSIGNAL */
  link_t e_link;
  relink_t next_request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic found_neighbours;

  logic [SLOTS-1:0] set_alloc;
  logic [KEY_W-1:0] set_key [SLOTS];
  logic [1:0] p_slot;
  logic [1:0] n_slot;

  assign start_ok = init_done && !boundary_pending && !epoch_boundary && !drain_block;
  assign seq_free = (seq_state == SEQ_IDLE) || finish;
  assign begin_relink = seq_free && fifo_valid && start_ok;
  assign begin_splice = (seq_state == SEQ_IDLE) && boundary_pending;
  assign fifo_pop = begin_relink;

  // a move within one queue does nothing; it is decided as the request is
  // taken, so that the queue numbers stay off the first reads' address path
  logic noop_next;

  assign noop_next = (next_request.kind == RELINK_MOVE) && (next_request.from_queue == next_request.to_queue);
  assign start_tail = queue_tail[request_to];
  assign start_t_on = !noop && (request_kind != RELINK_UNLINK) && start_tail.valid;
  assign splice_tail = queue_tail[0];
  assign splice_head = queue_head[1];
  assign splice_work = splice_tail.valid && splice_head.valid;
  assign e_link = word_way(slot_data[SLOT_E], role_e.index[0]);
  assign found_neighbours = (seq_state == SEQ_BUSY) && find_neighbours && slot_loaded[SLOT_E];

  always_comb begin
    set_alloc = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_key[slot] = slot_key[slot];
    end
    p_slot = SLOT_P;
    n_slot = SLOT_N;

    // E and T words
    if (seq_state == SEQ_START && !splicing) begin
      set_alloc[SLOT_E] = !noop;
      set_key[SLOT_E] = ptr_key(role_e);
      set_alloc[SLOT_T] = start_t_on && (ptr_key(start_tail) != ptr_key(role_e));
      set_key[SLOT_T] = ptr_key(start_tail);
    end

    // old tail of queue 0 and old head of queue 1
    if (seq_state == SEQ_START && splicing) begin
      set_alloc[SLOT_T] = splice_work;
      set_key[SLOT_T] = ptr_key(splice_tail);
      set_alloc[SLOT_N] = splice_work && (ptr_key(splice_head) != ptr_key(splice_tail));
      set_key[SLOT_N] = ptr_key(splice_head);
    end

    // P and N words, once E is held
    if (found_neighbours) begin
      if (ptr_key(e_link.prev) == slot_key[SLOT_E]) begin
        p_slot = SLOT_E;
      end else if (slot_alloc[SLOT_T] && ptr_key(e_link.prev) == slot_key[SLOT_T]) begin
        p_slot = SLOT_T;
      end
      if (ptr_key(e_link.next) == slot_key[SLOT_E]) begin
        n_slot = SLOT_E;
      end else if (slot_alloc[SLOT_T] && ptr_key(e_link.next) == slot_key[SLOT_T]) begin
        n_slot = SLOT_T;
      end else if (e_link.prev.valid && p_slot == SLOT_P && ptr_key(e_link.next) == ptr_key(e_link.prev)) begin
        n_slot = SLOT_P;
      end
      set_alloc[SLOT_P] = e_link.prev.valid && p_slot == SLOT_P;
      set_key[SLOT_P] = ptr_key(e_link.prev);
      set_alloc[SLOT_N] = e_link.next.valid && n_slot == SLOT_N;
      set_key[SLOT_N] = ptr_key(e_link.next);
    end
  end

  // reads, one per bank and cycle
  logic [SLOTS-1:0] alloc_now;
  logic [KEY_W-1:0] key_now [SLOTS];
  logic [SLOTS-1:0] want_read;
  logic [SLOTS-1:0] grant_read;
  logic write_phase;
  logic [SLOTS-1:0] want_write;
  logic [SLOTS-1:0] grant_write;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      alloc_now[slot] = slot_alloc[slot] || set_alloc[slot];
      key_now[slot] = set_alloc[slot] ? set_key[slot] : slot_key[slot];
      want_read[slot] = alloc_now[slot] && !slot_issued[slot] && (seq_state != SEQ_IDLE);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      grant_read[slot] = want_read[slot];
      for (int other = 0; other < slot; other++) begin
        if (want_read[other] && key_bank(key_now[other]) == key_bank(key_now[slot])) begin
          grant_read[slot] = 1'b0;
        end
      end
    end
  end

  // writes, once every buffer is loaded
  assign write_phase = (seq_state == SEQ_BUSY) && !find_neighbours && ((slot_alloc & ~slot_loaded) == '0);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      want_write[slot] = write_phase && slot_alloc[slot] && !slot_written[slot];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      grant_write[slot] = want_write[slot];
      for (int other = 0; other < slot; other++) begin
        if (want_write[other] && key_bank(slot_key[other]) == key_bank(slot_key[slot])) begin
          grant_write[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    finish = 1'b0;
    if (seq_state == SEQ_START) begin
      finish = splicing ? !splice_work : noop;
    end else if (seq_state == SEQ_BUSY) begin
      finish = write_phase && ((want_write & ~grant_write) == '0);
    end
  end

  // merged words
  logic [LINK_W-1:0] new_word [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      link_t [1:0] ways;
      ways = slot_data[slot];
      for (int way = 0; way < WAYS; way++) begin
        if (on_e && slot_of_e == 2'(slot) && role_e.index[0] == way[0]) begin
          ways[way].prev = value_e;
          ways[way].next = '0;
        end
        if (on_t && slot_of_t == 2'(slot) && role_t.index[0] == way[0]) begin
          ways[way].next = value_t;
        end
        if (on_p && slot_of_p == 2'(slot) && role_p.index[0] == way[0]) begin
          ways[way].next = value_p;
        end
        if (on_n && slot_of_n == 2'(slot) && role_n.index[0] == way[0]) begin
          ways[way].prev = value_n;
        end
      end
      new_word[slot] = ways;
    end
  end

  // sequencer registers
  always_comb begin
    next_request = fifo_request;
    if (fifo_request.parity != epoch_number[0]) begin
      next_request.from_queue = lower_queue(fifo_request.from_queue);
      next_request.to_queue = lower_queue(fifo_request.to_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state <= SEQ_IDLE;
      splicing <= 1'b0;
      request_kind <= '0;
      noop <= 1'b0;
      request_from <= '0;
      request_to <= '0;
      find_neighbours <= 1'b0;
      role_e <= '0;
      role_t <= '0;
      role_p <= '0;
      role_n <= '0;
      on_e <= 1'b0;
      on_t <= 1'b0;
      on_p <= 1'b0;
      on_n <= 1'b0;
      slot_of_e <= SLOT_E;
      slot_of_t <= SLOT_T;
      slot_of_p <= SLOT_P;
      slot_of_n <= SLOT_N;
      value_e <= '0;
      value_t <= '0;
      value_p <= '0;
      value_n <= '0;
      slot_alloc <= '0;
      slot_issued <= '0;
      slot_inflight <= '0;
      slot_loaded <= '0;
      slot_written <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_key[slot] <= '0;
        slot_data[slot] <= '0;
      end
    end else begin
      // buffers
      slot_alloc <= slot_alloc | set_alloc;
      slot_issued <= slot_issued | grant_read;
      slot_inflight <= grant_read;
      slot_written <= slot_written | grant_write;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (set_alloc[slot]) begin
          slot_key[slot] <= set_key[slot];
        end
        if (slot_inflight[slot]) begin
          slot_data[slot] <= ram_rdata[key_bank(slot_key[slot])];
          slot_loaded[slot] <= 1'b1;
        end
      end

      // state
      if (begin_relink || begin_splice) begin
        seq_state <= SEQ_START;
      end else if (finish) begin
        seq_state <= SEQ_IDLE;
      end else if (seq_state == SEQ_START) begin
        seq_state <= SEQ_BUSY;
      end

      // new operation
      if (begin_relink || begin_splice) begin
        splicing <= begin_splice;
        request_kind <= next_request.kind;
        noop <= begin_relink && noop_next;
        request_from <= next_request.from_queue;
        request_to <= next_request.to_queue;
        role_e <= entry_ptr(next_request.index);
        on_e <= 1'b0;
        on_t <= 1'b0;
        on_p <= 1'b0;
        on_n <= 1'b0;
        role_p <= '0;
        role_n <= '0;
        find_neighbours <= 1'b0;
        slot_alloc <= '0;
        slot_issued <= '0;
        slot_inflight <= '0;
        slot_loaded <= '0;
        slot_written <= '0;
      end

      // E and T roles
      if (seq_state == SEQ_START && !splicing) begin
        on_e <= !noop;
        slot_of_e <= SLOT_E;
        value_e <= (request_kind == RELINK_UNLINK) ? '0 : start_tail;
        on_t <= start_t_on;
        role_t <= start_tail;
        slot_of_t <= (ptr_key(start_tail) == ptr_key(role_e)) ? SLOT_E : SLOT_T;
        value_t <= role_e;
        find_neighbours <= !noop && (request_kind != RELINK_APPEND);
      end

      // splice roles
      if (seq_state == SEQ_START && splicing) begin
        on_t <= splice_work;
        role_t <= splice_tail;
        slot_of_t <= SLOT_T;
        value_t <= splice_head;
        on_n <= splice_work;
        role_n <= splice_head;
        slot_of_n <= (ptr_key(splice_head) == ptr_key(splice_tail)) ? SLOT_T : SLOT_N;
        value_n <= splice_tail;
      end

      // P and N roles
      if (found_neighbours) begin
        find_neighbours <= 1'b0;
        on_p <= e_link.prev.valid;
        role_p <= e_link.prev;
        slot_of_p <= p_slot;
        value_p <= e_link.next;
        on_n <= e_link.next.valid;
        role_n <= e_link.next;
        slot_of_n <= n_slot;
        value_n <= e_link.prev;
      end
    end
  end

  // heads and tails
  ptr_t [QUEUES-1:0] head;
  ptr_t [QUEUES-1:0] tail;
  logic commit_relink;
  logic commit_splice;

  assign commit_relink = finish && !splicing;
  assign commit_splice = finish && splicing;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      boundary_pending <= 1'b0;
      stat_relink <= 1'b0;
    end else begin
      stat_relink <= commit_relink;
      if (epoch_boundary) begin
        boundary_pending <= 1'b1;
      end

      // unlink from a, then link at the tail of b
      if (commit_relink && !noop) begin
        if (request_kind != RELINK_APPEND) begin
          if (!role_p.valid) begin
            head[request_from] <= role_n;
          end
          if (!role_n.valid) begin
            tail[request_from] <= role_p;
          end
        end
        if (request_kind != RELINK_UNLINK) begin
          if (!role_t.valid) begin
            head[request_to] <= role_e;
          end
          tail[request_to] <= role_e;
        end
      end

      // rename, queue 1 joins queue 0
      if (commit_splice) begin
        boundary_pending <= 1'b0;
        head[0] <= head[0].valid ? head[0] : head[1];
        tail[0] <= tail[1].valid ? tail[1] : tail[0];
        for (int q = 1; q < QUEUES - 1; q++) begin
          head[q] <= head[q + 1];
          tail[q] <= tail[q + 1];
        end
        head[QUEUES-1] <= '0;
        tail[QUEUES-1] <= '0;
      end
    end
  end

  assign queue_head = head;
  assign queue_tail = tail;

  // bank ports: sequencer, then walk reads, then debug reads
  logic [BANKS-1:0] seq_ce;
  logic [BANKS-1:0] seq_we;
  logic [BANKS-1:0][SET_W-1:0] seq_addr;
  logic [BANKS-1:0][LINK_W-1:0] seq_wdata;
  logic [1:0] walk_bank;
  logic [1:0] debug_bank;
  logic walk_grant;
  logic debug_grant;

  always_comb begin
    seq_ce = '0;
    seq_we = '0;
    seq_addr = '0;
    seq_wdata = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (grant_read[slot]) begin
        seq_ce[key_bank(key_now[slot])] = 1'b1;
        seq_addr[key_bank(key_now[slot])] = key_now[slot][SET_W-1:0];
      end
      if (grant_write[slot]) begin
        seq_ce[key_bank(slot_key[slot])] = 1'b1;
        seq_we[key_bank(slot_key[slot])] = 1'b1;
        seq_addr[key_bank(slot_key[slot])] = slot_key[slot][SET_W-1:0];
        seq_wdata[key_bank(slot_key[slot])] = new_word[slot];
      end
    end
  end

  assign walk_bank = walk_index[INDEX_W-1 -: BANK_W];
  assign debug_bank = debug_index[INDEX_W-1 -: BANK_W];
  assign walk_ready = init_done && !seq_ce[walk_bank];
  assign debug_ready = init_done && !seq_ce[debug_bank] && !(walk_valid && walk_ready && walk_bank == debug_bank);
  assign walk_grant = walk_valid && walk_ready;
  assign debug_grant = debug_valid && debug_ready;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!init_done) begin
        ram_ce[bank] = 1'b1;
        ram_we[bank] = 1'b1;
        ram_addr[bank] = init_count;
        ram_wdata[bank] = '0;
      end else if (seq_ce[bank]) begin
        ram_ce[bank] = 1'b1;
        ram_we[bank] = seq_we[bank];
        ram_addr[bank] = seq_addr[bank];
        ram_wdata[bank] = seq_wdata[bank];
      end else if (walk_grant && walk_bank == 2'(bank)) begin
        ram_ce[bank] = 1'b1;
        ram_we[bank] = 1'b0;
        ram_addr[bank] = walk_index[SET_W:1];
        ram_wdata[bank] = '0;
      end else begin
        ram_ce[bank] = debug_grant && debug_bank == 2'(bank);
        ram_we[bank] = 1'b0;
        ram_addr[bank] = debug_index[SET_W:1];
        ram_wdata[bank] = '0;
      end
    end
  end

  // walk and debug read data, captured the cycle after the read
  logic walk_inflight;
  logic [1:0] walk_read_bank;
  logic walk_read_way;
  logic debug_inflight;
  logic [1:0] debug_read_bank;
  logic debug_read_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_inflight <= 1'b0;
      walk_read_bank <= '0;
      walk_read_way <= 1'b0;
      walk_rsp_valid <= 1'b0;
      walk_rsp <= '0;
      debug_inflight <= 1'b0;
      debug_read_bank <= '0;
      debug_read_way <= 1'b0;
      debug_rsp_valid <= 1'b0;
      debug_rsp <= '0;
    end else begin
      walk_inflight <= walk_grant;
      walk_read_bank <= walk_bank;
      walk_read_way <= walk_index[0];
      walk_rsp_valid <= walk_inflight;
      if (walk_inflight) begin
        walk_rsp <= word_way(ram_rdata[walk_read_bank], walk_read_way);
      end
      debug_inflight <= debug_grant;
      debug_read_bank <= debug_bank;
      debug_read_way <= debug_index[0];
      debug_rsp_valid <= debug_inflight;
      if (debug_inflight) begin
        debug_rsp <= word_way(ram_rdata[debug_read_bank], debug_read_way);
      end
    end
  end

  assign idle = init_done && fifo_empty && (seq_state == SEQ_IDLE) && !boundary_pending && !epoch_boundary;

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

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue_check
    head_tail_agree: assert property (@(posedge clk) disable iff (checks_off) head[q].valid == tail[q].valid);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_check
    write_after_read: assert property (@(posedge clk) disable iff (checks_off) grant_write[slot] |-> slot_loaded[slot] && slot_alloc[slot]);
  end

  one_relink_at_a_time: assert property (@(posedge clk) disable iff (checks_off) begin_relink |-> seq_free);

  // a request that names the wrong list would move a head or tail of another queue
  logic [QUEUES-1:0] head_is_e;
  logic e_was_linked;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_is_e[q] = (head[q] == role_e);
    end
  end

  assign e_was_linked = e_link.prev.valid || e_link.next.valid || (head_is_e != '0);

  leave_named_queue: assert property (@(posedge clk) disable iff (checks_off)
    (commit_relink && !noop && request_kind != RELINK_APPEND)
    |-> (head_is_e[request_from] == !role_p.valid) && ((tail[request_from] == role_e) == !role_n.valid));

  append_only_unlinked: assert property (@(posedge clk) disable iff (checks_off)
    (commit_relink && request_kind == RELINK_APPEND) |-> !e_was_linked);

  noop_registered: assert property (@(posedge clk) disable iff (checks_off)
    (seq_state != SEQ_IDLE) && !splicing |-> noop == ((request_kind == RELINK_MOVE) && (request_from == request_to)));
`endif

endmodule
