// Descriptor generator for the four planes. Each plane walks its lines from
// base + line x stride, cuts every line at 2 KB row boundaries and writes one
// descriptor a cycle into the ring of the row's rank and bank group. A plane
// begins a line only while the line is within its credit of the scanout line,
// and lines are begun and written in line order across the planes, round robin
// between planes on the same line, so that every ring holds its descriptors in
// deadline order. The line offset grows by the stride from line to line, and
// it is multiplied out, one bit a cycle, only after a restart or a new STRIDE.
module dfs_fetch_addr_gen
  import dfs_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  cfg_t            cfg,
  input  logic [3:0][3:0] credit,
  input  logic [11:0]     scan_line,
  input  logic [18:0]     scan_start,
  input  logic            scan_advance,
  input  logic            scan_retreat,
  input  logic            start_shift_valid,
  input  logic [18:0]     start_shift,
  input  logic [15:0]     line_period,
  input  logic [11:0]     total_lines,
  input  logic [11:0]     active_lines,
  input  logic [3:0]      epoch,
  input  logic [3:0]      restart,
  input  logic [3:0]      plane_hold,
  input  logic [7:0]      ring_full,
  input  logic            line_start_ready,
  output logic            wr_valid,
  output logic [2:0]      wr_ring,
  output desc_t           wr_desc,
  output logic            line_start_valid,
  output logic [1:0]      line_start_plane,
  output logic [11:0]     line_start_line,
  output logic [18:0]     line_start_deadline,
  output logic [10:0]     line_start_bursts,
  output logic            line_start_epoch
);

  typedef enum logic [1:0] {
    PLANE_HOLD,
    PLANE_ADDRESS,
    PLANE_READY,
    PLANE_LINE
  } plane_state_t;

  function automatic logic [3:0] rotate_pick(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int step = 4; step >= 1; step--) begin
      index = last + 2'(step);
      if (request[index]) begin
        grant = '0;
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] index_of(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (one_hot[plane]) begin
        index = index | 2'(plane);
      end
    end
    return index;
  endfunction

  // Start of a restarted plane
  logic [11:0] restart_line;
  logic [18:0] restart_deadline;

  assign restart_line = ({1'b0, scan_line} + 13'd1 >= {1'b0, total_lines}) ? 12'd0 : scan_line + 12'd1;
  assign restart_deadline = scan_start + {3'd0, line_period};

  // Per-plane views for the shared logic
  logic [3:0][11:0] next_line_of;
  logic [3:0][18:0] begin_deadline_of;
  logic [3:0][2:0]  ring_of;
  desc_t [3:0]      desc_of;
  logic [3:0]       address_wait;
  logic [3:0]       want_start;
  logic [3:0]       want_emit;
  logic [3:0]       in_line;
  logic [3:0]       may_begin;
  logic [3:0]       order_live;
  logic [3:0][13:0] order_key;
  logic [3:0]       order_first;
  logic [3:0]       start_grant;
  logic [3:0]       emit_grant;

  // Offset multiplier, shared by the planes
  logic        multiply_busy;
  logic [1:0]  multiply_plane;
  logic [3:0]  multiply_step;
  logic [11:0] multiply_factor;
  logic [17:0] multiply_stride;
  logic [25:0] multiply_product;
  logic [26:0] multiply_next;
  logic        multiply_start;
  logic [1:0]  multiply_pick;
  logic        multiply_done;
  logic        multiply_clk;

  assign multiply_start = !multiply_busy && address_wait != 4'd0;
  assign multiply_next = {multiply_product[25:0], 1'b0} + (multiply_factor[11] ? {9'd0, multiply_stride} : 27'd0);
  assign multiply_done = multiply_busy && multiply_step == 4'd11 && !restart[multiply_plane];

  always_comb begin
    multiply_pick = '0;
    for (int plane = PLANES - 1; plane >= 0; plane--) begin
      if (address_wait[plane]) begin
        multiply_pick = 2'(plane);
      end
    end
  end

  dfs_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (multiply_start || multiply_busy || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (!rst_n) begin
      multiply_busy <= 1'b0;
      multiply_plane <= '0;
      multiply_step <= '0;
      multiply_factor <= '0;
      multiply_stride <= '0;
      multiply_product <= '0;
    end else if (multiply_start) begin
      multiply_busy <= 1'b1;
      multiply_plane <= multiply_pick;
      multiply_step <= '0;
      multiply_factor <= next_line_of[multiply_pick];
      multiply_stride <= cfg.stride[multiply_pick];
      multiply_product <= '0;
    end else if (multiply_busy) begin
      // A restart of the plane being multiplied drops the result
      multiply_busy <= !multiply_done && !restart[multiply_plane];
      multiply_step <= multiply_step + 4'd1;
      multiply_factor <= {multiply_factor[10:0], 1'b0};
      multiply_product <= multiply_next[25:0];
    end
  end

  // Planes
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    plane_state_t state;
    logic [11:0]  next_line;
    logic [12:0]  ahead;
    logic [18:0]  next_deadline;
    logic [26:0]  offset;
    logic [17:0]  stride_seen;
    logic [26:0]  address;
    logic [9:0]   remaining;
    logic [11:0]  line;
    logic [18:0]  deadline;

    logic        in_credit;
    logic        skip;
    logic        stride_changed;
    logic        can_begin;
    logic        begin_line;
    logic        wrap;
    logic        ahead_floor;
    logic [18:0] begin_deadline;
    logic [5:0]  room;
    logic [5:0]  count;
    logic        last;
    logic [2:0]  ring;
    logic        multiply_mine;
    logic        line_clk;
    logic        walk_clk;

    // Line admission
    assign in_credit = ahead[12] || (ahead[11:4] == 8'd0 && ahead[3:0] <= credit[p]);
    assign skip = next_line >= active_lines || cfg.width[p] == 10'd0;
    assign stride_changed = cfg.stride[p] != stride_seen;
    assign can_begin = state == PLANE_READY && cfg.plane_enable[p] && !plane_hold[p] && in_credit && !stride_changed && !start_shift_valid && !restart[p];
    assign begin_line = (can_begin && skip) || start_grant[p];
    assign wrap = {1'b0, next_line} + 13'd1 >= {1'b0, total_lines};
    assign ahead_floor = ahead == 13'h1000;
    assign begin_deadline = next_deadline - {3'd0, cfg.guard};

    // Next descriptor of the line, up to the end of the 2 KB row
    assign room = 6'd32 - {1'b0, address[4:0]};
    assign last = remaining <= {4'd0, room};
    assign count = last ? remaining[5:0] : room;
    assign ring = {address[9], address[6:5]};

    assign multiply_mine = multiply_plane == 2'(p);

    // Line state
    dfs_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (restart[p] || can_begin || state == PLANE_ADDRESS || scan_advance || scan_retreat || start_shift_valid || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!rst_n) begin
        next_line <= '0;
        ahead <= '0;
        next_deadline <= '0;
        offset <= '0;
        stride_seen <= '0;
      end else if (restart[p]) begin
        next_line <= restart_line;
        ahead <= 13'd1;
        next_deadline <= restart_deadline;
      end else begin
        if (begin_line && !scan_advance) begin
          ahead <= ahead + 13'd1;
        end else if (scan_advance && !begin_line && !ahead_floor) begin
          ahead <= ahead - 13'd1;
        end else if (scan_retreat) begin
          ahead <= ahead + 13'd1;
        end
        next_deadline <= next_deadline + (begin_line ? {3'd0, line_period} : 19'd0) + (start_shift_valid ? start_shift : 19'd0);
        if (begin_line) begin
          next_line <= wrap ? 12'd0 : next_line + 12'd1;
          offset <= wrap ? 27'd0 : offset + {9'd0, stride_seen};
        end
        if (multiply_start && multiply_pick == 2'(p)) begin
          stride_seen <= cfg.stride[p];
        end
        if (multiply_done && multiply_mine) begin
          offset <= multiply_next;
        end
      end
    end

    // Walk through the current line
    dfs_clock_gate u_walk_gate (
      .clk       (clk),
      .enable    (can_begin || state == PLANE_LINE || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      if (!rst_n) begin
        address <= '0;
        remaining <= '0;
        line <= '0;
        deadline <= '0;
      end else if (begin_line) begin
        address <= cfg.base[p] + offset;
        remaining <= cfg.width[p];
        line <= next_line;
        deadline <= begin_deadline;
      end else if (emit_grant[p]) begin
        address <= address + {21'd0, count};
        remaining <= remaining - {4'd0, count};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= PLANE_HOLD;
      end else if (restart[p]) begin
        state <= PLANE_ADDRESS;
      end else begin
        case (state)
          PLANE_ADDRESS: begin
            if (multiply_done && multiply_mine) begin
              state <= PLANE_READY;
            end
          end
          PLANE_READY: begin
            if (stride_changed) begin
              state <= PLANE_ADDRESS;
            end else if (begin_line && !skip) begin
              state <= PLANE_LINE;
            end
          end
          PLANE_LINE: begin
            if (emit_grant[p] && last) begin
              state <= PLANE_READY;
            end
          end
          default: begin
            state <= state;
          end
        endcase
      end
    end

    // Requests to the arbiters. A plane disabled mid-line still finishes the
    // line, because its line start has already announced the burst count.
    assign address_wait[p] = state == PLANE_ADDRESS;
    assign want_start[p] = can_begin && !skip && order_first[p];
    assign want_emit[p] = state == PLANE_LINE && !ring_full[ring] && !restart[p] && order_first[p];
    assign in_line[p] = state == PLANE_LINE;
    assign may_begin[p] = can_begin;

    // Line order. A plane that is writing a line, or could begin one now or
    // once its offset is ready, holds back every plane that is further ahead.
    // A plane out of credit or waiting for a restart holds back none.
    assign order_live[p] = state == PLANE_LINE
                           || ((state == PLANE_READY || state == PLANE_ADDRESS)
                               && cfg.plane_enable[p] && !plane_hold[p] && in_credit);
    assign order_key[p] = {ahead[12], ahead} - ((state == PLANE_LINE) ? 14'd1 : 14'd0);

    assign next_line_of[p] = next_line;
    assign begin_deadline_of[p] = begin_deadline;
    assign ring_of[p] = ring;
    assign desc_of[p].row = address[26:10];
    assign desc_of[p].bank = address[8:7];
    assign desc_of[p].column = address[4:0];
    assign desc_of[p].count = count;
    assign desc_of[p].plane = 2'(p);
    assign desc_of[p].line = line;
    assign desc_of[p].epoch = epoch[p];
    assign desc_of[p].deadline = deadline;
  end

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      order_first[plane] = 1'b1;
      for (int other = 0; other < PLANES; other++) begin
        if (other != plane && order_live[other] && $signed(order_key[other]) < $signed(order_key[plane])) begin
          order_first[plane] = 1'b0;
        end
      end
    end
  end

  // Round robin between planes, separately for line starts and descriptors
  logic [1:0] start_last;
  logic [1:0] emit_last;
  logic [1:0] start_index;
  logic [1:0] emit_index;

  assign start_grant = line_start_ready ? rotate_pick(want_start, start_last) : 4'd0;
  assign emit_grant = rotate_pick(want_emit, emit_last);
  assign start_index = index_of(start_grant);
  assign emit_index = index_of(emit_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_last <= '0;
      emit_last <= '0;
      line_start_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      if (start_grant != 4'd0) begin
        start_last <= start_index;
      end
      if (emit_grant != 4'd0) begin
        emit_last <= emit_index;
      end
      line_start_valid <= start_grant != 4'd0;
      wr_valid <= emit_grant != 4'd0;
    end
  end

  // Output words
  logic [9:0] start_width;
  logic       start_clk;
  logic       emit_clk;

  assign line_start_bursts = {1'b0, start_width};

  dfs_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (may_begin != 4'd0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      line_start_plane <= '0;
      line_start_line <= '0;
      line_start_deadline <= '0;
      start_width <= '0;
      line_start_epoch <= 1'b0;
    end else begin
      line_start_plane <= start_index;
      line_start_line <= next_line_of[start_index];
      line_start_deadline <= begin_deadline_of[start_index];
      start_width <= cfg.width[start_index];
      line_start_epoch <= epoch[start_index];
    end
  end

  dfs_clock_gate u_emit_gate (
    .clk       (clk),
    .enable    (in_line != 4'd0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (!rst_n) begin
      wr_ring <= '0;
      wr_desc <= '0;
    end else begin
      wr_ring <= ring_of[emit_index];
      wr_desc <= desc_of[emit_index];
    end
  end

endmodule
