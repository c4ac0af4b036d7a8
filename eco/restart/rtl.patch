--- a/rtl/dfs_fetch_addr_gen.sv
+++ b/rtl/dfs_fetch_addr_gen.sv
@@ -297,7 +297,9 @@
 
     // Requests to the arbiters. A plane disabled mid-line still finishes the
     // line, because its line start has already announced the burst count.
-    assign address_wait[p] = state == PLANE_ADDRESS;
+    // A plane that restarts in this cycle still holds its old next line, so
+    // the multiplier takes it one cycle later.
+    assign address_wait[p] = state == PLANE_ADDRESS && !restart[p];
     assign want_start[p] = can_begin && !skip && order_first[p];
     assign want_emit[p] = state == PLANE_LINE && !ring_full[ring] && !restart[p] && order_first[p];
     assign in_line[p] = state == PLANE_LINE;
--- a/rtl/dfs_regs.sv
+++ b/rtl/dfs_regs.sv
@@ -28,7 +28,7 @@
   output cfg_t        cfg
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0DF5_0002;
+  localparam logic [31:0] ID_VALUE = 32'h0DF5_0004;
 
   // Register addresses
   localparam logic [11:0] ADDR_ID = 12'h000;
