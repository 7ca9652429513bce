module hmu_ingress
  import hmu_pkg::*;
(
  input  logic clk_fabric,
  input  logic clk_core,
  input  logic rst_fabric_n,
  input  logic rst_core_n,
  input  logic scan_en,

  // record stream
  input  logic rec_valid,
  output logic rec_ready,
  input  logic [127:0] rec_data,

  // core reset and readiness
  output logic core_rst,
  output logic [RESET_COPIES-1:0] core_rst_copy,
  input  logic init_done,

  // access slots
  output logic slot_valid,
  input  logic slot_ready,
  output logic [63:0] slot_data,

  // register slots
  input  logic table_pipe_empty,
  output logic reg_valid,
  input  logic reg_ready,
  output logic reg_write,
  output logic [7:0] reg_address,
  output logic [31:0] reg_wdata
);

  // fabric side
  logic fabric_reset;
  logic fabric_reset_flag;
  logic hold_ack;
  logic core_hold_seen;
  logic core_reset_seen;
  logic write_enable;
  logic write_clear;
  logic write_full_next;

  // core side
  logic core_request;
  logic core_reset_flag;
  logic core_hold;
  logic fabric_reset_seen;
  logic hold_ack_seen;
  logic read_flush;
  logic read_flushing;
  logic read_valid;
  logic read_pop;
  logic [127:0] read_data;

  // reset synchronizers
  hmu_reset_sync u_fabric_reset (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .rst   (fabric_reset)
  );

  hmu_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (core_request)
  );

  // handshake crossings
  hmu_sync u_core_reset_flag_sync (
    .clk      (clk_fabric),
    .data_in  (core_reset_flag),
    .data_out (core_reset_seen)
  );

  hmu_sync u_core_hold_sync (
    .clk      (clk_fabric),
    .data_in  (core_hold),
    .data_out (core_hold_seen)
  );

  hmu_sync u_fabric_reset_flag_sync (
    .clk      (clk_core),
    .data_in  (fabric_reset_flag),
    .data_out (fabric_reset_seen)
  );

  hmu_sync u_hold_ack_sync (
    .clk      (clk_core),
    .data_in  (hold_ack),
    .data_out (hold_ack_seen)
  );

  // fabric handshake
  // fabric_reset_flag stays high after the reset until the core side has
  // answered with core_hold, so that a short gap can never hide the reset
  always_ff @(posedge clk_fabric) begin
    if (fabric_reset) begin
      fabric_reset_flag <= 1'b1;
      rec_ready <= 1'b0;
    end else begin
      if (core_hold_seen) begin
        fabric_reset_flag <= 1'b0;
      end
      rec_ready <= !fabric_reset_flag && !core_hold_seen && !write_full_next;
    end
  end

  // hold_ack only rises at the edge that drops rec_ready, and rec_ready
  // cannot rise again until it has fallen
  always_ff @(posedge clk_fabric) begin
    hold_ack <= core_hold_seen;
  end

  assign write_enable = rec_valid && rec_ready;

  // the write pointer is cleared one cycle after fabric_reset_flag has
  // risen, so the core side stops popping before it can see the jump
  assign write_clear = fabric_reset && fabric_reset_flag && core_reset_seen;

  // core handshake
  always_ff @(posedge clk_core) begin
    core_reset_flag <= core_request;
  end

  // core_hold rises only once the previous acknowledgement has gone, so a
  // stale hold_ack_seen can never start a core reset; the fabric reset term
  // also starts it at power-up, when the acknowledgement is still unknown
  always_ff @(posedge clk_core) begin
    core_hold <= (core_request || fabric_reset_seen || read_flushing)
              && (core_hold || !hold_ack_seen || fabric_reset_seen);
    core_rst <= core_request && (core_rst || (hold_ack_seen && core_hold));
  end

  // copies of the core logic reset, each placed by the units that it
  // drives, so that no one register drives all 12,000 flops; each takes the
  // same next state as core_rst and so equals it from the first edge on
  always_ff @(posedge clk_core) begin
    core_rst_copy <= {RESET_COPIES{core_request && (core_rst || (hold_ack_seen && core_hold))}};
  end

  assign read_flush = core_rst || fabric_reset_seen;

  // record FIFO
  hmu_async_fifo #(
    .WIDTH     (128),
    .ADDRESS_W (3)
  ) u_fifo (
    .scan_en         (scan_en),
    .write_clk       (clk_fabric),
    .write_clear     (write_clear),
    .write_enable    (write_enable),
    .write_data      (rec_data),
    .write_full_next (write_full_next),
    .read_clk        (clk_core),
    .read_clear      (core_rst && fabric_reset_seen),
    .read_flush      (read_flush),
    .read_flushing   (read_flushing),
    .read_valid      (read_valid),
    .read_pop        (read_pop),
    .read_data       (read_data)
  );

  // C0 beat register and unpacking
  logic beat_valid;
  logic beat_slot;
  logic [127:0] beat_data;
  logic [63:0] current_slot;
  logic [1:0] current_kind;
  logic [1:0] next_kind0;
  logic [1:0] next_kind1;
  logic current_last;
  logic current_taken;
  logic beat_done;
  logic beat_load;

  assign current_slot = beat_slot ? beat_data[127:64] : beat_data[63:0];
  assign current_kind = current_slot[63:62];
  assign current_last = beat_slot || (beat_data[127:126] == SLOT_EMPTY);

  // core_rst masks the first reset cycle, before beat_valid has cleared
  assign slot_valid = beat_valid && !core_rst && (current_kind == SLOT_ACCESS);
  assign slot_data = current_slot;

  // register slots wait until every earlier record has passed C4
  assign reg_valid = beat_valid && !core_rst && current_kind[1] && table_pipe_empty;
  assign reg_write = (current_kind == SLOT_REG_WRITE);
  assign reg_address = current_slot[39:32];
  assign reg_wdata = current_slot[31:0];

  assign current_taken = (slot_valid && slot_ready) || (reg_valid && reg_ready);
  assign beat_done = current_taken && current_last;

  // no beat leaves the FIFO before the tables are cleared
  assign read_pop = read_valid && init_done && (!beat_valid || beat_done);

  assign next_kind0 = read_data[63:62];
  assign next_kind1 = read_data[127:126];
  assign beat_load = read_pop && ((next_kind0 != SLOT_EMPTY) || (next_kind1 != SLOT_EMPTY));

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
      beat_slot <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
      beat_slot <= (next_kind0 == SLOT_EMPTY);
    end else if (beat_done) begin
      beat_valid <= 1'b0;
    end else if (current_taken) begin
      beat_slot <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_load) begin
      beat_data <= read_data;
    end
  end

