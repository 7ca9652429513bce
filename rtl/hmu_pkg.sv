package hmu_pkg;

  // sizes
  localparam int PAGE_W = 40;
  localparam int TAG_W = 30;
  localparam int SET_W = 8;
  localparam int BANK_W = 2;
  localparam int BANKS = 4;
  localparam int WAYS = 2;
  localparam int WORD_W = 10;
  localparam int INDEX_W = 11;
  localparam int PTR_W = 12;
  localparam int COUNT_W = 8;
  localparam int QUEUE_W = 3;
  localparam int QUEUES = 8;
  localparam int EPOCH_W = 8;
  localparam int CYCLE_W = 12;
  localparam int TABLE_W = 128;
  localparam int LINK_W = 64;

  // record slot types
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_ACCESS = 2'd1;
  localparam logic [1:0] SLOT_REG_WRITE = 2'd2;
  localparam logic [1:0] SLOT_REG_READ = 2'd3;

  // descriptor kinds
  localparam logic [1:0] DESC_PROMOTE = 2'd1;
  localparam logic [1:0] DESC_DEMOTE = 2'd2;
  localparam logic [1:0] DESC_REGISTER = 2'd3;

  // tiers
  localparam logic TIER_FAST = 1'b0;
  localparam logic TIER_SLOW = 1'b1;

  // register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_LIFETIME = 8'h04;
  localparam logic [7:0] REG_EPOCH = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_ACCESSES = 8'h10;
  localparam logic [7:0] REG_WRITES = 8'h14;
  localparam logic [7:0] REG_MISSES = 8'h18;
  localparam logic [7:0] REG_EVICTIONS = 8'h1C;
  localparam logic [7:0] REG_RELINKS = 8'h20;
  localparam logic [7:0] REG_DROPPED = 8'h24;
  localparam logic [7:0] REG_PROMOTIONS = 8'h28;
  localparam logic [7:0] REG_DEMOTIONS = 8'h2C;
  localparam logic [7:0] REG_DEBUG_INDEX = 8'h30;
  localparam logic [7:0] REG_DEBUG_ENTRY_LO = 8'h34;
  localparam logic [7:0] REG_DEBUG_ENTRY_HI = 8'h38;
  localparam logic [7:0] REG_DEBUG_LINK = 8'h3C;
  localparam logic [7:0] REG_QUEUE_BASE = 8'h40;

  // reset values
  localparam logic [31:0] CTRL_RESET = 32'h0000_0002;
  localparam logic [7:0] LIFETIME_RESET = 8'd8;

  // record slot
  typedef struct packed {
    logic [1:0] kind;
    logic write;
    logic tier;
    logic [19:0] reserved;
    logic [PAGE_W-1:0] page;
  } slot_t;

  // register slot, same width as slot_t
  typedef struct packed {
    logic [1:0] kind;
    logic [21:0] reserved;
    logic [7:0] address;
    logic [31:0] data;
  } reg_slot_t;

  // one way of a table word
  typedef struct packed {
    logic [9:0] reserved;
    logic [TAG_W-1:0] tag;
    logic [EPOCH_W-1:0] expiry;
    logic [COUNT_W-1:0] count;
    logic [QUEUE_W-1:0] queue;
    logic tier;
    logic parity;
    logic parked;
    logic linked;
    logic valid;
  } entry_t;

  // list pointer: valid bit over an entry index, so zero is null
  typedef struct packed {
    logic valid;
    logic [INDEX_W-1:0] index;
  } ptr_t;

  // one way of a link word
  typedef struct packed {
    logic [7:0] reserved;
    ptr_t next;
    ptr_t prev;
  } link_t;

  // relink request kinds
  // copies of the core logic reset, one for each group of units
  localparam int RESET_COPIES = 8;
  localparam int RESET_TABLE = 0;
  localparam int RESET_BANK = 1;
  localparam int RESET_LINK = 5;
  localparam int RESET_SELECT = 6;
  localparam int RESET_CONTROL = 7;
  localparam int RELINK_DEPTH = 16;
  localparam int RELINK_COUNT_W = $clog2(RELINK_DEPTH) + 1;
  localparam logic [1:0] RELINK_MOVE = 2'd0;
  localparam logic [1:0] RELINK_APPEND = 2'd1;
  localparam logic [1:0] RELINK_UNLINK = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [INDEX_W-1:0] index;
    logic [QUEUE_W-1:0] from_queue;
    logic [QUEUE_W-1:0] to_queue;
    logic parity;
  } relink_t;

  // descriptor
  typedef struct packed {
    logic [1:0] kind;
    logic [13:0] reserved;
    logic [COUNT_W-1:0] count;
    logic [PAGE_W-1:0] page;
  } desc_t;

  // page hash: low ten bits folded with the tag give {set, bank}
  function automatic logic [WORD_W-1:0] fold_tag(input logic [TAG_W-1:0] tag);
    fold_tag = tag[9:0] ^ tag[19:10] ^ tag[29:20];
  endfunction

  function automatic logic [WORD_W-1:0] page_word(input logic [PAGE_W-1:0] page);
    page_word = page[9:0] ^ fold_tag(page[PAGE_W-1:10]);
  endfunction

  function automatic logic [TAG_W-1:0] page_tag(input logic [PAGE_W-1:0] page);
    page_tag = page[PAGE_W-1:10];
  endfunction

  function automatic logic [PAGE_W-1:0] rebuild_page(input logic [TAG_W-1:0] tag, input logic [WORD_W-1:0] word);
    rebuild_page = {tag, word ^ fold_tag(tag)};
  endfunction

  // queue of a count: floor(log2), with count 0 in queue 0
  function automatic logic [QUEUE_W-1:0] count_queue(input logic [COUNT_W-1:0] count);
    logic [QUEUE_W-1:0] queue;
    queue = '0;
    for (int bit_index = 1; bit_index < COUNT_W; bit_index++) begin
      if (count[bit_index]) begin
        queue = QUEUE_W'(bit_index);
      end
    end
    count_queue = queue;
  endfunction

  // expiry has passed when the epoch is 1 to 127 ahead of it
  function automatic logic expired(input logic [EPOCH_W-1:0] epoch, input logic [EPOCH_W-1:0] expiry);
    logic [EPOCH_W-1:0] age;
    age = epoch - expiry;
    expired = (age != '0) && !age[EPOCH_W-1];
  endfunction

endpackage
