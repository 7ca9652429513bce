module hmu_table_ram
  import hmu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [SET_W-1:0] addr,
  input  logic [TABLE_W-1:0] wdata,
  output logic [TABLE_W-1:0] rdata
);

  logic macro_enable;

  // shift must never disturb the contents
  assign macro_enable = ce && !scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // checks
  disabled_in_shift : assert property (@(posedge clk) scan_en |-> !macro_enable);

endmodule
