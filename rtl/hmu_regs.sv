module hmu_regs
  import hmu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic init_done,

  // register slots
  input  logic reg_valid,
  output logic reg_ready,
  input  logic reg_write,
  input  logic [7:0] reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // read responses
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [63:0] rsp_desc,

  // control
  output logic ctrl_hold,
  output logic ctrl_select,
  output logic [EPOCH_W-1:0] lifetime,

  // status
  input  logic [EPOCH_W-1:0] epoch_number,
  input  logic [CYCLE_W-1:0] epoch_cycle,
  input  logic sweep_done,
  input  logic idle,

  // debug reads
  output logic [INDEX_W-1:0] debug_index,
  output logic debug_table_valid,
  input  logic debug_table_ready,
  input  logic debug_table_rsp_valid,
  input  entry_t debug_table_rsp,
  output logic debug_link_valid,
  input  logic debug_link_ready,
  input  logic debug_link_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_t debug_link_rsp,
  /* verilator lint_on UNUSEDSIGNAL */

  // queues
  input  ptr_t [QUEUES-1:0] queue_head,
  input  ptr_t [QUEUES-1:0] queue_tail,

  // statistics
  input  logic stat_access,
  input  logic stat_write,
  input  logic stat_miss,
  input  logic stat_eviction,
  input  logic [2:0] stat_dropped,
  input  logic stat_relink,
  input  logic stat_promotion,
  input  logic stat_demotion
);

  localparam int COUNTERS = 8;

  logic write_take;
  logic read_take;
  logic debug_wait;
  logic debug_busy;
  logic [7:0] debug_address;
  logic [31:0] read_value;
  logic [31:0] debug_value;
  logic read_direct;
  logic read_table;
  logic read_link;
  logic rsp_load;
  logic [31:0] rsp_value;
  logic [7:0] rsp_address;

  // slot handshake
  // a write may pass a waiting response, a read may not
  assign debug_busy = debug_table_valid || debug_link_valid || debug_wait;
  assign reg_ready = !debug_busy && (reg_write || !rsp_valid);
  assign write_take = reg_valid && reg_ready && reg_write;
  assign read_take = reg_valid && reg_ready && !reg_write;

  assign read_table = (reg_address == REG_DEBUG_ENTRY_LO) || (reg_address == REG_DEBUG_ENTRY_HI);
  assign read_link = (reg_address == REG_DEBUG_LINK);
  assign read_direct = read_take && !read_table && !read_link;

  // control registers
  logic config_clock;
  logic config_write;

  assign config_write = write_take
                     && ((reg_address == REG_CTRL) || (reg_address == REG_LIFETIME) || (reg_address == REG_DEBUG_INDEX));

  hmu_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (rst || config_write),
    .scan_en (scan_en),
    .gclk    (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (rst) begin
      ctrl_hold <= CTRL_RESET[0];
      ctrl_select <= CTRL_RESET[1];
      lifetime <= LIFETIME_RESET;
      debug_index <= '0;
    end else begin
      if (reg_address == REG_CTRL) begin
        ctrl_hold <= reg_wdata[0];
        ctrl_select <= reg_wdata[1];
      end
      if (reg_address == REG_LIFETIME) begin
        lifetime <= reg_wdata[EPOCH_W-1:0];
      end
      if (reg_address == REG_DEBUG_INDEX) begin
        debug_index <= reg_wdata[INDEX_W-1:0];
      end
    end
  end

  // counters
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][2:0] counter_step;

  assign counter_step[0] = {2'b00, stat_access};
  assign counter_step[1] = {2'b00, stat_write};
  assign counter_step[2] = {2'b00, stat_miss};
  assign counter_step[3] = {2'b00, stat_eviction};
  assign counter_step[4] = {2'b00, stat_relink};
  assign counter_step[5] = stat_dropped;
  assign counter_step[6] = {2'b00, stat_promotion};
  assign counter_step[7] = {2'b00, stat_demotion};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clock;
    logic counter_clear;
    logic [31:0] count;

    assign counter_clear = write_take && (reg_address == REG_ACCESSES + 8'(4 * index));

    hmu_clock_gate u_gate (
      .clk     (clk),
      .enable  (rst || counter_clear || (counter_step[index] != '0)),
      .scan_en (scan_en),
      .gclk    (counter_clock)
    );

    // an event in the cycle of the clearing write is kept
    always_ff @(posedge counter_clock) begin
      if (rst) begin
        count <= '0;
      end else if (counter_clear) begin
        count <= 32'(counter_step[index]);
      end else begin
        count <= count + 32'(counter_step[index]);
      end
    end

    assign counter[index] = count;
  end

  // dropped-relink flag, set over clear
  // no clock gate, because the spare flop that takes it in the layout sits on an ungated leaf
  logic drop_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_flag <= 1'b0;
    end else if (stat_dropped != '0) begin
      drop_flag <= 1'b1;
    end else if (g_counter[5].counter_clear) begin
      drop_flag <= 1'b0;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (reg_address)
      REG_CTRL: read_value = {30'd0, ctrl_select, ctrl_hold};
      REG_LIFETIME: read_value = {24'd0, lifetime};
      REG_EPOCH: read_value = {4'd0, epoch_cycle, 8'd0, epoch_number};
      REG_STATUS: read_value = {28'd0, drop_flag, sweep_done, idle, init_done};
      REG_ACCESSES: read_value = counter[0];
      REG_WRITES: read_value = counter[1];
      REG_MISSES: read_value = counter[2];
      REG_EVICTIONS: read_value = counter[3];
      REG_RELINKS: read_value = counter[4];
      REG_DROPPED: read_value = counter[5];
      REG_PROMOTIONS: read_value = counter[6];
      REG_DEMOTIONS: read_value = counter[7];
      REG_DEBUG_INDEX: read_value = {21'd0, debug_index};
      default: begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          if (reg_address == REG_QUEUE_BASE + 8'(4 * queue)) begin
            read_value = {4'd0, queue_tail[queue], 4'd0, queue_head[queue]};
          end
        end
      end
    endcase
  end

  // debug reads
  always_ff @(posedge clk) begin
    if (rst) begin
      debug_table_valid <= 1'b0;
      debug_link_valid <= 1'b0;
      debug_wait <= 1'b0;
      debug_address <= '0;
    end else begin
      if (read_take && read_table) begin
        debug_table_valid <= 1'b1;
      end else if (debug_table_ready) begin
        debug_table_valid <= 1'b0;
      end

      if (read_take && read_link) begin
        debug_link_valid <= 1'b1;
      end else if (debug_link_ready) begin
        debug_link_valid <= 1'b0;
      end

      if ((debug_table_valid && debug_table_ready) || (debug_link_valid && debug_link_ready)) begin
        debug_wait <= 1'b1;
      end else if (debug_table_rsp_valid || debug_link_rsp_valid) begin
        debug_wait <= 1'b0;
      end

      if (read_take) begin
        debug_address <= reg_address;
      end
    end
  end

  always_comb begin
    case (debug_address)
      REG_DEBUG_ENTRY_LO: debug_value = debug_table_rsp[31:0];
      REG_DEBUG_ENTRY_HI: debug_value = debug_table_rsp[63:32];
      default: debug_value = {8'd0, debug_link_rsp.next, debug_link_rsp.prev};
    endcase
  end

  // response register
  logic rsp_clock;
  logic debug_done;

  assign debug_done = debug_wait && (debug_table_rsp_valid || debug_link_rsp_valid);
  assign rsp_load = read_direct || debug_done;
  assign rsp_value = debug_done ? debug_value : read_value;
  assign rsp_address = debug_done ? debug_address : reg_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else if (rsp_load) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  hmu_clock_gate u_rsp_gate (
    .clk     (clk),
    .enable  (rst || rsp_load),
    .scan_en (scan_en),
    .gclk    (rsp_clock)
  );

  always_ff @(posedge rsp_clock) begin
    if (rst) begin
      rsp_desc <= '0;
    end else begin
      rsp_desc <= {DESC_REGISTER, 22'd0, rsp_address, rsp_value};
    end
  end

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

  one_debug_read : assert property (@(posedge clk) disable iff (checks_off)
    !(debug_table_valid && debug_link_valid));

  no_load_over_response : assert property (@(posedge clk) disable iff (checks_off)
    rsp_load |-> !rsp_valid);
`endif

endmodule
