Bench patch of release 1.4

Applied after release 1.3's bench patch and the mends' RTL and ID patches.
The register table's ID becomes 0x0DF5_0005, and four entries gain the runs
of the mends: line_period_change (PIXEL's line period changed while the
planes run), short_tras (tRAS below tRCD), far_ahead (a 720p60 display with
lines more than 2^18 cycles ahead) and long_stall (a stall of the controller
longer than 2^18 cycles). The display model takes its timing from variables,
4K60 unless a run sets another, and a run can let lines pass their deadline
unread and judge MISSED by deadline fields more than 2^18 cycles away.

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,15 +67,15 @@
     "plusargs": [
       "+test=workload",
       "+test=saturation:workload_seeds",
-      "+test=backpressure +seed=2",
-      "+test=conflict:late_events:refresh_reopen +seed=3",
+      "+test=backpressure:long_stall +seed=2",
+      "+test=conflict:late_events:refresh_reopen:short_tras +seed=3",
       "+test=core_reset:short_core_reset:long_core_reset",
       "+test=pixel_reset:double_restart:restart_sweep",
       "+test=ring_reset:ring_reset_sweep",
-      "+test=jump:frame_wrap",
+      "+test=jump:frame_wrap:line_period_change",
       "+test=disable:reenable:rebalance_behind",
       "+test=startup:tail_bank:credit_cut:second_row_change",
-      "+test=registers:underrun",
+      "+test=registers:underrun:far_ahead",
       "+test=urgency:late_enable:urgency_steady:table_full"
     ],
     "timescale": "1ns/1ps"
diff --git a/tb/dalby_dfs_tb.sv b/tb/dalby_dfs_tb.sv
--- a/tb/dalby_dfs_tb.sv
+++ b/tb/dalby_dfs_tb.sv
@@ -14,9 +14,17 @@
   localparam real PIX_HIGH_NS = 0.841;
   localparam real PIX_LOW_NS = 0.842;
   localparam real PIX_NS = PIX_HIGH_NS + PIX_LOW_NS;
-  localparam real LINE_NS = H_TOTAL * PIX_NS;
   localparam real RING_NS = 10.0;
 
+  // Timing of the display under way, 4K60 unless a run sets another
+  int  h_active = H_ACTIVE;
+  int  h_total = H_TOTAL;
+  int  v_active = V_ACTIVE;
+  int  v_total = V_TOTAL;
+  real pix_high_ns = PIX_HIGH_NS;
+  real pix_low_ns = PIX_LOW_NS;
+  real pix_ns = PIX_NS;
+
   // The largest window (48 entries of up to 32 bursts) and the six commands
   // between pick and transfer hold at most this many unread bursts. With
   // more than that still to read, some descriptor is in a ring.
@@ -221,13 +229,21 @@
   int         estimate_missed_plane [4] = '{0, 0, 0, 0};
   int         estimate_unsure = 0;
   logic [3:0] underrun_possible = 4'h0;
+  bit         deadline_unwrap = 1'b0;
 
-  // Deadline fields of RDs against the display's own timing
+  // Deadline fields of RDs against the display's own timing, for each plane
+  // from a line on where deadline_field_from is set
   bit deadline_field_check = 1'b1;
+  int deadline_field_from [4] = '{-1, -1, -1, -1};
   int deadline_fields = 0;
   int deadline_low = 1000000;
   int deadline_high = -1000000;
 
+  // Lines that passed their deadline unread while a run allows it, by
+  // plane * 4096 + line, until their last RD
+  bit late_lines_allowed = 1'b0;
+  bit late_unread [int];
+
   // A simulator that goes on after an error prints the first 40 of them
   function automatic void fail(input string what);
     errors++;
@@ -251,7 +267,7 @@
   endfunction
 
   function automatic int wrap_line(input int line);
-    return ((line % V_TOTAL) + V_TOTAL) % V_TOTAL;
+    return ((line % v_total) + v_total) % v_total;
   endfunction
 
   // Register shadow
@@ -292,7 +308,7 @@
       register_reset[index] = 32'h0;
       register_mask[index] = 32'h0;
     end
