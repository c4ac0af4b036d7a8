// Scanout timing in core cycles. Each accepted snapshot gives the start time
// of its line, its arrival time less hpos times the PIXEL ratio, which we
// multiply two bits a cycle. Between snapshots the line advances every line
// period. A snapshot within one line of that extrapolation corrects the start
// time and passes the correction on, while any other snapshot restarts the
// planes, as does the first one after a reset or an enable.
module dfs_deadline_gen
  import dfs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  cfg_t        cfg,
  input  logic        snap_valid,
  input  logic [11:0] snap_line,
  input  logic [12:0] snap_hpos,
  input  logic        snap_first,
  input  logic [3:0]  stale_clear,
  output logic [18:0] now,
  output logic [11:0] scan_line,
  output logic [18:0] scan_start,
  output logic        scan_advance,
  output logic        scan_retreat,
  output logic        start_shift_valid,
  output logic [18:0] start_shift,
  output logic [15:0] line_period,
  output logic [11:0] total_lines,
  output logic [11:0] active_lines,
  output logic [3:0]  epoch,
  output logic [3:0]  restart,
  output logic [3:0]  plane_hold
);

  // A snapshot shows a position that the display presented 5.0 to 6.0 core
  // cycles before snap_valid: two pixel clocks through the port and holding
  // registers, and two to three core clocks through the synchroniser. We take
  // off 6, so that the crossing never makes an estimate late.
  localparam logic [18:0] SNAP_DELAY = 19'd6;

  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_RESOLVE = 4'd8;
  localparam logic [3:0] PHASE_APPLY = 4'd9;

  // Free-running time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 19'd1;
    end
  end

  // Snapshot intake
  logic [3:0] phase;
  logic       accept;
  logic       apply;
  logic       first_seen;

  assign accept = snap_valid && phase == PHASE_IDLE;
  assign apply = phase == PHASE_APPLY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      first_seen <= 1'b0;
    end else begin
      if (accept) begin
        phase <= 4'd1;
      end else if (apply) begin
        phase <= PHASE_IDLE;
      end else if (phase != PHASE_IDLE) begin
        phase <= phase + 4'd1;
      end

      // A first snapshot that arrives while we are busy marks the next one
      if (accept) begin
        first_seen <= 1'b0;
      end else if (snap_valid && snap_first) begin
        first_seen <= 1'b1;
      end
    end
  end

  // Snapshot fields and the PIXEL and FRAME values it brings into use
  logic [11:0] taken_line;
  logic        taken_first;
  logic [18:0] stamp;
  logic [15:0] ratio;
  logic        intake_clk;

  dfs_clock_gate u_intake_gate (
    .clk       (clk),
    .enable    (accept || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    if (!rst_n) begin
      taken_line <= '0;
      taken_first <= 1'b0;
      stamp <= '0;
      ratio <= '0;
      line_period <= '0;
      total_lines <= '0;
      active_lines <= '0;
    end else if (accept) begin
      taken_line <= snap_line;
      taken_first <= snap_first || first_seen;
      stamp <= now - SNAP_DELAY;
      ratio <= cfg.pixel_ratio;
      line_period <= cfg.line_period;
      total_lines <= cfg.total_lines;
      active_lines <= cfg.active_lines;
    end
  end

  // hpos x ratio, two bits of hpos a cycle, most significant first
  logic [13:0] factor;
  logic [26:0] product;
  logic [18:0] fresh_start;
  logic        multiply_clk;

  dfs_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (accept || phase != PHASE_IDLE || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (!rst_n) begin
      factor <= '0;
      product <= '0;
      fresh_start <= '0;
    end else if (accept) begin
      factor <= {1'b0, snap_hpos};
      product <= '0;
    end else if (phase != PHASE_IDLE && phase < PHASE_RESOLVE) begin
      factor <= {factor[11:0], 2'b00};
      product <= {product[24:0], 2'b00} + (factor[13] ? {10'd0, ratio, 1'b0} : 27'd0) + (factor[12] ? {11'd0, ratio} : 27'd0);
    end else if (phase == PHASE_RESOLVE) begin
      fresh_start <= stamp - product[26:8];
    end
  end

  // Extrapolated line
  logic        synced;
  logic [18:0] next_line_time;
  logic [18:0] until_next;
  logic        tick;
  logic [11:0] scan_next;
  logic [11:0] scan_prev;
  logic        same;
  logic        forward;
  logic        backward;
  logic        near;
  logic [18:0] expected;
  logic        position_clk;

  assign until_next = now - next_line_time;
  assign tick = synced && !apply && !until_next[18];

  assign scan_next = ({1'b0, scan_line} + 13'd1 >= {1'b0, total_lines}) ? 12'd0 : scan_line + 12'd1;
  assign scan_prev = (scan_line == 12'd0) ? total_lines - 12'd1 : scan_line - 12'd1;

  assign same = taken_line == scan_line;
  assign forward = !same && taken_line == scan_next;
  assign backward = !same && !forward && taken_line == scan_prev;
  assign near = synced && !taken_first && (same || forward || backward);

  always_comb begin
    expected = scan_start;
    if (forward) begin
      expected = scan_start + {3'd0, line_period};
    end else if (backward) begin
      expected = scan_start - {3'd0, line_period};
    end
  end

  dfs_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (tick || apply || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      scan_line <= '0;
      scan_start <= '0;
      next_line_time <= '0;
    end else if (apply) begin
      synced <= 1'b1;
      scan_line <= taken_line;
      scan_start <= fresh_start;
      next_line_time <= fresh_start + {3'd0, line_period};
    end else if (tick) begin
      scan_line <= scan_next;
      scan_start <= scan_start + {3'd0, line_period};
      next_line_time <= next_line_time + {3'd0, line_period};
    end
  end

  // Corrections passed to the fetch generator, aligned with the new position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_advance <= 1'b0;
      scan_retreat <= 1'b0;
      start_shift_valid <= 1'b0;
      start_shift <= '0;
    end else begin
      scan_advance <= tick || (apply && near && forward);
      scan_retreat <= apply && near && backward;
      start_shift_valid <= apply && near;
      if (apply) begin
        start_shift <= fresh_start - expected;
      end
    end
  end

  // Restarts
  logic [3:0] enable_seen;
  logic [3:0] enable_rise;
  logic [3:0] need;
  logic [3:0] need_next;
  logic [3:0] armed;
  logic [3:0] arm;
  logic [3:0] fire;

  assign enable_rise = cfg.plane_enable & ~enable_seen;
  assign need_next = need | enable_rise | ((apply && !near) ? 4'hF : 4'h0);
  assign arm = apply ? need_next & cfg.plane_enable : 4'h0;
  assign fire = armed & cfg.plane_enable & ~enable_rise & stale_clear;

  // A plane waits for a restart from reset, from its enable and from a jump
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= '0;
      need <= 4'hF;
      armed <= '0;
      epoch <= '0;
      restart <= '0;
    end else begin
      enable_seen <= cfg.plane_enable;
      need <= need_next & ~arm;
      armed <= ((armed & ~enable_rise) | arm) & ~fire;
      epoch <= epoch ^ fire;
      restart <= fire;
    end
  end

  // A plane that is enabled again still holds its old line position, so it is
  // held in the enable cycle too, before need is set
  assign plane_hold = need | armed | enable_rise;

endmodule
