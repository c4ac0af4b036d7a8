// Self-checking top-level testbench of the display fetch scheduler
module dalby_dfs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // 4K60 scanout
  localparam int H_ACTIVE = 3840;
  localparam int H_TOTAL = 4400;
  localparam int V_ACTIVE = 2160;
  localparam int V_TOTAL = 2250;
  localparam int PIXELS_PER_BURST = 16;
  localparam int BURSTS_PER_SIXTEENTH = 15;
  localparam real PIX_HIGH_NS = 0.841;
  localparam real PIX_LOW_NS = 0.842;
  localparam real PIX_NS = PIX_HIGH_NS + PIX_LOW_NS;
  localparam real LINE_NS = H_TOTAL * PIX_NS;
  localparam real RING_NS = 10.0;

  // The largest window (48 entries of up to 32 bursts) and the six commands
  // between pick and transfer hold at most this many unread bursts. With
  // more than that still to read, some descriptor is in a ring.
  localparam int RING_FREE_BURSTS = 48 * 32 + 6;

  // Reset edges as the interface gives them (section Resets): a reset takes
  // effect at rising edge RESET_TAKES_EDGE of its domain's clock after the
  // pin falls, and the first cycle after it is the one after edge
  // RESET_DONE_EDGE after the pin rises. The bench presents its first
  // access after a reset at that edge.
  localparam int RESET_TAKES_EDGE = 3;
  localparam int RESET_DONE_EDGE = 5;

  // Ring nodes
  localparam logic [3:0] NODE_ID = 4'h9;
  localparam logic [3:0] OTHER_NODE = 4'h3;

  // Commands and bank events
  localparam logic [1:0] CMD_ACT = 2'd1;
  localparam logic [1:0] CMD_RD = 2'd2;
  localparam logic [1:0] CMD_PRE = 2'd3;
  localparam logic [1:0] EVENT_CLOSE = 2'd0;
  localparam logic [1:0] EVENT_OPEN = 2'd1;
  localparam logic [1:0] EVENT_REFRESH = 2'd2;
  localparam logic [1:0] EVENT_REFRESH_ALL = 2'd3;

  // Ring slot kinds
  localparam logic [1:0] SLOT_READ = 2'd0;
  localparam logic [1:0] SLOT_WRITE = 2'd1;
  localparam logic [1:0] SLOT_DONE = 2'd2;
  localparam logic [1:0] SLOT_ERROR = 2'd3;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_MISSED = 12'h008;
  localparam logic [11:0] REG_COMMANDS = 12'h00C;
  localparam logic [11:0] REG_READS = 12'h010;
  localparam logic [11:0] REG_TIMING0 = 12'h020;
  localparam logic [11:0] REG_TIMING1 = 12'h024;
  localparam logic [11:0] REG_SCHED = 12'h028;
  localparam logic [11:0] REG_RECENT = 12'h02C;
  localparam logic [11:0] REG_CREDIT = 12'h030;
  localparam logic [11:0] REG_PIXEL = 12'h034;
  localparam logic [11:0] REG_FRAME = 12'h038;
  localparam logic [11:0] REG_GUARD = 12'h03C;
  localparam logic [11:0] REG_BASE = 12'h100;
  localparam logic [11:0] REG_STRIDE = 12'h104;
  localparam logic [11:0] REG_WIDTH = 12'h108;

  // Segment states
  localparam int SEGMENT_ACTIVE = 0;
  localparam int SEGMENT_DISABLED = 1;
  localparam int SEGMENT_ENDED = 2;

  // Ring operation states
  localparam int OP_QUEUED = 0;
  localparam int OP_SENT = 1;
  localparam int OP_TAKEN = 2;
  localparam int OP_DONE = 3;
  localparam int OP_LOST = 4;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [11:0] dp_line = 12'd1234;
  logic [12:0] dp_hpos = 13'd77;
  logic        dp_hblank = 1'b0;
  logic        dp_vblank = 1'b0;
  logic [31:0] dp_fill = 32'h0;
  logic        mc_cmd_valid;
  logic [63:0] mc_cmd_data;
  logic        mc_cmd_ready = 1'b0;
  logic        mc_evt_valid = 1'b0;
  logic [1:0]  mc_evt_kind = 2'd0;
  logic        mc_evt_rank = 1'b0;
  logic [3:0]  mc_evt_bank = 4'd0;
  logic [16:0] mc_evt_row = 17'd0;
  logic        rr_in_valid = 1'b0;
  logic [1:0]  rr_in_kind = 2'd0;
  logic [15:0] rr_in_addr = 16'd0;
  logic [31:0] rr_in_data = 32'd0;
  logic        rr_out_valid;
  logic [1:0]  rr_out_kind;
  logic [15:0] rr_out_addr;
  logic [31:0] rr_out_data;
  logic [3:0]  strap_node_id = NODE_ID;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  dalby_dfs dut (.*);

  // Clocks stop low, each after its own falling edge, and start again with
  // the phases they have at time 0
  bit clocks_stopping = 1'b0;
  int stopped_clocks = 0;

  // Run settings. A chain of runs (+test=a:b) goes run by run, and
  // test_name is the one under way.
  string test_name = "workload";
  string chain_name;
  string chain [$];
  int    seed = 1;
  real   core_ns = 1.111;
  real   core_high_ns;
  real   core_low_ns;
  real   run_limit_ns = 120000.0;
  int    errors = 0;

  // Controller settings
  bit ready_stretches = 1'b0;
  bit rd_limit = 1'b0;
  int foreign_permille = 0;
  int refresh_permille = 0;
  int refresh_all_period = 0;
  int conflict_permille = 0;
  bit refresh_hold = 1'b0;
  bit ready_hold = 1'b0;
  bit late_events = 1'b0;
  bit omit_stale_reports = 1'b0;

  // Core-side counters
  int cycle = 0;
  int core_low_edges = 0;
  int core_released_edges = 0;
  // Core edges since core_rst_n last fell. The synchroniser catches a pulse
  // of any length, even one between two edges, so the first edge after the
  // fall counts as the reset's first edge whether the pin is still low or not.
  int core_fall_edges = 1000;
  // Latest change of each reset pin. A clock edge at that very time may take
  // the pin or miss it, so the bench counts from the next edge, the later of
  // the two that the interface allows.
  real core_pin_ns = -1.0;
  real pix_pin_ns = -1.0;
  real ring_pin_ns = -1.0;
  // The bench cycle at which the block's now counter was 0: the edge that
  // releases the core domain, the one before RESET_DONE_EDGE
  int core_now_base = 0;
  int commands = 0;
  int reads = 0;
  int activates = 0;
  int precharges = 0;
  int fixups = 0;
  int urgent_commands = 0;
  int events = 0;
  int foreign_events = 0;
  int last_read_cycle = -1000;
  int last_transfer_cycle = -1000;
  int transfer_history [4] = '{-1000000, -1000000, -1000000, -1000000};
  int quiet_bank = -1;
  real core_assert_ns = -1.0e9;
  real core_release_ns = -1.0e9;

  // Figures
  bit measure_reads = 1'b0;
  int credit_cycles = 0;
  int credit_reads = 0;
  bit measure_commands = 1'b0;
  int measure_start_cycle = 0;
  int measure_end_cycle = -1;
  int measured_commands = 0;
  int measure_unread = 0;
  int missed_lines = 0;
  int checked_lines = 0;
  // Smallest number of cycles from a line's last RD to its deadline, over
  // the lines checked; a line completed late counts with the cycles it was
  // late, as a negative margin
  int margin_low = 1000000;
  int margin_plane = -1;
  int margin_line = -1;

  // RDs of one bank of one line, from the first that is marked urgent
  int tail_plane = -1;
  int tail_line = -1;
  int tail_bank = -1;
  int tail_reads = 0;
  int tail_urgent_reads = 0;
  int tail_first = -1;
  int tail_last = -1;
  int tail_widest = 0;
  int tail_other_reads = 0;
  int tail_other_urgent = 0;
  int tail_others_unread = 0;
  int tail_refusals = 0;
  bit tail_watch = 1'b0;

  // Deadline fields of RDs against the display's own timing
  bit deadline_field_check = 1'b1;
  int deadline_fields = 0;
  int deadline_low = 1000000;
  int deadline_high = -1000000;

  // A simulator that goes on after an error prints the first 40 of them
  function automatic void fail(input string what);
    errors++;
    if (errors <= 40) begin
      $error("%s: %s (at %0.1f ns, core cycle %0d)", test_name, what, $realtime, cycle);
    end
  endfunction

  // Random numbers, the same in every simulator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int wrap_line(input int line);
    return ((line % V_TOTAL) + V_TOTAL) % V_TOTAL;
  endfunction

  // Register shadow
  logic [31:0] register_value [0:1023];
  logic [31:0] register_mask [0:1023];
  logic [31:0] register_reset [0:1023];
  logic [31:0] register_before_reset [0:1023];
  bit          register_known [0:1023];
  bit          register_writable [0:1023];

  function automatic void define_register(input logic [11:0] offset, input logic [31:0] reset_value, input logic [31:0] mask, input bit writable);
    register_known[offset[11:2]] = 1'b1;
    register_writable[offset[11:2]] = writable;
    register_reset[offset[11:2]] = reset_value;
    register_mask[offset[11:2]] = mask;
  endfunction

  function automatic void reset_registers();
    for (int index = 0; index < 1024; index++) begin
      register_before_reset[index] = register_value[index];
      register_value[index] = register_reset[index];
    end
  endfunction

  function automatic logic [31:0] register(input logic [11:0] offset);
    return register_value[offset[11:2]];
  endfunction

  initial begin
    for (int index = 0; index < 1024; index++) begin
      register_known[index] = 1'b0;
      register_writable[index] = 1'b0;
      register_reset[index] = 32'h0;
      register_mask[index] = 32'h0;
    end
    define_register(REG_ID, 32'h0DF5_0001, 32'hFFFF_FFFF, 1'b0);
    define_register(REG_CTRL, 32'h0, 32'h0000_000F, 1'b1);
    define_register(REG_MISSED, 32'h0, 32'h0000_FFFF, 1'b0);
    define_register(REG_COMMANDS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    define_register(REG_READS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    define_register(REG_TIMING0, 32'h3711_2611, 32'h7F7F_7F7F, 1'b1);
    define_register(REG_TIMING1, 32'h0000_FC7E, 32'h0000_FFFF, 1'b1);
    define_register(REG_SCHED, 32'h0055_0180, 32'h0FFF_FFFF, 1'b1);
    define_register(REG_RECENT, 32'h0000_0800, 32'h0000_FFFF, 1'b1);
    define_register(REG_CREDIT, 32'h0010_0008, 32'h00FF_000F, 1'b1);
    define_register(REG_PIXEL, 32'h1A0A_0184, 32'hFFFF_FFFF, 1'b1);
    define_register(REG_FRAME, 32'h08CA_0870, 32'h0FFF_0FFF, 1'b1);
    define_register(REG_GUARD, 32'h0000_0040, 32'h0000_FFFF, 1'b1);
    for (int plane = 0; plane < 4; plane++) begin
      define_register(REG_BASE + 12'(16 * plane), 32'h0, 32'h07FF_FFFF, 1'b1);
      define_register(REG_STRIDE + 12'(16 * plane), 32'h0, 32'h0003_FFFF, 1'b1);
      define_register(REG_WIDTH + 12'(16 * plane), 32'h0, 32'h0000_03FF, 1'b1);
    end
    reset_registers();
  end

  // Bank timing limits as programmed
  function automatic int t_rcd();
    return int'(register(REG_TIMING0) & 32'h7F);
  endfunction

  function automatic int t_ras();
    return int'((register(REG_TIMING0) >> 8) & 32'h7F);
  endfunction

  function automatic int t_rp();
    return int'((register(REG_TIMING0) >> 16) & 32'h7F);
  endfunction

  function automatic int t_rc();
    return int'((register(REG_TIMING0) >> 24) & 32'h7F);
  endfunction

  function automatic int t_rfc_pb();
    return int'(register(REG_TIMING1) & 32'hFF);
  endfunction

  function automatic int t_rfc_ab();
    return int'((register(REG_TIMING1) >> 8) & 32'hFF);
  endfunction

  function automatic int credit_total();
    return int'(register(REG_CREDIT) & 32'hF);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_ns));
    omit_stale_reports = $test$plusargs("omit_stale_reports");
    core_high_ns = $floor(core_ns * 500.0) / 1000.0;
    core_low_ns = core_ns - core_high_ns;
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'h0) begin
      random_state = 32'h1;
    end
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
      if (clocks_stopping) begin
        stopped_clocks++;
        wait (!clocks_stopping);
      end
    end
  end

  initial begin
    #0.37;
    forever begin
      #(PIX_LOW_NS) pix_clk = 1'b1;
      #(PIX_HIGH_NS) pix_clk = 1'b0;
      if (clocks_stopping) begin
        stopped_clocks++;
        wait (!clocks_stopping);
        #0.37;
      end
    end
  end

  initial begin
    #2.9;
    forever begin
      #(RING_NS / 2.0) ring_clk = 1'b1;
      #(RING_NS / 2.0) ring_clk = 1'b0;
      if (clocks_stopping) begin
        stopped_clocks++;
        wait (!clocks_stopping);
        #2.9;
      end
    end
  end

  // Display pipe: scanout position, line buffers and fetch-ahead credit

  int  display_line = 1234;
  int  display_hpos = 77;
  bit  display_running = 1'b0;
  int  pix_released_edges = 0;
  bit  restart_after_reset = 1'b0;
  int  restart_line = 0;
  int  restart_hpos = 0;
  bit  jump_request = 1'b0;
  int  jump_line = 0;
  int  jump_hpos = 0;
  int  restart_cycle = -1;
  int  position_change_cycle = 0;
  real display_edge_ns = 0.0;
  int  buffer_bursts [4];
  int  plane_credit [4];
  logic [3:0] enabled = 4'h0;
  bit  lead_sum_check = 1'b0;
  bit  report_restarts = 1'b0;
  bit  plane_lead_check = 1'b0;
  // Fill levels that a run reports in place of the buffers' own, -1 for none
  int  fill_forced [4] = '{-1, -1, -1, -1};

  function automatic int fill_level(input int plane);
    int level = buffer_bursts[plane] / BURSTS_PER_SIXTEENTH;
    if (fill_forced[plane] >= 0) begin
      return fill_forced[plane];
    end
    return (level > 255) ? 255 : level;
  endfunction

  function automatic int enabled_count();
    int count = 0;
    for (int plane = 0; plane < 4; plane++) begin
      count += int'(enabled[plane]);
    end
    return count;
  endfunction

  // The most lines that one plane may run ahead: every other enabled plane
  // keeps at least one line of the total.
  function automatic int lead_bound();
    int count = enabled_count();
    return (count == 0) ? 0 : credit_total() - (count - 1);
  endfunction

  function automatic void split_credit();
    int count = enabled_count();
    int share;
    int remainder;
    for (int plane = 0; plane < 4; plane++) begin
      plane_credit[plane] = 0;
    end
    if (count == 0) begin
      return;
    end
    share = credit_total() / count;
    remainder = credit_total() % count;
    for (int plane = 0; plane < 4; plane++) begin
      if (enabled[plane]) begin
        plane_credit[plane] = share + ((remainder > 0) ? 1 : 0);
        if (remainder > 0) begin
          remainder--;
        end
        if (plane_credit[plane] < 1) begin
          plane_credit[plane] = 1;
        end
      end
    end
  endfunction

  function automatic void rebalance_credit();
    int donor = -1;
    int receiver = -1;
    int threshold = int'((register(REG_CREDIT) >> 16) & 32'hFF);
    for (int plane = 0; plane < 4; plane++) begin
      if (enabled[plane]) begin
        if (donor < 0 || fill_level(plane) > fill_level(donor)) begin
          donor = plane;
        end
        if (receiver < 0 || fill_level(plane) < fill_level(receiver)) begin
          receiver = plane;
        end
      end
    end
    if (donor >= 0 && donor != receiver && fill_level(donor) - fill_level(receiver) > threshold && plane_credit[donor] > 1) begin
      plane_credit[donor]--;
      plane_credit[receiver]++;
    end
  endfunction

  // Line that the display shows a number of pixel clocks from now
  function automatic int line_after(input int pixels);
    int position = display_line * H_TOTAL + display_hpos + pixels;
    int frame = V_TOTAL * H_TOTAL;
    position = ((position % frame) + frame) % frame;
    return position / H_TOTAL;
  endfunction

  function automatic int pixels_in(input real nanoseconds);
    return int'(nanoseconds / PIX_NS);
  endfunction

  always @(posedge pix_clk) begin
    if (pix_rst_n && pix_pin_ns != $realtime) begin
      if (pix_released_edges < 1000) begin
        pix_released_edges++;
      end
      if (pix_released_edges == RESET_DONE_EDGE - 1 && restart_after_reset) begin
        // Present the new position so that the block samples it at the
        // first edge after its synchroniser has released the pixel side
        restart_after_reset = 1'b0;
        display_line = restart_line;
        display_hpos = restart_hpos;
        display_running = 1'b1;
        restart_cycle = cycle;
        restart_enabled_planes(restart_line, line_after(64));
        drive_display();
      end else if (pix_released_edges > RESET_DONE_EDGE - 1 && display_running) begin
        if (jump_request) begin
          jump_request = 1'b0;
          display_line = jump_line;
          display_hpos = jump_hpos;
          restart_enabled_planes(jump_line, line_after(64));
        end else begin
          display_hpos++;
          if (display_hpos == H_TOTAL) begin
            display_hpos = 0;
            display_line = wrap_line(display_line + 1);
          end
        end
        drive_display();
      end
    end
  end

  // The display pipe stops with the pixel reset and holds its outputs
  always @(posedge pix_rst_n or negedge pix_rst_n) begin
    pix_pin_ns = $realtime;
    if (!pix_rst_n) begin
      pix_released_edges = 0;
    end
  end

  task automatic drive_display();
    logic [31:0] fill;
    if (display_line < V_ACTIVE && display_hpos < H_ACTIVE && display_hpos % PIXELS_PER_BURST == 0) begin
      for (int plane = 0; plane < 4; plane++) begin
        if (display_hpos / PIXELS_PER_BURST < int'(register(REG_WIDTH + 12'(16 * plane)) & 32'h3FF) && buffer_bursts[plane] > 0) begin
          buffer_bursts[plane]--;
        end
      end
    end
    if (display_hpos == 0) begin
      line_deadline(display_line);
    end
    if (display_hpos == H_ACTIVE) begin
      rebalance_credit();
    end
    for (int plane = 0; plane < 4; plane++) begin
      fill[8 * plane +: 8] = 8'(fill_level(plane));
    end
    display_edge_ns = $realtime;
    dp_line <= 12'(display_line);
    dp_hpos <= 13'(display_hpos);
    dp_hblank <= (display_hpos >= H_ACTIVE);
    dp_vblank <= (display_line >= V_ACTIVE);
    dp_fill <= fill;
  endtask

  // Scoreboard: restarts, lines and bursts

  // A segment is the run of lines that a plane fetches between two restarts.
  // Segment n of a plane is kept at index n & 3 (seg), so that two restarts
  // close together still find the segment before the previous one.
  int          segment_next [4];
  int          segment_first_valid [4];
  int          segment_current [4];
  int          plane_epoch [4];
  int          segment_id [4][4];
  int          segment_state [4][4];
  int          segment_epoch [4][4];
  int          segment_origin [4][4];
  int          segment_sure [4][4];
  int          segment_limit [4][4];
  int          segment_grace [4][4];
  int          segment_furthest [4][4];
  int          segment_started [4][4];
  bit          segment_read [4][4];
  logic [26:0] segment_base [4][4];
  logic [17:0] segment_stride [4][4];
  int          segment_width [4][4];

  // Lines of a segment, indexed by line modulo 32
  bit            line_valid [4][4][32];
  int            line_number [4][4][32];
  int            line_segment [4][4][32];
  int            line_count [4][4][32];
  int            line_deadline_cycle [4][4][32];
  int            line_created [4][4][32];
  logic [18:0]   line_block_deadline [4][4][32];
  logic [1023:0] line_map [4][4][32];
  int            line_last_read [4][4][32];

  initial begin
    for (int plane = 0; plane < 4; plane++) begin
      segment_next[plane] = 0;
      segment_first_valid[plane] = 0;
      segment_current[plane] = -1;
      plane_epoch[plane] = -1;
      buffer_bursts[plane] = 0;
      plane_credit[plane] = 0;
      for (int seg = 0; seg < 4; seg++) begin
        segment_id[plane][seg] = -1;
        segment_state[plane][seg] = SEGMENT_ENDED;
        for (int slot = 0; slot < 32; slot++) begin
          line_valid[plane][seg][slot] = 1'b0;
        end
      end
    end
  end

  function automatic void start_segment(input int plane, input int snapshot_low, input int snapshot_high);
    int id = segment_next[plane];
    int seg = id & 3;
    logic [31:0] base;
    logic [31:0] stride;
    end_segment(plane, SEGMENT_ENDED);
    segment_next[plane]++;
    segment_current[plane] = id;
    segment_id[plane][seg] = id;
    segment_state[plane][seg] = SEGMENT_ACTIVE;
    segment_epoch[plane][seg] = (plane_epoch[plane] < 0) ? -1 : 1 - plane_epoch[plane];
    plane_epoch[plane] = segment_epoch[plane][seg];
    segment_origin[plane][seg] = snapshot_low;
    segment_sure[plane][seg] = wrap_line(snapshot_high - snapshot_low) + 1;
    base = register(REG_BASE + 12'(16 * plane));
    stride = register(REG_STRIDE + 12'(16 * plane));
    segment_base[plane][seg] = base[26:0];
    segment_stride[plane][seg] = stride[17:0];
    segment_width[plane][seg] = int'(register(REG_WIDTH + 12'(16 * plane)) & 32'h3FF);
    segment_grace[plane][seg] = 0;
    segment_limit[plane][seg] = 0;
    segment_furthest[plane][seg] = 0;
    segment_started[plane][seg] = cycle;
    segment_read[plane][seg] = 1'b0;
    for (int slot = 0; slot < 32; slot++) begin
      line_valid[plane][seg][slot] = 1'b0;
    end
  endfunction

  function automatic void end_segment(input int plane, input int state);
    int id = segment_current[plane];
    int seg;
    if (id < 0) begin
      return;
    end
    seg = id & 3;
    segment_current[plane] = (state == SEGMENT_ENDED) ? -1 : id;
    if (segment_state[plane][seg] == SEGMENT_ACTIVE) begin
      segment_state[plane][seg] = state;
      segment_grace[plane][seg] = cycle + 200;
      segment_limit[plane][seg] = wrap_line(line_after(pixels_in(300.0)) + plane_credit[plane] + 2 - segment_origin[plane][seg]);
    end
    if (state == SEGMENT_ENDED) begin
      segment_current[plane] = -1;
    end
  endfunction

  function automatic void restart_enabled_planes(input int snapshot_low, input int snapshot_high);
    position_change_cycle = cycle;
    for (int plane = 0; plane < 4; plane++) begin
      buffer_bursts[plane] = 0;
      if (enabled[plane]) begin
        start_segment(plane, snapshot_low, snapshot_high);
      end
    end
  endfunction

  // A CTRL write as the block takes it off the ring
  function automatic void plane_enables_written(input logic [3:0] value);
    logic [3:0] previous = enabled;
    for (int plane = 0; plane < 4; plane++) begin
      if (previous[plane] && !value[plane] && segment_current[plane] >= 0) begin
        end_segment(plane, SEGMENT_DISABLED);
      end
    end
    enabled = value;
    if (value != previous) begin
      split_credit();
      position_change_cycle = cycle;
    end
    if (display_running && pix_rst_n) begin
      for (int plane = 0; plane < 4; plane++) begin
        if (!previous[plane] && value[plane]) begin
          start_segment(plane, line_after(-8), line_after(pixels_in(300.0)));
        end
      end
    end
  endfunction

  function automatic void end_all_segments();
    for (int plane = 0; plane < 4; plane++) begin
      end_segment(plane, SEGMENT_ENDED);
      segment_first_valid[plane] = segment_next[plane];
      plane_epoch[plane] = -1;
    end
  endfunction

  // Line start: the deadline of every line that the display now shows
  task automatic line_deadline(input int line);
    int id;
    int seg;
    int distance;
    int slot;
    bit started;
    bit complete;
    // Every enabled plane has read at least its credit ahead of the line
    // just ended, so together they cover the credit total.
    if (lead_sum_check && line < V_ACTIVE) begin
      int sum = 0;
      int ahead;
      string leads = "";
      for (int plane = 0; plane < 4; plane++) begin
        id = segment_current[plane];
        if (enabled[plane] && id >= 0) begin
          seg = id & 3;
          ahead = segment_furthest[plane][seg] - wrap_line(line - 1 - segment_origin[plane][seg]);
          sum += ahead;
          leads = {leads, $sformatf(" %0d", ahead)};
        end
      end
      $display("INFO %s: at the start of line %0d the enabled planes had read%s lines ahead", test_name, line, leads);
      if (sum < credit_total()) begin
        fail($sformatf("at the start of line %0d the enabled planes had read%s lines ahead, together less than the credit total of %0d",
                       line, leads, credit_total()));
      end
    end
    if (line >= V_ACTIVE) begin
      return;
    end
    for (int plane = 0; plane < 4; plane++) begin
      id = segment_current[plane];
      if (id < 0) begin
        continue;
      end
      seg = id & 3;
      if (segment_state[plane][seg] != SEGMENT_ACTIVE || segment_width[plane][seg] == 0) begin
        continue;
      end
      distance = wrap_line(line - segment_origin[plane][seg]);
      if (distance == 0 || distance > V_TOTAL / 2) begin
        continue;
      end
      slot = line % 32;
      started = line_valid[plane][seg][slot] && line_segment[plane][seg][slot] == id && line_number[plane][seg][slot] == line;
      complete = started && line_count[plane][seg][slot] == segment_width[plane][seg];
      if (distance < segment_sure[plane][seg] && !started) begin
        continue;
      end
      checked_lines++;
      if (started) begin
        line_deadline_cycle[plane][seg][slot] = cycle;
      end
      if (!complete) begin
        missed_lines++;
        fail($sformatf("plane %0d line %0d: deadline passed with %0d of %0d bursts read", plane, line,
                       started ? line_count[plane][seg][slot] : 0, segment_width[plane][seg]));
      end else begin
        note_margin(plane, line, cycle - line_last_read[plane][seg][slot]);
      end
    end
  endtask

  function automatic void note_margin(input int plane, input int line, input int margin);
    if (margin < margin_low) begin
      margin_low = margin;
      margin_plane = plane;
      margin_line = line;
    end
  endfunction

  // The deadline field of a RD is the block's estimate of its line's
  // deadline less GUARD, counted in the block's own cycles (now), which
  // start at the release of the core reset. The display's own timing gives
  // the true deadline, counted modulo the frame like the block's. The
  // estimate may be a few cycles early (the snapshot's crossing and the
  // PIXEL ratio) and under a cycle late for every line ahead, so a field
  // more than DEADLINE_FIELD_TOLERANCE cycles off is wrong, and a line that
  // skipped or counted twice a line of the frame is off by a whole line.
  localparam int DEADLINE_FIELD_TOLERANCE = 32;

  function automatic void check_deadline_field(input logic [63:0] command);
    int          plane = int'(command[34:33]);
    int          line = int'(command[32:21]);
    int          ahead = wrap_line(line - display_line);
    real         to_deadline;
    int          expected;
    logic [18:0] difference;
    int          error_cycles;
    if (!deadline_field_check || !display_running || !pix_rst_n || pix_released_edges < RESET_DONE_EDGE || !core_rst_n
        || core_released_edges < RESET_DONE_EDGE || ahead == 0 || ahead > V_TOTAL / 2) begin
      return;
    end
    to_deadline = ((real'(ahead) * H_TOTAL - display_hpos) * PIX_NS - ($realtime - display_edge_ns)) / core_ns;
    expected = (cycle - core_now_base) + $rtoi(to_deadline + 0.5) - int'(register(REG_GUARD) & 32'hFFFF);
    difference = command[20:2] - 19'(expected);
    error_cycles = difference[18] ? int'(difference) - 524288 : int'(difference);
    deadline_fields++;
    if (error_cycles < deadline_low) begin
      deadline_low = error_cycles;
    end
    if (error_cycles > deadline_high) begin
      deadline_high = error_cycles;
    end
    if (error_cycles > DEADLINE_FIELD_TOLERANCE || error_cycles < -DEADLINE_FIELD_TOLERANCE) begin
      fail($sformatf("RD of plane %0d line %0d carries deadline %0d, %0d cycles from the line's deadline %0d less GUARD (the display at line %0d, %0d lines before it)",
                     plane, line, command[20:2], error_cycles, 19'(expected), display_line, ahead));
    end
  endfunction

  // The first RD of a restart comes at least this many cycles after the
  // display presents the position that causes it: a snapshot shows the
  // position 5 cycles late, takes 10 cycles to use, the line offset 12 to
  // form and a descriptor 4 to pass an empty ring, before the pick and the
  // port.
  localparam int RESTART_LATENCY = 30;

  // The newest restart of each plane that the block has issued a read of
  int newest_read [4] = '{-1, -1, -1, -1};

  // Whether a line can belong to a restart: after its line, and within the
  // lead bound while it is active or within its limit once it has ended
  function automatic bit line_fits(input int plane, input int id, input int line);
    int index = id & 3;
    int distance = wrap_line(line - segment_origin[plane][index]);
    int ahead = wrap_line(line - display_line);
    if (line >= V_ACTIVE || distance == 0 || distance > V_TOTAL / 2) begin
      return 1'b0;
    end
    if (segment_state[plane][index] == SEGMENT_ACTIVE) begin
      return ahead > V_TOTAL / 2 || ahead <= lead_bound() + 1;
    end
    return distance <= segment_limit[plane][index];
  endfunction

  // Every RD is matched to its plane, restart and line, and its burst is
  // marked; a burst read twice or outside the line fails.
  function automatic void score_read(input logic [63:0] command, input int first_seen);
    int plane = int'(command[34:33]);
    int line = int'(command[32:21]);
    int epoch = int'(command[0]);
    int id = -1;
    int seg;
    int distance;
    int slot;
    int ahead;
    logic [26:0] burst;
    logic [26:0] offset;
    int current = segment_current[plane];
    int previous;
    int older;
    int own_lead;

    // Restart that the read belongs to
    previous = (current >= 0) ? current - 1 : segment_next[plane] - 1;
    older = previous - 1;
    if (current >= 0 && segment_state[plane][current & 3] != SEGMENT_ENDED
        && (segment_epoch[plane][current & 3] == epoch || segment_epoch[plane][current & 3] < 0)) begin
      id = current;
      // Two restarts close together: a read of the restart before the
      // previous one has the current epoch. It belongs there while the block
      // has not yet issued a read of a later restart, the command was first
      // offered within the grace and its line fits there, and either its
      // line does not fit here or it came too soon after the position
      // changed to be a read of the current restart.
      if (older >= segment_first_valid[plane] && segment_id[plane][older & 3] == older && first_seen <= segment_grace[plane][older & 3]
          && segment_epoch[plane][older & 3] == epoch && newest_read[plane] <= older && line_fits(plane, older, line)
          && (!line_fits(plane, current, line) || first_seen < segment_started[plane][current & 3] + RESTART_LATENCY)) begin
        id = older;
      end
    end else begin
      if (previous >= segment_first_valid[plane] && segment_id[plane][previous & 3] == previous
          && (segment_epoch[plane][previous & 3] == epoch || segment_epoch[plane][previous & 3] < 0)
          && (segment_state[plane][previous & 3] == SEGMENT_DISABLED || first_seen <= segment_grace[plane][previous & 3])) begin
        id = previous;
      end
    end
    if (id < 0) begin
      fail($sformatf("RD of plane %0d line %0d epoch %0d matches no enabled plane or recent restart", plane, line, epoch));
      return;
    end

    // The port hands out commands in the order of their picks, and a
    // restart drops every pick of the old epoch, so once a read of a restart
    // has gone, no read of an earlier one may follow.
    if (id < newest_read[plane]) begin
      fail($sformatf("RD of plane %0d line %0d epoch %0d, of the restart at line %0d, after a RD of a later restart (at line %0d)",
                     plane, line, epoch, segment_origin[plane][id & 3], segment_origin[plane][newest_read[plane] & 3]));
      return;
    end
    newest_read[plane] = id;
    seg = id & 3;
    if (segment_epoch[plane][seg] < 0) begin
      segment_epoch[plane][seg] = epoch;
      if (id == current) begin
        plane_epoch[plane] = epoch;
      end else if (current >= 0 && segment_epoch[plane][current & 3] < 0) begin
        segment_epoch[plane][current & 3] = 1 - epoch;
        plane_epoch[plane] = 1 - epoch;
      end
    end

    // Line within the restart
    if (line >= V_ACTIVE) begin
      fail($sformatf("RD of plane %0d for blanking line %0d", plane, line));
      return;
    end
    distance = wrap_line(line - segment_origin[plane][seg]);
    if (distance == 0 || distance > V_TOTAL / 2) begin
      fail($sformatf("RD of plane %0d line %0d, which is not after the restart at line %0d", plane, line, segment_origin[plane][seg]));
      return;
    end
    if (segment_state[plane][seg] == SEGMENT_DISABLED && distance > segment_limit[plane][seg]) begin
      fail($sformatf("RD of plane %0d line %0d, generated after the plane was disabled", plane, line));
      return;
    end
    if (segment_state[plane][seg] == SEGMENT_ACTIVE) begin
      ahead = wrap_line(line - display_line);
      // A line begun under an earlier, larger credit may come after a cut
      if (ahead <= V_TOTAL / 2 && ahead > earlier_lead()) begin
        if (ahead > lead_bound() + 1 || (ahead == lead_bound() + 1 && display_hpos < H_TOTAL - 64)) begin
          fail($sformatf("RD of plane %0d line %0d while the display is at line %0d: more than %0d lines ahead", plane, line, display_line, lead_bound()));
        end
      end
      own_lead = credit_lead(plane);
      if (plane_lead_check && ahead <= V_TOTAL / 2 && own_lead > -1000) begin
        if (ahead > own_lead + 1 || (ahead == own_lead + 1 && display_hpos < H_TOTAL - 64)) begin
          fail($sformatf("RD of plane %0d line %0d while the display is at line %0d: more than the %0d lines ahead that the plane's credit allowed",
                         plane, line, display_line, own_lead));
        end
      end
    end

    // Burst within the line
    burst = {command[56:40], command[61], command[58:57], command[60:59], command[39:35]};
    offset = burst - segment_base[plane][seg] - 27'(line * segment_stride[plane][seg]);
    if (offset >= 27'(segment_width[plane][seg])) begin
      fail($sformatf("RD of plane %0d line %0d at burst address 0x%07h, outside the line's %0d bursts", plane, line, burst, segment_width[plane][seg]));
      return;
    end
    slot = line % 32;
    if (!line_valid[plane][seg][slot] || line_segment[plane][seg][slot] != id || line_number[plane][seg][slot] != line) begin
      line_valid[plane][seg][slot] = 1'b1;
      line_segment[plane][seg][slot] = id;
      line_number[plane][seg][slot] = line;
      line_count[plane][seg][slot] = 0;
      line_deadline_cycle[plane][seg][slot] = -1;
      line_created[plane][seg][slot] = cycle;
      line_block_deadline[plane][seg][slot] = command[20:2];
      line_map[plane][seg][slot] = '0;
    end
    if (line_map[plane][seg][slot][offset[9:0]]) begin
      fail($sformatf("plane %0d line %0d burst %0d read twice", plane, line, offset));
      return;
    end
    line_map[plane][seg][slot][offset[9:0]] = 1'b1;
    line_count[plane][seg][slot]++;
    line_last_read[plane][seg][slot] = cycle;
    if (!segment_read[plane][seg]) begin
      segment_read[plane][seg] = 1'b1;
      if (report_restarts) begin
        $display("INFO %s: plane %0d restart at line %0d: first RD (line %0d, epoch %0d) at cycle %0d, %0d cycles after the position changed",
                 test_name, plane, segment_origin[plane][seg], line, epoch, cycle, cycle - segment_started[plane][seg]);
      end
    end
    if (id == current && segment_state[plane][seg] == SEGMENT_ACTIVE) begin
      check_deadline_field(command);
    end
    if (distance > segment_furthest[plane][seg]) begin
      segment_furthest[plane][seg] = distance;
    end
    if (segment_state[plane][seg] == SEGMENT_ACTIVE) begin
      buffer_bursts[plane]++;
    end
    if (line_count[plane][seg][slot] == segment_width[plane][seg] && line_deadline_cycle[plane][seg][slot] >= 0
        && cycle > line_deadline_cycle[plane][seg][slot]) begin
      $display("INFO %s: plane %0d line %0d completed %0d cycles after its deadline", test_name, plane, line,
               cycle - line_deadline_cycle[plane][seg][slot]);
      note_margin(plane, line, line_deadline_cycle[plane][seg][slot] - cycle);
    end
  endfunction

  // Bursts still to read in the lines within credit
  function automatic int bursts_in_credit();
    int id;
    int seg;
    int line;
    int distance;
    int slot;
    int count = 0;
    for (int plane = 0; plane < 4; plane++) begin
      id = segment_current[plane];
      if (id < 0 || !enabled[plane]) begin
        continue;
      end
      seg = id & 3;
      if (segment_state[plane][seg] != SEGMENT_ACTIVE || segment_width[plane][seg] == 0) begin
        continue;
      end
      for (int ahead = 0; ahead <= plane_credit[plane]; ahead++) begin
        line = wrap_line(display_line + ahead);
        distance = wrap_line(line - segment_origin[plane][seg]);
        if (line >= V_ACTIVE || distance == 0 || distance > V_TOTAL / 2) begin
          continue;
        end
        slot = line % 32;
        if (line_valid[plane][seg][slot] && line_segment[plane][seg][slot] == id && line_number[plane][seg][slot] == line) begin
          count += segment_width[plane][seg] - line_count[plane][seg][slot];
        end else if (distance >= segment_sure[plane][seg]) begin
          count += segment_width[plane][seg];
        end
      end
    end
    return count;
  endfunction

  // Urgent bit of a command at its first offer. The block's class rests on
  // inputs up to 21 cycles old, and the pick came after the fourth-last
  // transfer (the port and the pick register hold at most four commands),
  // so the bit is judged only where every pick and evaluation time in that
  // span gives the same answer. DEADLINE_TOLERANCE covers the block's own
  // estimate of the deadline.
  localparam real DEADLINE_TOLERANCE = 32.0;
  localparam int  CLASS_AGE = 24;
  localparam int  UNDER_WAY = 6;

  int urgent_required = 0;
  int urgent_excluded = 0;
  bit urgency_hold = 1'b0;

  // Credit history, one entry per scanout line modulo 32: the least and the
  // most credit that each plane held while the block's scan line may have
  // been that line. A plane within HOLD_CYCLES of its enable or restart may
  // still wait for its restart and holds back no other plane, so its least
  // credit is taken as -1. The block's scan line can lead or lag the
  // display by a few pixel clocks, so each sample also goes to the lines
  // 100 pixel clocks either side.
  localparam int HOLD_CYCLES = 270;
  localparam int HISTORY_LINES = 32;

  int history_line [HISTORY_LINES];
  int history_low [HISTORY_LINES][4];
  int history_high [HISTORY_LINES][4];
  int history_lead [HISTORY_LINES];
  int history_version = 0;
  int history_display = -1;

  // reach[blocked][runner][d]: the furthest distance ahead of the display
  // of a line of the runner that may have begun before the blocked plane's
  // line at distance d
  int reach [4][4][HISTORY_LINES + 1];
  int reach_version = -1;
  int reach_display = -1;

  initial begin
    for (int entry = 0; entry < HISTORY_LINES; entry++) begin
      history_line[entry] = -1;
    end
  end

  // Planes that restart at one snapshot are released together, so a plane
  // counts as held only while another enabled plane runs from an earlier
  // start
  function automatic bit held(input int plane);
    int started;
    if (!enabled[plane] || segment_current[plane] < 0) begin
      return 1'b0;
    end
    started = segment_started[plane][segment_current[plane] & 3];
    if (cycle - started >= HOLD_CYCLES) begin
      return 1'b0;
    end
    for (int other = 0; other < 4; other++) begin
      if (other != plane && enabled[other] && segment_current[other] >= 0
          && segment_started[other][segment_current[other] & 3] < started) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void note_credit(input int line);
    int entry = line % HISTORY_LINES;
    int low;
    if (history_line[entry] != line) begin
      history_line[entry] = line;
      history_lead[entry] = -1;
      for (int plane = 0; plane < 4; plane++) begin
        history_low[entry][plane] = 1000;
        history_high[entry][plane] = -1;
      end
      history_version++;
    end
    for (int plane = 0; plane < 4; plane++) begin
      low = plane_credit[plane];
      if (held(plane)) begin
        low = -1;
      end
      if (low < history_low[entry][plane]) begin
        history_low[entry][plane] = low;
        history_version++;
      end
      if (plane_credit[plane] > history_high[entry][plane]) begin
        history_high[entry][plane] = plane_credit[plane];
        history_version++;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (display_running && pix_rst_n) begin
      // A position change starts the history again
      if (history_display >= 0 && display_line != history_display && display_line != wrap_line(history_display + 1)) begin
        for (int entry = 0; entry < HISTORY_LINES; entry++) begin
          history_line[entry] = -1;
        end
        history_version++;
      end
      history_display = display_line;
      note_credit(line_after(-100));
      note_credit(display_line);
      note_credit(line_after(100));

      // Lead bound on the display's own line only
      if (lead_bound() > history_lead[display_line % HISTORY_LINES]) begin
        history_lead[display_line % HISTORY_LINES] = lead_bound();
      end
    end
  end

  // Signed distance of a history line from the display, or a large number
  // for an entry out of use
  function automatic int history_distance(input int entry);
    int distance;
    if (history_line[entry] < 0) begin
      return 1000;
    end
    distance = wrap_line(history_line[entry] - display_line);
    return (distance > V_TOTAL / 2) ? distance - V_TOTAL : distance;
  endfunction

  // A line of the runner may begin before one of the blocked plane only
  // while the blocked plane is out of credit for it or waits for a restart
  // (line order, Dalby-DFS specification, section Descriptor generation)
  function automatic void update_reach();
    int scan;
    if (reach_version == history_version && reach_display == display_line) begin
      return;
    end
    reach_version = history_version;
    reach_display = display_line;
    for (int blocked = 0; blocked < 4; blocked++) begin
      for (int runner = 0; runner < 4; runner++) begin
        for (int distance = 0; distance <= HISTORY_LINES; distance++) begin
          reach[blocked][runner][distance] = -1000;
        end
      end
    end
    for (int entry = 0; entry < HISTORY_LINES; entry++) begin
      scan = history_distance(entry);
      if (scan < -HISTORY_LINES || scan > 1) begin
        continue;
      end
      for (int blocked = 0; blocked < 4; blocked++) begin
        for (int runner = 0; runner < 4; runner++) begin
          if (runner == blocked) begin
            continue;
          end
          for (int distance = (scan + history_low[entry][blocked] + 1 < 0) ? 0 : scan + history_low[entry][blocked] + 1;
               distance <= HISTORY_LINES; distance++) begin
            if (scan + history_high[entry][runner] > reach[blocked][runner][distance]) begin
              reach[blocked][runner][distance] = scan + history_high[entry][runner];
            end
          end
        end
      end
    end
  endfunction

  // The furthest line ahead of the display that a plane may have begun
  // under an earlier, larger lead bound (one line more at the end of a line)
  function automatic int earlier_lead();
    int scan;
    int furthest = -1000;
    for (int entry = 0; entry < HISTORY_LINES; entry++) begin
      scan = history_distance(entry);
      if (scan < 0 && scan >= -HISTORY_LINES && history_lead[entry] >= 0 && scan + history_lead[entry] + 1 > furthest) begin
        furthest = scan + history_lead[entry] + 1;
      end
    end
    return furthest;
  endfunction

  // The furthest line ahead of the display that a plane may have begun with
  // its own credit, the most it held while the scan line was one of the
  // kept lines up to the display's
  function automatic int credit_lead(input int plane);
    int scan;
    int furthest = -1000;
    for (int entry = 0; entry < HISTORY_LINES; entry++) begin
      scan = history_distance(entry);
      if (scan <= 0 && scan >= -HISTORY_LINES && history_high[entry][plane] >= 0 && scan + history_high[entry][plane] > furthest) begin
        furthest = scan + history_high[entry][plane];
      end
    end
    return furthest;
  endfunction

  // Reads of a plane's line in its current restart that count towards the
  // urgency of a line with the given deadline field. A line the bench has
  // seen a RD of counts when its own deadline field is not later (or in
  // any case with every set), and only if it was seen by the given cycle.
  // Any other line of the restart counts in full when unseen is set,
  // because its deadline is unknown.
  function automatic int reads_due(input int plane, input int line, input logic [18:0] deadline, input int seen_by, input bit unseen,
                                   input bit every = 1'b0);
    int id = segment_current[plane];
    int seg;
    int distance;
    int slot;
    logic [18:0] later;
    if (id < 0) begin
      return 0;
    end
    seg = id & 3;
    if (segment_state[plane][seg] == SEGMENT_ENDED || segment_width[plane][seg] == 0) begin
      return 0;
    end
    distance = wrap_line(line - segment_origin[plane][seg]);
    if (line >= V_ACTIVE || distance == 0 || distance > V_TOTAL / 2) begin
      return 0;
    end
    if (segment_state[plane][seg] == SEGMENT_DISABLED && distance > segment_limit[plane][seg]) begin
      return 0;
    end
    slot = line % 32;
    if (line_valid[plane][seg][slot] && line_segment[plane][seg][slot] == id && line_number[plane][seg][slot] == line) begin
      later = line_block_deadline[plane][seg][slot] - deadline;
      if ((!every && later != 19'd0 && !later[18]) || line_created[plane][seg][slot] > seen_by) begin
        return 0;
      end
      return segment_width[plane][seg] - line_count[plane][seg][slot];
    end
    return unseen ? segment_width[plane][seg] : 0;
  endfunction

  // Whether a line of the plane's current restart may have begun: bursts
  // still to count, or seen and read to the end
  function automatic bit line_known(input int plane, input int line);
    int id = segment_current[plane];
    int slot = line % 32;
    if (reads_due(plane, line, 19'd0, cycle, 1'b1, 1'b1) > 0) begin
      return 1'b1;
    end
    return id >= 0 && line_valid[plane][id & 3][slot] && line_segment[plane][id & 3][slot] == id && line_number[plane][id & 3][slot] == line;
  endfunction

  // Cycles from now to the deadline, less GUARD, of a line at a distance
  function automatic real slack_at(input int ahead);
    return ((real'(ahead) * H_TOTAL - display_hpos) * PIX_NS - ($realtime - display_edge_ns)) / core_ns
           - real'(register(REG_GUARD) & 32'hFFFF);
  endfunction

  function automatic void check_urgency(input logic [63:0] command);
    int  plane = int'(command[34:33]);
    int  line = int'(command[32:21]);
    int  epoch = int'(command[0]);
    int  id = segment_current[plane];
    int  ahead;
    int  own;
    int  lower = 0;
    int  upper = 0;
    int  earliest_pick = transfer_history[3];
    int  earliest_class;
    int  interval = int'((register(REG_SCHED) >> 16) & 32'hF);
    int  margin = int'(register(REG_SCHED) & 32'hFFFF);
    int  reads_at [4][HISTORY_LINES + 1];
    int  started;
    real slack;
    bit  required;
    bit  excluded;

    if (urgency_hold || !display_running || !pix_rst_n || pix_released_edges < RESET_DONE_EDGE || cycle - position_change_cycle < 400) begin
      return;
    end
    if (id < 0 || segment_state[plane][id & 3] != SEGMENT_ACTIVE || segment_epoch[plane][id & 3] != epoch) begin
      return;
    end
    ahead = wrap_line(line - display_line);
    if (ahead > HISTORY_LINES || line >= V_ACTIVE) begin
      return;
    end
    earliest_class = earliest_pick - CLASS_AGE;
    update_reach();

    // Cycles from this offer to the deadline as the block estimates it
    slack = slack_at(ahead);

    // Least count: lines whose deadline is not later that the block surely
    // held when it judged this one, and lines of other planes further ahead
    // that were read before this plane's restart, so began before this line
    started = segment_started[plane][id & 3];
    for (int other = 0; other <= HISTORY_LINES; other++) begin
      for (int plane_index = 0; plane_index < 4; plane_index++) begin
        if (other <= ahead) begin
          lower += reads_due(plane_index, wrap_line(display_line + other), command[20:2], earliest_class, 1'b0);
        end else if (plane_index != plane) begin
          lower += reads_due(plane_index, wrap_line(display_line + other), 19'd0, (started < earliest_class) ? started - 1 : earliest_class,
                             1'b0, 1'b1);
        end
      end
    end
    lower -= UNDER_WAY;
    own = reads_due(plane, line, command[20:2], earliest_class, 1'b0);
    required = own > 0 && slack + real'(cycle - earliest_class) + DEADLINE_TOLERANCE < real'(interval * lower + margin);

    // Most count: every line not further ahead, whatever its deadline
    // field, and every line of another plane that may have begun earlier
    for (int other = 0; other <= HISTORY_LINES; other++) begin
      for (int plane_index = 0; plane_index < 4; plane_index++) begin
        reads_at[plane_index][other] = reads_due(plane_index, wrap_line(display_line + other), 19'd0, cycle, 1'b1, 1'b1);
      end
    end
    for (int other = 0; other <= HISTORY_LINES; other++) begin
      for (int plane_index = 0; plane_index < 4; plane_index++) begin
        if (other <= ahead || (plane_index != plane && other <= reach[plane][plane_index][ahead])) begin
          upper += reads_at[plane_index][other];
        end
      end
    end
    upper += cycle - earliest_class;
    excluded = slack + 2.0 - DEADLINE_TOLERANCE > real'(interval * upper + margin);

    if (required) begin
      urgent_required++;
      if (!command[1]) begin
        fail($sformatf("command 0x%016h of plane %0d line %0d is not marked urgent, with %0.0f cycles to its deadline and at least %0d reads due by then",
                       command, plane, line, slack, lower));
      end
    end
    if (excluded) begin
      urgent_excluded++;
      if (command[1]) begin
        fail($sformatf("command 0x%016h of plane %0d line %0d is marked urgent, with %0.0f cycles to its deadline and at most %0d reads due by then",
                       command, plane, line, slack, upper));
      end
    end
  endfunction

  // Memory controller: bank state, timing checks, readiness and events

  bit          bank_open [32];
  logic [16:0] bank_row [32];
  bit          bank_unknown [32];
  int          bank_activated [32];
  int          bank_precharged [32];
  int          bank_busy [32];
  int          bank_quiet [32];
  int          bank_event [32];
  logic [1:0]  bank_event_kind [32];
  // Transfers since the bank's latest event reached the picks, 1000 when
  // no event may excuse a command
  int          bank_late_transfers [32];

  // Banks that an all-bank refresh closed on a row that the next line reads
  bit          reopen_watch [32];
  logic [16:0] reopen_row [32];
  int          reopen_refresh [32];
  int          reopened = 0;

  // The line whose last reads the second_row_change run disturbs: the
  // cycles in which its RDs executed, and what happened on its bank
  bit          case_watch = 1'b0;
  int          case_bank = -1;
  int          case_plane = 0;
  int          case_line = 0;
  string       case_trace [$];
  int          case_reads = 0;
  logic [18:0] case_field = '0;
  int          case_transfer = -1;
  int          case_executed [$];

  // Events waiting to be presented, fix-ups first
  logic [23:0] fixup_queue [$];
  logic [23:0] script_queue [$];
  logic [23:0] reset_queue [$];
  logic [23:0] release_event;
  bit          release_event_pending = 1'b0;

  bit          port_fresh = 1'b1;
  logic [63:0] port_held;
  int          port_first_seen = 0;
  // Latest edge at which the block offered no command while it ran. A
  // command offered after such an edge was picked at most two cycles
  // before it.
  int          port_idle_cycle = -100000;
  bit          ready_level = 1'b1;
  int          ready_left = 0;
  int          next_refresh_all = 0;

  initial begin
    for (int bank = 0; bank < 32; bank++) begin
      bank_open[bank] = 1'b0;
      bank_row[bank] = '0;
      bank_unknown[bank] = 1'b1;
      bank_activated[bank] = -100000;
      bank_precharged[bank] = -100000;
      bank_busy[bank] = -100000;
      bank_quiet[bank] = 0;
      bank_event[bank] = -100000;
      bank_event_kind[bank] = EVENT_CLOSE;
      bank_late_transfers[bank] = 1000;
      reopen_watch[bank] = 1'b0;
    end
  end

  function automatic string event_text(input logic [1:0] kind, input logic [16:0] row);
    case (kind)
      EVENT_CLOSE: return "close";
      EVENT_OPEN: return $sformatf("open on row 0x%05h", row);
      EVENT_REFRESH: return "refresh";
      default: return "refresh of the rank";
    endcase
  endfunction

  // The block takes an event only out of reset. An event that it ignored
  // excuses none of its later commands.
  function automatic void event_reaches_block(input int bank, input logic [1:0] kind);
    bank_event_kind[bank] = kind;
    if (core_rst_n && core_released_edges >= RESET_DONE_EDGE) begin
      bank_event[bank] = cycle;
      bank_late_transfers[bank] = 0;
      bank_unknown[bank] = 1'b0;
    end
  endfunction

  // An event as the controller presents it: the bank's resulting state
  function automatic void apply_event(input logic [1:0] kind, input logic rank, input logic [3:0] group_bank, input logic [16:0] row);
    change_bank(kind, rank, group_bank, row);
    event_presented(kind, rank, group_bank);
  endfunction

  // A change of the channel's banks, as the controller executes it
  function automatic void change_bank(input logic [1:0] kind, input logic rank, input logic [3:0] group_bank, input logic [16:0] row);
    int bank = int'({rank, group_bank});
    case (kind)
      EVENT_CLOSE: begin
        bank_open[bank] = 1'b0;
        bank_precharged[bank] = cycle;
      end
      EVENT_OPEN: begin
        bank_open[bank] = 1'b1;
        bank_row[bank] = row;
        bank_activated[bank] = cycle;
      end
      EVENT_REFRESH: begin
        bank_open[bank] = 1'b0;
        bank_busy[bank] = cycle + t_rfc_pb();
      end
      default: begin
        for (int other = 16 * int'(rank); other < 16 * int'(rank) + 16; other++) begin
          bank_open[other] = 1'b0;
          bank_busy[other] = cycle + t_rfc_ab();
        end
      end
    endcase
  endfunction

  function automatic void event_presented(input logic [1:0] kind, input logic rank, input logic [3:0] group_bank);
    events++;
    if (kind == EVENT_REFRESH_ALL) begin
      for (int other = 16 * int'(rank); other < 16 * int'(rank) + 16; other++) begin
        event_reaches_block(other, kind);
      end
    end else begin
      event_reaches_block(int'({rank, group_bank}), kind);
    end
  endfunction

  // Late events. With late_events set the controller presents the event of
  // another requester's change a number of cycles after the change, and our
  // commands transferred in between execute against the changed bank. Every
  // event, the reports of our commands included, then waits in late_queue
  // in the order of execution, so a report never overtakes the event of an
  // earlier change. A command to a bank with an event still in the queue
  // may be out of date. omit_stale_reports makes the controller report only
  // the commands that it had to fix up, as a contract without the report of
  // every possibly stale command would.
  int          late_delay_limit = 24;
  bit          late_hold = 1'b0;
  logic [23:0] late_queue [$];
  int          late_due [$];
  logic [23:0] late_change [$];
  bit          late_presenting = 1'b0;
  int          late_commands = 0;
  int          late_orders = 0;

  function automatic bit event_touches(input logic [23:0] word, input int bank);
    if (word[23:22] == EVENT_REFRESH_ALL) begin
      return int'(word[21]) == bank / 16;
    end
    return int'(word[21:17]) == bank;
  endfunction

  function automatic bit event_waiting(input int bank);
    foreach (late_queue[index]) begin
      if (event_touches(late_queue[index], bank)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The state that the queued events alone would leave in the block
  function automatic bit events_leave_open(input int bank, input bit open_now, output logic [16:0] row);
    bit open = open_now;
    foreach (late_queue[index]) begin
      if (event_touches(late_queue[index], bank)) begin
        open = late_queue[index][23:22] == EVENT_OPEN;
        row = late_queue[index][16:0];
      end
    end
    return open;
  endfunction

  // Timed fix-ups. The controller completes a command that needs its row
  // opened with its own PRE and ACT at the first cycles the bank allows,
  // takes no other command until that command has executed, and reports
  // the open row when its ACT executes. Without them a fix-up takes effect
  // at once, which makes a bank change that races with one of our commands
  // cost nothing.
  bit          timed_fixups = 1'b0;
  int          fixup_busy_until = -1000;
  logic [23:0] timed_reports [$];
  int          timed_report_due [$];

  function automatic int latest(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  // Returns the cycle in which the command executes, and whether its report
  // waits for the ACT
  function automatic int timed_fixup(input logic [1:0] kind, input int bank, input logic [16:0] row, output bit deferred);
    int precharge_at;
    int activate_at;
    int executed;
    deferred = 1'b0;
    if (!(bank_open[bank] && bank_row[bank] == row) || bank_unknown[bank]) begin
      activate_at = cycle;
      if (bank_open[bank] || bank_unknown[bank]) begin
        precharge_at = latest(cycle, bank_activated[bank] + t_ras());
        bank_precharged[bank] = precharge_at;
        activate_at = precharge_at;
      end
      activate_at = latest(latest(activate_at, bank_precharged[bank] + t_rp()), latest(bank_activated[bank] + t_rc(), bank_busy[bank]));
      bank_open[bank] = 1'b1;
      bank_row[bank] = row;
      bank_activated[bank] = activate_at;
      timed_reports.push_back({EVENT_OPEN, 1'(bank >> 4), 4'(bank & 15), row});
      timed_report_due.push_back(activate_at);
      deferred = 1'b1;
    end
    executed = (kind == CMD_RD) ? latest(cycle, bank_activated[bank] + t_rcd()) : latest(cycle, bank_activated[bank]);
    fixup_busy_until = latest(fixup_busy_until, executed);
    return executed;
  endfunction

  function automatic void queue_fixup(input logic [1:0] kind, input int bank, input logic [16:0] row);
    if (late_events) begin
      late_queue.push_back({kind, 1'(bank >> 4), 4'(bank & 15), row});
      late_due.push_back(cycle);
    end else begin
      fixup_queue.push_back({kind, 1'(bank >> 4), 4'(bank & 15), row});
    end
  endfunction

  // A command at its transfer, checked against the bank as the block must
  // see it. An event at edge n reaches every pick from edge n+3, so a
  // command transferred up to edge n+3, or one of the first four transfers
  // of any bank after that edge, may be out of date and is fixed up by the
  // controller. The latest event of the bank covers every earlier one.
  // The count alone would also excuse the first commands after a long quiet
  // spell, such as a RD that goes to a bank closed by a refresh thousands
  // of cycles before. So once the port has stood empty at an edge from n+4
  // on, every later command was picked after the event reached the picks,
  // and none of them is excused. The controller still reports every command
  // within the count, as it did before, which keeps the event traffic of
  // every run as it was. With timed fix-ups it reports only the commands
  // that are excused, because each report restarts the block's counters,
  // and in a quiet port reports by the count alone would follow each other
  // from one RD to the next.
  function automatic void execute_command(input logic [63:0] command, input int first_seen);
    logic [1:0]  kind = command[63:62];
    int          bank = int'(command[61:57]);
    logic [16:0] row = command[56:40];
    bit          excused;
    bit          reported;
    bit          waiting;
    bit          left_open;
    logic [16:0] left_row;
    string       fault = "";
    string       name;
    string       note;
    int          executed = cycle;
    bit          deferred = 1'b0;

    for (int other = 0; other < 32; other++) begin
      if (cycle > bank_event[other] + 3 && bank_late_transfers[other] < 1000) begin
        bank_late_transfers[other]++;
      end
    end
    reported = (cycle <= bank_event[bank] + 3) || bank_late_transfers[bank] <= 4;
    excused = reported && port_idle_cycle < bank_event[bank] + 4;
    waiting = late_events && event_waiting(bank);
    excused = excused || waiting;
    reported = timed_fixups ? excused : (reported || waiting);

    commands++;
    urgent_commands += int'(command[1]);
    if (measure_commands) begin
      measured_commands++;
    end
    case (kind)
      CMD_ACT: name = "ACT";
      CMD_RD: name = "RD";
      CMD_PRE: name = "PRE";
      default: name = "command 0";
    endcase

    if (kind == 2'd0) begin
      fail($sformatf("command code 0 sent to bank %0d", bank));
      return;
    end
    if (kind == CMD_ACT && bank == quiet_bank) begin
      fail($sformatf("ACT of bank %0d row 0x%05h for plane %0d line %0d, beyond the plane's credit, of a row activated within RECENT_CYCLES",
                     bank, row, command[34:33], command[32:21]));
    end
    if (cycle < bank_quiet[bank]) begin
      fault = $sformatf("within tRC (%0d) of the core reset release", t_rc());
    end else begin
      case (kind)
        CMD_ACT: begin
          if (bank_unknown[bank]) begin
            fault = "before the bank was precharged after the core reset";
          end else if (bank_open[bank]) begin
            fault = $sformatf("while the bank is open on row 0x%05h", bank_row[bank]);
          end else if (cycle - bank_precharged[bank] < t_rp()) begin
            fault = $sformatf("%0d cycles after PRE or close, tRP is %0d", cycle - bank_precharged[bank], t_rp());
          end else if (cycle - bank_activated[bank] < t_rc()) begin
            fault = $sformatf("%0d cycles after ACT or open, tRC is %0d", cycle - bank_activated[bank], t_rc());
          end else if (cycle < bank_busy[bank]) begin
            fault = $sformatf("%0d cycles before its refresh ends", bank_busy[bank] - cycle);
          end
        end
        CMD_RD: begin
          if (bank_unknown[bank]) begin
            fault = "before the bank was precharged after the core reset";
          end else if (!bank_open[bank]) begin
            fault = "while the bank is closed";
          end else if (bank_row[bank] != row) begin
            fault = $sformatf("to row 0x%05h while the bank is open on row 0x%05h", row, bank_row[bank]);
          end else if (cycle - bank_activated[bank] < t_rcd()) begin
            fault = $sformatf("%0d cycles after ACT or open, tRCD is %0d", cycle - bank_activated[bank], t_rcd());
          end
        end
        default: begin
          if (cycle - bank_activated[bank] < t_ras()) begin
            fault = $sformatf("%0d cycles after ACT or open, tRAS is %0d", cycle - bank_activated[bank], t_ras());
          end
        end
      endcase
    end

    if (fault != "") begin
      if (!excused) begin
        fail($sformatf("%s to bank %0d row 0x%05h %s (offered from cycle %0d, previous transfer at cycle %0d; last event for the bank: kind %0d at cycle %0d, %0d transfers since it reached the picks)",
                       name, bank, row, fault, first_seen, last_transfer_cycle, bank_event_kind[bank], bank_event[bank], bank_late_transfers[bank]));
      end else begin
        fixups++;
      end
      if (timed_fixups && excused && kind != CMD_PRE) begin
        executed = timed_fixup(kind, bank, row, deferred);
      end else begin
        case (kind)
          CMD_ACT, CMD_RD: begin
            if (!(bank_open[bank] && bank_row[bank] == row) || bank_unknown[bank]) begin
              bank_open[bank] = 1'b1;
              bank_row[bank] = row;
              bank_activated[bank] = cycle;
            end
          end
          default: begin
            if (bank_open[bank] || bank_unknown[bank]) begin
              bank_open[bank] = 1'b0;
              bank_precharged[bank] = cycle;
            end
          end
        endcase
      end
      bank_unknown[bank] = 1'b0;
    end else begin
      case (kind)
        CMD_ACT: begin
          bank_open[bank] = 1'b1;
          bank_row[bank] = row;
          bank_activated[bank] = cycle;
        end
        CMD_PRE: begin
          bank_open[bank] = 1'b0;
          bank_precharged[bank] = cycle;
          bank_unknown[bank] = 1'b0;
        end
        default: begin
        end
      endcase
    end

    // The R15 order: a command of ours executed as issued behind a change
    // whose event is still queued, and the queued events alone would leave
    // the block with another state of the bank
    if (waiting && fault == "") begin
      late_commands++;
      left_open = events_leave_open(bank, 1'b0, left_row);
      if (left_open != bank_open[bank] || (left_open && left_row != bank_row[bank])) begin
        late_orders++;
      end
    end

    // The state that a possibly stale command leaves is reported, fixed up
    // or not
    if (((reported && !omit_stale_reports) || fault != "") && !deferred) begin
      queue_fixup(bank_open[bank] ? EVENT_OPEN : EVENT_CLOSE, bank, bank_open[bank] ? bank_row[bank] : row);
    end

    // After an all-bank refresh, the first command of ours to a bank that
    // was open on a row we read again must be the ACT of that row
    if (reopen_watch[bank] && kind != CMD_PRE) begin
      reopen_watch[bank] = 1'b0;
      if (kind == CMD_ACT && row == reopen_row[bank]) begin
        reopened++;
      end else if (kind == CMD_RD) begin
        fail($sformatf("RD of bank %0d row 0x%05h is the first command to the bank after the all-bank refresh at cycle %0d, with no ACT before it",
                       bank, row, reopen_refresh[bank]));
      end
    end

    // The bank and the line that the second_row_change run disturbs
    if (case_watch && bank == case_bank && case_reads < 32) begin
      note = "";
      if (executed != cycle) begin
        note = $sformatf(", fixed up by the controller, executes at cycle %0d", executed);
      end else if (fault != "") begin
        note = ", fixed up at once";
      end
      case_trace.push_back($sformatf("cycle %0d: our %s of row 0x%05h, offered from cycle %0d%s", cycle, name, row, first_seen, note));
    end
    if (kind == CMD_RD && case_watch && int'(command[34:33]) == case_plane && int'(command[32:21]) == case_line) begin
      if (case_reads == 0) begin
        case_field = command[20:2];
      end
      case_reads++;
      case_executed.push_back(executed);
      case_transfer = cycle;
    end

    if (kind == CMD_RD && tail_watch && tail_reads < 32 && bank != tail_bank) begin
      tail_other_reads++;
      tail_other_urgent += int'(command[1]);
    end
    if (kind == CMD_RD && bank == tail_bank && int'(command[34:33]) == tail_plane && int'(command[32:21]) == tail_line) begin
      tail_reads++;
      if (command[1]) begin
        if (tail_urgent_reads == 0) begin
          tail_first = cycle;
          tail_others_unread = bursts_in_credit() - (32 - tail_reads + 1);
        end else if (cycle - tail_last > tail_widest) begin
          tail_widest = cycle - tail_last;
        end
        tail_urgent_reads++;
        tail_last = cycle;
      end
    end

    last_transfer_cycle = cycle;
    for (int index = 3; index > 0; index--) begin
      transfer_history[index] = transfer_history[index - 1];
    end
    transfer_history[0] = cycle;
    case (kind)
      CMD_ACT: activates++;
      CMD_PRE: precharges++;
      default: begin
        reads++;
        last_read_cycle = executed;
        score_read(command, first_seen);
      end
    endcase
  endfunction

  // Sample the port and the presented event at each core edge
  always @(posedge core_clk) begin
    int          unread;
    bit          read_now;
    logic [23:0] change;
    read_now = 1'b0;
    cycle++;
    if (core_pin_ns != $realtime) begin
      if (core_fall_edges < 1000) begin
        core_fall_edges++;
      end
      if (!core_rst_n) begin
        core_low_edges++;
      end else if (core_released_edges < 1000) begin
        core_released_edges++;

        // Release: no command to any bank for tRC from here
        if (core_released_edges == RESET_DONE_EDGE - 1) begin
          core_now_base = cycle;
          for (int bank = 0; bank < 32; bank++) begin
            bank_quiet[bank] = cycle + t_rc();
          end
        end
      end
    end

    // Event first, then the command's effect over it. A late event's change
    // was made when it executed, and a late change goes before our command
    // of the same edge.
    if (mc_evt_valid === 1'b1 && case_watch && case_reads < 32 && (({mc_evt_rank, mc_evt_bank} == 5'(case_bank) && mc_evt_kind != EVENT_REFRESH_ALL)
                                                || (mc_evt_kind == EVENT_REFRESH_ALL && int'(mc_evt_rank) == case_bank / 16))) begin
      case_trace.push_back($sformatf("cycle %0d: event %s", cycle, event_text(mc_evt_kind, mc_evt_row)));
    end
    if (mc_evt_valid === 1'b1) begin
      if (late_presenting) begin
        event_presented(mc_evt_kind, mc_evt_rank, mc_evt_bank);
      end else begin
        apply_event(mc_evt_kind, mc_evt_rank, mc_evt_bank, mc_evt_row);
      end
    end
    while (late_change.size() > 0) begin
      change = late_change.pop_front();
      change_bank(change[23:22], change[21], change[20:17], change[16:0]);
      late_queue.push_back(change);
      late_due.push_back(late_hold ? cycle : cycle + 1 + random_below(late_delay_limit));
    end

    // A command offered when the reset took effect may still go at that
    // edge; from the next edge on the port must be idle until the block
    // works again after edge RESET_DONE_EDGE after the release.
    if (core_fall_edges > RESET_TAKES_EDGE && (!core_rst_n || core_released_edges <= RESET_DONE_EDGE)) begin
      if (mc_cmd_valid !== 1'b0 && cycle > 4) begin
        fail("mc_cmd_valid is not low while the core domain is in reset");
      end
      port_fresh = 1'b1;
    end else if ($isunknown(mc_cmd_valid)) begin
      if (cycle > 4) begin
        fail("mc_cmd_valid is unknown after the core reset");
      end
    end else if (mc_cmd_valid) begin
      if ($isunknown(mc_cmd_data)) begin
        fail("mc_cmd_data is unknown while mc_cmd_valid is high");
      end
      if (!port_fresh && mc_cmd_data !== port_held) begin
        fail($sformatf("mc_cmd_data changed from 0x%016h to 0x%016h before the transfer", port_held, mc_cmd_data));
      end
      if (port_fresh) begin
        port_first_seen = cycle;
        port_held = mc_cmd_data;
        check_urgency(mc_cmd_data);
      end
      if (!mc_cmd_ready && tail_watch && tail_reads < 32) begin
        tail_refusals++;
      end
      if (mc_cmd_ready) begin
        read_now = (mc_cmd_data[63:62] == CMD_RD);
        execute_command(mc_cmd_data, port_first_seen);
        port_fresh = 1'b1;
      end else begin
        port_fresh = 1'b0;
      end
    end else begin
      if (!port_fresh) begin
        fail("mc_cmd_valid fell before the command was transferred");
      end
      port_fresh = 1'b1;
      port_idle_cycle = cycle;
    end

    // The block forgets everything at the edge where a core reset takes
    // effect, a command transferred at that edge included, and every bank
    // is unknown from there
    if (core_fall_edges == RESET_TAKES_EDGE && cycle > 4) begin
      commands = 0;
      reads = 0;
      reset_registers();
      enabled = 4'h0;
      split_credit();
      end_all_segments();
      for (int bank = 0; bank < 32; bank++) begin
        bank_unknown[bank] = 1'b1;
        bank_event[bank] = -100000;
        bank_late_transfers[bank] = 1000;
      end
    end

    // Figures
    if (measure_reads || measure_commands) begin
      unread = bursts_in_credit();
      if (measure_reads && unread > 0) begin
        credit_cycles++;
        credit_reads += int'(read_now);
      end
      if (measure_commands && cycle >= measure_start_cycle && unread <= RING_FREE_BURSTS && measure_end_cycle < 0) begin
        measure_end_cycle = cycle;
        measure_unread = unread;
        measure_commands = 1'b0;
      end
    end
    if (measure_commands && cycle < measure_start_cycle) begin
      measured_commands = 0;
    end
  end

  always @(posedge core_rst_n or negedge core_rst_n) begin
    core_pin_ns = $realtime;
    if (!core_rst_n) begin
      core_low_edges = 0;
      core_released_edges = 0;
      core_fall_edges = 0;
    end
  end

  // Readiness and the next event are set half a cycle ahead
  always @(negedge core_clk) begin
    logic [23:0] event_word;
    logic [23:0] event_word_late;
    bit          present;
    bit          ready_now;
    present = 1'b0;

    // Readiness
    if (ready_stretches) begin
      if (ready_left <= 0) begin
        ready_level = !ready_level;
        if (ready_level) begin
          ready_left = 8 + random_below(160);
        end else begin
          ready_left = (random_below(4) == 0) ? 1 + random_below(8) : 20 + random_below(300);
        end
      end
      ready_left--;
      ready_now = ready_level;
    end else begin
      ready_now = 1'b1;
    end
    if (rd_limit && mc_cmd_valid === 1'b1 && mc_cmd_data[63:62] == CMD_RD && cycle + 1 - last_read_cycle < 4) begin
      ready_now = 1'b0;
    end
    // The controller goes on taking commands through the first edges of a
    // core reset, while the block still runs
    if (ready_hold || cycle + 1 <= fixup_busy_until) begin
      ready_now = 1'b0;
    end
    mc_cmd_ready = ready_now;

    // Event for the next edge. The events of a reset are presented from the
    // edge where it takes effect.
    late_presenting = 1'b0;
    if (late_events && core_rst_n && core_released_edges >= RESET_DONE_EDGE - 1) begin
      if (!late_hold && late_queue.size() > 0 && late_due[0] <= cycle + 1) begin
        event_word = late_queue.pop_front();
        void'(late_due.pop_front());
        present = 1'b1;
        late_presenting = 1'b1;
      end
      if (!late_hold && choose_foreign_event(event_word_late)) begin
        late_change.push_back(event_word_late);
      end
    end else if (!core_rst_n) begin
      fixup_queue.delete();
      if (reset_queue.size() > 0 && core_fall_edges >= RESET_TAKES_EDGE - 1) begin
        event_word = reset_queue.pop_front();
        present = 1'b1;
      end
    end else if (core_released_edges >= RESET_DONE_EDGE - 1) begin
      if (release_event_pending && core_released_edges == RESET_DONE_EDGE - 1) begin
        release_event_pending = 1'b0;
        event_word = release_event;
        present = 1'b1;
      end else if (timed_report_due.size() > 0 && timed_report_due[0] <= cycle + 1) begin
        event_word = timed_reports.pop_front();
        void'(timed_report_due.pop_front());
        present = 1'b1;
      end else if (fixup_queue.size() > 0) begin
        event_word = fixup_queue.pop_front();
        present = 1'b1;
      end else if (script_queue.size() > 0) begin
        event_word = script_queue.pop_front();
        present = 1'b1;
      end else begin
        present = choose_foreign_event(event_word);
      end
    end
    if (present) begin
      mc_evt_valid = 1'b1;
      {mc_evt_kind, mc_evt_rank, mc_evt_bank, mc_evt_row} = event_word;
    end else begin
      // Idle fields carry noise that the block must ignore
      mc_evt_valid = 1'b0;
      {mc_evt_kind, mc_evt_rank, mc_evt_bank, mc_evt_row} = 24'(random_word());
    end
  end

  // Another requester on the channel, legal against the true bank state
  function automatic bit choose_foreign_event(output logic [23:0] event_word);
    int  bank;
    int  rank;
    int  roll;
    bit  quiet;
    logic [63:0] offered;

    // Conflict aimed at the command just offered
    if (conflict_permille > 0 && port_fresh && mc_cmd_valid === 1'b1 && random_below(1000) < conflict_permille) begin
      offered = mc_cmd_data;
      bank = int'(offered[61:57]);
      if (offered[63:62] == CMD_ACT && !bank_open[bank] && cycle + 1 - bank_precharged[bank] >= t_rp()
          && cycle + 1 - bank_activated[bank] >= t_rc() && cycle + 1 >= bank_busy[bank]) begin
        event_word = {EVENT_OPEN, 1'(bank >> 4), 4'(bank & 15), offered[56:40] ^ 17'h00A5};
        foreign_events++;
        return 1'b1;
      end
      if (offered[63:62] == CMD_RD && bank_open[bank] && cycle + 1 - bank_activated[bank] >= t_ras()) begin
        event_word = {(random_below(2) == 0) ? EVENT_CLOSE : EVENT_REFRESH, 1'(bank >> 4), 4'(bank & 15), 17'(random_word())};
        foreign_events++;
        return 1'b1;
      end
    end

    if (refresh_all_period > 0 && !refresh_hold && cycle >= next_refresh_all) begin
      rank = random_below(2);
      quiet = 1'b1;
      for (int other = 16 * rank; other < 16 * rank + 16; other++) begin
        if (bank_open[other] && cycle + 1 - bank_activated[other] < t_ras()) begin
          quiet = 1'b0;
        end
      end
      if (quiet) begin
        next_refresh_all = cycle + refresh_all_period;
        event_word = {EVENT_REFRESH_ALL, 1'(rank), 4'(random_word()), 17'(random_word())};
        foreign_events++;
        return 1'b1;
      end
    end

    roll = random_below(1000);
    bank = random_below(32);
    if (roll < refresh_permille && !refresh_hold) begin
      if (!(bank_open[bank] && cycle + 1 - bank_activated[bank] < t_ras())) begin
        event_word = {EVENT_REFRESH, 1'(bank >> 4), 4'(bank & 15), 17'(random_word())};
        foreign_events++;
        return 1'b1;
      end
    end else if (roll < refresh_permille + foreign_permille) begin
      if (bank_open[bank] && cycle + 1 - bank_activated[bank] >= t_ras()) begin
        event_word = {EVENT_CLOSE, 1'(bank >> 4), 4'(bank & 15), 17'(random_word())};
        foreign_events++;
        return 1'b1;
      end
      if (!bank_open[bank] && cycle + 1 - bank_precharged[bank] >= t_rp() && cycle + 1 - bank_activated[bank] >= t_rc()
          && cycle + 1 >= bank_busy[bank]) begin
        event_word = {EVENT_OPEN, 1'(bank >> 4), 4'(bank & 15), 17'(random_word())};
        foreign_events++;
        return 1'b1;
      end
    end
    event_word = '0;
    return 1'b0;
  endfunction

  // Register ring host: the rest of the ring, closed on the block

  int          op_next = 0;
  int          op_id [256];
  int          op_state [256];
  logic [1:0]  op_kind [256];
  logic [15:0] op_addr [256];
  logic [31:0] op_data [256];
  logic [31:0] op_read [256];
  logic [1:0]  op_read_kind [256];
  int          op_retries [256];
  int          op_wait [256];
  bit          op_pair [256];
  real         op_taken_ns [256];
  real         op_sent_ns [256];
  // Answers that the run under way judges itself
  bit          op_run_judged [256];
  int          op_commands [256];
  int          op_reads [256];

  int          ring_edge = 0;
  int          ring_fall_edges = 1000;
  int          ring_released_edges = 0;
  int          ring_retries = 0;
  int          ring_accesses = 0;
  int          foreign_slots = 0;
  int          foreign_to_send = 0;
  int          edge_commands = 0;
  int          edge_reads = 0;
  logic [50:0] slot_sent [2];
  int          slot_op [2];
  bit          slot_checked [2];
  int          lost_requests = 0;
  // Edge where the latest ring reset took effect
  real         ring_takes_ns = -1.0;
  // The host's own node keeps running until the ring reset takes effect,
  // as the block's node does, instead of stopping when the pin falls
  bit          host_runs_to_reset_edge = 1'b0;

  initial begin
    for (int index = 0; index < 256; index++) begin
      op_id[index] = -1;
      op_state[index] = OP_DONE;
      op_retries[index] = 0;
      op_wait[index] = 0;
      op_pair[index] = 1'b0;
      op_run_judged[index] = 1'b0;
    end
    for (int index = 0; index < 2; index++) begin
      slot_sent[index] = '0;
      slot_op[index] = -1;
      slot_checked[index] = 1'b0;
    end
  end

  function automatic logic [50:0] pack_slot(input logic valid, input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data);
    return {valid, kind, addr, data};
  endfunction

  function automatic bit op_open(input int slot);
    return op_state[slot] == OP_QUEUED || op_state[slot] == OP_SENT || op_state[slot] == OP_TAKEN;
  endfunction

  function automatic bit request_outstanding();
    for (int index = 0; index < 256; index++) begin
      if (op_state[index] == OP_SENT || op_state[index] == OP_TAKEN) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A request taken within the core reset, or within 16 ring cycles after
  // it, must fail; one taken 40 ring cycles after it must be served. A
  // response leaving three ring cycles after a reset began must be an error
  // when the reset came after the request was taken.
  function automatic void judge_response(input int slot, input logic [1:0] kind, input logic [31:0] data);
    logic [11:0] offset = op_addr[slot][11:0];
    int          index = int'(offset[11:2]);
    bit          bad_address = !register_known[index] || offset[1:0] != 2'd0;
    bit          read_only = op_kind[slot] == SLOT_WRITE && !register_writable[index];
    real         taken = op_taken_ns[slot];
    real         now = $realtime;
    // In reset at the take, whether the reset has ended by now or not
    bit          in_reset = core_assert_ns <= taken && (core_release_ns < core_assert_ns || core_release_ns > taken);
    bit          since_release = core_release_ns > core_assert_ns && core_release_ns <= taken;
    bit          must_fail;
    bit          may_fail;
    logic [31:0] expected;
    logic [31:0] low;
    logic [31:0] high;
    string       access = (op_kind[slot] == SLOT_WRITE) ? "write" : "read";
    string       what = $sformatf("%s of 0x%03h", access, offset);

    if (op_run_judged[slot]) begin
      return;
    end
    must_fail = bad_address || read_only || in_reset
                || (since_release && taken - core_release_ns <= 16.0 * RING_NS)
                || (core_assert_ns > taken && core_assert_ns < now - 3.0 * RING_NS);
    may_fail = must_fail || core_assert_ns > taken
               || (since_release && taken - core_release_ns <= 40.0 * RING_NS);
    if (kind == SLOT_ERROR) begin
      if (!may_fail) begin
        fail($sformatf("ring %s answered with an error", what));
      end
      return;
    end
    if (must_fail) begin
      fail($sformatf("ring %s answered as done, an error was due", what));
      return;
    end
    if (op_kind[slot] == SLOT_WRITE) begin
      if (data !== op_data[slot]) begin
        fail($sformatf("ring %s answered with data 0x%08h, not the data written 0x%08h", what, data, op_data[slot]));
      end
      if (core_assert_ns <= taken) begin
        register_value[index] = op_data[slot] & register_mask[index];
      end
      return;
    end
    if (offset == REG_COMMANDS || offset == REG_READS) begin
      // The count may lag the controller's by a few commands
      low = 32'((offset == REG_COMMANDS) ? op_commands[slot] : op_reads[slot]) - 32'd8;
      high = 32'((offset == REG_COMMANDS) ? commands : reads);
      if (data - low > high - low) begin
        fail($sformatf("ring %s gave %0d, the controller counted %0d to %0d", what, data, low + 32'd8, high));
      end
      return;
    end
    if (offset == REG_MISSED) begin
      if ((data & ~register_mask[index]) != 0) begin
        fail($sformatf("ring %s gave 0x%08h with unlisted bits set", what, data));
      end
      return;
    end
    // A done answer to a request taken before a core reset comes from the
    // registers as they were before it
    expected = ((core_assert_ns > taken) ? register_before_reset[index] : register_value[index]) & register_mask[index];
    if (data !== expected) begin
      fail($sformatf("ring %s gave 0x%08h, expected 0x%08h", what, data, expected));
    end
  endfunction

  // Fate of the slot that the host sent two edges ago
  function automatic void check_returned_slot(input logic [50:0] seen);
    logic [50:0] sent = slot_sent[1];
    int          slot = slot_op[1];
    int          match;
    if ($isunknown(seen[50])) begin
      fail("rr_out_valid is unknown");
      return;
    end
    if (slot >= 0) begin
      if (seen === sent) begin
        op_state[slot] = OP_QUEUED;
        op_retries[slot]++;
        op_wait[slot] = 3;
        ring_retries++;
        if (op_retries[slot] > 40) begin
          fail($sformatf("ring request for 0x%03h was passed on 40 times and never taken", op_addr[slot][11:0]));
          op_state[slot] = OP_DONE;
        end
      end else if (!seen[50]) begin
        op_state[slot] = OP_TAKEN;
        op_taken_ns[slot] = $realtime - RING_NS;
        op_commands[slot] = edge_commands;
        op_reads[slot] = edge_reads;
        if (op_kind[slot] == SLOT_WRITE && op_addr[slot][11:0] == REG_CTRL && core_rst_n) begin
          plane_enables_written(op_data[slot][3:0]);
        end
      end else begin
        fail($sformatf("ring request for 0x%03h came back changed, as kind %0d address 0x%04h", op_addr[slot][11:0], seen[49:48], seen[47:32]));
        op_state[slot] = OP_DONE;
      end
    end else if (sent[50]) begin
      if (seen !== sent) begin
        fail($sformatf("slot of kind %0d for address 0x%04h was not passed on unchanged in one cycle", sent[49:48], sent[47:32]));
      end
    end else if (seen[50]) begin
      if (seen[49:48] != SLOT_DONE && seen[49:48] != SLOT_ERROR) begin
        fail($sformatf("the node put a request of kind %0d into an empty slot", seen[49:48]));
        return;
      end
      match = -1;
      for (int index = 0; index < 256; index++) begin
        if (op_state[index] == OP_TAKEN && op_addr[index] == seen[47:32]) begin
          match = index;
        end
      end
      if (match < 0 && lost_requests > 0) begin
        fail($sformatf("response for address 0x%04h, which has no request waiting (a request lost at a ring reset may have been answered)", seen[47:32]));
        return;
      end
      if (match < 0) begin
        fail($sformatf("response for address 0x%04h, which has no request waiting", seen[47:32]));
        return;
      end
      op_state[match] = OP_DONE;
      op_read[match] = seen[31:0];
      op_read_kind[match] = seen[49:48];
      judge_response(match, seen[49:48], seen[31:0]);
    end
  endfunction

  // The oldest waiting request; a paired one goes even while another is out
  function automatic int next_request();
    int chosen = -1;
    bit busy = request_outstanding();
    for (int index = 0; index < 256; index++) begin
      if (op_state[index] == OP_QUEUED && op_wait[index] > 0) begin
        op_wait[index]--;
      end else if (op_state[index] == OP_QUEUED && (!busy || op_pair[index])) begin
        if (chosen < 0 || op_id[index] < op_id[chosen]) begin
          chosen = index;
        end
      end
    end
    return chosen;
  endfunction

  always @(posedge ring_clk) begin
    logic [50:0] seen;
    logic [50:0] next_slot;
    int          chosen;
    bit          host_down;
    bit          host_sends;

    ring_edge++;
    seen = pack_slot(rr_out_valid, rr_out_kind, rr_out_addr, rr_out_data);
    if (ring_pin_ns != $realtime) begin
      if (ring_fall_edges < 1000) begin
        ring_fall_edges++;
      end
      if (ring_fall_edges == RESET_TAKES_EDGE) begin
        ring_takes_ns = $realtime;
      end
      if (ring_rst_n && ring_released_edges < 1000) begin
        ring_released_edges++;
      end
    end

    // The node runs on until the reset takes effect, and its slot is empty
    // from the next edge until the first cycle after the reset
    if (ring_fall_edges > RESET_TAKES_EDGE && (!ring_rst_n || ring_released_edges <= RESET_DONE_EDGE) && ring_edge > 4
        && rr_out_valid !== 1'b0) begin
      fail(ring_rst_n ? "rr_out_valid is not low before the node leaves the ring reset" : "rr_out_valid is not low during the ring reset");
    end

    if (host_runs_to_reset_edge) begin
      host_down = ring_fall_edges >= RESET_TAKES_EDGE && ring_released_edges < RESET_DONE_EDGE - 1;
      host_sends = !host_down;
    end else begin
      host_down = !ring_rst_n;
      host_sends = ring_released_edges >= RESET_DONE_EDGE - 1;
    end
    if (host_down) begin
      // Every node shares the ring reset, so held requests are lost
      for (int index = 0; index < 256; index++) begin
        if (op_state[index] == OP_SENT || op_state[index] == OP_TAKEN) begin
          op_state[index] = OP_LOST;
          lost_requests++;
        end
      end
      slot_checked[0] = 1'b0;
      slot_checked[1] = 1'b0;
      rr_in_valid <= 1'b0;
    end else begin
      if (slot_checked[1]) begin
        check_returned_slot(seen);
      end

      // Next slot into the block; empty slots carry noise
      next_slot = pack_slot(1'b0, 2'(random_word()), 16'(random_word()), random_word());
      chosen = -1;
      if (host_sends) begin
        chosen = next_request();
        if (chosen >= 0) begin
          next_slot = pack_slot(1'b1, op_kind[chosen], op_addr[chosen], op_data[chosen]);
          op_state[chosen] = OP_SENT;
          op_sent_ns[chosen] = $realtime;
        end else if (foreign_to_send > 0) begin
          foreign_to_send--;
          foreign_slots++;
          if (random_below(2) == 0) begin
            next_slot = pack_slot(1'b1, 2'(random_word()), {OTHER_NODE, 12'(random_word())}, random_word());
          end else begin
            next_slot = pack_slot(1'b1, 2'd2 + 2'(random_below(2)), {NODE_ID, 12'(random_word())}, random_word());
          end
        end
      end
      rr_in_valid <= next_slot[50];
      rr_in_kind <= next_slot[49:48];
      rr_in_addr <= next_slot[47:32];
      rr_in_data <= next_slot[31:0];
      slot_sent[1] = slot_sent[0];
      slot_op[1] = slot_op[0];
      slot_checked[1] = slot_checked[0];
      slot_op[0] = chosen;
      slot_sent[0] = next_slot;
      slot_checked[0] = host_sends;
    end
    edge_commands = commands;
    edge_reads = reads;
  end

  always @(posedge ring_rst_n or negedge ring_rst_n) begin
    ring_pin_ns = $realtime;
    if (!ring_rst_n) begin
      ring_fall_edges = 0;
      ring_released_edges = 0;
    end
  end

  function automatic int queue_access(input logic [1:0] kind, input logic [11:0] offset, input logic [31:0] data);
    int slot = op_next % 256;
    op_id[slot] = op_next;
    op_next++;
    op_state[slot] = OP_QUEUED;
    op_kind[slot] = kind;
    op_addr[slot] = {NODE_ID, offset};
    op_data[slot] = data;
    op_retries[slot] = 0;
    op_wait[slot] = 0;
    op_pair[slot] = 1'b0;
    op_run_judged[slot] = 1'b0;
    ring_accesses++;
    return slot;
  endfunction

  task automatic wait_access(input int slot);
    real start = $realtime;
    while (op_open(slot)) begin
      @(posedge ring_clk);
      if ($realtime - start > 2000.0 * RING_NS) begin
        fail($sformatf("ring access to 0x%03h got no response in 2000 ring cycles", op_addr[slot][11:0]));
        op_state[slot] = OP_DONE;
      end
    end
  endtask

  task automatic ring_write(input logic [11:0] offset, input logic [31:0] data);
    int slot = queue_access(SLOT_WRITE, offset, data);
    wait_access(slot);
  endtask

  task automatic ring_read(input logic [11:0] offset, output logic [31:0] data);
    int slot = queue_access(SLOT_READ, offset, 32'h0);
    wait_access(slot);
    data = op_read[slot];
  endtask

  task automatic ring_check(input logic [11:0] offset);
    logic [31:0] data;
    ring_read(offset, data);
  endtask

  // Run steps

  // The first run of a chain releases the resets; a later run of the chain
  // finds the block as fresh_start leaves it, which is the same
  bit brought_up = 1'b0;

  task automatic bring_up();
    if (brought_up) begin
      return;
    end
    #20.3 core_rst_n = 1'b1;
    core_release_ns = $realtime;
    #26.8 ring_rst_n = 1'b1;
    #(40.0 * RING_NS);
    brought_up = 1'b1;
  endtask

  // Between two runs of a chain: the controller and the bench's switches
  // back to their defaults, no refresh running, then the display stopped by
  // a pixel reset and the block cleared by a core reset, and 40 ring cycles
  // for the node's stretch. The next run starts from there as from
  // bring_up, with the registers at their reset values and the pixel reset
  // low.
  task automatic fresh_start();
    ready_stretches = 1'b0;
    rd_limit = 1'b0;
    foreign_permille = 0;
    refresh_permille = 0;
    refresh_all_period = 0;
    conflict_permille = 0;
    ready_hold = 1'b0;
    lead_sum_check = 1'b0;
    urgency_hold = 1'b0;
    report_restarts = 1'b0;
    measure_reads = 1'b0;
    measure_commands = 1'b0;
    quiet_bank = -1;
    late_events = 1'b0;
    late_hold = 1'b0;
    late_queue.delete();
    late_due.delete();
    late_change.delete();
    plane_lead_check = 1'b0;
    fill_forced = '{-1, -1, -1, -1};
    case_watch = 1'b0;
    for (int bank = 0; bank < 32; bank++) begin
      reopen_watch[bank] = 1'b0;
    end
    refresh_hold = 1'b1;
    #(300.0);
    pix_rst_n = 1'b0;
    #(20.0);
    core_assert_ns = $realtime;
    core_rst_n = 1'b0;
    timed_fixups = 1'b0;
    fixup_busy_until = -1000;
    timed_reports.delete();
    timed_report_due.delete();
    #(30.0);
    core_release_ns = $realtime;
    core_rst_n = 1'b1;
    refresh_hold = 1'b0;
    while ($realtime - core_release_ns < 40.0 * RING_NS) begin
      @(posedge ring_clk);
    end
  endtask

  // Every reset low, the clocks stopped and the bench as at time 0, with a
  // new seed. The clocks then start again with their phases of time 0, so
  // that a run from here sees the same traffic as a simulation of it alone.
  // Only the block's flops without a reset keep their values.
  task automatic restart_at_time_zero(input int run_seed);
    refresh_hold = 1'b1;
    pix_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(100.0);
    stopped_clocks = 0;
    clocks_stopping = 1'b1;
    wait (stopped_clocks == 3);
    #(RING_NS);
    restore_time_zero_state();
    seed = run_seed;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'h0) begin
      random_state = 32'h1;
    end
    clocks_stopping = 1'b0;
    #0.1;
  endtask

  function automatic void restore_time_zero_state();
    // Inputs
    dp_line = 12'd1234;
    dp_hpos = 13'd77;
    dp_hblank = 1'b0;
    dp_vblank = 1'b0;
    dp_fill = 32'h0;
    mc_cmd_ready = 1'b0;
    mc_evt_valid = 1'b0;
    {mc_evt_kind, mc_evt_rank, mc_evt_bank, mc_evt_row} = '0;
    rr_in_valid = 1'b0;
    rr_in_kind = 2'd0;
    rr_in_addr = 16'd0;
    rr_in_data = 32'd0;

    // Controller settings and counters
    ready_stretches = 1'b0;
    rd_limit = 1'b0;
    foreign_permille = 0;
    refresh_permille = 0;
    refresh_all_period = 0;
    conflict_permille = 0;
    refresh_hold = 1'b0;
    ready_hold = 1'b0;
    cycle = 0;
    core_low_edges = 0;
    core_released_edges = 0;
    core_fall_edges = 1000;
    core_pin_ns = -1.0;
    pix_pin_ns = -1.0;
    ring_pin_ns = -1.0;
    core_now_base = 0;
    commands = 0;
    reads = 0;
    activates = 0;
    precharges = 0;
    fixups = 0;
    urgent_commands = 0;
    events = 0;
    foreign_events = 0;
    last_read_cycle = -1000;
    last_transfer_cycle = -1000;
    transfer_history = '{-1000000, -1000000, -1000000, -1000000};
    quiet_bank = -1;
    core_assert_ns = -1.0e9;
    core_release_ns = -1.0e9;

    // Figures
    measure_reads = 1'b0;
    credit_cycles = 0;
    credit_reads = 0;
    measure_commands = 1'b0;
    measure_start_cycle = 0;
    measure_end_cycle = -1;
    measured_commands = 0;
    measure_unread = 0;
    missed_lines = 0;
    checked_lines = 0;
    margin_low = 1000000;
    margin_plane = -1;
    margin_line = -1;
    deadline_fields = 0;
    deadline_low = 1000000;
    deadline_high = -1000000;
    urgent_required = 0;
    urgent_excluded = 0;
    urgency_hold = 1'b0;

    // Display and scoreboard
    display_line = 1234;
    display_hpos = 77;
    display_running = 1'b0;
    pix_released_edges = 0;
    restart_after_reset = 1'b0;
    jump_request = 1'b0;
    restart_cycle = -1;
    position_change_cycle = 0;
    display_edge_ns = 0.0;
    enabled = 4'h0;
    lead_sum_check = 1'b0;
    report_restarts = 1'b0;
    plane_lead_check = 1'b0;
    fill_forced = '{-1, -1, -1, -1};
    reset_registers();
    for (int plane = 0; plane < 4; plane++) begin
      segment_next[plane] = 0;
      segment_first_valid[plane] = 0;
      segment_current[plane] = -1;
      plane_epoch[plane] = -1;
      buffer_bursts[plane] = 0;
      plane_credit[plane] = 0;
      newest_read[plane] = -1;
      for (int seg = 0; seg < 4; seg++) begin
        segment_id[plane][seg] = -1;
        segment_state[plane][seg] = SEGMENT_ENDED;
        for (int slot = 0; slot < 32; slot++) begin
          line_valid[plane][seg][slot] = 1'b0;
        end
      end
    end

    // Banks and events
    for (int bank = 0; bank < 32; bank++) begin
      bank_open[bank] = 1'b0;
      bank_row[bank] = '0;
      bank_unknown[bank] = 1'b1;
      bank_activated[bank] = -100000;
      bank_precharged[bank] = -100000;
      bank_busy[bank] = -100000;
      bank_quiet[bank] = 0;
      bank_event[bank] = -100000;
      bank_event_kind[bank] = EVENT_CLOSE;
      bank_late_transfers[bank] = 1000;
      reopen_watch[bank] = 1'b0;
    end
    reopened = 0;
    case_watch = 1'b0;
    case_reads = 0;
    case_executed.delete();
    timed_fixups = 1'b0;
    fixup_busy_until = -1000;
    timed_reports.delete();
    timed_report_due.delete();
    fixup_queue.delete();
    script_queue.delete();
    reset_queue.delete();
    release_event_pending = 1'b0;
    late_events = 1'b0;
    late_hold = 1'b0;
    late_queue.delete();
    late_due.delete();
    late_change.delete();
    late_presenting = 1'b0;
    late_commands = 0;
    late_orders = 0;
    tail_bank = -1;
    tail_watch = 1'b0;
    port_fresh = 1'b1;
    port_first_seen = 0;
    port_idle_cycle = -100000;
    ready_level = 1'b1;
    ready_left = 0;
    next_refresh_all = 0;

    // Ring host
    for (int index = 0; index < 256; index++) begin
      op_state[index] = OP_DONE;
      op_run_judged[index] = 1'b0;
    end
    for (int index = 0; index < 2; index++) begin
      slot_sent[index] = '0;
      slot_op[index] = -1;
      slot_checked[index] = 1'b0;
    end
    ring_edge = 0;
    ring_fall_edges = 1000;
    ring_released_edges = 0;
    foreign_to_send = 0;
    edge_commands = 0;
    edge_reads = 0;
    lost_requests = 0;
    ring_takes_ns = -1.0;
    host_runs_to_reset_edge = 1'b0;
    brought_up = 1'b0;
  endfunction

  // The display starts at the given position in the first cycle after the
  // pixel reset, and every enabled plane restarts there.
  task automatic start_display(input int line, input int hpos);
    restart_line = line;
    restart_hpos = hpos;
    restart_after_reset = 1'b1;
    #3.3 pix_rst_n = 1'b1;
    wait (!restart_after_reset);
  endtask

  task automatic pixel_reset(input real low_ns, input int line, input int hpos);
    restart_line = line;
    restart_hpos = hpos;
    restart_after_reset = 1'b1;
    pix_rst_n = 1'b0;
    #(low_ns) pix_rst_n = 1'b1;
    wait (!restart_after_reset);
  endtask

  task automatic program_plane(input int plane, input logic [26:0] base, input logic [17:0] stride, input logic [9:0] width);
    ring_write(REG_BASE + 12'(16 * plane), 32'(base));
    ring_write(REG_STRIDE + 12'(16 * plane), 32'(stride));
    ring_write(REG_WIDTH + 12'(16 * plane), 32'(width));
  endtask

  task automatic standard_planes(input logic [26:0] spacing, input logic [17:0] stride);
    for (int plane = 0; plane < 4; plane++) begin
      program_plane(plane, 27'(plane) * spacing + 27'(plane * 85), stride, 10'd240);
    end
  endtask

  task automatic wait_lines(input real lines);
    #(lines * LINE_NS);
  endtask

  // Until the display has shown the start of a line
  task automatic wait_line_start(input int line);
    while (!(display_line == line && display_hpos == 1)) begin
      @(posedge pix_clk);
    end
  endtask

  task automatic read_counters();
    ring_check(REG_COMMANDS);
    ring_check(REG_READS);
    ring_check(REG_MISSED);
  endtask

  task automatic jump(input int line, input int hpos);
    jump_line = line;
    jump_hpos = hpos;
    jump_request = 1'b1;
    wait (!jump_request);
  endtask

  // Runs

  // Four 4K60 planes from empty line buffers up to the deadline of a line,
  // with another requester, refreshes and at most one RD in four cycles
  task automatic run_workload(input int last_line = 5);
    logic [31:0] missed;
    rd_limit = 1'b1;
    foreign_permille = 4;
    refresh_permille = 3;
    refresh_all_period = 9000;
    bring_up();
    standard_planes(27'h4_0000, 18'd240);
    ring_write(REG_CTRL, 32'hF);
    measure_reads = 1'b1;
    start_display(V_TOTAL - 1, 0);
    wait_line_start(last_line);
    measure_reads = 1'b0;
    ring_check(REG_COMMANDS);
    ring_check(REG_READS);
    ring_read(REG_MISSED, missed);
    $display("INFO %s: %0d lines missed by the block's own estimate", test_name, missed & 32'hFFFF);
    if (margin_plane < 0) begin
      fail("no line was completed, so there is no deadline margin");
    end else begin
      $display("INFO %s: smallest deadline margin %0d cycles, plane %0d line %0d", test_name, margin_low, margin_plane, margin_line);
    end
    if (test_name == "workload") begin
      $display("FIGURE missed_deadlines %0d", missed_lines);
      $display("FIGURE cycles_per_read %0.3f", (credit_reads == 0) ? 99.0 : real'(credit_cycles) / real'(credit_reads));
      $display("FIGURE deadline_margin %0d", margin_low);
    end
    if (credit_reads == 0 || credit_cycles > 5 * credit_reads) begin
      fail($sformatf("%0d RDs in %0d cycles with reads in credit, fewer than one in five cycles", credit_reads, credit_cycles));
    end
  endtask

  // The workload again for each listed seed, each from time 0 as when it
  // runs alone with +seed=N. Seeds 42, 46, 127 and 242 missed plane 3's
  // line 0 before the generator wrote lines in line order across the
  // planes, and seeds 2, 6, 7 and 24 did so on the bench before the reset
  // synchronisers gained two flops. Each seed runs to the deadline of line
  // 1, because the start from empty buffers is where they missed and where
  // every one of them has its smallest margin.
  task automatic run_workload_seeds();
    int    seeds [8] = '{2, 6, 7, 24, 42, 46, 127, 242};
    int    errors_before;
    int    worst_margin = 1000000;
    int    worst_seed = 0;
    string failed = "";
    foreach (seeds[index]) begin
      restart_at_time_zero(seeds[index]);
      errors_before = errors;
      test_name = $sformatf("workload_seeds %0d", seed);
      run_workload(1);
      $display("INFO %s: %0d of %0d lines missed, smallest margin %0d cycles, %0.3f cycles a read", test_name, missed_lines, checked_lines,
               margin_low, (credit_reads == 0) ? 99.0 : real'(credit_cycles) / real'(credit_reads));
      if (margin_low < worst_margin) begin
        worst_margin = margin_low;
        worst_seed = seed;
      end
      if (errors > errors_before) begin
        failed = {failed, $sformatf(" %0d", seed)};
      end
    end
    test_name = "workload_seeds";
    $display("INFO %s: %0d seeds, smallest margin %0d cycles with seed %0d, failed:%s", test_name, $size(seeds), worst_margin, worst_seed,
             (failed == "") ? " none" : failed);
  endtask

  // Always ready, descriptors over all 32 banks. The count stops while the
  // rings must still hold descriptors, so the window's drain is left out.
  task automatic run_saturation();
    bring_up();
    ring_write(REG_CREDIT, 32'h0010_000F);
    for (int plane = 0; plane < 4; plane++) begin
      program_plane(plane, 27'(plane * 256), 18'd1024, 10'd240);
    end
    ring_write(REG_CTRL, 32'hF);
    measure_start_cycle = 32'h7FFF_FFFF;
    measure_commands = 1'b1;
    start_display(V_TOTAL - 1, 0);
    measure_start_cycle = restart_cycle + 200;
    wait_line_start(0);
    if (measure_end_cycle < 0) begin
      fail("the lines within credit still had more bursts to read than the window holds at line 0");
      measure_end_cycle = cycle;
      measure_commands = 1'b0;
    end
    $display("INFO %s: %0d commands in cycles %0d to %0d after the restart, %0d bursts of lines within credit unread at the end",
             test_name, measured_commands, measure_start_cycle - restart_cycle, measure_end_cycle - restart_cycle, measure_unread);
    $display("FIGURE commands_per_cycle %0.3f", real'(measured_commands) / real'(measure_end_cycle - measure_start_cycle + 1));
    if (measured_commands < measure_end_cycle - measure_start_cycle + 1) begin
      fail($sformatf("%0d commands in %0d cycles with work in the rings, fewer than one a cycle", measured_commands,
                     measure_end_cycle - measure_start_cycle + 1));
    end
  endtask

  // mc_cmd_ready low for long stretches, with other bank timing
  task automatic run_backpressure();
    ready_stretches = 1'b1;
    foreign_permille = 2;
    bring_up();
    ring_write(REG_TIMING0, 32'h3D13_2A14);
    standard_planes(27'h2_0000, 18'd240);
    ring_write(REG_CTRL, 32'hF);
    start_display(500, 0);
    wait_line_start(503);
    read_counters();
  endtask

  // Another requester opens and closes the banks of commands as they are offered
  task automatic run_conflict();
    conflict_permille = 120;
    foreign_permille = 3;
    refresh_permille = 2;
    refresh_all_period = 5000;
    bring_up();
    ring_write(REG_TIMING1, 32'h0000_E670);
    standard_planes(27'h1_0000, 18'd240);
    ring_write(REG_CTRL, 32'hF);
    start_display(700, 0);
    wait_line_start(703);
    $display("INFO %s: %0d commands fixed up by the controller", test_name, fixups);
    if (fixups == 0) begin
      fail("no command needed a fix-up, so no conflict was reached");
    end
  endtask

  // Events presented late, with another requester, refreshes and all-bank
  // refreshes whose events come 1 to 24 cycles after the change. Five times
  // the R15 order is built on an ACT of ours: the controller holds the ACT
  // in the port, another requester opens the bank on another row and closes
  // it again, and once tRP and tRC allow it the ACT executes as issued. Both
  // events wait until 24 cycles after the ACT, so the block applies its ACT
  // and its first RDs before them. Only the report of the state that the
  // ACT left brings the block back into step.
  task automatic run_late_events();
    int built = 0;
    bit done;
    late_events = 1'b1;
    foreign_permille = 3;
    refresh_permille = 2;
    refresh_all_period = 5000;
    bring_up();
    standard_planes(27'h1_0000, 18'd240);
    ring_write(REG_CTRL, 32'hF);
    start_display(700, 0);
    repeat (5) begin
      #(200.0);
      build_late_order(done);
      built += int'(done);
    end
    wait_line_start(703);
    $display("INFO %s: %0d ACTs held for the R15 order, %0d of our commands executed as issued behind a queued event, %0d of them leaving a state that the queued events alone would not give",
             test_name, built, late_commands, late_orders);
    if (built < 5) begin
      fail($sformatf("the R15 order was built only %0d times of 5", built));
    end
    if (late_orders < built) begin
      fail($sformatf("%0d commands left a state that the queued events would not give, fewer than the %0d ACTs held", late_orders, built));
    end
  endtask

  task automatic build_late_order(output bit built);
    int          bank = 0;
    logic [16:0] row;
    int          start = cycle;
    built = 1'b0;

    // An offered ACT whose bank another requester may open
    do begin
      @(posedge core_clk);
      #(0.2);
      bank = int'(mc_cmd_data[61:57]);
    end while (cycle - start < 20000
               && !(mc_cmd_valid === 1'b1 && mc_cmd_data[63:62] == CMD_ACT && !bank_open[bank] && !event_waiting(bank)
                    && cycle + 1 - bank_precharged[bank] >= t_rp() && cycle + 1 - bank_activated[bank] >= t_rc()
                    && cycle + 1 >= bank_busy[bank]));
    if (cycle - start >= 20000) begin
      return;
    end
    row = mc_cmd_data[56:40];
    ready_hold = 1'b1;
    late_hold = 1'b1;

    // Another row opened and closed while the ACT waits
    late_change.push_back({EVENT_OPEN, 1'(bank >> 4), 4'(bank & 15), row ^ 17'h00A5});
    @(posedge core_clk);
    #(0.2);
    while (cycle + 1 - bank_activated[bank] < t_ras()) begin
      @(posedge core_clk);
      #(0.2);
    end
    late_change.push_back({EVENT_CLOSE, 1'(bank >> 4), 4'(bank & 15), 17'h0});
    @(posedge core_clk);
    #(0.2);
    while (cycle + 1 - bank_precharged[bank] < t_rp() || cycle + 1 - bank_activated[bank] < t_rc() || cycle + 1 < bank_busy[bank]) begin
      @(posedge core_clk);
      #(0.2);
    end
    if (!(mc_cmd_valid === 1'b1 && mc_cmd_data[63:62] == CMD_ACT && int'(mc_cmd_data[61:57]) == bank && mc_cmd_data[56:40] == row)) begin
      fail($sformatf("the ACT of bank %0d row 0x%05h held for the R15 order is no longer offered", bank, row));
    end

    // The ACT goes as issued, and the events follow 24 cycles later
    ready_hold = 1'b0;
    @(posedge core_clk);
    repeat (24) begin
      @(posedge core_clk);
    end
    late_hold = 1'b0;
    $display("INFO %s: R15 order on ACT of bank %0d row 0x%05h, executed as issued at cycle %0d before the events of another row's open and close",
             test_name, bank, row, cycle - 24);
    built = 1'b1;
  endtask

  // Core reset alone in mid-traffic, with ring accesses during it and an
  // event and a ring request in the first cycle after it
  task automatic run_core_reset();
    int slot;
    foreign_permille = 3;
    refresh_permille = 1;
    bring_up();
    reset_after_answer();
    standard_planes(27'h3_0000, 18'd240);
    ring_write(REG_CTRL, 32'hF);
    start_display(100, 0);
    wait_lines(1.3);

    // No refresh may still be running when the block forgets its banks
    refresh_hold = 1'b1;
    wait_lines(0.05);

    // A write taken just before the reset must not land
    slot = queue_access(SLOT_WRITE, REG_SCHED, 32'h0033_0200);
    while (op_state[slot] == OP_QUEUED) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    #1.3;
    reset_queue.push_back({EVENT_OPEN, 1'b0, 4'd6, 17'h00123});
    reset_queue.push_back({EVENT_CLOSE, 1'b1, 4'd9, 17'h00000});
    core_assert_ns = $realtime;
    core_rst_n = 1'b0;
    wait_access(slot);
    ring_write(REG_RECENT, 32'h0000_1234);
    ring_check(REG_ID);

    // Release 2.1 ns before the node samples a request
    release_event = {EVENT_OPEN, 1'b0, 4'd5, 17'h00077};
    release_event_pending = 1'b1;
    @(negedge ring_clk);
    slot = queue_access(SLOT_READ, REG_CTRL, 32'h0);
    @(posedge ring_clk);
    #7.9;
    core_release_ns = $realtime;
    core_rst_n = 1'b1;
    wait_access(slot);

    // Still within the ring node's stretch
    while ($realtime - core_release_ns < 10.0 * RING_NS) begin
      @(posedge ring_clk);
    end
    ring_check(REG_ID);
    refresh_hold = 1'b0;

    // Past the stretch the registers serve again, at their reset values
    #(40.0 * RING_NS);
    ring_check(REG_SCHED);
    ring_check(REG_RECENT);
    standard_planes(27'h3_0000, 18'd240);
    ring_write(REG_CTRL, 32'hF);
    wait_lines(1.6);
    read_counters();
  endtask

  // A read answered just before a core reset. The first read gives the
  // node's latency, and the second is cut by a core reset two and a half
  // ring cycles before its response is due, after the registers have
  // answered. The node may then answer with an error or with the value from
  // before the reset.
  task automatic reset_after_answer();
    int    slot;
    int    taken_edge;
    int    latency;
    string answer;
    ring_write(REG_GUARD, 32'h0000_0050);
    slot = queue_access(SLOT_READ, REG_GUARD, 32'h0);
    while (op_state[slot] != OP_TAKEN) begin
      @(posedge ring_clk);
    end
    taken_edge = ring_edge;
    wait_access(slot);
    latency = ring_edge - taken_edge;

    slot = queue_access(SLOT_READ, REG_GUARD, 32'h0);
    while (op_state[slot] != OP_TAKEN) begin
      @(posedge ring_clk);
    end
    taken_edge = ring_edge;
    while (ring_edge < taken_edge + latency - 4) begin
      @(posedge ring_clk);
    end
    #5.0;
    core_assert_ns = $realtime;
    core_rst_n = 1'b0;
    wait_access(slot);
    answer = (op_read_kind[slot] == SLOT_DONE) ? "done" : "with an error";
    $display("INFO %s: read cut by a core reset answered %s", test_name, answer);
    #(30.0 * RING_NS);
    core_release_ns = $realtime;
    core_rst_n = 1'b1;
    #(40.0 * RING_NS);
  endtask

  // Pixel reset alone in mid-traffic, then a pulse shorter than a pixel clock
  task automatic run_pixel_reset();
    foreign_permille = 2;
    bring_up();
    standard_planes(27'h5_0000, 18'd240);
    ring_write(REG_CTRL, 32'hF);
    start_display(1000, 0);
    wait_lines(1.3);
    pixel_reset(300.0 * PIX_NS, 0, 0);
    wait_lines(1.2);
    pixel_reset(0.9, 600, 0);
    wait_lines(1.15);
  endtask

  // Ring reset alone in mid-traffic while the node holds a request, and a
  // request in the first cycle after it
  task automatic run_ring_reset();
    int slot;
    bring_up();
    standard_planes(27'h6_0000, 18'd240);
    ring_write(REG_GUARD, 32'h0000_0050);
    ring_write(REG_CTRL, 32'hF);
    start_display(300, 0);
    repeat (30) begin
      ring_check(REG_COMMANDS);
      #(200.0);
    end
    slot = queue_access(SLOT_READ, REG_RECENT, 32'h0);
    while (op_state[slot] == OP_QUEUED) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    #2.1 ring_rst_n = 1'b0;
    #(20.0 * RING_NS + 3.7) ring_rst_n = 1'b1;
    if (op_state[slot] != OP_LOST) begin
      fail("the request held at the ring reset was not lost");
    end
    slot = queue_access(SLOT_READ, REG_ID, 32'h0);
    foreign_to_send = 4;
    wait_access(slot);
    ring_check(REG_GUARD);
    ring_check(REG_CTRL);
    wait_lines(1.0);
    read_counters();
  endtask

  // Ring resets across a write of PIXEL. The host keeps running until the
  // reset takes effect, as another node of the ring would, and PIXEL is read
  // back after each case. In the first part the ring reset falls from
  // before the send to after the response, in steps of a core cycle over
  // the two ring cycles that decide whether it takes effect before reg_req
  // rises or after the register block has captured the word. A write held
  // at the reset is lost without a response; it has landed whole if the
  // reset took effect two or more ring edges after the take, and not at
  // all if earlier. In the second part a core reset ends, a ring reset
  // clears the node's stretch, the write waits at the register block in its
  // quiet time, and a second ring reset takes effect about when the quiet
  // time ends. The block may see reg_req for three cycles after it fell,
  // and the bench allows two cycles either side for the edge that ends the
  // quiet time. PIXEL must then hold its reset value if reg_req fell five
  // or more cycles before that edge, the written value if it fell two or
  // more cycles after it, and one of the two in between. Every register is
  // read back at the end of each part.
  localparam int QUIET_CYCLES = 128;

  task automatic read_pixel(output logic [31:0] data);
    int slot;
    // Not before the ring reset is over, which may not even have taken
    // effect yet
    while (!ring_rst_n || ring_released_edges < RESET_DONE_EDGE - 1) begin
      @(posedge ring_clk);
    end
    slot = queue_access(SLOT_READ, REG_PIXEL, 32'h0);
    op_run_judged[slot] = 1'b1;
    wait_access(slot);
    data = op_read[slot];
    if (op_state[slot] != OP_DONE || op_read_kind[slot] != SLOT_DONE) begin
      fail("the read of PIXEL after a ring reset was not answered done");
    end
  endtask

  function automatic void judge_pixel(input string where, input logic [31:0] data, input logic [31:0] old_value, input logic [31:0] value,
                                      input bit may_old, input bit may_new);
    string allowed = may_old ? (may_new ? "one of the two" : "the old value") : "the written value";
    if (!((may_old && data === old_value) || (may_new && data === value))) begin
      fail($sformatf("PIXEL reads 0x%08h after %s; old 0x%08h, written 0x%08h, %s was due", data, where, old_value, value, allowed));
    end
    register_value[REG_PIXEL[11:2]] = data;
  endfunction

  task automatic check_every_register();
    for (int index = 0; index < 1024; index++) begin
      if (register_known[index]) begin
        ring_check(12'(index * 4));
      end
    end
  endtask

  function automatic bit same_time(input real first, input real second);
    return first - second < 0.01 && second - first < 0.01;
  endfunction

  function automatic real sweep_offset(input int phase);
    real coarse [17] = '{-24.7, -17.2, -12.3, 12.4, 17.6, 23.3, 28.9, 34.1, 41.7, 48.2, 53.6, 59.4, 64.8, 71.3, 77.7, 86.2, 95.4};
    if (phase < 3) begin
      return coarse[phase];
    end else if (phase < 21) begin
      return -9.6 + 1.111 * (phase - 3);
    end
    return coarse[phase - 18];
  endfunction

  function automatic real quiet_delay(input int phase);
    real coarse [8] = '{112.4, 119.7, 126.1, 131.8, 164.6, 171.2, 178.9, 186.5};
    if (phase < 4) begin
      return coarse[phase];
    end else if (phase < 45) begin
      return 136.3 + 0.6 * (phase - 4);
    end
    return coarse[phase - 41];
  endfunction

  task automatic run_ring_reset_sweep();
    real         lengths [4] = '{0.6, 4.1, 13.7, 35.2};
    int          slot;
    int          trial = 0;
    int          edges;
    int          served = 0;
    int          lost = 0;
    int          first_served = -1;
    int          last_unserved = -1;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    real         send_ns;
    real         offset;
    real         delay;
    real         base_ns;
    real         release_ns;
    real         core_edge;
    real         ready_ns;
    bit          may_old;
    bit          may_new;
    string       answer;
    bring_up();
    host_runs_to_reset_edge = 1'b1;

    // Part 1: across the handshake
    for (int phase = 0; phase < 35; phase++) begin
      old_value = register(REG_PIXEL);
      value = 32'h5A3C_96E1 + 32'(trial) * 32'h1111_1111;
      offset = sweep_offset(phase);
      // Queued at a falling edge to go at the fourth rising edge after it;
      // the node takes it at the fifth
      @(negedge ring_clk);
      send_ns = $realtime + 3.5 * RING_NS;
      slot = queue_access(SLOT_WRITE, REG_PIXEL, value);
      op_run_judged[slot] = 1'b1;
      op_wait[slot] = 3;
      op_sent_ns[slot] = -1.0;
      op_taken_ns[slot] = -1.0;
      #(send_ns + offset - $realtime) ring_rst_n = 1'b0;
      #(lengths[phase % 4]) ring_rst_n = 1'b1;
      wait_access(slot);
      if (same_time(op_sent_ns[slot], send_ns) && op_taken_ns[slot] >= 0.0 && !same_time(op_taken_ns[slot], send_ns + RING_NS)) begin
        fail($sformatf("the node took the write at %0.1f ns, not at %0.1f ns", op_taken_ns[slot], send_ns + RING_NS));
      end
      if (op_state[slot] == OP_DONE) begin
        // Answered before the host's own reset, or sent after the reset
        answer = "done";
        if (op_read_kind[slot] != SLOT_DONE || op_read[slot] !== value) begin
          fail($sformatf("write of 0x%08h to PIXEL answered with kind %0d and data 0x%08h", value, op_read_kind[slot], op_read[slot]));
        end
        may_old = 1'b0;
        may_new = 1'b1;
      end else begin
        answer = "lost";
        lost++;
        if (!same_time(op_sent_ns[slot], send_ns)) begin
          fail($sformatf("the write lost at the ring reset was sent at %0.1f ns, not at %0.1f ns", op_sent_ns[slot], send_ns));
        end
        // In effect two or more edges after the take
        may_new = ring_takes_ns > send_ns + 2.5 * RING_NS;
        may_old = !may_new;
      end
      read_pixel(data);
      $display("INFO %s: ring reset of %0.1f ns falling %0.1f ns after the send, in effect %0.0f ring edges after the take: write %s, PIXEL 0x%08h (old 0x%08h, written 0x%08h)",
               test_name, lengths[phase % 4], offset, (ring_takes_ns - send_ns - RING_NS) / RING_NS, answer, data, old_value, value);
      judge_pixel($sformatf("a ring reset falling %0.1f ns after the write was sent", offset), data, old_value, value, may_old, may_new);
      trial++;
    end
    check_every_register();

    // Part 2: a ring reset about when the quiet time after a core reset ends
    for (int phase = 0; phase < 49; phase++) begin
      value = 32'h5A3C_96E1 + 32'(trial) * 32'h1111_1111;
      delay = quiet_delay(phase);
      edges = 1;
      while (edges * RING_NS < delay) begin
        edges++;
      end
      // The core pin rises at release_ns, and the second ring reset takes
      // effect delay later, at a ring edge
      @(posedge ring_clk);
      base_ns = $realtime + 4.0 * RING_NS;
      release_ns = base_ns + edges * RING_NS - delay;
      #(release_ns - 32.0 - $realtime);
      @(posedge core_clk);
      core_edge = $realtime;
      #(release_ns - 30.0 - $realtime);
      core_assert_ns = $realtime;
      core_rst_n = 1'b0;
      #(10.0) ring_rst_n = 1'b0;
      #(20.0);
      core_release_ns = $realtime;
      core_rst_n = 1'b1;
      // The edge that ends the quiet time, the first after the 128 cycles
      // that follow the reset, counted from the last edge before the pin rose
      ready_ns = core_edge + $floor((release_ns - core_edge) / core_ns) * core_ns + (RESET_DONE_EDGE + QUIET_CYCLES) * core_ns;
      old_value = register(REG_PIXEL);
      #(12.3) ring_rst_n = 1'b1;
      slot = queue_access(SLOT_WRITE, REG_PIXEL, value);
      op_run_judged[slot] = 1'b1;
      #(base_ns + edges * RING_NS - 25.3 - $realtime);
      if (op_state[slot] != OP_TAKEN) begin
        fail("the write after the first ring reset was not taken before the second");
      end
      ring_rst_n = 1'b0;
      #(15.4) ring_rst_n = 1'b1;
      wait_access(slot);
      if (op_state[slot] != OP_LOST) begin
        fail("the write held at the second ring reset was answered");
      end
      may_old = ring_takes_ns < ready_ns + 2.0 * core_ns;
      may_new = ring_takes_ns > ready_ns - 5.0 * core_ns;
      while ($realtime - core_release_ns < 25.0 * RING_NS) begin
        @(posedge ring_clk);
      end
      read_pixel(data);
      if (data === value) begin
        served++;
        if (first_served < 0) begin
          first_served = phase;
        end
      end else begin
        last_unserved = phase;
      end
      $display("INFO %s: core release, taken %0.1f ns after, second ring reset in effect %0.1f ns after (%0.1f core cycles from the end of the quiet time): PIXEL 0x%08h (reset value 0x%08h, written 0x%08h)",
               test_name, op_taken_ns[slot] - release_ns, ring_takes_ns - release_ns, (ring_takes_ns - ready_ns) / core_ns, data, old_value, value);
      judge_pixel($sformatf("a ring reset in effect %0.1f ns after a core reset ended", ring_takes_ns - release_ns), data, old_value, value, may_old, may_new);
      trial++;
    end
    check_every_register();
    host_runs_to_reset_edge = 1'b0;
    $display("INFO %s: 35 writes across the handshake, %0d lost at the reset; 49 after a core reset, %0d served, the last unserved at %0.1f ns and the first served at %0.1f ns after the release",
             test_name, lost, served, (last_unserved < 0) ? 0.0 : quiet_delay(last_unserved), (first_served < 0) ? 0.0 : quiet_delay(first_served));
  endtask

  // Position jumps forward, backward and into the last active line
  task automatic run_jump();
    bring_up();
    standard_planes(27'h7_0000, 18'd240);
    ring_write(REG_CTRL, 32'hF);
    start_display(300, 0);
    wait_lines(1.1);
    jump(900, 1500);
    wait_lines(1.1);
    jump(250, 800);
    wait_lines(1.05);
    jump(V_ACTIVE - 2, 1000);
    wait_lines(1.0);
  endtask

  // A plane disabled mid-frame and enabled again with a new base. Credit
  // moves between the enabled planes only, so in every steady line period
  // the enabled planes together run the whole credit total ahead.
  task automatic run_disable();
    bring_up();
    program_plane(0, 27'h08_0000, 18'd240, 10'd240);
    program_plane(1, 27'h10_0040, 18'd240, 10'd240);
    program_plane(2, 27'h18_0080, 18'd240, 10'd80);
    program_plane(3, 27'h20_00C0, 18'd240, 10'd240);
    ring_write(REG_CTRL, 32'hF);
    start_display(400, 0);
    wait_lines(0.3);
    ring_write(REG_CTRL, 32'hD);
    wait_line_start(401);
    lead_sum_check = 1'b1;
    wait_line_start(402);
    wait_lines(0.3);
    lead_sum_check = 1'b0;
    program_plane(1, 27'h14_0000, 18'd240, 10'd240);
    ring_write(REG_CTRL, 32'hF);
    wait_line_start(403);
    lead_sum_check = 1'b1;
    wait_line_start(404);
    wait_lines(0.05);
  endtask

  // Start-up from empty line buffers with every plane base on a 64 KB
  // boundary, so that all planes start in the same bank
  task automatic run_startup();
    rd_limit = 1'b1;
    bring_up();
    for (int plane = 0; plane < 4; plane++) begin
      program_plane(plane, 27'(37 * (plane + 1)) << 10, 18'd1024, 10'd240);
    end
    ring_write(REG_CTRL, 32'hF);
    start_display(0, 0);
    wait_line_start(3);

    // Plane 3 moves to rank 1 and joins a line after the others, with no
    // window quota. Its first line is then due before anything left in the
    // rings of rank 0 and must enter the full window ahead of them.
    ring_write(REG_CTRL, 32'h0);
    ring_write(REG_CREDIT, 32'h0010_000F);
    ring_write(REG_SCHED, 32'h0FF5_0100);
    program_plane(3, (27'(37 * 4) << 10) + 27'd512, 18'd1024, 10'd240);
    ring_write(REG_CTRL, 32'h7);
    wait_line_start(4);
    ring_write(REG_CTRL, 32'hF);
    wait_line_start(6);
  endtask

  // Planes of four widths with the largest CREDIT total, so that credit
  // moves at every blanking interval and fifteen line-table slots come into
  // use, and urgency margins of more than a line, so that lines turn urgent
  // while their reads are picked.
  // Four planes of 240 bursts at CREDIT 15 with no credit moves and a margin
  // of 12,000 cycles. At the restart the planes begin every line within
  // credit at once, so the line table fills up to slot 14 with lines whose
  // reads are all still due, and lines cross the urgency limit while their
  // reads are picked. A wrong read count in any of the upper slots then
  // shows in the urgent bit.
  task automatic run_table_full();
    rd_limit = 1'b1;
    bring_up();
    ring_write(REG_CREDIT, 32'h00FF_000F);
    ring_write(REG_SCHED, 32'h0055_2EE0);
    for (int plane = 0; plane < 4; plane++) begin
      program_plane(plane, 27'h09_0000 + 27'(plane) * 27'h1_0040, 18'd240, 10'd240);
    end
    ring_write(REG_CTRL, 32'hF);
    start_display(100, 0);
    wait_line_start(106);
    read_counters();
  endtask

  // urgency_steady runs the same with a rebalance threshold that no fill
  // difference reaches, so no credit moves. The bench's upper bound of the
  // reads a line may count then stays tight (section Urgent bit of the
  // verification plan), and a read count that is too high shows.
  bit urgency_steady_credit = 1'b0;

  task automatic run_urgency_steady();
    urgency_steady_credit = 1'b1;
    run_urgency();
    urgency_steady_credit = 1'b0;
  endtask

  task automatic run_urgency();
    rd_limit = 1'b1;
    bring_up();
    ring_write(REG_CREDIT, urgency_steady_credit ? 32'h00FF_000C : 32'h0004_000F);
    ring_write(REG_SCHED, 32'h0055_2EE0);
    program_plane(0, 27'h09_0000, 18'd240, 10'd160);
    program_plane(1, 27'h0A_0040, 18'd240, 10'd80);
    program_plane(2, 27'h0B_0080, 18'd240, 10'd16);
    program_plane(3, 27'h0C_00C0, 18'd240, 10'd240);
    ring_write(REG_CTRL, 32'hF);
    start_display(100, 0);
    wait_line_start(102);
    lead_sum_check = 1'b1;
    wait_line_start(108);
    lead_sum_check = 1'b0;

    // Every plane starts again at full width, with the credit split evenly
    // and a smaller margin, which grows again a line later
    ring_write(REG_CTRL, 32'h0);
    ring_write(REG_SCHED, 32'h0055_1388);
    for (int plane = 0; plane < 4; plane++) begin
      ring_write(REG_WIDTH + 12'(16 * plane), 32'd240);
    end
    ring_write(REG_CTRL, 32'hF);
    wait_line_start(109);
    urgency_hold = 1'b1;
    ring_write(REG_SCHED, 32'h0055_1770);
    #(100.0);
    urgency_hold = 1'b0;
    wait_line_start(110);
    read_counters();
  endtask

  // The tail of a line in one bank under a full command port. Planes 1 to 3
  // start from empty line buffers with CREDIT 12 and read full lines in 24
  // banks of their own at one RD in four cycles, which keeps the port full
  // of their reads of later lines to the end of line 600. Plane 0 reads 32
  // bursts a line from column 0 of bank 13 (rank 0, bank group 3, bank 1),
  // a line of one descriptor that is all tail. It is enabled 300 pixel
  // clocks before line 601, so that the line is urgent from its first read
  // by the reset SCHED (5 cycles a read and a margin of 384) while the later
  // lines of the other planes are not. The tail's RDs must then follow each
  // other every four cycles, and the line must meet its deadline, which one
  // RD in 16 cycles would miss.
  localparam real TAIL_SPACING_BOUND = 4.0;

  task automatic run_tail_bank();
    real spacing;
    rd_limit = 1'b1;
    bring_up();
    ring_write(REG_CREDIT, 32'h0010_000C);
    program_plane(0, 27'h40_00E0, 18'd1024, 10'd32);
    for (int plane = 1; plane < 4; plane++) begin
      program_plane(plane, 27'h40_0000 + 27'(256 * plane), 18'd1024, 10'd240);
    end
    ring_write(REG_CTRL, 32'hE);
    start_display(600, 0);
    while (display_hpos != H_TOTAL - 300) begin
      @(posedge pix_clk);
    end
    tail_plane = 0;
    tail_line = wrap_line(display_line + 1);
    tail_bank = 13;
    tail_reads = 0;
    tail_urgent_reads = 0;
    tail_watch = 1'b1;
    ring_write(REG_CTRL, 32'hF);
    wait_line_start(wrap_line(tail_line + 1));
    wait_lines(0.05);

    if (tail_reads != 32) begin
      fail($sformatf("%0d RDs of plane 0 line %0d to bank %0d, 32 were due", tail_reads, tail_line, tail_bank));
    end
    if (tail_urgent_reads < 2) begin
      fail($sformatf("only %0d RDs of the tail in bank %0d were marked urgent", tail_urgent_reads, tail_bank));
      spacing = 99.0;
    end else begin
      spacing = real'(tail_last - tail_first) / real'(tail_urgent_reads - 1);
    end
    $display("INFO %s: from the enable to the tail's last RD, %0d RDs of other lines (%0d urgent) and %0d refused offers; %0d bursts of other lines in credit unread at the tail's first urgent RD",
             test_name, tail_other_reads, tail_other_urgent, tail_refusals, tail_others_unread);
    $display("INFO %s: plane 0 line %0d: %0d urgent RDs in bank %0d from cycle %0d to %0d, at most %0d cycles apart",
             test_name, tail_line, tail_urgent_reads, tail_bank, tail_first, tail_last, tail_widest);
    $display("FIGURE tail_read_spacing %0.2f", spacing);
    if (tail_refusals == 0 || tail_others_unread == 0) begin
      fail("the port was never full of other lines' reads while the tail waited");
    end
    if (spacing > TAIL_SPACING_BOUND) begin
      fail($sformatf("the tail's RDs in bank %0d came %0.2f cycles apart on average, more than %0.1f", tail_bank, spacing, TAIL_SPACING_BOUND));
    end
    tail_watch = 1'b0;
    tail_bank = -1;
  endtask

  // Plane 3 enabled just after the start of line 104 while planes 0 to 2
  // run with four lines of credit each. The split leaves three a plane, so
  // plane 3 begins its first lines behind later lines of the others, and
  // they must still meet their deadlines.
  task automatic run_late_enable();
    rd_limit = 1'b1;
    bring_up();
    ring_write(REG_CREDIT, 32'h0010_000C);
    standard_planes(27'h4_0000, 18'd240);
    ring_write(REG_CTRL, 32'h7);
    start_display(100, 0);
    wait_line_start(104);
    ring_write(REG_CTRL, 32'hF);
    wait_line_start(108);
    wait_lines(0.05);
    read_counters();
  endtask

  // Plane 1 disabled in line 201 and enabled again in line 205, after the
  // deadlines of every line it began before. From the enable on, each RD of
  // the plane must be of a line after the display's and carry the new epoch.
  // A RD of a line up to the snapshot's is one the interface does not fetch,
  // and one of the old epoch is of a stale line begun from the old position.
  // The watcher's stop flag lives outside the task. The simulator keeps a
  // forked process running on its own copy of the task's variables once
  // the task has returned, so a flag inside it would never stop the watcher.
  bit reenable_watching = 1'b0;

  task automatic run_reenable();
    int  plane = 1;
    int  watched = 0;
    bit  was_enabled = 1'b0;
    rd_limit = 1'b1;
    bring_up();
    standard_planes(27'h4_0000, 18'd240);
    ring_write(REG_CTRL, 32'hF);
    start_display(200, 0);
    wait_line_start(201);
    wait_lines(0.3);
    ring_write(REG_CTRL, 32'hD);
    wait_line_start(205);
    wait_lines(0.3);
    reenable_watching = 1'b1;
    fork
      while (reenable_watching) begin
        @(posedge core_clk);
        if (!was_enabled) begin
          was_enabled = enabled[plane];
        end else if (mc_cmd_valid === 1'b1 && mc_cmd_ready && mc_cmd_data[63:62] == CMD_RD && int'(mc_cmd_data[34:33]) == plane) begin
          int line = int'(mc_cmd_data[32:21]);
          int ahead = wrap_line(line - display_line);
          watched++;
          if (ahead == 0 || ahead > V_TOTAL / 2) begin
            fail($sformatf("RD of plane %0d line %0d after the plane was enabled again with the display at line %0d, a line not fetched",
                           plane, line, display_line));
          end
          if (int'(mc_cmd_data[0]) != plane_epoch[plane]) begin
            fail($sformatf("RD of plane %0d line %0d with epoch %0d after the plane was enabled again, a line begun before its restart",
                           plane, line, mc_cmd_data[0]));
          end
        end
      end
    join_none
    ring_write(REG_CTRL, 32'hF);
    wait_line_start(207);
    wait_lines(0.05);
    reenable_watching = 1'b0;
    $display("INFO %s: %0d RDs of plane %0d checked after it was enabled again", test_name, watched, plane);
    if (watched == 0) begin
      fail($sformatf("no RD of plane %0d after it was enabled again", plane));
    end
  endtask

  // Plane 0 alone with CREDIT 8, then planes 1 to 3 enabled just after the
  // start of line 104, which cuts its credit to two lines and the lead bound
  // to five. Plane 0 has just begun line 112, and its RDs after the cut are
  // legal. No credit moves, so a plane that kept its old credit would run
  // past the bound a line later.
  task automatic run_credit_cut();
    rd_limit = 1'b1;
    bring_up();
    ring_write(REG_CREDIT, 32'h00FF_0008);
    standard_planes(27'h4_0000, 18'd240);
    ring_write(REG_CTRL, 32'h1);
    start_display(102, 0);
    wait_line_start(104);
    ring_write(REG_CTRL, 32'hF);
    wait_line_start(108);
    wait_lines(0.05);
  endtask

  // Until the display shows a position
  task automatic wait_display(input int line, input int hpos);
    while (!(display_line == line && display_hpos == hpos)) begin
      @(posedge pix_clk);
    end
  endtask

  // Until the port has stood empty for some cycles, just after a core edge
  task automatic wait_port_empty(input int cycles);
    do begin
      @(posedge core_clk);
      #(0.2);
    end while (mc_cmd_valid !== 1'b0 || cycle - last_transfer_cycle < cycles);
  endtask

  // Bursts of a plane's line read in its current restart
  function automatic int bursts_read(input int plane, input int line);
    int id = segment_current[plane];
    int seg;
    int slot = line % 32;
    if (id < 0) begin
      return 0;
    end
    seg = id & 3;
    if (line_valid[plane][seg][slot] && line_segment[plane][seg][slot] == id && line_number[plane][seg][slot] == line) begin
      return line_count[plane][seg][slot];
    end
    return 0;
  endfunction

  // All-bank refreshes between two lines. Planes 0 and 1 read the same 16
  // rows every line (STRIDE 0, WIDTH 512), one in each bank of rank 0 and
  // of rank 1, so every bank stays open on the row that the next line reads
  // again. In the blanking after the reads, with the port empty, the
  // controller refreshes both ranks. The next line must ACT every bank again
  // after tRFCab and before its first RD.
  task automatic run_refresh_reopen();
    int line;
    int watched = 0;
    reopened = 0;
    bring_up();
    ring_write(REG_CREDIT, 32'h0010_0002);
    program_plane(0, 27'h0C_8400, 18'd0, 10'd512);
    program_plane(1, 27'h29_5600, 18'd0, 10'd512);
    ring_write(REG_CTRL, 32'h3);
    start_display(300, 2000);
    line = wrap_line(display_line + 1);
    wait_display(300, H_ACTIVE);
    wait_port_empty(64);

    for (int rank = 0; rank < 2; rank++) begin
      for (int bank = 16 * rank; bank < 16 * rank + 16; bank++) begin
        if (!bank_open[bank] || cycle + 1 - bank_activated[bank] < t_ras()) begin
          fail($sformatf("bank %0d is not open on a row of line %0d for tRAS before the all-bank refresh", bank, line));
        end else begin
          reopen_watch[bank] = 1'b1;
          reopen_row[bank] = bank_row[bank];
          reopen_refresh[bank] = cycle + 1 + rank;
          watched++;
        end
      end
      script_queue.push_back({EVENT_REFRESH_ALL, 1'(rank), 4'(random_word()), 17'(random_word())});
    end
    $display("INFO %s: all-bank refreshes of both ranks at cycles %0d and %0d, with %0d banks open on rows of line %0d",
             test_name, cycle + 1, cycle + 2, watched, line);

    wait_line_start(wrap_line(line + 1));
    wait_lines(0.05);
    $display("INFO %s: %0d of %0d banks activated again on the same row before their first RD of line %0d",
             test_name, reopened, watched, wrap_line(line + 1));
    if (reopened < 32) begin
      fail($sformatf("only %0d of the 32 banks closed by the all-bank refreshes were activated again on the row that line %0d reads",
                     reopened, wrap_line(line + 1)));
    end
  endtask

  // A plane that is behind gains credit at a blanking interval (design
  // review, R28). CREDIT 10 splits 3, 3, 2, 2, and the display pipe reports
  // fill levels that move a line from plane 3 to plane 2 at the blanking of
  // line 100 (3, 3, 3, 1). In line 102 the controller stalls, so the other
  // planes' reads of line 105 are still under way when plane 3, one line
  // ahead against their three, takes a line from plane 2 at the blanking.
  // Plane 3 then begins line 104 behind line 105 of the others, and plane
  // 2's line 105 is out of its credit until the scan line advances. A plane
  // that gains a line must read the line it reaches before the scan line
  // advances, because from then on the line is within its old credit.
  localparam int BEHIND_STALL_END = 3300;

  // The receiver of a move at the blanking of a line reads the line that
  // its new credit reaches before the next line starts
  task automatic watch_catch_up(input int plane, input int line);
    int target = wrap_line(line + plane_credit[plane]);
    int moved = cycle;
    int width = int'(register(REG_WIDTH + 12'(16 * plane)) & 32'h3FF);
    fork
      begin
        while (bursts_read(plane, target) < width && display_line != wrap_line(line + 1)) begin
          @(posedge pix_clk);
        end
        if (bursts_read(plane, target) < width) begin
          fail($sformatf("plane %0d gained a line of credit at the blanking of line %0d but had read %0d of the %0d bursts of line %0d when the next line started",
                         plane, line, bursts_read(plane, target), width, target));
        end else begin
          $display("INFO %s: plane %0d read all of line %0d %0d cycles after it gained the line", test_name, plane, target, cycle - moved);
        end
      end
    join_none
  endtask

  task automatic run_rebalance_behind();
    int receiver = 3;
    int donor = 2;
    int unread = 0;
    plane_lead_check = 1'b1;
    bring_up();
    ring_write(REG_CREDIT, 32'h0010_000A);
    standard_planes(27'h4_0000, 18'd240);
    fill_forced = '{32, 32, 0, 64};
    ring_write(REG_CTRL, 32'hF);
    start_display(100, 0);
    wait_display(100, H_ACTIVE + 1);
    if (plane_credit[receiver] != 1 || plane_credit[donor] != 3) begin
      fail($sformatf("the bench's credit copy holds %0d, %0d, %0d, %0d after the blanking of line 100, not 3, 3, 3, 1",
                     plane_credit[0], plane_credit[1], plane_credit[2], plane_credit[3]));
    end
    watch_catch_up(donor, 100);
    wait_display(100, H_ACTIVE + 200);
    fill_forced = '{32, 32, 32, 32};
    wait_line_start(101);
    lead_sum_check = 1'b1;
    wait_display(101, H_ACTIVE + 200);
    fill_forced = '{32, 32, 64, 0};
    wait_line_start(102);
    lead_sum_check = 1'b0;

    // Stall, then the move while later lines of the others are unread
    wait_display(102, 60);
    ready_hold = 1'b1;
    wait_display(102, BEHIND_STALL_END);
    ready_hold = 1'b0;
    wait_display(102, H_ACTIVE - 1);
    for (int plane = 0; plane < 4; plane++) begin
      if (plane != receiver) begin
        unread += 240 - bursts_read(plane, 105);
        if (plane_credit[plane] <= plane_credit[receiver] + 1) begin
          fail($sformatf("plane %0d holds %0d lines of credit against plane %0d's %0d, so plane %0d is not behind",
                         plane, plane_credit[plane], receiver, plane_credit[receiver], receiver));
        end
      end
    end
    wait_display(102, H_ACTIVE + 1);
    $display("INFO %s: at the blanking of line 102 plane %0d takes a line of credit from plane %0d (credits now %0d, %0d, %0d, %0d), with %0d bursts of the other planes' line 105 unread",
             test_name, receiver, donor, plane_credit[0], plane_credit[1], plane_credit[2], plane_credit[3], unread);
    if (unread == 0) begin
      fail("every later line of the other planes was read before the move, so plane 3 did not begin its line behind them");
    end
    if (plane_credit[receiver] != 2 || plane_credit[donor] != 2) begin
      fail($sformatf("the bench's credit copy did not move a line from plane %0d to plane %0d", donor, receiver));
    end
    watch_catch_up(receiver, 102);
    wait_display(102, H_ACTIVE + 200);
    fill_forced = '{32, 32, 32, 32};
    wait_line_start(103);
    lead_sum_check = 1'b1;
    wait_line_start(104);
    lead_sum_check = 1'b0;
    wait_lines(0.05);
  endtask

  // A second row change in a line's last stretch (design review, R25).
  // Plane 0 alone reads 32 bursts a line from bank 13, one descriptor that
  // is all tail, with CREDIT 1 and at most one RD in four cycles. The
  // display jumps so that the restart begins line 704 just after the line
  // crosses the urgency limit. The other requester opens another row in
  // bank 13 at the crossing, the controller refreshes rank 0 right after a
  // RD once tRAS allows it, and later the other requester precharges the
  // bank after one of our RDs and opens another row. SCHED carries the
  // reset margin raised by the 139 cycles of a further change, the last RD
  // must go by the line's deadline less GUARD and MISSED must read 0.
  // +margin=reset runs the same case with the reset margin of 384, and
  // +margin=N with a margin of N cycles.
  localparam int ROW_CHANGE_MARGIN = 384 + 139;

  task automatic run_second_row_change();
    string       margin_name = "";
    int          margin = ROW_CHANGE_MARGIN;
    int          bank = 13;
    int          guard;
    int          lead;
    int          crossing;
    int          refresh_at = -1;
    int          change_at = -1;
    int          start;
    int          late;
    int          row_change;
    int          refresh_cost;
    int          after_crossing = -1;
    int          after_refresh = -1;
    int          before_change = -1;
    int          change_loss = -1;
    int          row_cycle;
    int          further_change;
    logic [16:0] row;
    logic [18:0] difference;
    logic [31:0] missed;
    bit          legal;
    string       side;

    if ($value$plusargs("margin=%s", margin_name)) begin
      margin = (margin_name == "reset") ? 384 : margin_name.atoi();
    end
    rd_limit = 1'b1;
    timed_fixups = 1'b1;
    bring_up();
    guard = int'(register(REG_GUARD) & 32'hFFFF);
    ring_write(REG_CREDIT, 32'h0010_0001);
    ring_write(REG_SCHED, 32'h0055_0000 | 32'(margin));
    program_plane(0, 27'h40_00E0, 18'd1024, 10'd32);
    ring_write(REG_CTRL, 32'h1);
    start_display(700, 3000);

    // The other requester closes bank 13 once line 702 has been read
    wait_display(701, 1500);
    wait_port_empty(16);
    script_queue.push_back({EVENT_CLOSE, 1'b0, 4'(bank & 15), 17'(random_word())});

    // The jump comes about 35 cycles before line 704 crosses the urgency
    // limit, so the restart begins the line just after the crossing
    lead = $rtoi($ceil(real'(guard + 5 * 32 + margin + 35) * core_ns / PIX_NS));
    wait_display(701, H_TOTAL - lead);
    jump(703, H_TOTAL - lead);
    @(posedge core_clk);
    #(0.2);
    crossing = cycle + $rtoi(((H_TOTAL - display_hpos) * PIX_NS - ($realtime - display_edge_ns)) / core_ns + 0.5) - guard - 5 * 32 - margin;
    row = 17'(((32'h40_00E0 + 32'(704 * 1024)) >> 10) & 32'h1_FFFF);
    case_bank = bank;
    case_plane = 0;
    case_line = 704;
    case_reads = 0;
    case_executed.delete();
    case_trace.delete();
    case_transfer = -1;
    case_watch = 1'b1;

    // Another row opened at the crossing
    while (cycle < crossing - 1) begin
      @(posedge core_clk);
      #(0.2);
    end
    if (bank_open[bank] || cycle + 1 - bank_precharged[bank] < t_rp() || cycle + 1 - bank_activated[bank] < t_rc() || cycle + 1 < bank_busy[bank]) begin
      fail($sformatf("bank %0d is not free for another requester's ACT at the crossing (cycle %0d), so the case was not built", bank, crossing));
    end
    script_queue.push_back({EVENT_OPEN, 1'b0, 4'(bank & 15), row ^ 17'h0_0A5A});

    // The all-bank refresh right after a RD, once the PREA before it may go
    start = cycle;
    do begin
      @(posedge core_clk);
      #(0.2);
      legal = case_transfer == cycle && bank_open[bank] && bank_row[bank] == row;
      for (int other = 0; other < 16; other++) begin
        if (bank_open[other] && cycle + 1 - bank_activated[other] < t_ras()) begin
          legal = 1'b0;
        end
      end
    end while (!legal && case_reads < 32 && cycle - start < 5000);
    if (legal && case_reads < 32) begin
      refresh_at = cycle + 1;
      script_queue.push_back({EVENT_REFRESH_ALL, 1'b0, 4'(random_word()), 17'(random_word())});
    end

    // The second row change, right after a RD with tRAS gone since our ACT.
    // The controller takes none of our commands while the other requester
    // precharges the bank and opens another row tRP later.
    start = cycle;
    do begin
      @(posedge core_clk);
      #(0.2);
      legal = refresh_at > 0 && case_transfer == cycle && cycle > refresh_at && cycle + 1 > fixup_busy_until && bank_open[bank]
              && bank_row[bank] == row && cycle + 1 - bank_activated[bank] >= t_ras();
    end while (!legal && case_reads < 28 && cycle - start < 5000);
    if (legal && case_reads < 28) begin
      ready_hold = 1'b1;
      script_queue.push_back({EVENT_CLOSE, 1'b0, 4'(bank & 15), 17'(random_word())});
      change_at = cycle + 1 + t_rp();
      while (cycle < change_at - 1) begin
        @(posedge core_clk);
        #(0.2);
      end
      script_queue.push_back({EVENT_OPEN, 1'b0, 4'(bank & 15), row ^ 17'h0_1C3C});
      @(posedge core_clk);
      #(0.2);
      ready_hold = 1'b0;
    end

    wait_line_start(wrap_line(case_line));
    wait_lines(0.05);
    case_watch = 1'b0;
    ring_read(REG_MISSED, missed);

    // Each step against the end-of-line count of the specification
    row_change = latest(t_ras() + 1 + t_rp() + 1, t_rc() + 1) + t_rcd() + 1;
    refresh_cost = t_rfc_ab() + 1 + 4 + t_rcd() + 1;

    // A further change costs the other requester's PRE and ACT, the
    // controller's fix-up of our RD, and our PRE picked before the fix-up's
    // report, which closes the row again. It is counted on the two RDs after
    // the last one before the change, less their 4-cycle slots.
    row_cycle = latest(t_rc(), t_ras() + t_rp());
    further_change = (t_rp() + 1) + row_cycle + t_rcd() + (row_cycle + 1 - t_rcd()) + (t_rcd() + 1) - 8;
    foreach (case_executed[index]) begin
      if (after_crossing < 0 && case_executed[index] >= crossing) begin
        after_crossing = case_executed[index] - crossing;
      end
      if (refresh_at > 0 && after_refresh < 0 && case_executed[index] > refresh_at) begin
        after_refresh = case_executed[index] - refresh_at;
      end
      if (change_at > 0 && case_executed[index] < change_at - t_rp()) begin
        before_change = index;
      end
    end
    if (before_change >= 0 && before_change + 2 < case_executed.size()) begin
      change_loss = case_executed[before_change + 2] - case_executed[before_change] - 8;
    end
    if (case_reads != 32 || refresh_at < 0 || change_at < 0) begin
      fail($sformatf("the case was not built: %0d RDs of plane 0 line %0d, refresh at cycle %0d, second row change at cycle %0d",
                     case_reads, case_line, refresh_at, change_at));
      foreach (case_trace[index]) begin
        $display("INFO %s: bank %0d, %s", test_name, bank, case_trace[index]);
      end
      return;
    end
    difference = 19'(case_executed[$] - core_now_base) - case_field;
    late = difference[18] ? int'(difference) - 524288 : int'(difference);
    $display("INFO %s: urgency margin %0d; crossing at cycle %0d, %0d cycles before the deadline field %0d; other row opened at the crossing, all-bank refresh at %0d, second row change (precharge, then open at %0d)",
             test_name, margin, crossing, 5 * 32 + margin, case_field, refresh_at, change_at);
    $display("INFO %s: first RD %0d cycles after the crossing, next RD %0d cycles after the refresh, second change %0d cycles on the RDs (%0d, %0d and %0d allowed)",
             test_name, after_crossing, after_refresh, change_loss, row_change, refresh_cost, further_change);
    if (late > 0) begin
      side = $sformatf("%0d cycles after", late);
    end else begin
      side = $sformatf("%0d cycles before", -late);
    end
    $display("INFO %s: last RD %0d cycles after the crossing, %s the deadline less GUARD; smallest margin to the display's deadlines %0d cycles (line %0d); %0d fix-ups; MISSED reads %0d",
             test_name, case_executed[$] - crossing, side, margin_low, margin_line, fixups, missed & 32'hFFFF);
    if (late > 0) begin
      foreach (case_trace[index]) begin
        $display("INFO %s: bank %0d, %s", test_name, bank, case_trace[index]);
      end
    end
    if (after_crossing > row_change) begin
      fail($sformatf("first RD of line %0d came %0d cycles after another row was opened at the crossing, more than the %0d of a row change",
                     case_line, after_crossing, row_change));
    end
    if (after_refresh > refresh_cost) begin
      fail($sformatf("RD of line %0d came %0d cycles after the all-bank refresh, more than the %0d it may cost", case_line, after_refresh, refresh_cost));
    end
    if (change_loss < 0 || change_loss > further_change) begin
      fail($sformatf("the second row change put off the RDs of line %0d by %0d cycles, more than the %0d of a further change",
                     case_line, change_loss, further_change));
    end
    if (late > 0) begin
      fail($sformatf("plane 0 line %0d: last RD %0d cycles after the line's deadline less GUARD, with an urgency margin of %0d",
                     case_line, late, margin));
    end
    if ((missed & 32'hFFFF) != 0) begin
      fail($sformatf("MISSED reads %0d after line %0d, with an urgency margin of %0d", missed & 32'hFFFF, case_line, margin));
    end
  endtask

  // Every register through the ring: reset values, masks, errors and retries
  task automatic run_registers();
    logic [11:0] offset;
    int          first;
    int          second;
    bring_up();
    start_display(50, 0);

    // Reset values
    for (int index = 0; index < 1024; index++) begin
      if (register_known[index]) begin
        ring_check(12'(index * 4));
      end
    end

    // Addresses outside the map and read-only registers
    for (int index = 0; index < 10; index++) begin
      case (index)
        0: offset = 12'h014;
        1: offset = 12'h018;
        2: offset = 12'h01C;
        3: offset = 12'h040;
        4: offset = 12'h0FC;
        5: offset = 12'h10C;
        6: offset = 12'h140;
        7: offset = 12'hFFC;
        8: offset = 12'h800;
        default: offset = 12'h006;
      endcase
      ring_check(offset);
      ring_write(offset, 32'hFFFF_FFFF);
    end
    ring_write(REG_ID, 32'h1234_5678);
    ring_write(REG_MISSED, 32'hFFFF_FFFF);
    ring_write(REG_COMMANDS, 32'h0000_0010);
    ring_write(REG_READS, 32'h0000_0010);
    ring_check(REG_ID);
    ring_check(REG_MISSED);
    ring_check(REG_COMMANDS);

    // Writable fields; other bits read as zero
    for (int index = 0; index < 1024; index++) begin
      if (register_known[index] && register_writable[index] && index != int'(REG_CTRL[11:2])) begin
        ring_write(12'(index * 4), 32'hFFFF_FFFF);
        ring_check(12'(index * 4));
        ring_write(12'(index * 4), 32'h5AA5_C33C ^ (32'(index) * 32'h0101_0101));
        ring_check(12'(index * 4));
        ring_write(12'(index * 4), register_reset[index]);
        ring_check(12'(index * 4));
      end
    end
    ring_write(REG_CTRL, 32'hFFFF_FFFF);
    ring_check(REG_CTRL);
    ring_write(REG_CTRL, 32'h0);
    ring_check(REG_CTRL);

    // A request right behind another comes back and is sent again
    first = queue_access(SLOT_READ, REG_ID, 32'h0);
    second = queue_access(SLOT_WRITE, REG_GUARD, 32'h0000_0123);
    op_pair[second] = 1'b1;
    wait_access(first);
    wait_access(second);
    if (op_retries[second] == 0) begin
      fail("a request sent right behind another for the same node was taken, not passed on");
    end
    ring_check(REG_GUARD);

    // Slots for another node, and responses, pass unchanged
    foreign_to_send = 24;
    wait (foreign_to_send == 0);
    #(4.0 * RING_NS);
    ring_check(REG_COMMANDS);
    ring_check(REG_READS);
    recent_rows();
  endtask

  // RECENT at work. Plane 0 reads one row a line, every line the same. Its
  // row R shares a recent-row set with the row X that it read before, so the
  // table holds both. A refresh of the bank starts just before a line, so
  // that the new line's descriptor waits in the window, and plane 1 is then
  // enabled, which halves the credit of plane 0 and leaves that line beyond
  // it. When the refresh ends the bank is closed, and an ACT of R for that
  // line would be a best-effort ACT of a row activated a few lines ago.
  task automatic recent_rows();
    logic [26:0] base_x = {17'h00123, 1'b0, 2'd2, 2'd1, 5'd0};
    logic [26:0] base_r = {17'h00163, 1'b0, 2'd2, 2'd1, 5'd0};
    int          bank = 6;
    int          line;
    ring_write(REG_CREDIT, 32'h0010_0004);
    ring_write(REG_RECENT, 32'h0000_FFFF);
    ring_write(REG_TIMING1, 32'h0000_FCFF);
    program_plane(0, base_x, 18'd0, 10'd32);
    program_plane(1, 27'h1A_0000, 18'd0, 10'd32);
    ring_write(REG_CTRL, 32'h1);
    wait_lines(0.2);
    ring_write(REG_CTRL, 32'h0);
    ring_write(REG_BASE, 32'(base_r));
    ring_write(REG_CTRL, 32'h1);

    // Refresh 40 pixel clocks before the next line
    line = wrap_line(display_line + 1);
    while (!(display_line == wrap_line(line - 1) && display_hpos == H_TOTAL - 40)) begin
      @(posedge pix_clk);
    end
    script_queue.push_back({EVENT_REFRESH, 1'b0, 4'(bank), 17'h0});
    wait_line_start(line);
    ring_write(REG_CTRL, 32'h3);
    quiet_bank = bank;
    wait_line_start(wrap_line(line + 1));
    quiet_bank = -1;
    wait_lines(0.1);
  endtask

  // Frame end. The scanout wraps from line 2249 to line 0, counting the 90
  // blanking lines. First plane 0 alone, with the whole credit, restarts ten
  // lines before the wrap and begins lines 0 to 5 at once, with deadlines
  // across nine blanking lines. Then all four planes restart three lines
  // before the wrap, so that lines 0 and 1 are begun before it, and run past
  // it to line 3. The wrap must not restart any plane.
  task automatic run_frame_wrap();
    bring_up();
    ring_write(REG_CREDIT, 32'h0010_000F);
    standard_planes(27'h4_8000, 18'd240);
    ring_write(REG_CTRL, 32'h1);
    start_display(V_TOTAL - 10, 1000);
    wait_lines(0.35);
    ring_write(REG_CTRL, 32'hF);
    wait_lines(0.05);
    jump(V_TOTAL - 3, 2500);
    wait_line_start(3);
    wait_lines(0.1);
    read_counters();
  endtask

  // Restarts close together. Four wide planes run several lines ahead with
  // the whole credit in the rings of rank 0, and the controller holds its
  // ready low for 300 cycles so that the rings are full. A pixel reset of
  // 20 pixel clocks then cuts the snapshot handshake at a phase that moves
  // from one attempt to the next, and the display starts again 400 lines
  // away. In most attempts the display then jumps back to two lines after
  // where it was, 6 to 28 pixel clocks after the release, so that a second
  // restart follows the first by about 12 to 55 core cycles and begins the
  // lines whose descriptors the first restart left in the rings with the
  // epoch that the second one brings back. In one attempt a second pixel
  // reset does the same, and in one nothing follows. Any of those old
  // descriptors issued after the second restart reads a burst twice and
  // carries a deadline lines off. The next line after each attempt must
  // meet its deadline.
  task automatic run_double_restart();
    int attempts = 8;
    int follow [8] = '{6, 8, 10, 14, 20, 28, -1, 0};
    int position = 1000;
    int back;
    report_restarts = 1'b1;
    bring_up();
    ring_write(REG_CREDIT, 32'h0010_000F);
    for (int plane = 0; plane < 4; plane++) begin
      program_plane(plane, 27'(plane) << 20, 18'd1024, 10'd480);
    end
    ring_write(REG_CTRL, 32'hF);
    start_display(position, 0);
    wait_lines(0.5);
    for (int attempt = 0; attempt < attempts; attempt++) begin
      ready_hold = 1'b1;
      #(300.0 * core_ns);
      @(posedge pix_clk);
      #(0.3 + 1.77 * real'(attempt));
      back = wrap_line(display_line + 2);
      position = wrap_line(display_line + 400);
      restart_line = position;
      restart_hpos = 1000;
      restart_after_reset = 1'b1;
      $display("INFO %s: attempt %0d: pixel reset at cycle %0d, display from line %0d to line %0d", test_name, attempt, cycle, display_line, position);
      pix_rst_n = 1'b0;
      #(20.0 * PIX_NS);
      pix_rst_n = 1'b1;
      ready_hold = 1'b0;
      wait (!restart_after_reset);
      if (follow[attempt] > 0) begin
        repeat (follow[attempt] - 1) begin
          @(posedge pix_clk);
        end
        position = back;
        $display("INFO %s: attempt %0d: jump to line %0d at cycle %0d, %0d pixel clocks after the restart", test_name, attempt, position, cycle, follow[attempt]);
        jump(position, 1000);
      end else if (follow[attempt] < 0) begin
        repeat (12) begin
          @(posedge pix_clk);
        end
        position = back;
        $display("INFO %s: attempt %0d: second pixel reset at cycle %0d, display to line %0d", test_name, attempt, cycle, position);
        pixel_reset(20.0 * PIX_NS, position, 1000);
      end
      wait_line_start(wrap_line(position + 1));
      wait_lines(0.05);
    end
    read_counters();
  endtask

  // A short core reset against a register write. The host writes a value
  // into CTRL, then writes another, and a core reset pulse of 0.5 to 60 ns
  // falls at one of many times around the node's reg_req of that write:
  // from 320 ns before it (the write taken after the node's stretch or
  // within it), through the take, reg_req, the access and the node's view
  // of reg_ack, to the response leaving. After the node's stretch CTRL is
  // read back. The reset clears the first value, so CTRL must hold the
  // written value if the write was answered done and taken after the reset
  // began, and its reset value otherwise: a write answered with an error
  // must not land.
  task automatic run_short_core_reset();
    real         lengths [6] = '{0.5, 2.0, 5.6, 12.0, 30.0, 60.0};
    real         offsets [18] = '{-320.0, -230.0, -150.0, -60.0, -18.7, -12.2, -9.6, -3.1, 1.0, 2.3, 3.4, 5.2, 7.9, 12.6, 18.3,
                                  27.1, 47.2, 58.9};
    int          slot;
    int          trial = 0;
    int          errors_seen = 0;
    int          done_seen = 0;
    int          landed = 0;
    logic [31:0] first_value;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] data;
    real         pulse_ns;
    real         request_ns;
    string       answer;
    bring_up();
    for (int length = 0; length < 6; length++) begin
      for (int phase = 0; phase < 18; phase++) begin
        // Past the node's stretch the registers serve again
        while ($realtime - core_release_ns < 45.0 * RING_NS) begin
          @(posedge ring_clk);
        end
        first_value = 32'(1 + trial % 15);
        value = 32'(1 + (trial + 7) % 15);
        ring_write(REG_CTRL, first_value);

        // Queued at a falling ring edge, the write is sent at the next
        // rising edge, the node takes it at the one after and raises
        // reg_req at the third
        if (offsets[phase] < -19.0) begin
          // The reset first, then the write, so that reg_req rises about
          // -offset ns after the reset began
          @(posedge ring_clk);
          #(1.3);
          pulse_ns = $realtime;
          core_assert_ns = $realtime;
          core_rst_n = 1'b0;
          #(lengths[length]);
          core_release_ns = $realtime;
          core_rst_n = 1'b1;
          @(negedge ring_clk);
          while ($realtime < pulse_ns - offsets[phase] - 3.0 * RING_NS) begin
            @(negedge ring_clk);
          end
          request_ns = $realtime + 2.5 * RING_NS;
          slot = queue_access(SLOT_WRITE, REG_CTRL, value);
        end else begin
          @(negedge ring_clk);
          request_ns = $realtime + 2.5 * RING_NS;
          slot = queue_access(SLOT_WRITE, REG_CTRL, value);
          #(request_ns + offsets[phase] - $realtime);
          core_assert_ns = $realtime;
          core_rst_n = 1'b0;
          #(lengths[length]);
          core_release_ns = $realtime;
          core_rst_n = 1'b1;
        end
        wait_access(slot);
        if (op_sent_ns[slot] != request_ns - 2.0 * RING_NS) begin
          fail($sformatf("the host sent the write at %0.1f ns, not at %0.1f ns as planned", op_sent_ns[slot], request_ns - 2.0 * RING_NS));
        end
        answer = (op_read_kind[slot] == SLOT_DONE) ? "done" : "an error";
        if (op_read_kind[slot] == SLOT_DONE) begin
          done_seen++;
        end else begin
          errors_seen++;
        end

        // Read back after the stretch
        while ($realtime - core_release_ns < 45.0 * RING_NS) begin
          @(posedge ring_clk);
        end
        ring_read(REG_CTRL, data);
        expected = (op_read_kind[slot] == SLOT_DONE && core_assert_ns <= op_taken_ns[slot]) ? value : 32'h0;
        landed += int'(expected == value);
        $display("INFO %s: reset of %0.1f ns from %0.1f ns after the node took the write of 0x%0h (reg_req at +10 ns): answered %s, CTRL reads 0x%0h",
                 test_name, lengths[length], core_assert_ns - op_taken_ns[slot], value, answer, data);
        if (data !== expected) begin
          fail($sformatf("CTRL reads 0x%0h after a write of 0x%0h answered %s and a core reset of %0.1f ns from %0.1f ns after the node took it; 0x%0h was due",
                         data, value, answer, lengths[length], core_assert_ns - op_taken_ns[slot], expected));
        end
        trial++;
      end
    end
    $display("INFO %s: %0d writes with a core reset, %0d answered done (%0d of them after the reset, and landed) and %0d with an error",
             test_name, trial, done_seen, landed, errors_seen);
  endtask

  // A core reset of 3 us in mid-traffic. The host programs the planes again
  // after the node's stretch, and every line begun after the restart must
  // meet its deadline, with deadline fields from the display's timing.
  task automatic run_long_core_reset();
    int          first;
    int          checked_before;
    logic [31:0] missed;
    foreign_permille = 3;
    refresh_permille = 1;
    bring_up();
    standard_planes(27'h3_8000, 18'd240);
    ring_write(REG_CTRL, 32'hF);
    start_display(700, 2000);
    wait_lines(0.8);

    // No refresh may still be running when the block forgets its banks
    refresh_hold = 1'b1;
    wait_lines(0.05);

    // The pin falls while a command is offered, so that the commands of the
    // edges before the reset takes effect go to the controller and are
    // forgotten
    @(negedge core_clk);
    while (mc_cmd_valid !== 1'b1) begin
      @(negedge core_clk);
    end
    #(0.2);
    core_assert_ns = $realtime;
    core_rst_n = 1'b0;
    #(3000.0);
    core_release_ns = $realtime;
    core_rst_n = 1'b1;
    refresh_hold = 1'b0;
    while ($realtime - core_release_ns < 40.0 * RING_NS) begin
      @(posedge ring_clk);
    end
    standard_planes(27'h3_8000, 18'd240);

    // The planes restart with at least 2,400 pixel clocks (3,600 cycles) to
    // the next line's deadline, so that the first line is in reach
    while (display_hpos > H_TOTAL - 2400) begin
      @(posedge pix_clk);
    end
    ring_write(REG_CTRL, 32'hF);
    first = wrap_line(display_line + 1);
    $display("INFO %s: planes enabled again at cycle %0d, %0.0f ns after the release, display at line %0d", test_name, cycle,
             $realtime - core_release_ns, display_line);
    checked_before = checked_lines;
    wait_line_start(wrap_line(first + 2));
    wait_lines(0.05);
    ring_check(REG_COMMANDS);
    ring_check(REG_READS);
    ring_read(REG_MISSED, missed);
    $display("INFO %s: %0d lines checked at their deadline after the restart, %0d missed by the block's own estimate since the reset",
             test_name, checked_lines - checked_before, missed & 32'hFFFF);
  endtask

  // Sequence, watchdog and verdict

  task automatic finish_run();
    int open_accesses = 0;
    for (int index = 0; index < 256; index++) begin
      open_accesses += int'(op_open(index));
    end
    if (open_accesses > 0) begin
      fail($sformatf("%0d ring accesses still open at the end", open_accesses));
    end
    $display("INFO %s: %0d commands (%0d ACT, %0d RD, %0d PRE, %0d urgent), %0d fix-ups, %0d events (%0d from another requester)",
             test_name, commands, activates, reads, precharges, urgent_commands, fixups, events, foreign_events);
    $display("INFO %s: %0d lines checked at their deadline, %0d missed; %0d ring accesses, %0d retries, %0d slots for another node",
             test_name, checked_lines, missed_lines, ring_accesses, ring_retries, foreign_slots);
    $display("INFO %s: urgent bit judged on %0d commands that had to be urgent and %0d that could not be",
             test_name, urgent_required, urgent_excluded);
    if (deadline_field_check && deadline_fields > 0) begin
      $display("INFO %s: deadline field of %0d RDs checked, %0d to %0d cycles from the display's timing less GUARD",
               test_name, deadline_fields, deadline_low, deadline_high);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #0.1;
    // +test=a:b runs a, then b from a fresh start, in one simulation
    chain_name = test_name;
    begin
      int from = 0;
      for (int index = 0; index <= chain_name.len(); index++) begin
        if (index == chain_name.len() || chain_name.getc(index) == ":") begin
          chain.push_back(chain_name.substr(from, index - 1));
          from = index + 1;
        end
      end
    end
    run_limit_ns = 0.0;
    foreach (chain[part]) begin
      run_limit_ns += run_limit(chain[part]) + ((part > 0) ? 2000.0 : 0.0);
    end
    foreach (chain[part]) begin
      test_name = chain[part];
      if (part > 0) begin
        $display("INFO %s: next run of the chain from a fresh start at %0.1f ns", test_name, $realtime);
        fresh_start();
      end
      case (test_name)
        "workload": run_workload();
        "workload_seeds": run_workload_seeds();
        "tail_bank": run_tail_bank();
        "late_events": run_late_events();
        "saturation": run_saturation();
        "backpressure": run_backpressure();
        "conflict": run_conflict();
        "core_reset": run_core_reset();
        "pixel_reset": run_pixel_reset();
        "ring_reset": run_ring_reset();
        "ring_reset_sweep": run_ring_reset_sweep();
        "jump": run_jump();
        "disable": run_disable();
        "startup": run_startup();
        "registers": run_registers();
        "urgency": run_urgency();
        "urgency_steady": run_urgency_steady();
        "table_full": run_table_full();
        "late_enable": run_late_enable();
        "reenable": run_reenable();
        "credit_cut": run_credit_cut();
        "refresh_reopen": run_refresh_reopen();
        "rebalance_behind": run_rebalance_behind();
        "second_row_change": run_second_row_change();
        "frame_wrap": run_frame_wrap();
        "double_restart": run_double_restart();
        "short_core_reset": run_short_core_reset();
        "long_core_reset": run_long_core_reset();
        default: fail($sformatf("unknown run '%s'", test_name));
      endcase
    end
    test_name = chain_name;
    finish_run();
  end

  function automatic real run_limit(input string name);
    case (name)
      "workload", "startup", "registers", "frame_wrap", "long_core_reset", "ring_reset_sweep": return 60000.0;
      "workload_seeds": return 8.0 * 60000.0;
      "late_events": return 60000.0;
      "urgency", "urgency_steady", "table_full", "double_restart", "short_core_reset", "late_enable", "reenable", "credit_cut": return 100000.0;
      "refresh_reopen", "second_row_change": return 30000.0;
      "rebalance_behind": return 60000.0;
      default: return 45000.0;
    endcase
  endfunction

  initial begin
    #1.0;
    #(run_limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", run_limit_ns));
    finish_run();
  end

endmodule
