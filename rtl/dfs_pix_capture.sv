// Scanout position and fill levels, from the pixel clock into the core clock.
// The pixel side holds one snapshot at a time and offers it by a four-phase
// request and acknowledge, so the data never change while the core samples
// them. The core returns its acknowledge inverted (ack_n), because the pixel
// synchroniser resets to zero. Right after a pixel reset the acknowledge then
// reads as high, and no request is raised until the real acknowledge is low.
module dfs_pix_capture (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [11:0] dp_line,
  input  logic [12:0] dp_hpos,
  input  logic        dp_hblank,
  input  logic        dp_vblank,
  input  logic [31:0] dp_fill,
  output logic        snap_valid,
  output logic [11:0] snap_line,
  output logic [12:0] snap_hpos,
  output logic        snap_hblank,
  output logic        snap_vblank,
  output logic [31:0] snap_fill,
  output logic        snap_first
);

  typedef struct packed {
    logic        first;
    logic [11:0] line;
    logic [12:0] hpos;
    logic        hblank;
    logic        vblank;
    logic [31:0] fill;
  } snapshot_t;

  // Port registers
  logic [11:0] port_line;
  logic [12:0] port_hpos;
  logic        port_hblank;
  logic        port_vblank;
  logic [31:0] port_fill;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      port_line <= '0;
      port_hpos <= '0;
      port_hblank <= 1'b0;
      port_vblank <= 1'b0;
      port_fill <= '0;
    end else begin
      port_line <= dp_line;
      port_hpos <= dp_hpos;
      port_hblank <= dp_hblank;
      port_vblank <= dp_vblank;
      port_fill <= dp_fill;
    end
  end

  // Pixel side of the handshake
  logic req;
  logic ack_n;
  logic ack_n_pix;
  logic first_pending;
  logic load;

  dfs_sync_bit u_ack_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (ack_n),
    .q     (ack_n_pix)
  );

  assign load = !req && ack_n_pix;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      req <= 1'b0;
      first_pending <= 1'b1;
    end else if (load) begin
      req <= 1'b1;
      first_pending <= 1'b0;
    end else if (req && !ack_n_pix) begin
      req <= 1'b0;
    end
  end

  // Snapshot held for the core. These flops have no reset, because the core
  // may still be copying them for a few core cycles after a pixel reset has
  // lowered the request.
  snapshot_t held;
  logic held_clk;

  dfs_clock_gate u_held_gate (
    .clk       (pix_clk),
    .enable    (load && pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held.first <= first_pending;
    held.line <= port_line;
    held.hpos <= port_hpos;
    held.hblank <= port_hblank;
    held.vblank <= port_vblank;
    held.fill <= port_fill;
  end

  // Core side of the handshake
  logic req_core;
  logic capture;

  dfs_sync_bit u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_core)
  );

  assign capture = req_core && ack_n;

  // The first request after a core reset may have waited through the whole
  // reset, so its snapshot can be far older than the delay that the deadline
  // generator allows for. We acknowledge it without passing it on.
  logic stale;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_n <= 1'b1;
      snap_valid <= 1'b0;
      stale <= 1'b1;
    end else begin
      snap_valid <= capture && !stale;
      if (capture) begin
        ack_n <= 1'b0;
        stale <= 1'b0;
      end else if (!req_core) begin
        ack_n <= 1'b1;
      end
    end
  end

  // Core copy, sampled only while the request is high
  snapshot_t taken;
  logic taken_clk;

  dfs_clock_gate u_taken_gate (
    .clk       (core_clk),
    .enable    (capture || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    if (!core_rst_n) begin
      taken <= '0;
    end else if (capture) begin
      taken <= held;
    end
  end

  assign snap_first = taken.first;
  assign snap_line = taken.line;
  assign snap_hpos = taken.hpos;
  assign snap_hblank = taken.hblank;
  assign snap_vblank = taken.vblank;
  assign snap_fill = taken.fill;

endmodule
