// Bank-event port: the controller's event stream registered at the block edge
module dfs_evt_port
  import dfs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                mc_evt_valid,
  input  logic [1:0]          mc_evt_kind,
  input  logic                mc_evt_rank,
  input  logic [3:0]          mc_evt_bank,
  input  logic [ROW_BITS-1:0] mc_evt_row,

  output logic                evt_valid,
  output logic [1:0]          evt_kind,
  output logic [4:0]          evt_bank,
  output logic [ROW_BITS-1:0] evt_row
);

  // Held in reset, the valid flop drops every event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_kind <= '0;
      evt_bank <= '0;
      evt_row <= '0;
    end else begin
      evt_valid <= mc_evt_valid;
      evt_kind <= mc_evt_kind;
      evt_bank <= {mc_evt_rank, mc_evt_bank};
      evt_row <= mc_evt_row;
    end
  end

endmodule