-    define_register(REG_ID, 32'h0DF5_0004, 32'hFFFF_FFFF, 1'b0);
+    define_register(REG_ID, 32'h0DF5_0005, 32'hFFFF_FFFF, 1'b0);
     define_register(REG_CTRL, 32'h0, 32'h0000_000F, 1'b1);
     define_register(REG_MISSED, 32'h0, 32'h0000_FFFF, 1'b0);
     define_register(REG_COMMANDS, 32'h0, 32'hFFFF_FFFF, 1'b0);
@@ -368,8 +384,8 @@
   initial begin
     #0.37;
     forever begin
-      #(PIX_LOW_NS) pix_clk = 1'b1;
-      #(PIX_HIGH_NS) pix_clk = 1'b0;
+      #(pix_low_ns) pix_clk = 1'b1;
+      #(pix_high_ns) pix_clk = 1'b0;
       if (clocks_stopping) begin
         stopped_clocks++;
         wait (!clocks_stopping);
@@ -485,14 +501,33 @@
 
   // Line that the display shows a number of pixel clocks from now
   function automatic int line_after(input int pixels);
-    int position = display_line * H_TOTAL + display_hpos + pixels;
-    int frame = V_TOTAL * H_TOTAL;
+    int position = display_line * h_total + display_hpos + pixels;
+    int frame = v_total * h_total;
     position = ((position % frame) + frame) % frame;
-    return position / H_TOTAL;
+    return position / h_total;
   endfunction
 
   function automatic int pixels_in(input real nanoseconds);
-    return int'(nanoseconds / PIX_NS);
+    return int'(nanoseconds / pix_ns);
+  endfunction
+
+  // Another display timing. The pixel clock takes the new period from its
+  // next edge, and the position runs on in the new line.
+  function automatic void display_timing(input int active_pixels, input int total_pixels, input int active_lines, input int total_lines,
+                                         input real pixel_ns);
+    h_active = active_pixels;
+    h_total = total_pixels;
+    v_active = active_lines;
+    v_total = total_lines;
+    pix_high_ns = $floor(pixel_ns * 500.0) / 1000.0;
+    pix_low_ns = pixel_ns - pix_high_ns;
+    pix_ns = pixel_ns;
+  endfunction
+
+  // Lines from the display's line to a line, negative for a line behind it
+  function automatic int lines_ahead(input int line);
+    int ahead = wrap_line(line - display_line);
+    return (ahead > v_total / 2) ? ahead - v_total : ahead;
   endfunction
 
   always @(posedge pix_clk) begin
@@ -518,7 +553,7 @@
           restart_enabled_planes(jump_line, line_after(64));
         end else begin
           display_hpos++;
-          if (display_hpos == H_TOTAL) begin
+          if (display_hpos == h_total) begin
             display_hpos = 0;
             display_line = wrap_line(display_line + 1);
           end
@@ -538,7 +573,7 @@
 
   task automatic drive_display();
     logic [31:0] fill;
-    if (display_line < V_ACTIVE && display_hpos < H_ACTIVE && display_hpos % PIXELS_PER_BURST == 0) begin
+    if (display_line < v_active && display_hpos < h_active && display_hpos % PIXELS_PER_BURST == 0) begin
       for (int plane = 0; plane < 4; plane++) begin
         if (display_hpos / PIXELS_PER_BURST < int'(register(REG_WIDTH + 12'(16 * plane)) & 32'h3FF) && buffer_bursts[plane] > 0) begin
           buffer_bursts[plane]--;
@@ -548,7 +583,7 @@
     if (display_hpos == 0) begin
       line_deadline(display_line);
     end
-    if (display_hpos == H_ACTIVE) begin
+    if (display_hpos == h_active) begin
       rebalance_credit();
     end
     for (int plane = 0; plane < 4; plane++) begin
@@ -557,8 +592,8 @@
     display_edge_ns = $realtime;
     dp_line <= 12'(display_line);
     dp_hpos <= 13'(display_hpos);
-    dp_hblank <= (display_hpos >= H_ACTIVE);
-    dp_vblank <= (display_line >= V_ACTIVE);
+    dp_hblank <= (display_hpos >= h_active);
+    dp_vblank <= (display_line >= v_active);
     dp_fill <= fill;
   endtask
 
@@ -711,7 +746,7 @@
     bit complete;
     // Every enabled plane has read at least its credit ahead of the line
     // just ended, so together they cover the credit total.
-    if (lead_sum_check && line < V_ACTIVE) begin
+    if (lead_sum_check && line < v_active) begin
       int sum = 0;
       int ahead;
       string leads = "";
@@ -730,7 +765,7 @@
                        line, leads, credit_total()));
       end
     end
-    if (line >= V_ACTIVE) begin
+    if (line >= v_active) begin
       return;
     end
     for (int plane = 0; plane < 4; plane++) begin
@@ -743,7 +778,7 @@
         continue;
       end
       distance = wrap_line(line - segment_origin[plane][seg]);
-      if (distance == 0 || distance > V_TOTAL / 2) begin
+      if (distance == 0 || distance > v_total / 2) begin
         continue;
       end
       slot = line % 32;
@@ -756,7 +791,10 @@
       if (started) begin
         line_deadline_cycle[plane][seg][slot] = cycle;
       end
-      if (!complete) begin
+      if (!complete && late_lines_allowed) begin
+        missed_lines++;
+        late_unread[plane * 4096 + line] = 1'b1;
+      end else if (!complete) begin
         missed_lines++;
         fail($sformatf("plane %0d line %0d: deadline passed with %0d of %0d bursts read", plane, line,
                        started ? line_count[plane][seg][slot] : 0, segment_width[plane][seg]));
@@ -793,10 +831,13 @@
     logic [18:0] difference;
     int          error_cycles;
     if (!deadline_field_check || !display_running || !pix_rst_n || pix_released_edges < RESET_DONE_EDGE || !core_rst_n
-        || core_released_edges < RESET_DONE_EDGE || ahead == 0 || ahead > V_TOTAL / 2) begin
+        || core_released_edges < RESET_DONE_EDGE || ahead == 0 || ahead > v_total / 2) begin
       return;
     end
-    to_deadline = ((real'(ahead) * H_TOTAL - display_hpos) * PIX_NS - ($realtime - display_edge_ns)) / core_ns;
+    if (deadline_field_from[plane] >= 0 && wrap_line(line - deadline_field_from[plane]) > v_total / 2) begin
+      return;
+    end
+    to_deadline = ((real'(ahead) * h_total - display_hpos) * pix_ns - ($realtime - display_edge_ns)) / core_ns;
     expected = (cycle - core_now_base) + $rtoi(to_deadline + 0.5) - int'(register(REG_GUARD) & 32'hFFFF);
     difference = command[20:2] - 19'(expected);
     error_cycles = difference[18] ? int'(difference) - 524288 : int'(difference);
@@ -829,11 +870,11 @@
     int index = id & 3;
     int distance = wrap_line(line - segment_origin[plane][index]);
     int ahead = wrap_line(line - display_line);
-    if (line >= V_ACTIVE || distance == 0 || distance > V_TOTAL / 2) begin
+    if (line >= v_active || distance == 0 || distance > v_total / 2) begin
       return 1'b0;
     end
     if (segment_state[plane][index] == SEGMENT_ACTIVE) begin
-      return ahead > V_TOTAL / 2 || ahead <= lead_bound() + 1;
+      return ahead > v_total / 2 || ahead <= lead_bound() + 1;
     end
     return distance <= segment_limit[plane][index];
   endfunction
@@ -906,12 +947,12 @@
     end
 
     // Line within the restart
-    if (line >= V_ACTIVE) begin
+    if (line >= v_active) begin
       fail($sformatf("RD of plane %0d for blanking line %0d", plane, line));
       return;
     end
     distance = wrap_line(line - segment_origin[plane][seg]);
-    if (distance == 0 || distance > V_TOTAL / 2) begin
+    if (distance == 0 || distance > v_total / 2) begin
       fail($sformatf("RD of plane %0d line %0d, which is not after the restart at line %0d", plane, line, segment_origin[plane][seg]));
       return;
     end
@@ -922,14 +963,14 @@
     if (segment_state[plane][seg] == SEGMENT_ACTIVE) begin
       ahead = wrap_line(line - display_line);
       // A line begun under an earlier, larger credit may come after a cut
-      if (ahead <= V_TOTAL / 2 && ahead > earlier_lead()) begin
-        if (ahead > lead_bound() + 1 || (ahead == lead_bound() + 1 && display_hpos < H_TOTAL - 64)) begin
+      if (ahead <= v_total / 2 && ahead > earlier_lead()) begin
+        if (ahead > lead_bound() + 1 || (ahead == lead_bound() + 1 && display_hpos < h_total - 64)) begin
           fail($sformatf("RD of plane %0d line %0d while the display is at line %0d: more than %0d lines ahead", plane, line, display_line, lead_bound()));
         end
       end
       own_lead = credit_lead(plane);
-      if (plane_lead_check && ahead <= V_TOTAL / 2 && own_lead > -1000) begin
-        if (ahead > own_lead + 1 || (ahead == own_lead + 1 && display_hpos < H_TOTAL - 64)) begin
+      if (plane_lead_check && ahead <= v_total / 2 && own_lead > -1000) begin
+        if (ahead > own_lead + 1 || (ahead == own_lead + 1 && display_hpos < h_total - 64)) begin
           fail($sformatf("RD of plane %0d line %0d while the display is at line %0d: more than the %0d lines ahead that the plane's credit allowed",
                          plane, line, display_line, own_lead));
         end
@@ -962,7 +1003,7 @@
     line_count[plane][seg][slot]++;
     line_last_read[plane][seg][slot] = cycle;
     if (line_count[plane][seg][slot] == segment_width[plane][seg]) begin
-      line_read_out(plane, command[20:2]);
+      line_read_out(plane, line, command[20:2]);
     end
     if (!segment_read[plane][seg]) begin
       segment_read[plane][seg] = 1'b1;
@@ -995,8 +1036,18 @@
     return difference[18] ? int'(difference) - 524288 : int'(difference);
   endfunction
 
-  function automatic void line_read_out(input int plane, input logic [18:0] deadline);
+  // The field holds the deadline modulo 2^19. With deadline_unwrap set, a
+  // line read more than 2^18 cycles before or after it takes the count
+  // nearest to the display's own timing, which holds while the display runs
+  // without a jump.
+  function automatic void line_read_out(input int plane, input int line, input logic [18:0] deadline);
     int late = cycles_late(deadline, cycle);
+    if (deadline_unwrap) begin
+      late += 524288 * $rtoi($floor((-slack_at(lines_ahead(line)) - real'(late)) / 524288.0 + 0.5));
+    end
+    if (late_unread.exists(plane * 4096 + line)) begin
+      late_unread.delete(plane * 4096 + line);
+    end
     if (late > -MISS_BAND) begin
       underrun_possible[plane] = 1'b1;
     end
@@ -1029,7 +1080,7 @@
       for (int ahead = 0; ahead <= plane_credit[plane]; ahead++) begin
         line = wrap_line(display_line + ahead);
         distance = wrap_line(line - segment_origin[plane][seg]);
-        if (line >= V_ACTIVE || distance == 0 || distance > V_TOTAL / 2) begin
+        if (line >= v_active || distance == 0 || distance > v_total / 2) begin
           continue;
         end
         slot = line % 32;
@@ -1165,7 +1216,7 @@
       return 1000;
     end
     distance = wrap_line(history_line[entry] - display_line);
-    return (distance > V_TOTAL / 2) ? distance - V_TOTAL : distance;
+    return (distance > v_total / 2) ? distance - v_total : distance;
   endfunction
 
   // A line of the runner may begin before one of the blocked plane only
@@ -1256,7 +1307,7 @@
       return 0;
     end
     distance = wrap_line(line - segment_origin[plane][seg]);
-    if (line >= V_ACTIVE || distance == 0 || distance > V_TOTAL / 2) begin
+    if (line >= v_active || distance == 0 || distance > v_total / 2) begin
       return 0;
     end
     if (segment_state[plane][seg] == SEGMENT_DISABLED && distance > segment_limit[plane][seg]) begin
@@ -1286,7 +1337,7 @@
 
   // Cycles from now to the deadline, less GUARD, of a line at a distance
   function automatic real slack_at(input int ahead);
-    return ((real'(ahead) * H_TOTAL - display_hpos) * PIX_NS - ($realtime - display_edge_ns)) / core_ns
+    return ((real'(ahead) * h_total - display_hpos) * pix_ns - ($realtime - display_edge_ns)) / core_ns
            - real'(register(REG_GUARD) & 32'hFFFF);
   endfunction
 
@@ -1316,7 +1367,7 @@
       return;
     end
     ahead = wrap_line(line - display_line);
-    if (ahead > HISTORY_LINES || line >= V_ACTIVE) begin
+    if (ahead > HISTORY_LINES || line >= v_active) begin
       return;
     end
     earliest_class = earliest_pick - CLASS_AGE;
@@ -1409,6 +1460,33 @@
   int          case_transfer = -1;
   int          case_executed [$];
 
+  // Rows that our own ACT opened and no RD of ours has read yet, by the
+  // cycle of the ACT (-1 for none), while row_read_check is set
+  bit          row_read_check = 1'b0;
+  int          row_unread_since [32];
+  logic [16:0] row_unread [32];
+
+  function automatic void watch_row_read(input logic [1:0] kind, input int bank, input logic [16:0] row);
+    case (kind)
+      CMD_ACT: begin
+        row_unread_since[bank] = cycle;
+        row_unread[bank] = row;
+      end
+      CMD_RD: begin
+        if (row == row_unread[bank]) begin
+          row_unread_since[bank] = -1;
+        end
+      end
+      default: begin
+        if (row_unread_since[bank] >= 0) begin
+          fail($sformatf("PRE of bank %0d closes row 0x%05h, which our ACT opened at cycle %0d, before any RD of it", bank,
+                         row_unread[bank], row_unread_since[bank]));
+          row_unread_since[bank] = -1;
+        end
+      end
+    endcase
+  endfunction
+
   // Events waiting to be presented, fix-ups first
   logic [23:0] fixup_queue [$];
   logic [23:0] script_queue [$];
@@ -1663,6 +1741,9 @@
     excused = excused || waiting;
     reported = timed_fixups ? excused : (reported || waiting);
 
+    if (row_read_check) begin
+      watch_row_read(kind, bank, row);
+    end
     commands++;
     urgent_commands += int'(command[1]);
     if (measure_commands) begin
@@ -2560,9 +2641,16 @@
     hold_all = 1'b0;
     hold_plane = -1;
     release_cycle = -1;
+    deadline_field_check = 1'b1;
+    deadline_field_from = '{-1, -1, -1, -1};
+    deadline_unwrap = 1'b0;
+    late_lines_allowed = 1'b0;
+    late_unread.delete();
+    row_read_check = 1'b0;
     refresh_hold = 1'b1;
     #(300.0);
     pix_rst_n = 1'b0;
+    display_timing(H_ACTIVE, H_TOTAL, V_ACTIVE, V_TOTAL, PIX_NS);
     #(20.0);
     core_assert_ns = $realtime;
     core_rst_n = 1'b0;
@@ -2676,6 +2764,11 @@
     urgency_hold = 1'b0;
 
     // Display and scoreboard
+    display_timing(H_ACTIVE, H_TOTAL, V_ACTIVE, V_TOTAL, PIX_NS);
+    deadline_field_from = '{-1, -1, -1, -1};
+    deadline_unwrap = 1'b0;
+    late_lines_allowed = 1'b0;
+    late_unread.delete();
     display_line = 1234;
     display_hpos = 77;
     display_running = 1'b0;
@@ -2809,7 +2902,7 @@
   endtask
 
   task automatic wait_lines(input real lines);
-    #(lines * LINE_NS);
+    #(lines * h_total * pix_ns);
   endtask
 
   // Until the display has shown the start of a line
@@ -4957,6 +5050,337 @@
     deadline_field_check = 1'b1;
   endtask
 
+  // PIXEL for a pixel clock and a line length at the core period run: the
+  // ratio in 8.8 and the line period, each rounded to the nearest step
+  function automatic logic [31:0] pixel_value(input real pixel_ns, input int total_pixels);
+    int ratio = $rtoi(pixel_ns / core_ns * 256.0 + 0.5);
+    int period = $rtoi(real'(total_pixels) * pixel_ns / core_ns + 0.5);
+    return {16'(period), 16'(ratio)};
+  endfunction
+
+  // MISSED against the bench's count by the deadline fields, and a flag in
+  // UNDERRUN for every plane with a late line
+  task automatic check_missed();
+    logic [31:0] missed;
+    logic [31:0] flags;
+    ring_read(REG_MISSED, missed);
+    ring_read(REG_UNDERRUN, flags);
+    $display("INFO %s: MISSED %0d and UNDERRUN 0x%0h; the bench counts %0d lines late by their deadline fields (%0d %0d %0d %0d), %0d more within %0d cycles",
+             test_name, missed, flags, estimate_missed, estimate_missed_plane[0], estimate_missed_plane[1], estimate_missed_plane[2],
+             estimate_missed_plane[3], estimate_unsure, MISS_BAND);
+    if (missed < 32'(estimate_missed) || missed > 32'(estimate_missed + estimate_unsure)) begin
+      fail($sformatf("MISSED reads %0d, the bench counts %0d lines late by their deadline fields and %0d within %0d cycles", missed,
+                     estimate_missed, estimate_unsure, MISS_BAND));
+    end
+    for (int plane = 0; plane < 4; plane++) begin
+      if (estimate_missed_plane[plane] > 0 && !flags[plane]) begin
+        fail($sformatf("UNDERRUN reads 0x%0h without the flag of plane %0d, which has %0d late lines", flags, plane, estimate_missed_plane[plane]));
+      end
+    end
+  endtask
+
+  // A live change of the line period. Four planes read on the 4K60 timing
+  // until the display shortens its lines to 3,000 pixels in mid-line, and
+  // about 90 ns later the driver writes PIXEL with the matching line period.
+  // PIXEL takes effect at the next snapshot, so every line that a plane
+  // begins after it must carry its deadline within the usual tolerance.
+  // Lines up to the lead bound ahead of the display at the write may have
+  // begun before it and are left out. Then the lines shorten to 2,200
+  // pixels together with a jump, which restarts the planes under the old
+  // period, and PIXEL follows again.
+  //
+  // The urgent bit is not judged until the display reaches the first line
+  // judged, because lines begun under the old period carry deadlines that
+  // the bench cannot tell.
+  localparam int PERIOD_LINES = 20;
+  localparam int PERIOD_JUMP_LINES = 12;
+
+  bit period_watch = 1'b0;
+  bit period_seen [4][int];
+
+  always @(posedge core_clk) begin
+    int plane;
+    int line;
+    if (period_watch && deadline_field_check && mc_cmd_valid === 1'b1 && mc_cmd_ready && mc_cmd_data[63:62] == CMD_RD) begin
+      plane = int'(mc_cmd_data[34:33]);
+      line = int'(mc_cmd_data[32:21]);
+      if (wrap_line(line - deadline_field_from[plane]) <= v_total / 2 && lines_ahead(line) > 0) begin
+        period_seen[plane][line] = 1'b1;
+      end
+    end
+  end
+
+  // New line length from the next pixel clock on, with a jump where line is
+  // not negative, then PIXEL about 90 ns later
+  task automatic change_line_period(input int active_pixels, input int total_pixels, input int line, input int hpos, input int lines);
+    int  changed;
+    int  from;
+    int  limit;
+    bit  done;
+    logic [31:0] pixel = register(REG_PIXEL);
+    logic [31:0] matching = pixel_value(pix_ns, total_pixels);
+    deadline_field_check = 1'b0;
+    period_watch = 1'b0;
+    urgency_hold = 1'b1;
+    @(negedge pix_clk);
+    display_timing(active_pixels, total_pixels, v_active, v_total, pix_ns);
+    if (line >= 0) begin
+      jump(line, hpos);
+    end
+    changed = cycle;
+    #(90.0);
+    ring_write(REG_PIXEL, {matching[31:16], pixel[15:0]});
+    from = wrap_line(display_line + lead_bound() + 2);
+    $display("INFO %s: lines of %0d pixels from cycle %0d%s, PIXEL 0x%08h written by cycle %0d, deadline fields judged from line %0d",
+             test_name, total_pixels, changed, (line >= 0) ? $sformatf(" with a jump to line %0d", line) : "", register(REG_PIXEL), cycle, from);
+    for (int plane = 0; plane < 4; plane++) begin
+      deadline_field_from[plane] = from;
+      period_seen[plane].delete();
+    end
+    deadline_field_check = 1'b1;
+    period_watch = 1'b1;
+    wait_line_start(from);
+    urgency_hold = 1'b0;
+
+    limit = wrap_line(from + lines);
+    do begin
+      @(posedge pix_clk);
+      done = 1'b1;
+      for (int plane = 0; plane < 4; plane++) begin
+        done &= period_seen[plane].num() >= lines;
+      end
+    end while (!done && display_line != limit);
+    period_watch = 1'b0;
+    $display("INFO %s: deadline fields of %0d, %0d, %0d and %0d lines judged from line %0d", test_name, period_seen[0].num(),
+             period_seen[1].num(), period_seen[2].num(), period_seen[3].num(), from);
+    if (!done) begin
+      fail($sformatf("only %0d, %0d, %0d and %0d lines of the planes read from line %0d by line %0d, %0d a plane expected",
+                     period_seen[0].num(), period_seen[1].num(), period_seen[2].num(), period_seen[3].num(), from, limit, lines));
+    end
+  endtask
+
+  task automatic run_line_period_change();
+    bring_up();
+    program_plane(0, 27'h04_0000, 18'd240, 10'd8);
+    program_plane(1, 27'h08_0055, 18'd240, 10'd40);
+    program_plane(2, 27'h0C_00AA, 18'd240, 10'd72);
+    program_plane(3, 27'h10_00FF, 18'd240, 10'd100);
+    ring_write(REG_CTRL, 32'hF);
+    start_display(200, 0);
+    wait_line_start(202);
+    wait_display(202, 1000);
+    change_line_period(2560, 3000, -1, 0, PERIOD_LINES);
+    wait_display(display_line, 2900);
+    change_line_period(1920, 2200, 600, 500, PERIOD_JUMP_LINES);
+    deadline_field_from = '{-1, -1, -1, -1};
+    read_counters();
+  endtask
+
+  // tRAS below tRCD. TIMING0 lets a PRE follow an ACT after 2 cycles while
+  // the RD waits 37 (tRCD), with tRP and tRC at their reset values. Two
+  // planes read one burst a line with STRIDE 0 from two rows of one bank,
+  // so every row change closes the row that the other plane waits for. The
+  // block must read every row that it opens before it closes it again, and
+  // read every line.
+  localparam logic [26:0] SHORT_TRAS_FIRST = 27'h04_8CA0;
+  localparam logic [26:0] SHORT_TRAS_SECOND = 27'h11_58A0;
+
+  task automatic run_short_tras();
+    int reads_before;
+    bring_up();
+    ring_write(REG_TIMING0, (register(REG_TIMING0) & 32'h7F7F_0000) | 32'h0000_0225);
+    program_plane(0, SHORT_TRAS_FIRST, 18'd0, 10'd1);
+    program_plane(1, SHORT_TRAS_SECOND, 18'd0, 10'd1);
+    for (int bank = 0; bank < 32; bank++) begin
+      row_unread_since[bank] = -1;
+    end
+    row_read_check = 1'b1;
+    ring_write(REG_CTRL, 32'h3);
+    reads_before = reads;
+    start_display(100, 0);
+    wait_line_start(104);
+    wait_lines(0.05);
+    row_read_check = 1'b0;
+    $display("INFO %s: tRCD %0d, tRAS %0d, tRP %0d, tRC %0d; %0d RDs, %0d ACTs and %0d PREs by line 104", test_name, t_rcd(), t_ras(),
+             t_rp(), t_rc(), reads - reads_before, activates, precharges);
+    read_counters();
+  endtask
+
+  // Deadlines far ahead. One plane on a 720p60 display (1650 x 750 at
+  // 74.25 MHz, a line period of 20,000 cycles at 900 MHz) with CREDIT 15,
+  // whose credit reaches lines more than 2^18 cycles ahead, past half the
+  // range of the deadline field. No line far ahead may be urgent or counted
+  // as missed, and no line may be begun more than 126,976 cycles before its
+  // deadline. A line's RDs come after its start, so the RD furthest ahead
+  // of its deadline bounds the start.
+  localparam int  FAR_BEGIN_LIMIT = 126976;
+  localparam int  FAR_LINES = 5;
+  localparam real FAR_PIXEL_NS = 1000.0 / 74.25;
+
+  bit  far_watch = 1'b0;
+  int  far_reads = 0;
+  int  far_urgent = 0;
+  real far_lead = 0.0;
+  int  far_line = -1;
+
+  always @(posedge core_clk) begin
+    int  line;
+    int  ahead;
+    real lead;
+    if (far_watch && mc_cmd_valid === 1'b1 && mc_cmd_ready && mc_cmd_data[63:62] == CMD_RD) begin
+      line = int'(mc_cmd_data[32:21]);
+      ahead = lines_ahead(line);
+      lead = slack_at(ahead) + real'(register(REG_GUARD) & 32'hFFFF);
+      if (lead > far_lead) begin
+        far_lead = lead;
+        far_line = line;
+      end
+      if (ahead >= FAR_LINES) begin
+        far_reads++;
+        if (mc_cmd_data[1]) begin
+          far_urgent++;
+          fail($sformatf("RD of plane %0d line %0d, %0d lines and %0.0f cycles ahead of its deadline, is marked urgent", mc_cmd_data[34:33],
+                         line, ahead, lead));
+        end
+      end
+    end
+  end
+
+  task automatic run_far_ahead();
+    bring_up();
+    deadline_unwrap = 1'b1;
+    display_timing(1280, 1650, 720, 750, FAR_PIXEL_NS);
+    ring_write(REG_FRAME, 32'h02EE_02D0);
+    ring_write(REG_PIXEL, pixel_value(FAR_PIXEL_NS, 1650));
+    ring_write(REG_CREDIT, 32'h0010_000F);
+    program_plane(0, 27'h0D_0000, 18'd80, 10'd80);
+    ring_write(REG_CTRL, 32'h1);
+    far_reads = 0;
+    far_urgent = 0;
+    far_lead = 0.0;
+    far_watch = 1'b1;
+    start_display(100, 0);
+    wait_lines(2.0);
+    far_watch = 1'b0;
+    $display("INFO %s: PIXEL 0x%08h; %0d RDs of lines %0d or more ahead, %0d of them urgent; RDs at most %0.0f cycles before their line's deadline",
+             test_name, register(REG_PIXEL), far_reads, FAR_LINES, far_urgent, far_lead);
+    check_missed();
+    if (far_lead > real'(FAR_BEGIN_LIMIT) + real'(register(REG_GUARD) & 32'hFFFF) + DEADLINE_TOLERANCE) begin
+      fail($sformatf("a RD of line %0d came %0.0f cycles before the line's deadline, so the line began more than %0d cycles before it",
+                     far_line, far_lead, FAR_BEGIN_LIMIT));
+    end
+  endtask
+
+  // Deadlines far behind. Four 4K60 planes at the reset values, but with a
+  // window quota of one entry per ring, which is the slowest to catch up,
+  // and one stall of the controller for 300,000 cycles. That is longer than
+  // 2^18, so the lines begun before the stall are late by more than half
+  // the range of the deadline field when it ends. Lines whose deadline
+  // passes meanwhile are let through. Each of them must still be read, as
+  // urgent, and counted in MISSED, and the block must go on sending commands
+  // until it has read them all. After that every deadline must be met again.
+  localparam int STALL_CYCLES = 300000;
+  localparam int STALL_QUOTA = 1;
+  // Most cycles without a transfer while a late line is unread
+  localparam int STALL_GAP = 1000;
+  // Lines after the stall by which the block must be back in step: every
+  // late line read at a line start
+  localparam int STALL_CATCH_UP = 16;
+
+  bit stall_watch = 1'b0;
+  int stall_end = 0;
+  int stall_transfers = 0;
+  int stall_late_reads = 0;
+  int stall_widest = 0;
+  // First RD of each line after the stall, by plane * 4096 + line
+  int stall_first_read [int];
+
+  // A line starts not urgent and takes its class from inputs up to 21
+  // cycles old, so RDs are judged from CLASS_AGE + UNDER_WAY cycles after the
+  // line's first RD on. The first commands after the stall were picked
+  // before it ended.
+  always @(posedge core_clk) begin
+    int  line;
+    int  key;
+    real slack;
+    if (stall_watch && mc_cmd_valid === 1'b1 && mc_cmd_ready) begin
+      line = int'(mc_cmd_data[32:21]);
+      key = int'(mc_cmd_data[34:33]) * 4096 + line;
+      slack = slack_at(lines_ahead(line));
+      stall_transfers++;
+      if (mc_cmd_data[63:62] == CMD_RD && !stall_first_read.exists(key)) begin
+        stall_first_read[key] = cycle;
+      end
+      if (mc_cmd_data[63:62] == CMD_RD && stall_transfers > UNDER_WAY && cycle - stall_first_read[key] >= CLASS_AGE + UNDER_WAY
+          && slack + real'(CLASS_AGE + UNDER_WAY) + DEADLINE_TOLERANCE < 0.0) begin
+        stall_late_reads++;
+        if (!mc_cmd_data[1]) begin
+          fail($sformatf("RD of plane %0d line %0d, %0.0f cycles after the line's deadline less GUARD, is not marked urgent",
+                         mc_cmd_data[34:33], line, -slack));
+        end
+      end
+    end
+    if (stall_watch && late_unread.num() > 0) begin
+      if (cycle - latest(last_transfer_cycle, stall_end) > stall_widest) begin
+        stall_widest = cycle - latest(last_transfer_cycle, stall_end);
+      end
+      if (cycle - latest(last_transfer_cycle, stall_end) == STALL_GAP) begin
+        fail($sformatf("no command for %0d cycles, %0d cycles after the stall, with %0d late lines unread", STALL_GAP, cycle - stall_end,
+                       late_unread.num()));
+      end
+    end
+  end
+
+  task automatic run_long_stall();
+    int caught_up;
+    bring_up();
+    deadline_unwrap = 1'b1;
+    ring_write(REG_SCHED, (register(REG_SCHED) & 32'hF00F_FFFF) | (32'(STALL_QUOTA) << 20));
+    program_plane(0, 27'h04_0000, 18'd240, 10'd100);
+    program_plane(1, 27'h08_0055, 18'd240, 10'd160);
+    program_plane(2, 27'h0C_00AA, 18'd240, 10'd200);
+    program_plane(3, 27'h10_00FF, 18'd240, 10'd240);
+    ring_write(REG_CTRL, 32'hF);
+    start_display(100, 0);
+    wait_display(100, 3000);
+
+    // The bench's most count of reads takes no line behind the display, so
+    // the urgent bit is judged here only for late lines until they are read
+    late_lines_allowed = 1'b1;
+    urgency_hold = 1'b1;
+    ready_hold = 1'b1;
+    repeat (STALL_CYCLES) begin
+      @(posedge core_clk);
+    end
+    ready_hold = 1'b0;
+    stall_end = cycle;
+    stall_transfers = 0;
+    stall_late_reads = 0;
+    stall_widest = 0;
+    stall_first_read.delete();
+    stall_watch = 1'b1;
+    caught_up = wrap_line(display_line + STALL_CATCH_UP);
+    $display("INFO %s: the controller took no command for %0d cycles up to cycle %0d, %0d late lines unread at line %0d", test_name,
+             STALL_CYCLES, stall_end, late_unread.num(), display_line);
+
+    while (!(late_unread.num() == 0 && display_hpos == 1) && display_line != caught_up) begin
+      @(posedge pix_clk);
+    end
+    if (late_unread.num() > 0) begin
+      fail($sformatf("%0d late lines still unread at line %0d, %0d lines after the stall", late_unread.num(), display_line, STALL_CATCH_UP));
+    end else begin
+      $display("INFO %s: every late line read at the start of line %0d (cycle %0d)", test_name, display_line, cycle);
+    end
+    late_lines_allowed = 1'b0;
+    urgency_hold = 1'b0;
+    stall_watch = 1'b0;
+    $display("INFO %s: %0d late RDs judged urgent, at most %0d cycles between commands while late lines were unread", test_name,
+             stall_late_reads, stall_widest);
+    wait_line_start(wrap_line(display_line + 1));
+    wait_lines(0.05);
+    check_missed();
+  endtask
+
   // Sequence, watchdog and verdict
 
   task automatic finish_run();
@@ -5039,6 +5463,10 @@
         "short_core_reset": run_short_core_reset();
         "long_core_reset": run_long_core_reset();
         "underrun": run_underrun();
+        "line_period_change": run_line_period_change();
+        "short_tras": run_short_tras();
+        "far_ahead": run_far_ahead();
+        "long_stall": run_long_stall();
         default: fail($sformatf("unknown run '%s'", test_name));
       endcase
     end
@@ -5054,6 +5482,9 @@
       "urgency", "urgency_steady", "table_full", "double_restart", "short_core_reset", "late_enable", "reenable", "credit_cut": return 100000.0;
       "refresh_reopen", "second_row_change": return 30000.0;
       "rebalance_behind": return 60000.0;
+      "line_period_change": return 250000.0;
+      "far_ahead": return 60000.0;
+      "long_stall": return 500000.0;
       default: return 45000.0;
     endcase
   endfunction
