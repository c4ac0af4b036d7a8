diff -ru a/rtl/dfs_bank_tracker.sv b/rtl/dfs_bank_tracker.sv
--- a/rtl/dfs_bank_tracker.sv
+++ b/rtl/dfs_bank_tracker.sv
@@ -17,7 +17,7 @@
   input  logic [6:0]          t_rp,
   input  logic [6:0]          t_rc,
   input  logic [7:0]          t_rfc_pb,
-  input  logic [7:0]          t_rfc_ab,
+  input  logic [8:0]          t_rfc_ab,
 
   input  logic                evt_valid,
   input  logic [1:0]          evt_kind,
@@ -60,16 +60,16 @@
     return (limit > 7'(LEAD)) ? limit - 7'(LEAD) : 7'd0;
   endfunction
 
-  function automatic logic [7:0] long_wait(input logic [7:0] limit);
-    return (limit > 8'(LEAD)) ? limit - 8'(LEAD) : 8'd0;
+  function automatic logic [8:0] long_wait(input logic [8:0] limit);
+    return (limit > 9'(LEAD)) ? limit - 9'(LEAD) : 9'd0;
   endfunction
 
   logic [6:0] load_rcd;
   logic [6:0] load_ras;
   logic [6:0] load_rp;
   logic [6:0] load_rc;
-  logic [7:0] load_rfc_pb;
-  logic [7:0] load_rfc_ab;
+  logic [8:0] load_rfc_pb;
+  logic [8:0] load_rfc_ab;
 
   assign load_rcd = short_wait(t_rcd);
   assign load_ras = short_wait(t_ras);
@@ -109,7 +109,7 @@
   logic [6:0]       ras_count [BANKS];
   logic [6:0]       rp_count [BANKS];
   logic [6:0]       rc_count [BANKS];
-  logic [7:0]       rfc_count [BANKS];
+  logic [8:0]       rfc_count [BANKS];
 
   // After reset every bank counts as open on an unknown row, and as activated
   // just now, so the first command to it is a PRE after tRC. The reset loads
@@ -167,7 +167,7 @@
         end else if (evt_refresh[b]) begin
           rfc_count[b] <= load_rfc_pb;
         end else begin
-          rfc_count[b] <= rfc_count[b] - 8'(rfc_count[b] != '0);
+          rfc_count[b] <= rfc_count[b] - 9'(rfc_count[b] != '0);
         end
       end
     end
diff -ru a/rtl/dfs_pkg.sv b/rtl/dfs_pkg.sv
--- a/rtl/dfs_pkg.sv
+++ b/rtl/dfs_pkg.sv
@@ -40,7 +40,7 @@
     logic [6:0]       t_rp;
     logic [6:0]       t_rc;
     logic [7:0]       t_rfc_pb;
-    logic [7:0]       t_rfc_ab;
+    logic [8:0]       t_rfc_ab;
     logic [15:0]      urgent_margin;
     logic [3:0]       read_interval;
     logic [7:0]       window_quota;
diff -ru a/rtl/dfs_regs.sv b/rtl/dfs_regs.sv
--- a/rtl/dfs_regs.sv
+++ b/rtl/dfs_regs.sv
@@ -28,7 +28,7 @@
   output cfg_t        cfg
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0DF5_0002;
+  localparam logic [31:0] ID_VALUE = 32'h0DF5_0003;
 
   // Register addresses
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -143,7 +143,7 @@
   logic [6:0]  t_rp;
   logic [6:0]  t_rc;
   logic [7:0]  t_rfc_pb;
-  logic [7:0]  t_rfc_ab;
+  logic [8:0]  t_rfc_ab;
   logic [15:0] urgent_margin;
   logic [3:0]  read_interval;
   logic [7:0]  window_quota;
@@ -207,7 +207,7 @@
       end
       ADDR_TIMING1: begin
         group_hit[GROUP_TIMING1] = 1'b1;
-        read_value = {16'd0, t_rfc_ab, t_rfc_pb};
+        read_value = {15'd0, t_rfc_ab, t_rfc_pb};
       end
       ADDR_SCHED: begin
         group_hit[GROUP_SCHED] = 1'b1;
@@ -299,10 +299,10 @@
 
   always_ff @(posedge group_clk[GROUP_TIMING0]) begin
     if (!rst_n) begin
-      t_rcd <= 7'd17;
-      t_ras <= 7'd38;
-      t_rp <= 7'd17;
-      t_rc <= 7'd55;
+      t_rcd <= 7'd19;
+      t_ras <= 7'd43;
+      t_rp <= 7'd19;
+      t_rc <= 7'd62;
     end else begin
       t_rcd <= access_data[6:0];
       t_ras <= access_data[14:8];
@@ -313,17 +313,17 @@
 
   always_ff @(posedge group_clk[GROUP_TIMING1]) begin
     if (!rst_n) begin
-      t_rfc_pb <= 8'd126;
-      t_rfc_ab <= 8'd252;
+      t_rfc_pb <= 8'd140;
+      t_rfc_ab <= 9'd280;
     end else begin
       t_rfc_pb <= access_data[7:0];
-      t_rfc_ab <= access_data[15:8];
+      t_rfc_ab <= access_data[16:8];
     end
   end
 
   always_ff @(posedge group_clk[GROUP_SCHED]) begin
     if (!rst_n) begin
-      urgent_margin <= 16'd384;
+      urgent_margin <= 16'd423;
       read_interval <= 4'd5;
       window_quota <= 8'd5;
     end else begin
@@ -353,8 +353,8 @@
 
   always_ff @(posedge group_clk[GROUP_PIXEL]) begin
     if (!rst_n) begin
-      pixel_ratio <= 16'h0184;
-      line_period <= 16'd6666;
+      pixel_ratio <= 16'h01AF;
+      line_period <= 16'd7407;
     end else begin
       pixel_ratio <= access_data[15:0];
       line_period <= access_data[31:16];
