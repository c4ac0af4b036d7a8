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
