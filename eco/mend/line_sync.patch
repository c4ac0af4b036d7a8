diff -ruN a/rtl/dfs_deadline_gen.sv b/rtl/dfs_deadline_gen.sv
--- a/rtl/dfs_deadline_gen.sv
+++ b/rtl/dfs_deadline_gen.sv
@@ -3,7 +3,9 @@
 // multiply two bits a cycle. Between snapshots the line advances every line
 // period. A snapshot within one line of that extrapolation corrects the start
 // time, while any other snapshot restarts the planes, as does the first one
-// after a reset or an enable.
+// after a reset or an enable, and one that brings a new total line count.
+// PIXEL and FRAME come into use at the apply, with the position they go
+// with, so a tick between intake and apply takes the old period.
 module dfs_deadline_gen
   import dfs_pkg::*;
 (
@@ -85,6 +87,9 @@
   logic        taken_first;
   logic [18:0] stamp;
   logic [15:0] ratio;
+  logic [15:0] taken_period;
+  logic [11:0] taken_total;
+  logic [11:0] taken_active;
   logic        intake_clk;
 
   dfs_clock_gate u_intake_gate (
@@ -100,17 +105,17 @@
       taken_first <= 1'b0;
       stamp <= '0;
       ratio <= '0;
-      line_period <= '0;
-      total_lines <= '0;
-      active_lines <= '0;
+      taken_period <= '0;
+      taken_total <= '0;
+      taken_active <= '0;
     end else if (accept) begin
       taken_line <= snap_line;
       taken_first <= snap_first || first_seen;
       stamp <= now - SNAP_DELAY;
       ratio <= cfg.pixel_ratio;
-      line_period <= cfg.line_period;
-      total_lines <= cfg.total_lines;
-      active_lines <= cfg.active_lines;
+      taken_period <= cfg.line_period;
+      taken_total <= cfg.total_lines;
+      taken_active <= cfg.active_lines;
     end
   end
 
@@ -154,6 +159,7 @@
   logic        forward;
   logic        backward;
   logic        near;
+  logic        frame_change;
   logic        position_clk;
 
   assign until_next = now - next_line_time;
@@ -165,7 +171,10 @@
   assign same = taken_line == scan_line;
   assign forward = !same && taken_line == scan_next;
   assign backward = !same && !forward && taken_line == scan_prev;
-  assign near = synced && !taken_first && (same || forward || backward);
+  // Lines counted modulo the old total are not the display's lines under a
+  // new one, so a new total restarts the planes
+  assign frame_change = taken_total != total_lines;
+  assign near = synced && !taken_first && !frame_change && (same || forward || backward);
 
   dfs_clock_gate u_position_gate (
     .clk       (clk),
@@ -180,11 +189,17 @@
       scan_line <= '0;
       scan_start <= '0;
       next_line_time <= '0;
+      line_period <= '0;
+      total_lines <= '0;
+      active_lines <= '0;
     end else if (apply) begin
       synced <= 1'b1;
       scan_line <= taken_line;
       scan_start <= fresh_start;
-      next_line_time <= fresh_start + {3'd0, line_period};
+      next_line_time <= fresh_start + {3'd0, taken_period};
+      line_period <= taken_period;
+      total_lines <= taken_total;
+      active_lines <= taken_active;
     end else if (tick) begin
       scan_line <= scan_next;
       scan_start <= scan_start + {3'd0, line_period};
diff -ruN a/rtl/dfs_fetch_addr_gen.sv b/rtl/dfs_fetch_addr_gen.sv
--- a/rtl/dfs_fetch_addr_gen.sv
+++ b/rtl/dfs_fetch_addr_gen.sv
@@ -173,6 +173,9 @@
     logic        begin_line;
     logic        wrap;
     logic        ahead_floor;
+    logic [12:0] behind;
+    logic        far_behind;
+    logic        resync;
     logic [12:0] lines_ahead;
     logic [4:0]  reach_lines;
     logic [20:0] reach;
@@ -199,11 +202,19 @@
     assign in_credit = (ahead[12] || (ahead[11:4] == 8'd0 && ahead[3:0] <= credit[p])) && within_horizon;
     assign skip = next_line >= active_lines || cfg.width[p] == 10'd0;
     assign stride_changed = cfg.stride[p] != stride_seen;
-    assign can_begin = state == PLANE_READY && cfg.plane_enable[p] && !plane_hold[p] && in_credit && !stride_changed && !start_shift_valid && !restart[p];
+    assign can_begin = state == PLANE_READY && cfg.plane_enable[p] && !plane_hold[p] && in_credit && !stride_changed && !start_shift_valid && !restart[p]
+                       && !far_behind;
     assign begin_line = (can_begin && skip) || start_grant[p];
     assign wrap = {1'b0, next_line} + 13'd1 >= {1'b0, total_lines};
     assign ahead_floor = ahead == 13'h1000;
 
+    // A plane more than half a frame behind the scanout line, which only a
+    // long stall brings, skips to the line after it. Its lines in flight
+    // stay, and the lines skipped are never begun.
+    assign behind = 13'd0 - ahead;
+    assign far_behind = ahead[12] && behind > {2'd0, total_lines[11:1]};
+    assign resync = far_behind && state == PLANE_READY && cfg.plane_enable[p] && !plane_hold[p] && !restart[p];
+
     // Next descriptor of the line, up to the end of the 2 KB row
     assign room = 6'd32 - {1'b0, address[4:0]};
     assign last = remaining <= {4'd0, room};
@@ -215,7 +226,7 @@
     // Line state
     dfs_clock_gate u_line_gate (
       .clk       (clk),
-      .enable    (restart[p] || can_begin || state == PLANE_ADDRESS || scan_advance || scan_retreat || !rst_n),
+      .enable    (restart[p] || resync || can_begin || state == PLANE_ADDRESS || scan_advance || scan_retreat || !rst_n),
       .scan_en   (scan_en),
       .gated_clk (line_clk)
     );
@@ -226,7 +237,7 @@
         ahead <= '0;
         offset <= '0;
         stride_seen <= '0;
-      end else if (restart[p]) begin
+      end else if (restart[p] || resync) begin
         next_line <= restart_line;
         ahead <= 13'd1;
       end else begin
@@ -288,7 +299,7 @@
             end
           end
           PLANE_READY: begin
-            if (stride_changed) begin
+            if (stride_changed || resync) begin
               state <= PLANE_ADDRESS;
             end else if (begin_line && !skip) begin
               state <= PLANE_LINE;
