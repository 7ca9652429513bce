module hmu_table
  import hmu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic init_done,

  // access slots at c1
  input  logic slot_valid,
  output logic slot_ready,
  input  logic [63:0] slot_data,
  output logic pipe_empty,
  output logic idle,

  input  logic [EPOCH_W-1:0] epoch_number,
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
  input  logic [1:0] relink_room,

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

  assign epoch_change = (epoch_number != c3_epoch);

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
      .rst                 (rst),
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

  // relink offers, one of each class per cycle at most
  logic any_record;
  logic any_mark;
  logic [WAYS-1:0] any_sweep;
  relink_t record_payload;
  relink_t mark_payload;
  relink_t [WAYS-1:0] sweep_payload;

  always_comb begin
    any_record = 1'b0;
    any_mark = 1'b0;
    any_sweep = '0;
    record_payload = '0;
    mark_payload = '0;
    sweep_payload = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      any_record = any_record || record_offer[bank];
      any_mark = any_mark || mark_offer[bank];
      any_sweep = any_sweep | sweep_offer[bank];
      record_payload = record_payload | ({$bits(relink_t){record_offer[bank]}} & record_relink[bank]);
      mark_payload = mark_payload | ({$bits(relink_t){mark_offer[bank]}} & mark_relink[bank]);
      for (int way = 0; way < WAYS; way++) begin
        sweep_payload[way] = sweep_payload[way] | ({$bits(relink_t){sweep_offer[bank][way]}} & sweep_relink[bank][way]);
      end
    end
  end

  // room is taken in the order record, mark, sweep way 0, sweep way 1. each
  // claim rests on which operations stand in c4, known from registers at the
  // start of the cycle, and not on whether the ones ahead offer a request;
  // that keeps the other banks' c4 results out of this bank's write data
  logic record_present;
  logic mark_in_c4;
  logic sweep_in_c4;
  logic [1:0] before_sweep;

  assign record_present = |bank_record_valid;
  assign mark_in_c4 = |mark_present;
  assign sweep_in_c4 = |sweep_present;
  assign record_accept = (relink_room != 2'd0);
  assign mark_accept = (relink_room > {1'b0, record_present});
  assign before_sweep = {1'b0, record_present} + {1'b0, mark_in_c4};
  assign sweep_accept[0] = (relink_room > before_sweep);
  assign sweep_accept[1] = ({1'b0, relink_room} > ({1'b0, before_sweep} + {2'b0, sweep_in_c4}));

  logic [3:0] offered;
  logic [3:0] accepted;
  relink_t [3:0] payload;

  assign offered = {any_sweep[1], any_sweep[0], any_mark, any_record};
  assign accepted = offered & {sweep_accept[1], sweep_accept[0], mark_accept, record_accept};
  assign payload = {sweep_payload[1], sweep_payload[0], mark_payload, record_payload};

  always_comb begin
    logic filled;
    relink_push = '0;
    relink_request = '0;
    filled = 1'b0;
    for (int request = 0; request < 4; request++) begin
      if (accepted[request]) begin
        if (!filled) begin
          relink_push[0] = 1'b1;
          relink_request[0] = payload[request];
          filled = 1'b1;
        end else begin
          relink_push[1] = 1'b1;
          relink_request[1] = payload[request];
        end
      end
    end
  end

  // statistics, one cycle after c4
  logic [2:0] dropped;

  always_comb begin
    dropped = '0;
    for (int request = 0; request < 4; request++) begin
      dropped = dropped + {2'b0, offered[request] && !accepted[request]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_access <= 1'b0;
      stat_write <= 1'b0;
      stat_miss <= 1'b0;
      stat_eviction <= 1'b0;
      stat_dropped <= '0;
    end else begin
      stat_access <= |bank_record_valid;
      stat_write <= |bank_record_write;
      stat_miss <= |bank_record_miss;
      stat_eviction <= |bank_record_eviction;
      stat_dropped <= dropped;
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
  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) $onehot0(bank_record_valid))
    else $error("two records in c4");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(relink_push[0] && (relink_room == 2'd0)))
    else $error("relink push without room");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(relink_push[1] && (relink_room != 2'd2)))
    else $error("second relink push without room");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(relink_push[1] && !relink_push[0]))
    else $error("relink slot 1 used before slot 0");
`endif

endmodule
