module hmu_link_ram
  import hmu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [SET_W-1:0] addr,
  input  logic [LINK_W-1:0] wdata,
  output logic [LINK_W-1:0] rdata
);

  logic macro_enable;

  // no access while the scan chains shift
  assign macro_enable = ce & ~scan_en;

  fakeram_256x64 u_macro (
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
