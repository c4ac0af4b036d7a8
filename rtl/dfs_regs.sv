// Register block on the core side of the ring node's handshake.
// A request raised by the ring node is synchronised, its word is captured in core flops,
// and in the next cycle the register is written or read and the acknowledge is raised.
// The acknowledge falls once the request has fallen. Configuration registers and
// counters sit behind clock gates, one per group with a common enable.
module dfs_regs
  import dfs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Handshake with the ring node
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // Counter events
  input  logic        cmd_transfer,
  input  logic        read_transfer,
  input  logic        missed_line,

  output cfg_t        cfg
);

  localparam logic [31:0] ID_VALUE = 32'h0DF5_0001;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_MISSED = 12'h008;
  localparam logic [11:0] ADDR_COMMANDS = 12'h00C;
  localparam logic [11:0] ADDR_READS = 12'h010;
  localparam logic [11:0] ADDR_TIMING0 = 12'h020;
  localparam logic [11:0] ADDR_TIMING1 = 12'h024;
  localparam logic [11:0] ADDR_SCHED = 12'h028;
  localparam logic [11:0] ADDR_RECENT = 12'h02C;
  localparam logic [11:0] ADDR_CREDIT = 12'h030;
  localparam logic [11:0] ADDR_PIXEL = 12'h034;
  localparam logic [11:0] ADDR_FRAME = 12'h038;
  localparam logic [11:0] ADDR_GUARD = 12'h03C;
  localparam logic [11:0] ADDR_PLANE = 12'h100;

  // Writable groups, one clock gate each
  localparam int GROUP_CTRL = 0;
  localparam int GROUP_TIMING0 = 1;
  localparam int GROUP_TIMING1 = 2;
  localparam int GROUP_SCHED = 3;
  localparam int GROUP_RECENT = 4;
  localparam int GROUP_CREDIT = 5;
  localparam int GROUP_PIXEL = 6;
  localparam int GROUP_FRAME = 7;
  localparam int GROUP_GUARD = 8;
  localparam int GROUP_BASE = 9;
  localparam int GROUP_STRIDE = GROUP_BASE + PLANES;
  localparam int GROUP_WIDTH = GROUP_STRIDE + PLANES;
  localparam int GROUPS = GROUP_WIDTH + PLANES;

  // Request synchroniser
  logic request_seen;

  dfs_sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request_seen)
  );

  // Ignore requests for 128 cycles after reset. The ring node takes up to four ring_clk
  // cycles to withdraw a request that it raised before it saw this reset.
  logic [6:0] quiet_count;
  logic       armed;

  assign armed = &quiet_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!armed) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  // Handshake control. The access waits a cycle while a counter carries into its upper half,
  // so a read never sees the halves out of step.
  logic       start;
  logic       busy;
  logic       serve;
  logic [1:0] carry;

  assign start = armed & request_seen & !reg_ack & !busy;
  assign serve = busy & !(|carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      busy <= start | (busy & !serve);
      if (serve) begin
        reg_ack <= 1'b1;
      end else if (!request_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Request capture
  logic        capture_clk;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_data;

  dfs_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (start | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_data <= '0;
    end else begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_data <= reg_wdata;
    end
  end

  // Configuration registers
  logic [3:0]  plane_enable;
  logic [6:0]  t_rcd;
  logic [6:0]  t_ras;
  logic [6:0]  t_rp;
  logic [6:0]  t_rc;
  logic [7:0]  t_rfc_pb;
  logic [7:0]  t_rfc_ab;
  logic [15:0] urgent_margin;
  logic [3:0]  read_interval;
  logic [7:0]  window_quota;
  logic [15:0] recent_cycles;
  logic [3:0]  credit_total;
  logic [7:0]  rebalance_threshold;
  logic [15:0] pixel_ratio;
  logic [15:0] line_period;
  logic [11:0] active_lines;
  logic [11:0] total_lines;
  logic [15:0] guard;
  logic [26:0] base [PLANES];
  logic [17:0] stride [PLANES];
  logic [9:0]  width [PLANES];

  // Counters
  logic [15:0] missed;
  logic [31:0] commands;
  logic [31:0] reads;

  // Address decode and read mux
  logic [GROUPS-1:0] group_hit;
  logic              known;
  logic              read_only;
  logic [31:0]       read_value;

  always_comb begin
    group_hit = '0;
    known = 1'b1;
    read_only = 1'b0;
    read_value = '0;

    case (access_addr)
      ADDR_ID: begin
        read_only = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        group_hit[GROUP_CTRL] = 1'b1;
        read_value = {28'd0, plane_enable};
      end
      ADDR_MISSED: begin
        read_only = 1'b1;
        read_value = {16'd0, missed};
      end
      ADDR_COMMANDS: begin
        read_only = 1'b1;
        read_value = commands;
      end
      ADDR_READS: begin
        read_only = 1'b1;
        read_value = reads;
      end
      ADDR_TIMING0: begin
        group_hit[GROUP_TIMING0] = 1'b1;
        read_value = {1'b0, t_rc, 1'b0, t_rp, 1'b0, t_ras, 1'b0, t_rcd};
      end
      ADDR_TIMING1: begin
        group_hit[GROUP_TIMING1] = 1'b1;
        read_value = {16'd0, t_rfc_ab, t_rfc_pb};
      end
      ADDR_SCHED: begin
        group_hit[GROUP_SCHED] = 1'b1;
        read_value = {4'd0, window_quota, read_interval, urgent_margin};
      end
      ADDR_RECENT: begin
        group_hit[GROUP_RECENT] = 1'b1;
        read_value = {16'd0, recent_cycles};
      end
      ADDR_CREDIT: begin
        group_hit[GROUP_CREDIT] = 1'b1;
        read_value = {8'd0, rebalance_threshold, 12'd0, credit_total};
      end
      ADDR_PIXEL: begin
        group_hit[GROUP_PIXEL] = 1'b1;
        read_value = {line_period, pixel_ratio};
      end
      ADDR_FRAME: begin
        group_hit[GROUP_FRAME] = 1'b1;
        read_value = {4'd0, total_lines, 4'd0, active_lines};
      end
      ADDR_GUARD: begin
        group_hit[GROUP_GUARD] = 1'b1;
        read_value = {16'd0, guard};
      end
      default: begin
        known = 1'b0;
      end
    endcase

    for (int plane = 0; plane < PLANES; plane++) begin
      if (access_addr == ADDR_PLANE + 12'(16 * plane)) begin
        known = 1'b1;
        group_hit[GROUP_BASE + plane] = 1'b1;
        read_value = {5'd0, base[plane]};
      end
      if (access_addr == ADDR_PLANE + 12'(16 * plane + 4)) begin
        known = 1'b1;
        group_hit[GROUP_STRIDE + plane] = 1'b1;
        read_value = {14'd0, stride[plane]};
      end
      if (access_addr == ADDR_PLANE + 12'(16 * plane + 8)) begin
        known = 1'b1;
        group_hit[GROUP_WIDTH + plane] = 1'b1;
        read_value = {22'd0, width[plane]};
      end
    end
  end

  // Response. These flops have no reset, so a core reset never changes a response that
  // the ring node may be copying. They change only when the next access is served.
  logic response_clk;

  dfs_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (serve & rst_n),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_error <= !known | (access_write & read_only);
    reg_rdata <= read_value;
  end

  // Register group clocks
  logic [GROUPS-1:0] group_write;
  logic [GROUPS-1:0] group_clk;

  assign group_write = (serve & access_write) ? group_hit : '0;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_gate
    dfs_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_write[group] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clk[group])
    );
  end

  // Configuration groups
  always_ff @(posedge group_clk[GROUP_CTRL]) begin
    if (!rst_n) begin
      plane_enable <= '0;
    end else begin
      plane_enable <= access_data[3:0];
    end
  end

  always_ff @(posedge group_clk[GROUP_TIMING0]) begin
    if (!rst_n) begin
      t_rcd <= 7'd17;
      t_ras <= 7'd38;
      t_rp <= 7'd17;
      t_rc <= 7'd55;
    end else begin
      t_rcd <= access_data[6:0];
      t_ras <= access_data[14:8];
      t_rp <= access_data[22:16];
      t_rc <= access_data[30:24];
    end
  end

  always_ff @(posedge group_clk[GROUP_TIMING1]) begin
    if (!rst_n) begin
      t_rfc_pb <= 8'd126;
      t_rfc_ab <= 8'd252;
    end else begin
      t_rfc_pb <= access_data[7:0];
      t_rfc_ab <= access_data[15:8];
    end
  end

  always_ff @(posedge group_clk[GROUP_SCHED]) begin
    if (!rst_n) begin
      urgent_margin <= 16'd384;
      read_interval <= 4'd5;
      window_quota <= 8'd5;
    end else begin
      urgent_margin <= access_data[15:0];
      read_interval <= access_data[19:16];
      window_quota <= access_data[27:20];
    end
  end

  always_ff @(posedge group_clk[GROUP_RECENT]) begin
    if (!rst_n) begin
      recent_cycles <= 16'h0800;
    end else begin
      recent_cycles <= access_data[15:0];
    end
  end

  always_ff @(posedge group_clk[GROUP_CREDIT]) begin
    if (!rst_n) begin
      credit_total <= 4'd8;
      rebalance_threshold <= 8'd16;
    end else begin
      credit_total <= access_data[3:0];
      rebalance_threshold <= access_data[23:16];
    end
  end

  always_ff @(posedge group_clk[GROUP_PIXEL]) begin
    if (!rst_n) begin
      pixel_ratio <= 16'h0184;
      line_period <= 16'd6666;
    end else begin
      pixel_ratio <= access_data[15:0];
      line_period <= access_data[31:16];
    end
  end

  always_ff @(posedge group_clk[GROUP_FRAME]) begin
    if (!rst_n) begin
      active_lines <= 12'd2160;
      total_lines <= 12'd2250;
    end else begin
      active_lines <= access_data[11:0];
      total_lines <= access_data[27:16];
    end
  end

  always_ff @(posedge group_clk[GROUP_GUARD]) begin
    if (!rst_n) begin
      guard <= 16'h0040;
    end else begin
      guard <= access_data[15:0];
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    logic [26:0] base_value;
    logic [17:0] stride_value;
    logic [9:0]  width_value;

    always_ff @(posedge group_clk[GROUP_BASE + plane]) begin
      if (!rst_n) begin
        base_value <= '0;
      end else begin
        base_value <= access_data[26:0];
      end
    end

    always_ff @(posedge group_clk[GROUP_STRIDE + plane]) begin
      if (!rst_n) begin
        stride_value <= '0;
      end else begin
        stride_value <= access_data[17:0];
      end
    end

    always_ff @(posedge group_clk[GROUP_WIDTH + plane]) begin
      if (!rst_n) begin
        width_value <= '0;
      end else begin
        width_value <= access_data[9:0];
      end
    end

    assign base[plane] = base_value;
    assign stride[plane] = stride_value;
    assign width[plane] = width_value;
  end

  // Counter events are registered first, because a transfer pulse may come from the
  // command port's ready input and would otherwise reach the clock gates late.
  logic command_event;
  logic read_event;
  logic missed_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_event <= 1'b0;
      read_event <= 1'b0;
      missed_event <= 1'b0;
    end else begin
      command_event <= cmd_transfer;
      read_event <= read_transfer;
      missed_event <= missed_line;
    end
  end

  // Event counters, each in two 16-bit halves. The upper half counts the carry one cycle
  // after the lower half wraps, which keeps the increment short at 900 MHz.
  logic [1:0]  count_event;
  logic [31:0] count_value [2];

  assign count_event = {read_event, command_event};

  for (genvar counter = 0; counter < 2; counter++) begin : g_counter
    logic        low_clk;
    logic        high_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        wrapped;

    dfs_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (count_event[counter] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    dfs_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (wrapped | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        low <= '0;
      end else begin
        low <= low + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wrapped <= 1'b0;
      end else begin
        wrapped <= count_event[counter] & (&low);
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        high <= '0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign carry[counter] = wrapped;
    assign count_value[counter] = {high, low};
  end

  assign commands = count_value[0];
  assign reads = count_value[1];

  // Missed lines saturate
  logic missed_clk;

  dfs_clock_gate u_missed_gate (
    .clk       (clk),
    .enable    ((missed_event & !(&missed)) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (missed_clk)
  );

  always_ff @(posedge missed_clk) begin
    if (!rst_n) begin
      missed <= '0;
    end else begin
      missed <= missed + 16'd1;
    end
  end

  // Configuration as the units see it
  always_comb begin
    cfg.plane_enable = plane_enable;
    cfg.t_rcd = t_rcd;
    cfg.t_ras = t_ras;
    cfg.t_rp = t_rp;
    cfg.t_rc = t_rc;
    cfg.t_rfc_pb = t_rfc_pb;
    cfg.t_rfc_ab = t_rfc_ab;
    cfg.urgent_margin = urgent_margin;
    cfg.read_interval = read_interval;
    cfg.window_quota = window_quota;
    cfg.recent_cycles = recent_cycles;
    cfg.credit_total = credit_total;
    cfg.rebalance_threshold = rebalance_threshold;
    cfg.pixel_ratio = pixel_ratio;
    cfg.line_period = line_period;
    cfg.active_lines = active_lines;
    cfg.total_lines = total_lines;
    cfg.guard = guard;
    for (int plane = 0; plane < PLANES; plane++) begin
      cfg.base[plane] = base[plane];
      cfg.stride[plane] = stride[plane];
      cfg.width[plane] = width[plane];
    end
  end

endmodule
