// Dalby-DFS display fetch scheduler
module dalby_dfs
  import dfs_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                pix_clk,
  input  logic                pix_rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,

  // Display pipe
  input  logic [11:0]         dp_line,
  input  logic [12:0]         dp_hpos,
  input  logic                dp_hblank,
  input  logic                dp_vblank,
  input  logic [31:0]         dp_fill,

  // Memory controller
  output logic                mc_cmd_valid,
  output logic [63:0]         mc_cmd_data,
  input  logic                mc_cmd_ready,
  input  logic                mc_evt_valid,
  input  logic [1:0]          mc_evt_kind,
  input  logic                mc_evt_rank,
  input  logic [3:0]          mc_evt_bank,
  input  logic [ROW_BITS-1:0] mc_evt_row,

  // Register ring
  input  logic                rr_in_valid,
  input  logic [1:0]          rr_in_kind,
  input  logic [15:0]         rr_in_addr,
  input  logic [31:0]         rr_in_data,
  output logic                rr_out_valid,
  output logic [1:0]          rr_out_kind,
  output logic [15:0]         rr_out_addr,
  output logic [31:0]         rr_out_data,
  input  logic [3:0]          strap_node_id,

  // Test
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // Chains are stitched after the floorplan
  assign scan_out = '0;

  // Reset synchronisers
  logic core_rst_sync_n;
  logic pix_rst_sync_n;
  logic ring_rst_sync_n;

  dfs_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  dfs_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .arst_n    (pix_rst_n),
    .test_mode (test_mode),
    .rst_n     (pix_rst_sync_n)
  );

  dfs_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // Registers and ring node
  cfg_t        cfg;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        cmd_transfer;
  logic        read_transfer;
  logic        missed_line;

  dfs_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .core_arst_n   (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .strap_node_id (strap_node_id),
    .rr_in_valid   (rr_in_valid),
    .rr_in_kind    (rr_in_kind),
    .rr_in_addr    (rr_in_addr),
    .rr_in_data    (rr_in_data),
    .rr_out_valid  (rr_out_valid),
    .rr_out_kind   (rr_out_kind),
    .rr_out_addr   (rr_out_addr),
    .rr_out_data   (rr_out_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata)
  );

  dfs_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata),
    .cmd_transfer  (cmd_transfer),
    .read_transfer (read_transfer),
    .missed_line   (missed_line),
    .cfg           (cfg)
  );

  // Scanout snapshots
  logic        snap_valid;
  logic [11:0] snap_line;
  logic [12:0] snap_hpos;
  logic        snap_hblank;
  logic        snap_vblank;
  logic [31:0] snap_fill;
  logic        snap_first;

  dfs_pix_capture u_pix_capture (
    .pix_clk     (pix_clk),
    .pix_rst_n   (pix_rst_sync_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .scan_en     (scan_en),
    .dp_line     (dp_line),
    .dp_hpos     (dp_hpos),
    .dp_hblank   (dp_hblank),
    .dp_vblank   (dp_vblank),
    .dp_fill     (dp_fill),
    .snap_valid  (snap_valid),
    .snap_line   (snap_line),
    .snap_hpos   (snap_hpos),
    .snap_hblank (snap_hblank),
    .snap_vblank (snap_vblank),
    .snap_fill   (snap_fill),
    .snap_first  (snap_first)
  );

  // Deadlines and scanout position
  logic [TIME_BITS-1:0] now;
  logic [LINE_BITS-1:0] scan_line;
  logic [TIME_BITS-1:0] scan_start;
  logic                 scan_advance;
  logic                 scan_retreat;
  logic                 start_shift_valid;
  logic [TIME_BITS-1:0] start_shift;
  logic [15:0]          line_period;
  logic [LINE_BITS-1:0] total_lines;
  logic [LINE_BITS-1:0] active_lines;
  logic [PLANES-1:0]    epoch;
  logic [PLANES-1:0]    restart;
  logic [PLANES-1:0]    plane_hold;
  logic [PLANES-1:0]    stale_clear;

  dfs_deadline_gen u_deadline_gen (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .cfg               (cfg),
    .snap_valid        (snap_valid),
    .snap_line         (snap_line),
    .snap_hpos         (snap_hpos),
    .snap_first        (snap_first),
    .stale_clear       (stale_clear),
    .now               (now),
    .scan_line         (scan_line),
    .scan_start        (scan_start),
    .scan_advance      (scan_advance),
    .scan_retreat      (scan_retreat),
    .start_shift_valid (start_shift_valid),
    .start_shift       (start_shift),
    .line_period       (line_period),
    .total_lines       (total_lines),
    .active_lines      (active_lines),
    .epoch             (epoch),
    .restart           (restart),
    .plane_hold        (plane_hold)
  );

  // Fetch-ahead credit
  logic [PLANES-1:0][3:0] credit;

  dfs_blank_rebalancer u_blank_rebalancer (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .cfg         (cfg),
    .snap_valid  (snap_valid),
    .snap_hblank (snap_hblank),
    .snap_fill   (snap_fill),
    .credit      (credit)
  );

  // Descriptor generation
  logic                 wr_valid;
  logic [2:0]           wr_ring;
  desc_t                wr_desc;
  logic [RINGS-1:0]     ring_full;
  logic                 line_start_ready;
  logic                 line_start_valid;
  logic [1:0]           line_start_plane;
  logic [LINE_BITS-1:0] line_start_line;
  logic [TIME_BITS-1:0] line_start_deadline;
  logic [10:0]          line_start_bursts;
  logic                 line_start_epoch;

  dfs_fetch_addr_gen u_fetch_addr_gen (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .credit              (credit),
    .scan_line           (scan_line),
    .scan_start          (scan_start),
    .scan_advance        (scan_advance),
    .scan_retreat        (scan_retreat),
    .start_shift_valid   (start_shift_valid),
    .start_shift         (start_shift),
    .line_period         (line_period),
    .total_lines         (total_lines),
    .active_lines        (active_lines),
    .epoch               (epoch),
    .restart             (restart),
    .plane_hold          (plane_hold),
    .ring_full           (ring_full),
    .line_start_ready    (line_start_ready),
    .wr_valid            (wr_valid),
    .wr_ring             (wr_ring),
    .wr_desc             (wr_desc),
    .line_start_valid    (line_start_valid),
    .line_start_plane    (line_start_plane),
    .line_start_line     (line_start_line),
    .line_start_deadline (line_start_deadline),
    .line_start_bursts   (line_start_bursts),
    .line_start_epoch    (line_start_epoch)
  );

  // Request rings
  logic [RINGS-1:0] ring_allow;
  logic             ins_valid;
  logic [2:0]       ins_ring;
  desc_t            ins_desc;

  dfs_request_ring u_request_ring (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .epoch       (epoch),
    .wr_valid    (wr_valid),
    .wr_ring     (wr_ring),
    .wr_desc     (wr_desc),
    .ring_allow  (ring_allow),
    .ring_full   (ring_full),
    .stale_clear (stale_clear),
    .ins_valid   (ins_valid),
    .ins_ring    (ins_ring),
    .ins_desc    (ins_desc)
  );

  // Window, picker, bank state and the controller ports
  dfs_sequencer #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_sequencer (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .cfg                 (cfg),
    .now                 (now),
    .scan_line           (scan_line),
    .credit              (credit),
    .epoch               (epoch),
    .line_start_valid    (line_start_valid),
    .line_start_plane    (line_start_plane),
    .line_start_line     (line_start_line),
    .line_start_deadline (line_start_deadline),
    .line_start_bursts   (line_start_bursts),
    .line_start_epoch    (line_start_epoch),
    .line_start_ready    (line_start_ready),
    .ins_valid           (ins_valid),
    .ins_ring            (ins_ring),
    .ins_desc            (ins_desc),
    .ring_allow          (ring_allow),
    .mc_cmd_valid        (mc_cmd_valid),
    .mc_cmd_data         (mc_cmd_data),
    .mc_cmd_ready        (mc_cmd_ready),
    .mc_evt_valid        (mc_evt_valid),
    .mc_evt_kind         (mc_evt_kind),
    .mc_evt_rank         (mc_evt_rank),
    .mc_evt_bank         (mc_evt_bank),
    .mc_evt_row          (mc_evt_row),
    .cmd_transfer        (cmd_transfer),
    .read_transfer       (read_transfer),
    .missed_line         (missed_line)
  );

endmodule
