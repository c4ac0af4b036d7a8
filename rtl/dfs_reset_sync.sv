// Reset synchroniser: asynchronous assertion, two-stage synchronous release
module dfs_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic release_meta;
  logic release_sync;

  // The only flops of the design with an asynchronous reset
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // Scan and test take the reset straight from the port
  assign rst_n = release_sync | (test_mode & arst_n);

endmodule
