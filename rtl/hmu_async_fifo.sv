module hmu_async_fifo #(
  parameter int WIDTH = 128,
  parameter int ADDRESS_W = 3
) (
  input  logic scan_en,

  // write side
  input  logic write_clk,
  input  logic write_clear,
  input  logic write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic write_full_next,

  // read side
  input  logic read_clk,
  input  logic read_clear,
  input  logic read_flush,
  output logic read_flushing,
  output logic read_valid,
  input  logic read_pop,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_W;
  localparam int POINTER_W = ADDRESS_W + 1;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] result;
    result[POINTER_W-1] = value[POINTER_W-1];
    for (int index = POINTER_W - 2; index >= 0; index--) begin
      result[index] = result[index+1] ^ value[index];
    end
    from_gray = result;
  endfunction

  logic [POINTER_W-1:0] write_bin;
  logic [POINTER_W-1:0] write_bin_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] write_gray_sync;
  logic [POINTER_W-1:0] write_bin_sync;
  logic [POINTER_W-1:0] write_fill;
  logic [POINTER_W-1:0] read_bin;
  logic [POINTER_W-1:0] read_bin_next;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_sync;
  logic [POINTER_W-1:0] read_bin_sync;
  logic [POINTER_W-1:0] flush_target;
  logic flushing;
  logic flush_step;
  logic read_take;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // pointer crossings
  hmu_sync #(
    .WIDTH  (POINTER_W),
    .STAGES (2)
  ) u_write_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  hmu_sync #(
    .WIDTH  (POINTER_W),
    .STAGES (2)
  ) u_read_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // write pointer
  assign write_bin_next = write_bin + POINTER_W'(write_enable);
  assign read_bin_sync = from_gray(read_gray_sync);

  // a fill above DEPTH only occurs while one side restarts, and counts as full.
  // both fills are formed ahead of the late write enable, which then selects
  // one
  logic [POINTER_W-1:0] write_fill_held;

  assign write_fill_held = write_bin - read_bin_sync;
  assign write_fill = write_fill_held + 1'b1;
  assign write_full_next = write_enable ? write_fill[ADDRESS_W] : write_fill_held[ADDRESS_W];

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  // entries, one clock gate each
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] word;

    hmu_clock_gate u_gate (
      .clk     (write_clk),
      .enable  (write_enable && (write_bin[ADDRESS_W-1:0] == ADDRESS_W'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_data;
    end

    assign entry[index] = word;
  end

  // read pointer
  // a flush steps the read pointer one place per cycle, so its Gray code
  // never changes more than one bit while the write side samples it
  assign write_bin_sync = from_gray(write_gray_sync);
  assign flush_step = flushing && (read_bin != flush_target);
  assign read_valid = !read_flush && !flushing && (read_gray != write_gray_sync);
  assign read_take = flush_step || (read_pop && read_valid);
  assign read_bin_next = read_bin + POINTER_W'(read_take);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= to_gray(read_bin_next);
    end
  end

  // flush
  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      flush_target <= write_bin_sync;
    end
    flushing <= read_flush || flush_step;
  end

  assign read_flushing = flushing;

  // words are only selected once the synchronized write pointer covers them
  assign read_data = entry[read_bin[ADDRESS_W-1:0]];

`ifndef SYNTHESIS
  // checks, which hold in functional mode only. a shift leaves every flop
  // unknown, so they stay off from the rise of scan_en until a reset ends
  logic write_shifted = 1'b0;
  logic write_checks_off;

  always @(posedge write_clk) begin
    if (write_clear === 1'b1) begin
      write_shifted <= 1'b0;
    end else if (scan_en !== 1'b0) begin
      write_shifted <= 1'b1;
    end
  end

  assign write_checks_off = (write_clear !== 1'b0) || (scan_en !== 1'b0) || write_shifted;

  logic read_shifted = 1'b0;
  logic read_checks_off;

  always @(posedge read_clk) begin
    if (read_clear === 1'b1) begin
      read_shifted <= 1'b0;
    end else if (scan_en !== 1'b0) begin
      read_shifted <= 1'b1;
    end
  end

  assign read_checks_off = (read_clear !== 1'b0) || (scan_en !== 1'b0) || read_shifted;

  write_not_full : assert property (@(posedge write_clk) disable iff (write_checks_off)
    write_enable |-> !(write_bin - read_bin_sync >= POINTER_W'(DEPTH)));

  pop_only_valid : assert property (@(posedge read_clk) disable iff (read_checks_off)
    read_pop |-> read_valid);
`endif

endmodule