`ifndef SYNTHESIS
  // checks, which hold in functional mode only. a shift leaves every flop
  // unknown, so they stay off from the rise of scan_en until a reset ends
  logic core_shifted = 1'b0;
  logic core_checks_off;

  always @(posedge clk_core) begin
    if (core_rst === 1'b1) begin
      core_shifted <= 1'b0;
    end else if (scan_en !== 1'b0) begin
      core_shifted <= 1'b1;
    end
  end

  assign core_checks_off = (core_rst !== 1'b0) || (scan_en !== 1'b0) || core_shifted;

  logic fabric_shifted = 1'b0;
  logic fabric_checks_off;

  always @(posedge clk_fabric) begin
    if (fabric_reset === 1'b1) begin
      fabric_shifted <= 1'b0;
    end else if (scan_en !== 1'b0) begin
      fabric_shifted <= 1'b1;
    end
  end

  assign fabric_checks_off = (fabric_reset !== 1'b0) || (scan_en !== 1'b0) || fabric_shifted;

  current_not_empty : assert property (@(posedge clk_core) disable iff (core_checks_off)
    beat_valid |-> current_kind != SLOT_EMPTY);

  // the core side reads the Gray write pointer through a synchronizer, so
  // the pointer may jump back to zero only while the core side is held in
  // reset; a jump at any other time replays old beats
  clear_in_core_reset : assert property (@(posedge clk_fabric) disable iff (scan_en !== 1'b0 || fabric_shifted) write_clear |-> core_reset_seen);

  copies_equal : assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || core_shifted) !$isunknown(core_rst) |-> core_rst_copy == {RESET_COPIES{core_rst}});
`endif

endmodule
