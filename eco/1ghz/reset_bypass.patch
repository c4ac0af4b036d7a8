diff -ru a/rtl/dfs_reset_sync.sv b/rtl/dfs_reset_sync.sv
--- a/rtl/dfs_reset_sync.sv
+++ b/rtl/dfs_reset_sync.sv
@@ -35,7 +35,12 @@
 
   // Test mode releases with the port. An OR rather than a multiplexer, because
   // synthesis adds a consensus term to a multiplexer through which the raw
-  // reset reaches every flop of the domain even with test_mode low.
-  assign rst_n = assert_sync | (test_mode & arst_n);
+  // reset reaches every flop of the domain even with test_mode low. The gated
+  // pin has a net of its own, which synthesis can keep, so that test_mode
+  // blocks the pin at one gate.
+  logic test_release;
+
+  assign test_release = test_mode & arst_n;
+  assign rst_n = assert_sync | test_release;
 
 endmodule
