package hmu_model_pkg;

  localparam int ENTRIES = 2048;
  localparam int WORDS = 1024;
  localparam int QUEUES = 8;
  localparam int CANDIDATES = 32;
  localparam int EPOCH_CYCLES = 4096;
  localparam int NULL = -1;

  typedef struct packed {
    bit [9:0]  reserved;
    bit [29:0] tag;
    bit [7:0]  expiry;
    bit [7:0]  count;
    bit [2:0]  queue;
    bit        tier;
    bit        parity;
    bit        parked;
    bit        linked;
    bit        valid;
  } entry_t;

  typedef enum int {REQ_APPEND, REQ_MOVE, REQ_UNLINK, OP_BOUNDARY} op_kind_t;

  typedef struct {
    op_kind_t kind;
    int       index;
    int       target;
    bit [2:0] queue_before;
    bit       linked_before;
  } op_t;

  typedef struct {
    bit [39:0] page;
    bit [7:0]  count;
    int        index;
  } candidate_t;

  // hash

  function automatic bit [9:0] fold(bit [29:0] tag);
    return tag[9:0] ^ tag[19:10] ^ tag[29:20];
  endfunction

  function automatic bit [29:0] tag_of(bit [39:0] page);
    return page[39:10];
  endfunction

  function automatic bit [9:0] word_of(bit [39:0] page);
    return page[9:0] ^ fold(page[39:10]);
  endfunction

  function automatic int index_of(bit [9:0] word, bit way);
    return int'({word[1:0], word[9:2], way});
  endfunction

  function automatic bit [9:0] word_of_index(int index);
    bit [10:0] i;
    i = index[10:0];
    return {i[8:1], i[10:9]};
  endfunction

  function automatic bit [39:0] page_of(int index, bit [29:0] tag);
    return {tag, word_of_index(index) ^ fold(tag)};
  endfunction

  // page with a chosen word and tag
  function automatic bit [39:0] page_at(bit [9:0] word, bit [29:0] tag);
    return {tag, word ^ fold(tag)};
  endfunction

  function automatic int queue_of(bit [7:0] count);
    for (int k = 7; k > 0; k--) begin
      if (count[k]) return k;
    end
    return 0;
  endfunction

  function automatic bit [11:0] pointer(int index);
    if (index < 0) return 12'd0;
    return {1'b1, index[10:0]};
  endfunction

  function automatic int pointer_index(bit [11:0] value);
    if (!value[11]) return NULL;
    return int'(value[10:0]);
  endfunction

  class hmu_model;

    entry_t table_entry[ENTRIES];
    int next_index[ENTRIES];
    int prev_index[ENTRIES];
    int head[QUEUES];
    int tail[QUEUES];

    bit [7:0] epoch;
    bit [7:0] lifetime;
    bit hold;
    bit select;
    bit [10:0] debug_index;

    bit [31:0] accesses;
    bit [31:0] writes;
    bit [31:0] misses;
    bit [31:0] evictions;
    bit [31:0] relinks;
    bit [31:0] dropped;
    bit [31:0] promotions;
    bit [31:0] demotions;
    bit drop;

    // requests logged since the last snapshot, for drop resolution
    op_t log[$];
    int next_snapshot[ENTRIES];
    int prev_snapshot[ENTRIES];
    int head_snapshot[QUEUES];
    int tail_snapshot[QUEUES];

    candidate_t promote_list[$];
    candidate_t demote_list[$];

    // entries whose descriptors still wait, which a walk must not take again
    bit promote_waiting[int];
    bit demote_waiting[int];

    // set when the last access asked for a relink
    bit last_request;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < ENTRIES; i++) begin
        table_entry[i] = '0;
        next_index[i] = NULL;
        prev_index[i] = NULL;
      end
      for (int q = 0; q < QUEUES; q++) begin
        head[q] = NULL;
        tail[q] = NULL;
      end
      epoch = 0;
      lifetime = 8;
      hold = 0;
      select = 1;
      debug_index = 0;
      accesses = 0;
      writes = 0;
      misses = 0;
      evictions = 0;
      relinks = 0;
      dropped = 0;
      promotions = 0;
      demotions = 0;
      drop = 0;
      promote_list.delete();
      demote_list.delete();
      promote_waiting.delete();
      demote_waiting.delete();
      snapshot();
    endfunction

    function void copy_from(hmu_model other);
      table_entry = other.table_entry;
      next_index = other.next_index;
      prev_index = other.prev_index;
      head = other.head;
      tail = other.tail;
      epoch = other.epoch;
      lifetime = other.lifetime;
      hold = other.hold;
      select = other.select;
      debug_index = other.debug_index;
      accesses = other.accesses;
      writes = other.writes;
      misses = other.misses;
      evictions = other.evictions;
      relinks = other.relinks;
      dropped = other.dropped;
      promotions = other.promotions;
      demotions = other.demotions;
      drop = other.drop;
      snapshot();
    endfunction

    function void snapshot();
      next_snapshot = next_index;
      prev_snapshot = prev_index;
      head_snapshot = head;
      tail_snapshot = tail;
      log.delete();
    endfunction

    // list operations

    function void list_remove(int index, int q);
      int p;
      int n;
      p = prev_index[index];
      n = next_index[index];
      if (p == NULL) head[q] = n;
      else next_index[p] = n;
      if (n == NULL) tail[q] = p;
      else prev_index[n] = p;
      prev_index[index] = NULL;
      next_index[index] = NULL;
    endfunction

    function void list_append(int index, int q);
      prev_index[index] = tail[q];
      next_index[index] = NULL;
      if (tail[q] == NULL) head[q] = index;
      else next_index[tail[q]] = index;
      tail[q] = index;
    endfunction

    function void list_rename();
      int old_head[QUEUES];
      int old_tail[QUEUES];
      old_head = head;
      old_tail = tail;
      if (old_tail[0] == NULL) begin
        head[0] = old_head[1];
        tail[0] = old_tail[1];
      end else if (old_head[1] == NULL) begin
        head[0] = old_head[0];
        tail[0] = old_tail[0];
      end else begin
        next_index[old_tail[0]] = old_head[1];
        prev_index[old_head[1]] = old_tail[0];
        head[0] = old_head[0];
        tail[0] = old_tail[1];
      end
      for (int q = 1; q < 7; q++) begin
        head[q] = old_head[q + 1];
        tail[q] = old_tail[q + 1];
      end
      head[7] = NULL;
      tail[7] = NULL;
    endfunction

    function int valid_count();
      int total;
      total = 0;
      foreach (table_entry[i]) begin
        if (table_entry[i].valid) total++;
      end
      return total;
    endfunction

    // requests, all taken; drops are found afterwards by resolve()

    function void request(op_kind_t kind, int index, int target);
      op_t op;
      entry_t e;
      e = table_entry[index];
      op.kind = kind;
      op.index = index;
      op.target = target;
      op.queue_before = e.queue;
      op.linked_before = e.linked;
      log.push_back(op);
      apply_op(op);
      if (kind == REQ_UNLINK) begin
        table_entry[index].linked = 0;
      end else begin
        table_entry[index].linked = 1;
        table_entry[index].queue = target[2:0];
      end
      relinks++;
      last_request = 1;
    endfunction

    function void apply_op(op_t op);
      case (op.kind)
        REQ_APPEND: list_append(op.index, op.target);
        REQ_MOVE: begin
          list_remove(op.index, int'(op.queue_before));
          list_append(op.index, op.target);
        end
        REQ_UNLINK: list_remove(op.index, int'(op.queue_before));
        OP_BOUNDARY: list_rename();
      endcase
    endfunction

    function void offer(int index);
      entry_t e;
      int target;
      e = table_entry[index];
      if (!e.valid) return;
      target = queue_of(e.count);
      if (e.parked) begin
        if (e.linked) request(REQ_UNLINK, index, int'(e.queue));
      end else if (!e.linked) begin
        request(REQ_APPEND, index, target);
      end else if (int'(e.queue) != target) begin
        request(REQ_MOVE, index, target);
      end
    endfunction

    // lazy halving

    function bit expired(bit [7:0] expiry);
      bit [7:0] ahead;
      ahead = epoch - expiry;
      return ahead >= 1 && ahead <= 127;
    endfunction

    function void halve(int index);
      entry_t e;
      e = table_entry[index];
      if (!e.valid || e.parity == epoch[0]) return;
      e.count = e.count >> 1;
      if (e.queue != 0) e.queue = e.queue - 1;
      e.parity = epoch[0];
      if (lifetime != 0 && expired(e.expiry)) e.count = e.count >> 1;
      table_entry[index] = e;
    endfunction

    // access record

    function void access(bit [39:0] page, bit write, bit tier);
      bit [9:0] word;
      bit [29:0] tag;
      int way0;
      int way1;
      int hit_index;
      int fill_index;
      entry_t e;
      word = word_of(page);
      tag = tag_of(page);
      way0 = index_of(word, 0);
      way1 = index_of(word, 1);
      halve(way0);
      halve(way1);
      accesses++;
      if (write) writes++;
      last_request = 0;
      hit_index = NULL;
      if (table_entry[way0].valid && table_entry[way0].tag == tag) hit_index = way0;
      else if (table_entry[way1].valid && table_entry[way1].tag == tag) hit_index = way1;
      if (hit_index != NULL) begin
        e = table_entry[hit_index];
        if (e.count != 8'hff) e.count = e.count + 1;
        e.tier = tier;
        e.expiry = epoch + lifetime;
        e.parked = 0;
        table_entry[hit_index] = e;
        offer(hit_index);
        return;
      end
      if (!table_entry[way0].valid) fill_index = way0;
      else if (!table_entry[way1].valid) fill_index = way1;
      else if (table_entry[way1].queue < table_entry[way0].queue) fill_index = way1;
      else fill_index = way0;
      e = table_entry[fill_index];
      misses++;
      if (e.valid) evictions++;
      e.valid = 1;
      e.tag = tag;
      e.count = 1;
      e.tier = tier;
      e.expiry = epoch + lifetime;
      e.parked = 0;
      e.parity = epoch[0];
      table_entry[fill_index] = e;
      offer(fill_index);
    endfunction

    // registers

    function void reg_write(bit [7:0] address, bit [31:0] data);
      case (address)
        8'h00: begin
          hold = data[0];
          select = data[1];
        end
        8'h04: lifetime = data[7:0];
        8'h10: accesses = 0;
        8'h14: writes = 0;
        8'h18: misses = 0;
        8'h1C: evictions = 0;
        8'h20: relinks = 0;
        8'h24: begin
          dropped = 0;
          drop = 0;
        end
        8'h28: promotions = 0;
        8'h2C: demotions = 0;
        8'h30: debug_index = data[10:0];
        default: ;
      endcase
    endfunction

    // predicted value and the mask of bits that are predicted
    function void reg_expect(bit [7:0] address, output bit [31:0] value, output bit [31:0] mask);
      mask = 32'hffff_ffff;
      value = 0;
      case (address)
        8'h00: value = {30'd0, select, hold};
        8'h04: value = {24'd0, lifetime};
        8'h08: begin
          value = {4'd0, 12'd0, 8'd0, epoch};
          mask = 32'hf000_ffff;
        end
        8'h0C: begin
          value = {28'd0, drop_flag(), 3'b001};
          mask = 32'hffff_fff9;
        end
        8'h10: value = accesses;
        8'h14: value = writes;
        8'h18: value = misses;
        8'h1C: value = evictions;
        8'h20: value = relinks;
        8'h24: value = dropped;
        8'h28: value = promotions;
        8'h2C: value = demotions;
        8'h30: value = {21'd0, debug_index};
        8'h34: value = table_entry[debug_index][31:0];
        8'h38: value = table_entry[debug_index][63:32];
        8'h3C: value = link_word(debug_index);
        8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54, 8'h58, 8'h5C: begin
          value = queue_word(int'(address[4:2]));
          mask = queue_mask(int'(address[4:2]));
        end
        default: value = 0;
      endcase
    endfunction

    // STATUS.DROP
    // the bench may take DROPPED from the design at a quiet point, where
    // DROP equals (DROPPED != 0), so a nonzero count also sets the flag
    function bit drop_flag();
      return drop || dropped != 0;
    endfunction

    function bit [31:0] link_word(int index);
      return {8'd0, pointer(next_index[index]), pointer(prev_index[index])};
    endfunction

    function bit [31:0] queue_word(int q);
      return {4'd0, pointer(tail[q]), 4'd0, pointer(head[q])};
    endfunction

    // a null pointer is known only by its valid bit
    function bit [31:0] queue_mask(int q);
      bit [31:0] mask;
      mask = 32'hffff_ffff;
      if (tail[q] == NULL) mask[26:16] = 0;
      if (head[q] == NULL) mask[10:0] = 0;
      return mask;
    endfunction

    // epoch: walks, marks, boundary, sweep

    // room is what the candidate lists still have free at the window; it
    // is less than CANDIDATES only while descriptors of the last epoch wait
    function void walk(int promote_room, int demote_room);
      int index;
      int steps;
      entry_t e;
      promote_list.delete();
      demote_list.delete();
      if (!select) return;
      index = head[7];
      steps = 0;
      while (index != NULL && steps < 2 * CANDIDATES && promote_list.size() < promote_room) begin
        e = table_entry[index];
        steps++;
        if (e.valid && !e.parked && e.queue == 7 && queue_of(e.count) == 7 && e.tier && !promote_waiting.exists(index)) begin
          candidate_t c;
          c.page = page_of(index, e.tag);
          c.count = e.count;
          c.index = index;
          promote_list.push_back(c);
        end
        index = next_index[index];
      end
      index = tail[0];
      steps = 0;
      while (index != NULL && steps < 2 * CANDIDATES && demote_list.size() < demote_room) begin
        e = table_entry[index];
        steps++;
        if (e.valid && !e.parked && e.queue == 0 && queue_of(e.count) == 0 && !e.tier && !demote_waiting.exists(index)) begin
          candidate_t c;
          c.page = page_of(index, e.tag);
          c.count = e.count;
          c.index = index;
          demote_list.push_back(c);
        end
        index = prev_index[index];
      end
    endfunction

    // a page replaced since its walk keeps the new page unparked
    function void mark(candidate_t c);
      entry_t e;
      e = table_entry[c.index];
      if (!e.valid || e.tag != tag_of(c.page)) return;
      table_entry[c.index].parked = 1;
      offer(c.index);
    endfunction

    function void mark_all();
      foreach (promote_list[i]) mark(promote_list[i]);
      foreach (demote_list[i]) mark(demote_list[i]);
    endfunction

    function void boundary();
      op_t op;
      op.kind = OP_BOUNDARY;
      op.index = NULL;
      op.target = NULL;
      log.push_back(op);
      list_rename();
      epoch++;
    endfunction

    function void sweep();
      for (int s = 0; s < WORDS; s++) begin
        int way0;
        int way1;
        way0 = index_of(s[9:0], 0);
        way1 = index_of(s[9:0], 1);
        halve(way0);
        halve(way1);
        offer(way0);
        offer(way1);
      end
    endfunction

    // one whole epoch with no records: the walks of this epoch, the
    // boundary and the sweep of the next one
    function void epoch_step(int promote_room = CANDIDATES, int demote_room = CANDIDATES);
      walk(promote_room, demote_room);
      mark_all();
      close_epoch();
    endfunction

    function void close_epoch();
      boundary();
      sweep();
    endfunction

    // drop resolution: every entry with a logged request either took it
    // (the state now held) or lost it (the state before); the lists are
    // then rebuilt from the snapshot with the taken requests only
    function int resolve(const ref entry_t observed[ENTRIES], output string problem);
      bit lost[ENTRIES];
      bit seen[ENTRIES];
      int requests[ENTRIES];
      int lost_count;
      problem = "";
      lost_count = 0;
      foreach (lost[i]) begin
        lost[i] = 0;
        seen[i] = 0;
        requests[i] = 0;
      end
      foreach (log[k]) begin
        if (log[k].kind != OP_BOUNDARY) requests[log[k].index]++;
      end
      foreach (log[k]) begin
        int i;
        entry_t now;
        if (log[k].kind == OP_BOUNDARY) continue;
        i = log[k].index;
        if (seen[i]) continue;
        seen[i] = 1;
        now = table_entry[i];
        if (observed[i].linked == now.linked && (!now.linked || observed[i].queue == now.queue)) continue;
        if (log[k].kind == REQ_UNLINK) begin
          if (observed[i].linked == 1 && observed[i].queue == now.queue) begin
            lost[i] = 1;
            continue;
          end
        end else begin
          bit [2:0] queue_prior;
          queue_prior = log[k].queue_before;
          if (log[k].kind == REQ_MOVE || log[k].linked_before) begin
            if (observed[i].linked == log[k].linked_before && observed[i].queue == queue_prior) begin
              lost[i] = 1;
              continue;
            end
          end else if (observed[i].linked == 0) begin
            lost[i] = 1;
            continue;
          end
        end
        if (problem == "") problem = $sformatf("entry %0d: linked %0d queue %0d is neither the state with its relink nor the one without", i, observed[i].linked, observed[i].queue);
      end
      foreach (lost[i]) begin
        if (lost[i]) lost_count++;
      end
      if (lost_count == 0) begin
        log.delete();
        return 0;
      end
      next_index = next_snapshot;
      prev_index = prev_snapshot;
      head = head_snapshot;
      tail = tail_snapshot;
      foreach (log[k]) begin
        if (log[k].kind != OP_BOUNDARY && lost[log[k].index]) continue;
        apply_op(log[k]);
      end
      foreach (lost[i]) begin
        if (lost[i]) begin
          table_entry[i].linked = observed[i].linked;
          table_entry[i].queue = observed[i].queue;
          relinks -= requests[i];
        end
      end
      dropped += lost_count;
      drop = 1;
      snapshot();
      return lost_count;
    endfunction

  endclass

endpackage
