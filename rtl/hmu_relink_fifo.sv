module hmu_relink_fifo
  import hmu_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [1:0] push,
  input  relink_t [1:0] push_request,
  output logic [$clog2(DEPTH):0] held,
  input  logic pop,
  output logic pop_valid,
  output relink_t pop_request,
  output logic empty
);

  localparam int PTR_BITS = $clog2(DEPTH);

  relink_t entries [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0] count;
  logic [PTR_BITS-1:0] second_ptr;
  logic [1:0] push_count;
  logic [1:0] staged_push;
  relink_t [1:0] staged_request;
  logic [1:0] staged_count;

  // pushes come from registers in the table unit, a cycle after the table
  // update that made them, and were counted against the room then
  assign staged_push = push;
  assign staged_request = push_request;

  // the table unit forms the room from the written entries and its own
  // count of the staged pushes
  assign staged_count = {1'b0, staged_push[0]} + {1'b0, staged_push[1]};
  assign held = count;

  assign pop_valid = count != '0;
  assign empty = (count == '0) && (staged_push == '0);
  assign pop_request = entries[read_ptr];
  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign second_ptr = write_ptr + PTR_BITS'(staged_push[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entries[entry] <= '0;
      end
    end else begin
      if (staged_push[0]) begin
        entries[write_ptr] <= staged_request[0];
      end
      if (staged_push[1]) begin
        entries[second_ptr] <= staged_request[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(staged_count);
      if (pop && pop_valid) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(staged_count) - (PTR_BITS + 1)'(pop && pop_valid);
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

  no_overflow: assert property (@(posedge clk) disable iff (checks_off) count + (PTR_BITS + 1)'(push_count) <= (PTR_BITS + 1)'(DEPTH));
`endif

endmodule
