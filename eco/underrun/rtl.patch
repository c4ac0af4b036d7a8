diff --git a/rtl/dalby_dfs.sv b/rtl/dalby_dfs.sv
index 5150d37..98c618b 100644
--- a/rtl/dalby_dfs.sv
+++ b/rtl/dalby_dfs.sv
@@ -87,6 +87,7 @@ module dalby_dfs
   logic        cmd_transfer;
   logic        read_transfer;
   logic        missed_line;
+  logic [1:0]  missed_plane;
 
   dfs_ring_node u_ring_node (
     .ring_clk      (ring_clk),
@@ -126,6 +127,7 @@ module dalby_dfs
     .cmd_transfer  (cmd_transfer),
     .read_transfer (read_transfer),
     .missed_line   (missed_line),
+    .missed_plane  (missed_plane),
     .cfg           (cfg)
   );
 
@@ -312,7 +314,8 @@ module dalby_dfs
     .mc_evt_row          (mc_evt_row),
     .cmd_transfer        (cmd_transfer),
     .read_transfer       (read_transfer),
-    .missed_line         (missed_line)
+    .missed_line         (missed_line),
+    .missed_plane        (missed_plane)
   );
 
 endmodule
diff --git a/rtl/dfs_cmd_port.sv b/rtl/dfs_cmd_port.sv
index cea17e5..46b98d4 100644
--- a/rtl/dfs_cmd_port.sv
+++ b/rtl/dfs_cmd_port.sv
@@ -26,7 +26,8 @@ module dfs_cmd_port
   output logic [4:0]           sent_bank,
   output logic [ROW_BITS-1:0]  sent_row,
   output logic [TIME_BITS-1:0] sent_deadline,
-  output logic                 sent_last
+  output logic                 sent_last,
+  output logic [1:0]           sent_plane
 );
 
   localparam int SLOTS = 4;
@@ -85,6 +86,7 @@ module dfs_cmd_port
   logic [4:0]           offered_bank;
   logic [ROW_BITS-1:0]  offered_row;
   logic [TIME_BITS-1:0] offered_deadline;
+  logic [1:0]           offered_plane;
   logic                 taken;
 
   always_ff @(posedge clk) begin
@@ -95,6 +97,7 @@ module dfs_cmd_port
       offered_bank <= '0;
       offered_row <= '0;
       offered_deadline <= '0;
+      offered_plane <= '0;
       taken <= 1'b0;
     end else begin
       offered_valid <= held[0];
@@ -103,6 +106,7 @@ module dfs_cmd_port
       offered_bank <= held_data[0][61:57];
       offered_row <= held_data[0][56:40];
       offered_deadline <= held_data[0][20:2];
+      offered_plane <= held_data[0][34:33];
       taken <= mc_cmd_ready;
     end
   end
@@ -114,5 +118,6 @@ module dfs_cmd_port
   assign sent_row = offered_row;
   assign sent_deadline = offered_deadline;
   assign sent_last = offered_last;
+  assign sent_plane = offered_plane;
 
 endmodule
diff --git a/rtl/dfs_regs.sv b/rtl/dfs_regs.sv
index ff53669..8b0470c 100644
--- a/rtl/dfs_regs.sv
+++ b/rtl/dfs_regs.sv
@@ -23,11 +23,12 @@ module dfs_regs
   input  logic        cmd_transfer,
   input  logic        read_transfer,
   input  logic        missed_line,
+  input  logic [1:0]  missed_plane,
 
   output cfg_t        cfg
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0DF5_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0DF5_0002;
 
   // Register addresses
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -35,6 +36,7 @@ module dfs_regs
   localparam logic [11:0] ADDR_MISSED = 12'h008;
   localparam logic [11:0] ADDR_COMMANDS = 12'h00C;
   localparam logic [11:0] ADDR_READS = 12'h010;
+  localparam logic [11:0] ADDR_UNDERRUN = 12'h014;
   localparam logic [11:0] ADDR_TIMING0 = 12'h020;
   localparam logic [11:0] ADDR_TIMING1 = 12'h024;
   localparam logic [11:0] ADDR_SCHED = 12'h028;
