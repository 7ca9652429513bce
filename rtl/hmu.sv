module hmu
  import hmu_pkg::*;
#(
  parameter int CANDIDATES = 32
) (
  input  logic clk_core,
  input  logic clk_fabric,
  input  logic rst_core_n,
  input  logic rst_fabric_n,

  // record stream, fabric clock
  input  logic rec_valid,
  output logic rec_ready,
  input  logic [127:0] rec_data,

  // descriptor stream, core clock
  output logic desc_valid,
  input  logic desc_ready,
  output logic [63:0] desc_data,

  // scan
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // core reset and readiness
  logic core_rst;
  logic [RESET_COPIES-1:0] core_rst_copy;
  logic table_init_done;
  logic link_init_done;
  logic init_done;

  // access slots into the table pipeline
  logic slot_valid;
  logic slot_ready;
  logic [63:0] slot_data;

  // register slots
  logic reg_valid;
  logic reg_ready;
  logic reg_write;
  logic [7:0] reg_address;
  logic [31:0] reg_wdata;
  logic table_pipe_empty;

  // register responses
  logic rsp_valid;
  logic rsp_ready;
  logic [63:0] rsp_desc;

  // control
  logic ctrl_hold;
  logic ctrl_select;
  logic [EPOCH_W-1:0] lifetime;

  // epoch
  logic [EPOCH_W-1:0] epoch_number;
  logic [CYCLE_W-1:0] epoch_cycle;
  logic epoch_boundary;
  logic epoch_drain;
  logic walk_start;
  logic walk_window;
  logic sweep_valid;
  logic sweep_urgent;
  logic sweep_ready;
  logic [WORD_W-1:0] sweep_word;
  logic sweep_done;

  // relink requests
  logic [1:0] relink_push;
  relink_t [1:0] relink_request;
  logic [RELINK_COUNT_W-1:0] relink_held;

  // selector reads and marks
  logic select_valid;
  logic select_ready;
  logic select_mark;
  logic [INDEX_W-1:0] select_index;
  logic [TAG_W-1:0] select_tag;
  logic select_rsp_valid;
  logic [INDEX_W-1:0] select_rsp_index;
  entry_t select_rsp_entry;
  logic walk_link_valid;
  logic walk_link_ready;
  logic [INDEX_W-1:0] walk_link_index;
  logic walk_link_rsp_valid;
  link_t walk_link_rsp;

  // debug reads
  logic debug_table_valid;
  logic debug_table_ready;
  logic debug_link_valid;
  logic debug_link_ready;
  logic [INDEX_W-1:0] debug_index;
  logic debug_table_rsp_valid;
  entry_t debug_table_rsp;
  logic debug_link_rsp_valid;
  link_t debug_link_rsp;

  // queue heads and tails
  ptr_t [QUEUES-1:0] queue_head;
  ptr_t [QUEUES-1:0] queue_tail;

  // descriptors
  logic promote_valid;
  logic promote_ready;
  logic [63:0] promote_desc;
  logic demote_valid;
  logic demote_ready;
  logic [63:0] demote_desc;

  // status events
  logic stat_access;
  logic stat_write;
  logic stat_miss;
  logic stat_eviction;
  logic [2:0] stat_dropped;
  logic stat_relink;
  logic stat_promotion;
  logic stat_demotion;
  logic table_idle;
  logic link_idle;
  logic select_idle;

  // table macro ports
  logic [BANKS-1:0] table_ce;
  logic [BANKS-1:0] table_we;
  logic [BANKS-1:0][SET_W-1:0] table_addr;
  logic [BANKS-1:0][TABLE_W-1:0] table_wdata;
  logic [BANKS-1:0][TABLE_W-1:0] table_rdata;

  // link macro ports
  logic [BANKS-1:0] link_ce;
  logic [BANKS-1:0] link_we;
  logic [BANKS-1:0][SET_W-1:0] link_addr;
  logic [BANKS-1:0][LINK_W-1:0] link_wdata;
  logic [BANKS-1:0][LINK_W-1:0] link_rdata;

  assign init_done = table_init_done && link_init_done;

  // scan outputs are driven once the chains are stitched
  assign scan_out = '0;

  hmu_ingress u_ingress (
    .clk_fabric       (clk_fabric),
    .clk_core         (clk_core),
    .rst_fabric_n     (rst_fabric_n),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .core_rst         (core_rst),
    .core_rst_copy    (core_rst_copy),
    .init_done        (init_done),
    .slot_valid       (slot_valid),
    .slot_ready       (slot_ready),
    .slot_data        (slot_data),
    .table_pipe_empty (table_pipe_empty),
    .reg_valid        (reg_valid),
    .reg_ready        (reg_ready),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_wdata        (reg_wdata)
  );

  hmu_table u_table (
    .clk                   (clk_core),
    .rst                   (core_rst_copy[RESET_TABLE]),
    .bank_rst              (core_rst_copy[RESET_BANK +: BANKS]),
    .scan_en               (scan_en),
    .init_done             (table_init_done),
    .slot_valid            (slot_valid),
    .slot_ready            (slot_ready),
    .slot_data             (slot_data),
    .pipe_empty            (table_pipe_empty),
    .idle                  (table_idle),
    .epoch_number          (epoch_number),
    .epoch_boundary        (epoch_boundary),
    .lifetime              (lifetime),
    .sweep_valid           (sweep_valid),
    .sweep_urgent          (sweep_urgent),
    .sweep_word            (sweep_word),
    .sweep_ready           (sweep_ready),
    .select_valid          (select_valid),
    .select_ready          (select_ready),
    .select_mark           (select_mark),
    .select_index          (select_index),
    .select_tag            (select_tag),
    .select_rsp_valid      (select_rsp_valid),
    .select_rsp_index      (select_rsp_index),
    .select_rsp_entry      (select_rsp_entry),
    .debug_valid           (debug_table_valid),
    .debug_ready           (debug_table_ready),
    .debug_index           (debug_index),
    .debug_rsp_valid       (debug_table_rsp_valid),
    .debug_rsp_entry       (debug_table_rsp),
    .relink_push           (relink_push),
    .relink_request        (relink_request),
    .relink_held           (relink_held),
    .stat_access           (stat_access),
    .stat_write            (stat_write),
    .stat_miss             (stat_miss),
    .stat_eviction         (stat_eviction),
    .stat_dropped          (stat_dropped),
    .ram_ce                (table_ce),
    .ram_we                (table_we),
    .ram_addr              (table_addr),
    .ram_wdata             (table_wdata),
    .ram_rdata             (table_rdata)
  );

  hmu_link u_link (
    .clk               (clk_core),
    .rst               (core_rst_copy[RESET_LINK]),
    .scan_en           (scan_en),
    .init_done         (link_init_done),
    .idle              (link_idle),
    .epoch_number      (epoch_number),
    .epoch_boundary    (epoch_boundary),
    .epoch_drain       (epoch_drain),
    .relink_push       (relink_push),
    .relink_request    (relink_request),
    .relink_held       (relink_held),
    .walk_valid        (walk_link_valid),
    .walk_ready        (walk_link_ready),
    .walk_index        (walk_link_index),
    .walk_rsp_valid    (walk_link_rsp_valid),
    .walk_rsp          (walk_link_rsp),
    .debug_valid       (debug_link_valid),
    .debug_ready       (debug_link_ready),
    .debug_index       (debug_index),
    .debug_rsp_valid   (debug_link_rsp_valid),
    .debug_rsp         (debug_link_rsp),
    .queue_head        (queue_head),
    .queue_tail        (queue_tail),
    .stat_relink       (stat_relink),
    .ram_ce            (link_ce),
    .ram_we            (link_we),
    .ram_addr          (link_addr),
    .ram_wdata         (link_wdata),
    .ram_rdata         (link_rdata)
  );

  hmu_epoch u_epoch (
    .clk            (clk_core),
    .rst            (core_rst_copy[RESET_CONTROL]),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .hold           (ctrl_hold),
    .epoch_number   (epoch_number),
    .epoch_cycle    (epoch_cycle),
    .epoch_boundary (epoch_boundary),
    .epoch_drain    (epoch_drain),
    .walk_start     (walk_start),
    .walk_window    (walk_window),
    .sweep_valid    (sweep_valid),
    .sweep_urgent   (sweep_urgent),
    .sweep_word     (sweep_word),
    .sweep_ready    (sweep_ready),
    .sweep_done     (sweep_done)
  );

  hmu_select #(
    .CANDIDATES (CANDIDATES)
  ) u_select (
    .clk              (clk_core),
    .rst              (core_rst_copy[RESET_SELECT]),
    .scan_en          (scan_en),
    .enable           (ctrl_select),
    .epoch_boundary   (epoch_boundary),
    .walk_start       (walk_start),
    .walk_window      (walk_window),
    .queue_head       (queue_head),
    .queue_tail       (queue_tail),
    .table_valid      (select_valid),
    .table_ready      (select_ready),
    .table_mark       (select_mark),
    .table_index      (select_index),
    .table_tag        (select_tag),
    .table_rsp_valid  (select_rsp_valid),
    .table_rsp_index  (select_rsp_index),
    .table_rsp_entry  (select_rsp_entry),
    .link_valid       (walk_link_valid),
    .link_ready       (walk_link_ready),
    .link_index       (walk_link_index),
    .link_rsp_valid   (walk_link_rsp_valid),
    .link_rsp         (walk_link_rsp),
    .promote_valid    (promote_valid),
    .promote_ready    (promote_ready),
    .promote_desc     (promote_desc),
    .demote_valid     (demote_valid),
    .demote_ready     (demote_ready),
    .demote_desc      (demote_desc),
    .idle             (select_idle)
  );

  hmu_egress u_egress (
    .clk            (clk_core),
    .rst            (core_rst_copy[RESET_CONTROL]),
    .scan_en        (scan_en),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_desc       (rsp_desc),
    .promote_valid  (promote_valid),
    .promote_ready  (promote_ready),
    .promote_desc   (promote_desc),
    .demote_valid   (demote_valid),
    .demote_ready   (demote_ready),
    .demote_desc    (demote_desc),
    .stat_promotion (stat_promotion),
    .stat_demotion  (stat_demotion),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data)
  );

  hmu_regs u_regs (
    .clk                   (clk_core),
    .rst                   (core_rst_copy[RESET_CONTROL]),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .reg_valid             (reg_valid),
    .reg_ready             (reg_ready),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .rsp_valid             (rsp_valid),
    .rsp_ready             (rsp_ready),
    .rsp_desc              (rsp_desc),
    .ctrl_hold             (ctrl_hold),
    .ctrl_select           (ctrl_select),
    .lifetime              (lifetime),
    .epoch_number          (epoch_number),
    .epoch_cycle           (epoch_cycle),
    .sweep_done            (sweep_done),
    .idle                  (table_idle && link_idle && select_idle),
    .debug_index           (debug_index),
    .debug_table_valid     (debug_table_valid),
    .debug_table_ready     (debug_table_ready),
    .debug_table_rsp_valid (debug_table_rsp_valid),
    .debug_table_rsp       (debug_table_rsp),
    .debug_link_valid      (debug_link_valid),
    .debug_link_ready      (debug_link_ready),
    .debug_link_rsp_valid  (debug_link_rsp_valid),
    .debug_link_rsp        (debug_link_rsp),
    .queue_head            (queue_head),
    .queue_tail            (queue_tail),
    .stat_access           (stat_access),
    .stat_write            (stat_write),
    .stat_miss             (stat_miss),
    .stat_eviction         (stat_eviction),
    .stat_dropped          (stat_dropped),
    .stat_relink           (stat_relink),
    .stat_promotion        (stat_promotion),
    .stat_demotion         (stat_demotion)
  );

  // table banks
  hmu_table_ram u_table_ram0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (table_ce[0]),
    .we      (table_we[0]),
    .addr    (table_addr[0]),
    .wdata   (table_wdata[0]),
    .rdata   (table_rdata[0])
  );

  hmu_table_ram u_table_ram1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (table_ce[1]),
    .we      (table_we[1]),
    .addr    (table_addr[1]),
    .wdata   (table_wdata[1]),
    .rdata   (table_rdata[1])
  );

  hmu_table_ram u_table_ram2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (table_ce[2]),
    .we      (table_we[2]),
    .addr    (table_addr[2]),
    .wdata   (table_wdata[2]),
    .rdata   (table_rdata[2])
  );

  hmu_table_ram u_table_ram3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (table_ce[3]),
    .we      (table_we[3]),
    .addr    (table_addr[3]),
    .wdata   (table_wdata[3]),
    .rdata   (table_rdata[3])
  );

  // link banks
  hmu_link_ram u_link_ram0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (link_ce[0]),
    .we      (link_we[0]),
    .addr    (link_addr[0]),
    .wdata   (link_wdata[0]),
    .rdata   (link_rdata[0])
  );

  hmu_link_ram u_link_ram1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (link_ce[1]),
    .we      (link_we[1]),
    .addr    (link_addr[1]),
    .wdata   (link_wdata[1]),
    .rdata   (link_rdata[1])
  );

  hmu_link_ram u_link_ram2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (link_ce[2]),
    .we      (link_we[2]),
    .addr    (link_addr[2]),
    .wdata   (link_wdata[2]),
    .rdata   (link_rdata[2])
  );

  hmu_link_ram u_link_ram3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (link_ce[3]),
    .we      (link_we[3]),
    .addr    (link_addr[3]),
    .wdata   (link_wdata[3]),
    .rdata   (link_rdata[3])
  );

endmodule
