diff -ruN a/rtl/dalby_dfs.sv b/rtl/dalby_dfs.sv
--- a/rtl/dalby_dfs.sv
+++ b/rtl/dalby_dfs.sv
@@ -167,7 +167,6 @@
   logic                 scan_advance;
   logic                 scan_retreat;
   logic                 start_shift_valid;
-  logic [TIME_BITS-1:0] start_shift;
   logic [15:0]          line_period;
   logic [LINE_BITS-1:0] total_lines;
   logic [LINE_BITS-1:0] active_lines;
@@ -192,7 +191,6 @@
     .scan_advance      (scan_advance),
     .scan_retreat      (scan_retreat),
     .start_shift_valid (start_shift_valid),
-    .start_shift       (start_shift),
     .line_period       (line_period),
     .total_lines       (total_lines),
     .active_lines      (active_lines),
@@ -239,7 +237,6 @@
     .scan_advance        (scan_advance),
     .scan_retreat        (scan_retreat),
     .start_shift_valid   (start_shift_valid),
-    .start_shift         (start_shift),
     .line_period         (line_period),
     .total_lines         (total_lines),
     .active_lines        (active_lines),
@@ -261,6 +258,8 @@
 
   // Request rings
   logic [RINGS-1:0] ring_allow;
+  logic [PLANES-1:0] held_valid;
+  logic [PLANES-1:0][LINE_BITS-1:0] held_line;
   logic             ins_valid;
   logic [2:0]       ins_ring;
   desc_t            ins_desc;
@@ -270,6 +269,9 @@
     .rst_n       (core_rst_sync_n),
     .scan_en     (scan_en),
     .epoch       (epoch),
+    .held_valid  (held_valid),
+    .held_line   (held_line),
+    .total_lines (total_lines),
     .wr_valid    (wr_valid),
     .wr_ring     (wr_ring),
     .wr_desc     (wr_desc),
@@ -304,6 +306,8 @@
     .ins_ring            (ins_ring),
     .ins_desc            (ins_desc),
     .ring_allow          (ring_allow),
+    .held_valid          (held_valid),
+    .held_line           (held_line),
     .mc_cmd_valid        (mc_cmd_valid),
     .mc_cmd_data         (mc_cmd_data),
     .mc_cmd_ready        (mc_cmd_ready),
diff -ruN a/rtl/dfs_bank_tracker.sv b/rtl/dfs_bank_tracker.sv
--- a/rtl/dfs_bank_tracker.sv
+++ b/rtl/dfs_bank_tracker.sv
@@ -207,7 +207,9 @@
   // Ready bits for the next cycle, from this cycle's state. A bank waiting for
   // the transfer of its command is not ready. A RD changes no state, so its
   // bank is free again in the cycle after its transfer, one cycle before the
-  // other commands.
+  // other commands. An open bank takes no PRE before tRCD as well as tRAS,
+  // because with tRAS below tRCD another row's PRE would close every row
+  // before its RD.
   logic [BANKS-1:0] waiting;
 
   always_comb begin
@@ -215,7 +217,7 @@
       waiting[b] = pending[b] && !(sent_any[b] && sent_cmd == CMD_RD);
       rd_ready[b] = bank_open[b] && bank_known[b] && rcd_count[b] == '0 && !waiting[b];
       if (bank_open[b]) begin
-        turn_ready[b] = ras_count[b] == '0 && (bank_known[b] || rc_count[b] == '0) && !waiting[b];
+        turn_ready[b] = ras_count[b] == '0 && rcd_count[b] == '0 && (bank_known[b] || rc_count[b] == '0) && !waiting[b];
       end else begin
         turn_ready[b] = rp_count[b] == '0 && rc_count[b] == '0 && rfc_count[b] == '0 && !waiting[b];
       end
diff -ruN a/rtl/dfs_cmd_port.sv b/rtl/dfs_cmd_port.sv
--- a/rtl/dfs_cmd_port.sv
+++ b/rtl/dfs_cmd_port.sv
@@ -4,15 +4,20 @@
 // stays on the port until it is transferred. The sequencer pushes a command two
 // cycles after its pick and never into a full queue. The offered command is
 // copied every cycle, so that a transfer is reported from flops in the next cycle.
+// A command can wait here for any number of cycles, so each slot marks its
+// deadline as aged once it is 2^17 cycles past, before the 19-bit difference
+// to now wraps.
 module dfs_cmd_port
   import dfs_pkg::*;
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic [TIME_BITS-1:0] now,
 
   input  logic                 push_valid,
   input  logic [63:0]          push_data,
   input  logic                 push_last,
+  input  logic                 push_aged,
   output logic [2:0]           fill,
   output logic                 urgent_held,
   output logic                 refused,
@@ -27,6 +32,7 @@
   output logic [ROW_BITS-1:0]  sent_row,
   output logic [TIME_BITS-1:0] sent_deadline,
   output logic                 sent_last,
+  output logic                 sent_aged,
   output logic [1:0]           sent_plane
 );
 
