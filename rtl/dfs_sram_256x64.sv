// Ring SRAM on the kit's 256 x 64 macro
module dfs_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic        scan_en,
  output logic [63:0] rdata
);

  // No access during scan shift
  logic enable;

  assign enable = ce && !scan_en;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
