module hmu_egress
  import hmu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // register read responses
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic [63:0] rsp_desc,

  // candidates
  input  logic promote_valid,
  output logic promote_ready,
  input  logic [63:0] promote_desc,
  input  logic demote_valid,
  output logic demote_ready,
  input  logic [63:0] demote_desc,

  // statistics
  output logic stat_promotion,
  output logic stat_demotion,

  // descriptor stream
  output logic desc_valid,
  input  logic desc_ready,
  output logic [63:0] desc_data
);

  logic advance;
  logic prefer_demote;
  logic take_promote;
  logic take_demote;
  logic response_valid;
  logic [63:0] response_data;
  logic candidate_valid;
  logic [63:0] candidate_data;

  // desc_ready carries 560 ps of input delay, so it only reaches the output
  // register and the two holding registers' clears; the sources see the
  // holding registers' state alone
  assign advance = !desc_valid || desc_ready;

  // a response waits in its own register, so only the descriptor already at
  // the output can go ahead of it
  assign rsp_ready = !response_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else if (rsp_valid && rsp_ready) begin
      response_valid <= 1'b1;
    end else if (advance) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_data <= '0;
    end else if (rsp_valid && rsp_ready) begin
      response_data <= rsp_desc;
    end
  end

  // promotions and demotions in turn
  assign take_promote = !candidate_valid && promote_valid && (!demote_valid || !prefer_demote);
  assign take_demote = !candidate_valid && demote_valid && (!promote_valid || prefer_demote);
  assign promote_ready = take_promote;
  assign demote_ready = take_demote;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_demote <= 1'b0;
    end else if (take_promote) begin
      prefer_demote <= 1'b1;
    end else if (take_demote) begin
      prefer_demote <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else if (take_promote || take_demote) begin
      candidate_valid <= 1'b1;
    end else if (advance && !response_valid) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_data <= '0;
    end else if (take_promote) begin
      candidate_data <= promote_desc;
    end else if (take_demote) begin
      candidate_data <= demote_desc;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else if (advance) begin
      desc_valid <= response_valid || candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_data <= '0;
    end else if (advance) begin
      if (response_valid) begin
        desc_data <= response_data;
      end else if (candidate_valid) begin
        desc_data <= candidate_data;
      end
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_promotion <= 1'b0;
      stat_demotion <= 1'b0;
    end else begin
      stat_promotion <= desc_valid && desc_ready && (desc_data[63:62] == DESC_PROMOTE);
      stat_demotion <= desc_valid && desc_ready && (desc_data[63:62] == DESC_DEMOTE);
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

  output_held : assert property (@(posedge clk) disable iff (checks_off)
    desc_valid && !desc_ready |=> desc_valid && $stable(desc_data));
`endif

endmodule
