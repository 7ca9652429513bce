module hmu_table
  import hmu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [BANKS-1:0] bank_rst,
  input  logic scan_en,
  output logic init_done,

  // access slots at c1
  input  logic slot_valid,
  output logic slot_ready,
  input  logic [63:0] slot_data,
  output logic pipe_empty,
  output logic idle,

  input  logic [EPOCH_W-1:0] epoch_number,
  input  logic epoch_boundary,
  input  logic [EPOCH_W-1:0] lifetime,

  // sweep
  input  logic sweep_valid,
  input  logic sweep_urgent,
  input  logic [WORD_W-1:0] sweep_word,
  output logic sweep_ready,

  // selector walk reads and marks
  input  logic select_valid,
  output logic select_ready,
  input  logic select_mark,
  input  logic [INDEX_W-1:0] select_index,
  input  logic [TAG_W-1:0] select_tag,
  output logic select_rsp_valid,
  output logic [INDEX_W-1:0] select_rsp_index,
  output entry_t select_rsp_entry,

  // debug reads
  input  logic debug_valid,
  output logic debug_ready,
  input  logic [INDEX_W-1:0] debug_index,
  output logic debug_rsp_valid,
  output entry_t debug_rsp_entry,

  // relink requests
  output logic [1:0] relink_push,
  output relink_t [1:0] relink_request,
  input  logic [RELINK_COUNT_W-1:0] relink_held,

  // statistics
  output logic stat_access,
  output logic stat_write,
  output logic stat_miss,
  output logic stat_eviction,
  output logic [2:0] stat_dropped,

  // table macros
  output logic [BANKS-1:0] ram_ce,
  output logic [BANKS-1:0] ram_we,
  output logic [BANKS-1:0][SET_W-1:0] ram_addr,
  output logic [BANKS-1:0][TABLE_W-1:0] ram_wdata,
  input  logic [BANKS-1:0][TABLE_W-1:0] ram_rdata
);

  // init of the macros
  logic [SET_W-1:0] init_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 1'b1;
      if (init_set == '1) begin
        init_done <= 1'b1;
      end
    end
  end

  // the table sees the epoch two cycles late, so c3 can halve for the epoch of c4
  logic [EPOCH_W-1:0] c3_epoch;
  logic [EPOCH_W-1:0] c4_epoch;
  logic epoch_change;

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_epoch <= '0;
      c4_epoch <= '0;
    end else begin
      c3_epoch <= epoch_number;
      c4_epoch <= c3_epoch;
    end
  end

  // the epoch number steps only in the cycle of the boundary strobe, which
  // comes from a register and so keeps the number compare off the bank
  // arbitration
  assign epoch_change = epoch_boundary;

  // c1 hash
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_W-1:0] slot_word;

  assign slot = slot_data;
  assign slot_word = page_word(slot.page);

  // c2 record register
  logic record_valid;
  logic record_fresh;
  logic [BANK_W-1:0] record_bank;
  logic [SET_W-1:0] record_set;
  logic [TAG_W-1:0] record_tag;
  logic record_tier;
  logic record_write;
  logic record_issue;

  assign slot_ready = init_done && (!record_valid || record_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_fresh <= 1'b0;
      record_bank <= '0;
      record_set <= '0;
      record_tag <= '0;
      record_tier <= 1'b0;
      record_write <= 1'b0;
    end else if (slot_valid && slot_ready) begin
      record_valid <= 1'b1;
      record_fresh <= 1'b1;
      record_bank <= slot_word[BANK_W-1:0];
      record_set <= slot_word[WORD_W-1:BANK_W];
      record_tag <= page_tag(slot.page);
      record_tier <= slot.tier;
      record_write <= slot.write;
    end else begin
      record_fresh <= 1'b0;
      if (record_issue) begin
        record_valid <= 1'b0;
      end
    end
  end

  // banks
  logic [BANKS-1:0] sweep_grant;
  logic [BANKS-1:0] record_grant;
  logic [BANKS-1:0] debug_grant;
  logic [BANKS-1:0] select_grant;
  logic [BANKS-1:0] bank_record_valid;
  logic [BANKS-1:0] bank_record_write;
  logic [BANKS-1:0] bank_record_miss;
  logic [BANKS-1:0] bank_record_eviction;
  logic [BANKS-1:0] record_offer;
  relink_t [BANKS-1:0] record_relink;
  logic [BANKS-1:0] mark_offer;
  logic [BANKS-1:0] mark_present;
  logic [BANKS-1:0] sweep_present;
  relink_t [BANKS-1:0] mark_relink;
  logic [BANKS-1:0][WAYS-1:0] sweep_offer;
  relink_t [BANKS-1:0][WAYS-1:0] sweep_relink;
  logic [BANKS-1:0] walk_valid;
  logic [BANKS-1:0][INDEX_W-1:0] walk_index;
  entry_t [BANKS-1:0] walk_entry;
  logic [BANKS-1:0] bank_debug_valid;
  entry_t [BANKS-1:0] debug_entry;
  logic [BANKS-1:0] record_busy;
  logic [BANKS-1:0] bank_busy;
  logic record_accept;
  logic mark_accept;
  logic [WAYS-1:0] sweep_accept;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    hmu_table_bank #(
      .BANK (BANK_W'(bank))
    ) u_bank (
      .clk                 (clk),
      .rst                 (bank_rst[bank]),
      .scan_en             (scan_en),
      .init_done           (init_done),
      .init_set            (init_set),
      .sweep_request       (sweep_valid && (sweep_word[BANK_W-1:0] == BANK_W'(bank))),
      .sweep_urgent        (sweep_urgent),
      .sweep_set           (sweep_word[WORD_W-1:BANK_W]),
      .record_request      (record_valid && (record_bank == BANK_W'(bank))),
      .record_fresh        (record_fresh),
      .record_set          (record_set),
      .record_tag          (record_tag),
      .record_tier         (record_tier),
      .record_write        (record_write),
      .debug_request       (debug_valid && (debug_index[INDEX_W-1:INDEX_W-BANK_W] == BANK_W'(bank))),
      .debug_set           (debug_index[SET_W:1]),
      .debug_way           (debug_index[0]),
      .select_request      (select_valid && (select_index[INDEX_W-1:INDEX_W-BANK_W] == BANK_W'(bank))),
      .select_mark         (select_mark),
      .select_set          (select_index[SET_W:1]),
      .select_way          (select_index[0]),
      .select_tag          (select_tag),
      .sweep_grant         (sweep_grant[bank]),
      .record_grant        (record_grant[bank]),
      .debug_grant         (debug_grant[bank]),
      .select_grant        (select_grant[bank]),
      .epoch_change        (epoch_change),
      .c3_epoch            (c3_epoch),
      .c4_epoch            (c4_epoch),
      .lifetime            (lifetime),
      .record_valid        (bank_record_valid[bank]),
      .record_write_access (bank_record_write[bank]),
      .record_miss         (bank_record_miss[bank]),
      .record_eviction     (bank_record_eviction[bank]),
      .record_offer        (record_offer[bank]),
      .record_relink       (record_relink[bank]),
      .record_accept       (record_accept),
      .mark_present        (mark_present[bank]),
      .sweep_present       (sweep_present[bank]),
      .mark_offer          (mark_offer[bank]),
      .mark_relink         (mark_relink[bank]),
      .mark_accept         (mark_accept),
      .sweep_offer         (sweep_offer[bank]),
      .sweep_relink        (sweep_relink[bank]),
      .sweep_accept        (sweep_accept),
      .walk_valid          (walk_valid[bank]),
      .walk_index          (walk_index[bank]),
      .walk_entry          (walk_entry[bank]),
      .debug_valid         (bank_debug_valid[bank]),
      .debug_entry         (debug_entry[bank]),
      .record_busy         (record_busy[bank]),
      .busy                (bank_busy[bank]),
      .ram_ce              (ram_ce[bank]),
      .ram_we              (ram_we[bank]),
      .ram_addr            (ram_addr[bank]),
      .ram_wdata           (ram_wdata[bank]),
      .ram_rdata           (ram_rdata[bank])
    );
  end

  assign record_issue = |record_grant;
  assign sweep_ready = |sweep_grant;
  assign debug_ready = |debug_grant;
  assign select_ready = |select_grant;

  // room is taken in the order record, mark, sweep way 0, sweep way 1. each
  // claim rests on which operations stand in c4, known from registers at the
  // start of the cycle, and not on whether the ones ahead offer a request;
  // that keeps the other banks' c4 results out of this bank's write data
  logic [1:0] relink_room;
  logic [RELINK_COUNT_W-1:0] relink_occupied;
  logic [2:0] taken_total;
  logic [1:0] push_count;
  logic record_present;
  logic mark_in_c4;
  logic sweep_in_c4;
  logic [1:0] before_sweep;

  // room in the relink FIFO: its written entries, from the link unit's
  // register, and the pushes staged here, from this unit's own register of
  // their number, so that no wire to the FIFO and back lies on the claims
  assign relink_occupied = relink_held + RELINK_COUNT_W'(push_count[0]) + RELINK_COUNT_W'(push_count[1]);

  always_comb begin
    if (relink_occupied <= RELINK_COUNT_W'(RELINK_DEPTH - 2)) begin
      relink_room = 2'd2;
    end else if (relink_occupied == RELINK_COUNT_W'(RELINK_DEPTH - 1)) begin
      relink_room = 2'd1;
    end else begin
      relink_room = 2'd0;
    end
  end

  assign record_present = |bank_record_valid;
  assign mark_in_c4 = |mark_present;
  assign sweep_in_c4 = |sweep_present;
  assign record_accept = (relink_room != 2'd0);
  assign mark_accept = (relink_room > {1'b0, record_present});
  assign before_sweep = {1'b0, record_present} + {1'b0, mark_in_c4};
  assign sweep_accept[0] = (relink_room > before_sweep);
  assign sweep_accept[1] = ({1'b0, relink_room} > ({1'b0, before_sweep} + {2'b0, sweep_in_c4}));

  // offers are registered in each bank at the end of c4 and packed into the
  // two relink slots in the next cycle, so that the late c4 result of a bank
  // crosses no wire to the link unit in its own cycle. a bank holds one
  // operation, so it offers in slot 0 (record, mark or sweep way 0) and, for a
  // sweep, in slot 1 (way 1)
  logic [BANKS-1:0] c5_record;
  logic [BANKS-1:0] c5_mark;
  logic [BANKS-1:0][WAYS-1:0] c5_sweep;
  relink_t [BANKS-1:0][WAYS-1:0] c5_relink;
  // the payload registers leave out what every offer of a cycle shares or
  // what the bank fixes: the epoch parity and the bank bits of the index
  localparam int HELD_W = $bits(relink_t) - BANK_W - 1;
  logic [BANKS-1:0][WAYS-1:0][HELD_W-1:0] c5_held;
  logic c5_parity;
  logic [BANKS-1:0][WAYS-1:0] c5_dropped;
  logic [BANKS-1:0][WAYS-1:0] offer_taken;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_offer
    logic [WAYS-1:0] offered;
    logic [WAYS-1:0] taken;
    relink_t first;

    assign offer_taken[bank] = taken;

    assign offered[0] = record_offer[bank] || mark_offer[bank] || sweep_offer[bank][0];
    assign offered[1] = sweep_offer[bank][1];
    assign taken[0] = (record_offer[bank] && record_accept) || (mark_offer[bank] && mark_accept)
                   || (sweep_offer[bank][0] && sweep_accept[0]);
    assign taken[1] = sweep_offer[bank][1] && sweep_accept[1];
    assign first = record_offer[bank] ? record_relink[bank] : (mark_offer[bank] ? mark_relink[bank] : sweep_relink[bank][0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        c5_record[bank] <= 1'b0;
        c5_mark[bank] <= 1'b0;
        c5_sweep[bank] <= '0;
        c5_dropped[bank] <= '0;
      end else begin
        c5_record[bank] <= record_offer[bank] && record_accept;
        c5_mark[bank] <= mark_offer[bank] && mark_accept;
        c5_sweep[bank] <= sweep_offer[bank] & sweep_accept;
        c5_dropped[bank] <= offered & ~taken;
      end
    end

    // payloads load only with an offer
    always_ff @(posedge clk) begin
      if (rst) begin
        c5_held[bank] <= '0;
      end else begin
        if (offered[0]) begin
          c5_held[bank][0] <= {first.kind, first.index[INDEX_W-BANK_W-1:0], first.from_queue, first.to_queue};
        end
        if (offered[1]) begin
          c5_held[bank][1] <= {sweep_relink[bank][1].kind, sweep_relink[bank][1].index[INDEX_W-BANK_W-1:0],
                               sweep_relink[bank][1].from_queue, sweep_relink[bank][1].to_queue};
        end
      end
    end

    for (genvar slot = 0; slot < WAYS; slot++) begin : g_slot
      assign c5_relink[bank][slot] = {c5_held[bank][slot][HELD_W-1 -: 2], BANK_W'(bank),
                                      c5_held[bank][slot][HELD_W-3:0], c5_parity};
    end
  end

  // the number of pushes is also registered as such, so that the relink
  // FIFO's room, which every bank's c4 reads, starts from one register
  // beside the FIFO and not from the banks' offer registers
  always_comb begin
    taken_total = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      taken_total = taken_total + {2'b0, offer_taken[bank][0]} + {2'b0, offer_taken[bank][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_count <= '0;
    end else begin
      push_count <= {taken_total >= 3'd2, taken_total >= 3'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c5_parity <= 1'b0;
    end else begin
      c5_parity <= c4_epoch[0];
    end
  end

  // packing, one cycle after c4
  logic [3:0] accepted;
  relink_t [3:0] payload;

  always_comb begin
    accepted = '0;
    payload = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      accepted[0] = accepted[0] || c5_record[bank];
      accepted[1] = accepted[1] || c5_mark[bank];
      accepted[2] = accepted[2] || c5_sweep[bank][0];
      accepted[3] = accepted[3] || c5_sweep[bank][1];
      payload[0] = payload[0] | ({$bits(relink_t){c5_record[bank]}} & c5_relink[bank][0]);
      payload[1] = payload[1] | ({$bits(relink_t){c5_mark[bank]}} & c5_relink[bank][0]);
      payload[2] = payload[2] | ({$bits(relink_t){c5_sweep[bank][0]}} & c5_relink[bank][0]);
      payload[3] = payload[3] | ({$bits(relink_t){c5_sweep[bank][1]}} & c5_relink[bank][1]);
    end
  end

  logic [1:0] packed_push;

  always_comb begin
    logic filled;
    packed_push = '0;
    relink_request = '0;
    filled = 1'b0;
    for (int request = 0; request < 4; request++) begin
      if (accepted[request]) begin
        if (!filled) begin
          packed_push[0] = 1'b1;
          relink_request[0] = payload[request];
          filled = 1'b1;
        end else begin
          packed_push[1] = 1'b1;
          relink_request[1] = payload[request];
        end
      end
    end
  end

  assign relink_push = push_count;

  // statistics, one cycle after c4
  always_comb begin
    stat_dropped = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      stat_dropped = stat_dropped + {2'b0, c5_dropped[bank][0]} + {2'b0, c5_dropped[bank][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_access <= 1'b0;
      stat_write <= 1'b0;
      stat_miss <= 1'b0;
      stat_eviction <= 1'b0;
    end else begin
      stat_access <= |bank_record_valid;
      stat_write <= |bank_record_write;
      stat_miss <= |bank_record_miss;
      stat_eviction <= |bank_record_eviction;
    end
  end

  // read responses, one cycle after c4
  always_ff @(posedge clk) begin
    if (rst) begin
      select_rsp_valid <= 1'b0;
      select_rsp_index <= '0;
      select_rsp_entry <= '0;
      debug_rsp_valid <= 1'b0;
      debug_rsp_entry <= '0;
    end else begin
      select_rsp_valid <= |walk_valid;
      debug_rsp_valid <= |bank_debug_valid;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (walk_valid[bank]) begin
          select_rsp_index <= walk_index[bank];
          select_rsp_entry <= walk_entry[bank];
        end
        if (bank_debug_valid[bank]) begin
          debug_rsp_entry <= debug_entry[bank];
        end
      end
    end
  end

  // a record counts as in the pipe until its statistics are out
  assign pipe_empty = !record_valid && !(|record_busy) && !stat_access;
  assign idle = init_done && !record_valid && !(|bank_busy) && !select_rsp_valid && !debug_rsp_valid;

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

  assert property (@(posedge clk) disable iff (checks_off) $onehot0(bank_record_valid))
    else $error("two records in c4");

  assert property (@(posedge clk) disable iff (checks_off) epoch_change == (epoch_number != c3_epoch))
    else $error("epoch strobe and epoch number disagree");

  // the requests taken in c4 fit the room, and the registered count equals
  // the packed slots
  assert property (@(posedge clk) disable iff (checks_off) taken_total <= {1'b0, relink_room})
    else $error("relink requests taken beyond the room");

  assert property (@(posedge clk) disable iff (checks_off) relink_push == packed_push)
    else $error("relink push count differs from the packed slots");

  assert property (@(posedge clk) disable iff (checks_off) !(relink_push[1] && !relink_push[0]))
    else $error("relink slot 1 used before slot 0");
`endif

endmodule
