module hmu_epoch
  import hmu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic init_done,
  input  logic hold,

  output logic [EPOCH_W-1:0] epoch_number,
  output logic [CYCLE_W-1:0] epoch_cycle,
  output logic epoch_boundary,
  output logic epoch_drain,
  output logic walk_start,
  output logic walk_window,

  // sweep schedule
  output logic sweep_valid,
  output logic sweep_urgent,
  output logic [WORD_W-1:0] sweep_word,
  input  logic sweep_ready,
  output logic sweep_done
);

  localparam logic [CYCLE_W-1:0] WALK_FIRST = CYCLE_W'(3584);

  logic advance;
  logic epoch_last;
  logic [WORD_W:0] sweep_position;

  assign advance = init_done && !hold;
  assign epoch_last = (epoch_cycle == '1);

  // epoch counter
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_cycle <= '0;
      epoch_number <= '0;
      epoch_boundary <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      epoch_boundary <= advance && epoch_last;
      walk_start <= advance && (epoch_cycle == WALK_FIRST - 1'b1);
      if (advance) begin
        epoch_cycle <= epoch_cycle + 1'b1;
        if (epoch_last) begin
          epoch_number <= epoch_number + 1'b1;
        end
      end
    end
  end

  // last 32 and last 512 cycles
  assign epoch_drain = (epoch_cycle[CYCLE_W-1:5] == '1);
  assign walk_window = (epoch_cycle[CYCLE_W-1:9] == '1);

  // sweep pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_position <= '0;
    end else if (advance && epoch_last) begin
      sweep_position <= '0;
    end else if (sweep_valid && sweep_ready) begin
      sweep_position <= sweep_position + 1'b1;
    end
  end

  assign sweep_done = sweep_position[WORD_W];
  assign sweep_valid = advance && !sweep_done;
  assign sweep_word = sweep_position[WORD_W-1:0];

  // the schedule of cycle / 4 + cycle / 256 words ends 63 cycles before the
  // boundary, and asks for nothing at the start of an epoch. urgency is
  // registered, a cycle late, to keep the compare out of the banks' address
  // paths; the schedule's margin covers the lag
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_urgent <= 1'b0;
    end else begin
      sweep_urgent <= ({1'b0, sweep_position} < ({2'b0, epoch_cycle[CYCLE_W-1:2]} + {8'b0, epoch_cycle[CYCLE_W-1:8]}));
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

  // every word is swept before the parity comes round again
  assert property (@(posedge clk) disable iff (checks_off) (advance && epoch_last) |-> sweep_done)
    else $error("sweep incomplete at the epoch boundary");
`endif

endmodule
