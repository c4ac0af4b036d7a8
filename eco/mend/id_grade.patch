--- a/rtl/dfs_regs.sv
+++ b/rtl/dfs_regs.sv
@@ -28,7 +28,7 @@
   output cfg_t        cfg
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0DF5_0003;
+  localparam logic [31:0] ID_VALUE = 32'h0DF5_0006;
 
   // Register addresses
   localparam logic [11:0] ADDR_ID = 12'h000;