@@ -36,10 +42,29 @@
   logic [SLOTS-1:0] held;
   logic [63:0]      held_data [SLOTS];
   logic [SLOTS-1:0] held_last;
+  logic [SLOTS-1:0] held_aged;
   logic             pop;
 
   assign pop = held[0] && mc_cmd_ready;
 
+  // Deadline 2^17 to 2^18 cycles past
+  function automatic logic aged_at(input logic [TIME_BITS-1:0] deadline, input logic [TIME_BITS-1:0] time_now);
+    logic [TIME_BITS-1:0] past;
+    past = time_now - deadline;
+    return past[18:17] == 2'b01;
+  endfunction
+
+  logic             push_aged_now;
+  logic [SLOTS-1:0] aged_now;
+
+  assign push_aged_now = push_aged || aged_at(push_data[20:2], now);
+
+  always_comb begin
+    for (int k = 0; k < SLOTS; k++) begin
+      aged_now[k] = held_aged[k] || aged_at(held_data[k][20:2], now);
+    end
+  end
+
   // Without a pop the new command goes into the first free slot. With a pop
   // everything moves up one and the new command goes into the slot above the
   // last one held.
@@ -49,19 +74,25 @@
         held[k] <= 1'b0;
         held_data[k] <= '0;
         held_last[k] <= 1'b0;
+        held_aged[k] <= 1'b0;
       end else if (pop && k < SLOTS - 1 && held[k+1]) begin
         held[k] <= 1'b1;
         held_data[k] <= held_data[k+1];
         held_last[k] <= held_last[k+1];
+        held_aged[k] <= aged_now[k+1];
       end else if (pop) begin
         held[k] <= push_valid && held[k];
         held_data[k] <= push_data;
         held_last[k] <= push_last;
+        held_aged[k] <= push_aged_now;
       end else begin
         held[k] <= held[k] || (push_valid && (k == 0 || held[k-1]));
         if (!held[k]) begin
           held_data[k] <= push_data;
           held_last[k] <= push_last;
+          held_aged[k] <= push_aged_now;
+        end else begin
+          held_aged[k] <= aged_now[k];
         end
       end
     end
@@ -82,6 +113,7 @@
   // Offered command of the cycle before, and whether it was taken
   logic                 offered_valid;
   logic                 offered_last;
+  logic                 offered_aged;
   logic [1:0]           offered_cmd;
   logic [4:0]           offered_bank;
   logic [ROW_BITS-1:0]  offered_row;
@@ -93,6 +125,7 @@
     if (!rst_n) begin
       offered_valid <= 1'b0;
       offered_last <= 1'b0;
+      offered_aged <= 1'b0;
       offered_cmd <= '0;
       offered_bank <= '0;
       offered_row <= '0;
@@ -102,6 +135,7 @@
     end else begin
       offered_valid <= held[0];
       offered_last <= held_last[0];
+      offered_aged <= aged_now[0];
       offered_cmd <= held_data[0][63:62];
       offered_bank <= held_data[0][61:57];
       offered_row <= held_data[0][56:40];
@@ -118,6 +152,7 @@
   assign sent_row = offered_row;
   assign sent_deadline = offered_deadline;
   assign sent_last = offered_last;
+  assign sent_aged = offered_aged;
   assign sent_plane = offered_plane;
 
 endmodule