@@ -161,6 +163,7 @@ module dfs_regs
   logic [15:0] missed;
   logic [31:0] commands;
   logic [31:0] reads;
+  logic [3:0]  underrun;
 
   // Address decode and read mux
   logic [GROUPS-1:0] group_hit;
@@ -195,6 +198,9 @@ module dfs_regs
         read_only = 1'b1;
         read_value = reads;
       end
+      ADDR_UNDERRUN: begin
+        read_value = {28'd0, underrun};
+      end
       ADDR_TIMING0: begin
         group_hit[GROUP_TIMING0] = 1'b1;
         read_value = {1'b0, t_rc, 1'b0, t_rp, 1'b0, t_ras, 1'b0, t_rcd};
@@ -409,19 +415,22 @@ module dfs_regs
 
   // Counter events are registered first, because a transfer pulse may come from the
   // command port's ready input and would otherwise reach the clock gates late.
-  logic command_event;
-  logic read_event;
-  logic missed_event;
+  logic       command_event;
+  logic       read_event;
+  logic       missed_event;
+  logic [1:0] missed_event_plane;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       command_event <= 1'b0;
       read_event <= 1'b0;
       missed_event <= 1'b0;
+      missed_event_plane <= '0;
     end else begin
       command_event <= cmd_transfer;
       read_event <= read_transfer;
       missed_event <= missed_line;
+      missed_event_plane <= missed_plane;
     end
   end
 
@@ -502,6 +511,27 @@ module dfs_regs
     end
   end
 
+  // Underrun flags, set with the count above and cleared by writing ones. A new
+  // underrun wins over a clear of the same bit.
+  logic [3:0] underrun_set;
+  logic [3:0] underrun_clear;
+
+  always_comb begin
+    for (int plane = 0; plane < PLANES; plane++) begin
+      underrun_set[plane] = missed_event && missed_event_plane == 2'(plane);
+    end
+  end
+
+  assign underrun_clear = (serve && access_write && access_addr == ADDR_UNDERRUN) ? access_data[3:0] : '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      underrun <= '0;
+    end else begin
+      underrun <= (underrun & ~underrun_clear) | underrun_set;
+    end
+  end
+
   // Configuration as the units see it
   always_comb begin
     cfg.plane_enable = plane_enable;
diff --git a/rtl/dfs_sequencer.sv b/rtl/dfs_sequencer.sv
index 9c01937..97f7fc4 100644
--- a/rtl/dfs_sequencer.sv
+++ b/rtl/dfs_sequencer.sv
@@ -47,7 +47,8 @@ module dfs_sequencer
 
   output logic                 cmd_transfer,
   output logic                 read_transfer,
-  output logic                 missed_line
+  output logic                 missed_line,
+  output logic [1:0]           missed_plane
 );
 
   localparam int DEPTH = WINDOW_DEPTH;
@@ -96,6 +97,7 @@ module dfs_sequencer
   logic [ROW_BITS-1:0]  sent_row;
   logic [TIME_BITS-1:0] sent_deadline;
   logic                 sent_last;
+  logic [1:0]           sent_plane;
 
   dfs_cmd_port u_cmd_port (
     .clk           (clk),
@@ -114,7 +116,8 @@ module dfs_sequencer
     .sent_bank     (sent_bank),
     .sent_row      (sent_row),
     .sent_deadline (sent_deadline),
-    .sent_last     (sent_last)
+    .sent_last     (sent_last),
+    .sent_plane    (sent_plane)
   );
 
   logic                p_valid;
@@ -1051,10 +1054,12 @@ module dfs_sequencer
       cmd_transfer <= 1'b0;
       read_transfer <= 1'b0;
       missed_line <= 1'b0;
+      missed_plane <= '0;
     end else begin
       cmd_transfer <= sent_valid;
       read_transfer <= sent_valid && sent_cmd == CMD_RD;
       missed_line <= sent_valid && sent_cmd == CMD_RD && sent_last && !lateness[TIME_BITS-1];
+      missed_plane <= sent_plane;
     end
   end
 
