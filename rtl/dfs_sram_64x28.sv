// Recent-row SRAM on the kit's 64 x 28 macro
module dfs_sram_64x28 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  input  logic        scan_en,
  output logic [27:0] rdata
);

  // No access during scan shift
  logic enable;

  assign enable = ce && !scan_en;

  fakeram7_64x28 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