diff -ruN a/rtl/dfs_deadline_gen.sv b/rtl/dfs_deadline_gen.sv
--- a/rtl/dfs_deadline_gen.sv
+++ b/rtl/dfs_deadline_gen.sv
@@ -2,8 +2,8 @@
 // of its line, its arrival time less hpos times the PIXEL ratio, which we
 // multiply two bits a cycle. Between snapshots the line advances every line
 // period. A snapshot within one line of that extrapolation corrects the start
-// time and passes the correction on, while any other snapshot restarts the
-// planes, as does the first one after a reset or an enable.
+// time, while any other snapshot restarts the planes, as does the first one
+// after a reset or an enable.
 module dfs_deadline_gen
   import dfs_pkg::*;
 (
@@ -22,7 +22,6 @@
   output logic        scan_advance,
   output logic        scan_retreat,
   output logic        start_shift_valid,
-  output logic [18:0] start_shift,
   output logic [15:0] line_period,
   output logic [11:0] total_lines,
   output logic [11:0] active_lines,
@@ -155,7 +154,6 @@
   logic        forward;
   logic        backward;
   logic        near;
-  logic [18:0] expected;
   logic        position_clk;
 
   assign until_next = now - next_line_time;
@@ -169,15 +167,6 @@
   assign backward = !same && !forward && taken_line == scan_prev;
   assign near = synced && !taken_first && (same || forward || backward);
 
-  always_comb begin
-    expected = scan_start;
-    if (forward) begin
-      expected = scan_start + {3'd0, line_period};
-    end else if (backward) begin
-      expected = scan_start - {3'd0, line_period};
-    end
-  end
-
   dfs_clock_gate u_position_gate (
     .clk       (clk),
     .enable    (tick || apply || !rst_n),
@@ -209,14 +198,10 @@
       scan_advance <= 1'b0;
       scan_retreat <= 1'b0;
       start_shift_valid <= 1'b0;
-      start_shift <= '0;
     end else begin
       scan_advance <= tick || (apply && near && forward);
       scan_retreat <= apply && near && backward;
       start_shift_valid <= apply && near;
-      if (apply) begin
-        start_shift <= fresh_start - expected;
-      end
     end
   end
 
diff -ruN a/rtl/dfs_fetch_addr_gen.sv b/rtl/dfs_fetch_addr_gen.sv
--- a/rtl/dfs_fetch_addr_gen.sv
+++ b/rtl/dfs_fetch_addr_gen.sv
@@ -6,6 +6,8 @@
 // between planes on the same line, so that every ring holds its descriptors in
 // deadline order. The line offset grows by the stride from line to line, and
 // it is multiplied out, one bit a cycle, only after a restart or a new STRIDE.
+// A line's deadline is the scanout line's start plus the line period for each
+// line ahead, so a new period or start applies to every line not yet begun.
 module dfs_fetch_addr_gen
   import dfs_pkg::*;
 (
@@ -19,7 +21,6 @@
   input  logic            scan_advance,
   input  logic            scan_retreat,
   input  logic            start_shift_valid,
-  input  logic [18:0]     start_shift,
   input  logic [15:0]     line_period,
   input  logic [11:0]     total_lines,
   input  logic [11:0]     active_lines,
@@ -71,12 +72,14 @@
     return index;
   endfunction
 
+  // Lines are begun no further ahead of their deadline than this, so that
+  // every live deadline stays within 2^17 cycles of now
+  localparam logic [20:0] HORIZON = 21'd126976;
+
   // Start of a restarted plane
   logic [11:0] restart_line;
-  logic [18:0] restart_deadline;
 
   assign restart_line = ({1'b0, scan_line} + 13'd1 >= {1'b0, total_lines}) ? 12'd0 : scan_line + 12'd1;
-  assign restart_deadline = scan_start + {3'd0, line_period};
 
   // Per-plane views for the shared logic
   logic [3:0][11:0] next_line_of;
@@ -156,7 +159,6 @@
     plane_state_t state;
     logic [11:0]  next_line;
     logic [12:0]  ahead;
-    logic [18:0]  next_deadline;
     logic [26:0]  offset;
     logic [17:0]  stride_seen;
     logic [26:0]  address;
@@ -171,6 +173,10 @@
     logic        begin_line;
     logic        wrap;
     logic        ahead_floor;
+    logic [12:0] lines_ahead;
+    logic [4:0]  reach_lines;
+    logic [20:0] reach;
+    logic        within_horizon;
     logic [18:0] begin_deadline;
     logic [5:0]  room;
     logic [5:0]  count;
@@ -180,15 +186,23 @@
     logic        line_clk;
     logic        walk_clk;
 
+    // Deadline of the next line. The scanout line's start has already moved
+    // in the cycle in which ahead still counts down. A line at or behind the
+    // scanout line takes the scanout line's start, which has passed.
+    assign lines_ahead = ahead[12] ? 13'd0 : ahead - {12'd0, scan_advance};
+    assign reach_lines = lines_ahead[12] ? 5'd0 : (lines_ahead[11:5] != 7'd0) ? 5'd31 : lines_ahead[4:0];
+    assign reach = 21'(reach_lines) * 21'(line_period);
+    assign within_horizon = reach < HORIZON;
+    assign begin_deadline = scan_start + reach[18:0] - {3'd0, cfg.guard};
+
     // Line admission
-    assign in_credit = ahead[12] || (ahead[11:4] == 8'd0 && ahead[3:0] <= credit[p]);
+    assign in_credit = (ahead[12] || (ahead[11:4] == 8'd0 && ahead[3:0] <= credit[p])) && within_horizon;
     assign skip = next_line >= active_lines || cfg.width[p] == 10'd0;
     assign stride_changed = cfg.stride[p] != stride_seen;
     assign can_begin = state == PLANE_READY && cfg.plane_enable[p] && !plane_hold[p] && in_credit && !stride_changed && !start_shift_valid && !restart[p];
     assign begin_line = (can_begin && skip) || start_grant[p];
     assign wrap = {1'b0, next_line} + 13'd1 >= {1'b0, total_lines};
     assign ahead_floor = ahead == 13'h1000;
-    assign begin_deadline = next_deadline - {3'd0, cfg.guard};
 
     // Next descriptor of the line, up to the end of the 2 KB row
     assign room = 6'd32 - {1'b0, address[4:0]};
@@ -201,7 +215,7 @@
     // Line state
     dfs_clock_gate u_line_gate (
       .clk       (clk),
-      .enable    (restart[p] || can_begin || state == PLANE_ADDRESS || scan_advance || scan_retreat || start_shift_valid || !rst_n),
+      .enable    (restart[p] || can_begin || state == PLANE_ADDRESS || scan_advance || scan_retreat || !rst_n),
       .scan_en   (scan_en),
       .gated_clk (line_clk)
     );
@@ -210,13 +224,11 @@
       if (!rst_n) begin
         next_line <= '0;
         ahead <= '0;
-        next_deadline <= '0;
         offset <= '0;
         stride_seen <= '0;
       end else if (restart[p]) begin
         next_line <= restart_line;
         ahead <= 13'd1;
-        next_deadline <= restart_deadline;
       end else begin
         if (begin_line && !scan_advance) begin
           ahead <= ahead + 13'd1;
@@ -225,7 +237,6 @@
         end else if (scan_retreat) begin
           ahead <= ahead + 13'd1;
         end
-        next_deadline <= next_deadline + (begin_line ? {3'd0, line_period} : 19'd0) + (start_shift_valid ? start_shift : 19'd0);
         if (begin_line) begin
           next_line <= wrap ? 12'd0 : next_line + 12'd1;
           offset <= wrap ? 27'd0 : offset + {9'd0, stride_seen};
diff -ruN a/rtl/dfs_pkg.sv b/rtl/dfs_pkg.sv
--- a/rtl/dfs_pkg.sv
+++ b/rtl/dfs_pkg.sv
@@ -57,4 +57,16 @@
     logic [3:0][9:0]  width;
   } cfg_t;
 
+  // Line order within a frame of total lines, for lines less than half a
+  // frame apart
+  function automatic logic line_not_after(input logic [LINE_BITS-1:0] line,
+                                          input logic [LINE_BITS-1:0] limit,
+                                          input logic [LINE_BITS-1:0] total);
+    logic [LINE_BITS:0]   difference;
+    logic [LINE_BITS-1:0] distance;
+    difference = {1'b0, limit} - {1'b0, line};
+    distance = difference[LINE_BITS] ? difference[LINE_BITS-1:0] + total : difference[LINE_BITS-1:0];
+    return distance <= {1'b0, total[LINE_BITS-1:1]};
+  endfunction
+
 endpackage
diff -ruN a/rtl/dfs_request_ring.sv b/rtl/dfs_request_ring.sv
--- a/rtl/dfs_request_ring.sv
+++ b/rtl/dfs_request_ring.sv
@@ -4,7 +4,9 @@
 // head in flops, and every cycle the earliest deadline among the allowed heads
 // leaves on the one insertion bus. Heads of a plane's old epoch are dropped
 // here, and entries are counted per plane and epoch so that a restart can wait
-// until the epoch it toggles to has left the rings.
+// until the epoch it toggles to has left the rings. A head of a line that the
+// sequencer holds goes before any other, because its deadline may have waited
+// in the SRAM for longer than the 19-bit difference can show.
 module dfs_request_ring
   import dfs_pkg::*;
 (
@@ -12,6 +14,9 @@
   input  logic       rst_n,
   input  logic       scan_en,
   input  logic [3:0] epoch,
+  input  logic [PLANES-1:0] held_valid,
+  input  logic [PLANES-1:0][LINE_BITS-1:0] held_line,
+  input  logic [LINE_BITS-1:0] total_lines,
   input  logic       wr_valid,
   input  logic [2:0] wr_ring,
   input  desc_t      wr_desc,
@@ -132,7 +137,18 @@
     assign head[r] = entry0;
   end
 
-  // Earliest deadline among the ready heads, compared modulo 2^19
+  // Heads of held lines
+  logic [7:0] head_held;
+
+  always_comb begin
+    for (int r = 0; r < RINGS; r++) begin
+      head_held[r] = held_valid[head[r].plane]
+                     && line_not_after(head[r].line, held_line[head[r].plane], total_lines);
+    end
+  end
+
+  // Earliest deadline among the ready heads, compared modulo 2^19, held heads
+  // first
   logic [7:0][7:0] earlier;
   logic [7:0]      winner;
   logic [7:0]      lowest;
@@ -143,8 +159,8 @@
     for (int i = 0; i < RINGS; i++) begin
       for (int j = i + 1; j < RINGS; j++) begin
         distance = head[j].deadline - head[i].deadline;
-        earlier[i][j] = !distance[18];
-        earlier[j][i] = distance[18];
+        earlier[i][j] = head_held[i] || (!head_held[j] && !distance[18]);
+        earlier[j][i] = !earlier[i][j];
       end
     end
   end
@@ -155,8 +171,8 @@
     end
   end
 
-  // Deadlines spread over more than half the range need not have a winner.
-  // The lowest ready ring then goes, so that the rings never stall.
+  // Every pair is ordered, so there is always a winner. The lowest ready ring
+  // stands in all the same, so that the rings never stall.
   assign lowest = ready & (~ready + 8'd1);
   assign grant = (winner != 8'd0) ? winner : lowest;
 
diff -ruN a/rtl/dfs_sequencer.sv b/rtl/dfs_sequencer.sv
--- a/rtl/dfs_sequencer.sv
+++ b/rtl/dfs_sequencer.sv
@@ -3,6 +3,10 @@
 // registers its own ready bit a cycle ahead, so the pick only masks it by the bank
 // picked in the cycle before and then selects by class and order. A line table
 // counts the reads left of every line in flight and marks lines urgent.
+// Deadlines compare as 19-bit differences, which hold within 2^18 cycles. New
+// lines start at most 2^17 cycles ahead, and a line found 2^17 cycles past its
+// deadline is held: it counts as earlier than any line not held and as urgent,
+// and the rings are told its plane and line, however long a stall lasts.
 module dfs_sequencer
   import dfs_pkg::*;
 #(
@@ -34,6 +38,8 @@
   input  desc_t                ins_desc,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [RINGS-1:0]     ring_allow,
+  output logic [PLANES-1:0]    held_valid,
+  output logic [PLANES-1:0][LINE_BITS-1:0] held_line,
 
   output logic                 mc_cmd_valid,
   output logic [63:0]          mc_cmd_data,
@@ -97,14 +103,18 @@
   logic [ROW_BITS-1:0]  sent_row;
   logic [TIME_BITS-1:0] sent_deadline;
   logic                 sent_last;
+  logic                 sent_aged;
   logic [1:0]           sent_plane;
+  logic                 push_aged;
 
   dfs_cmd_port u_cmd_port (
     .clk           (clk),
     .rst_n         (rst_n),
+    .now           (now),
     .push_valid    (push_valid),
     .push_data     (push_data),
     .push_last     (push_last),
+    .push_aged     (push_aged),
     .fill          (port_fill),
     .urgent_held   (port_urgent),
     .refused       (port_refused),
@@ -117,6 +127,7 @@
     .sent_row      (sent_row),
     .sent_deadline (sent_deadline),
     .sent_last     (sent_last),
+    .sent_aged     (sent_aged),
     .sent_plane    (sent_plane)
   );
 
@@ -206,6 +217,7 @@
   logic [10:0]          slot_left [LINES];
   logic [LINES-1:0]     slot_urgent;
   logic [LINES-1:0]     slot_credit;
+  logic [LINES-1:0]     slot_held;
   logic [LINE_PAIRS-1:0] first_earlier;
   logic [LINE_PAIRS-1:0] second_earlier;
   logic [LINES-1:0]     line_ahead [LINES];
@@ -270,8 +282,8 @@
       if (start_onehot[s]) begin
         start_slot = 4'(s);
       end
-      start_earlier[s] = line_start_deadline - slot_deadline[s] >= 19'h40000;
-      start_later[s] = slot_deadline[s] - line_start_deadline >= 19'h40000;
+      start_earlier[s] = !slot_held[s] && line_start_deadline - slot_deadline[s] >= 19'h40000;
+      start_later[s] = slot_held[s] || slot_deadline[s] - line_start_deadline >= 19'h40000;
     end
   end
 
@@ -289,6 +301,11 @@
   // after a credit cut.
   logic [3:0]           eval_index;
   logic                 eval_a_valid;
+  logic                 eval_a_held;
+  logic                 eval_b_held;
+  logic                 eval_c_held;
+  logic                 eval_d_held;
+  logic                 eval_hold;
   logic                 eval_a_inherit;
   logic                 eval_b_inherit;
   logic                 eval_c_inherit;
@@ -341,12 +358,19 @@
   assign eval_distance = eval_a_line >= scan_line ? eval_a_line - scan_line
                                                   : eval_a_line + cfg.total_lines - scan_line;
   assign eval_budget = 20'(cfg.read_interval) * 20'(eval_c_reads);
-  assign eval_urgent = eval_d_spare[20] || eval_d_spare[19:0] <= eval_d_budget;
+  assign eval_urgent = eval_d_held || eval_d_spare[20] || eval_d_spare[19:0] <= eval_d_budget;
+
+  // Slack of 2^17 to 2^18 cycles past, or held before
+  assign eval_hold = eval_b_valid && (eval_b_held || eval_b_slack[18:17] == 2'b10);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       eval_index <= '0;
       eval_a_valid <= 1'b0;
+      eval_a_held <= 1'b0;
+      eval_b_held <= 1'b0;
+      eval_c_held <= 1'b0;
+      eval_d_held <= 1'b0;
       eval_a_inherit <= 1'b0;
       eval_b_inherit <= 1'b0;
       eval_c_inherit <= 1'b0;
@@ -380,6 +404,7 @@
       eval_index <= eval_index + 4'd1;
 
       eval_a_valid <= slot_valid[eval_index];
+      eval_a_held <= slot_held[eval_index];
       eval_a_slot <= eval_index;
       for (int s = 0; s < LINES; s++) begin
         eval_a_mask[s] <= slot_valid[s] && (!line_ahead[eval_index][s] || line_before[s][eval_index]);
@@ -393,6 +418,7 @@
       eval_b_valid <= eval_a_valid && !(start_accept && start_slot == eval_a_slot);
       eval_b_slot <= eval_a_slot;
       eval_b_inherit <= eval_a_inherit;
+      eval_b_held <= eval_a_held;
       eval_b_low <= eval_low;
       eval_b_high <= eval_high;
       eval_b_slack <= eval_a_deadline - now;
@@ -401,6 +427,7 @@
       eval_c_valid <= eval_b_valid && !(start_accept && start_slot == eval_b_slot);
       eval_c_slot <= eval_b_slot;
       eval_c_inherit <= eval_b_inherit;
+      eval_c_held <= eval_hold;
       eval_c_reads <= 15'(eval_b_low) + 15'(eval_b_high);
       eval_c_spare <= {{2{eval_b_slack[TIME_BITS-1]}}, eval_b_slack} - 21'(cfg.urgent_margin);
       eval_c_credit <= eval_b_credit;
@@ -408,6 +435,7 @@
       eval_d_valid <= eval_c_valid && !(start_accept && start_slot == eval_c_slot);
       eval_d_slot <= eval_c_slot;
       eval_d_inherit <= eval_c_inherit;
+      eval_d_held <= eval_c_held;
       eval_d_budget <= eval_budget;
       eval_d_spare <= eval_c_spare;
       eval_d_credit <= eval_c_credit;
@@ -450,12 +478,17 @@
         slot_left[s] <= '0;
         slot_urgent[s] <= 1'b0;
         slot_credit[s] <= 1'b0;
+        slot_held[s] <= 1'b0;
       end else if (start_accept && start_onehot[s]) begin
         slot_valid[s] <= 1'b1;
         slot_left[s] <= line_start_bursts;
         slot_urgent[s] <= 1'b0;
         slot_credit[s] <= 1'b1;
+        slot_held[s] <= 1'b0;
       end else begin
+        if (eval_hold && eval_b_slot == 4'(s)) begin
+          slot_held[s] <= 1'b1;
+        end
         slot_valid[s] <= slot_valid[s] && !slot_done[s] && !slot_dropped[s];
         if (fire_read && p_slot == 4'(s)) begin
           slot_left[s] <= slot_left[s] - 11'd1;
@@ -488,6 +521,37 @@
     end
   end
 
+  // Newest held line of each plane. A ring head of that plane and line, or of
+  // an earlier line, is held too.
+  logic [PLANES-1:0] held_any;
+  logic [1:0]        hold_plane;
+  logic [LINE_BITS-1:0] hold_line;
+
+  always_comb begin
+    held_any = '0;
+    for (int s = 0; s < LINES; s++) begin
+      if (slot_valid[s] && slot_held[s]) begin
+        held_any[slot_plane[s]] = 1'b1;
+      end
+    end
+  end
+
+  assign hold_plane = slot_plane[eval_b_slot];
+  assign hold_line = slot_line[eval_b_slot];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_valid <= '0;
+      held_line <= '0;
+    end else begin
+      held_valid <= held_any;
+      if (eval_hold && (!held_valid[hold_plane]
+                        || line_not_after(held_line[hold_plane], hold_line, cfg.total_lines))) begin
+        held_line[hold_plane] <= hold_line;
+      end
+    end
+  end
+
   for (genvar s = 0; s < LINES; s++) begin : g_slot
     logic slot_load;
     logic slot_clk;
@@ -979,6 +1043,7 @@
   assign push_data = {p_cmd, p_bank, format_row, format_column, slot_plane[p_slot],
                       slot_line[p_slot], slot_deadline[p_slot], p_urgent, slot_epoch[p_slot]};
   assign push_last = p_cmd == CMD_RD && slot_left[p_slot] == 11'd1;
+  assign push_aged = slot_held[p_slot];
   assign update_valid = fire && p_cmd == CMD_ACT;
 
   // ---------------------------------------------------------------------------
@@ -1044,7 +1109,8 @@
   // ---------------------------------------------------------------------------
   // Counter pulses
 
-  // The transfer happened in the cycle before the one it is reported in
+  // The transfer happened in the cycle before the one it is reported in. An
+  // aged deadline is too far past for the difference.
   logic [TIME_BITS-1:0] lateness;
 
   assign lateness = now - sent_deadline - 19'd2;
@@ -1058,7 +1124,8 @@
     end else begin
       cmd_transfer <= sent_valid;
       read_transfer <= sent_valid && sent_cmd == CMD_RD;
-      missed_line <= sent_valid && sent_cmd == CMD_RD && sent_last && !lateness[TIME_BITS-1];
+      missed_line <= sent_valid && sent_cmd == CMD_RD && sent_last
+                     && (sent_aged || !lateness[TIME_BITS-1]);
       missed_plane <= sent_plane;
     end
   end
