Bench patch of the 1 GHz grade (release 1.2)

Applied after release 1.1's bench patch to the grade's copy of the bench
(make grade-src). It changes only what stands for the grade's clock: the
register table's ID and the reset values and masks of TIMING0, TIMING1,
SCHED and PIXEL, tRFCab as nine bits, the reset margin and the cost of a
further row change in second_row_change (from the register table's reset
values in place of 900 MHz numbers), and the delays of the ring reset
sweep's second part, which move with the edge that ends the quiet time.
Each hunk names the row of the specification's table of the grade's reset
values that it follows; the verification plan lists the hunks.

diff --git a/tb/dalby_dfs_tb.sv b/tb/dalby_dfs_tb.sv
index a98f1b1..69aa7c0 100644
--- a/tb/dalby_dfs_tb.sv
+++ b/tb/dalby_dfs_tb.sv
@@ -292,18 +292,21 @@ module dalby_dfs_tb;
       register_reset[index] = 32'h0;
       register_mask[index] = 32'h0;
     end
-    define_register(REG_ID, 32'h0DF5_0002, 32'hFFFF_FFFF, 1'b0);
+    // The 1 GHz grade's reset values and TIMING1's nine-bit tRFCab, as the
+    // specification's table of the grade's reset values gives them (rows ID,
+    // TIMING0, TIMING1, SCHED and PIXEL)
+    define_register(REG_ID, 32'h0DF5_0003, 32'hFFFF_FFFF, 1'b0);
     define_register(REG_CTRL, 32'h0, 32'h0000_000F, 1'b1);
     define_register(REG_MISSED, 32'h0, 32'h0000_FFFF, 1'b0);
     define_register(REG_COMMANDS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     define_register(REG_READS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     define_register(REG_UNDERRUN, 32'h0, 32'h0000_000F, 1'b1, 1'b1);
-    define_register(REG_TIMING0, 32'h3711_2611, 32'h7F7F_7F7F, 1'b1);
-    define_register(REG_TIMING1, 32'h0000_FC7E, 32'h0000_FFFF, 1'b1);
-    define_register(REG_SCHED, 32'h0055_0180, 32'h0FFF_FFFF, 1'b1);
+    define_register(REG_TIMING0, 32'h3E13_2B13, 32'h7F7F_7F7F, 1'b1);
+    define_register(REG_TIMING1, 32'h0001_188C, 32'h0001_FFFF, 1'b1);
+    define_register(REG_SCHED, 32'h0055_01A7, 32'h0FFF_FFFF, 1'b1);
     define_register(REG_RECENT, 32'h0000_0800, 32'h0000_FFFF, 1'b1);
     define_register(REG_CREDIT, 32'h0010_0008, 32'h00FF_000F, 1'b1);
-    define_register(REG_PIXEL, 32'h1A0A_0184, 32'hFFFF_FFFF, 1'b1);
+    define_register(REG_PIXEL, 32'h1CEF_01AF, 32'hFFFF_FFFF, 1'b1);
     define_register(REG_FRAME, 32'h08CA_0870, 32'h0FFF_0FFF, 1'b1);
     define_register(REG_GUARD, 32'h0000_0040, 32'h0000_FFFF, 1'b1);
     for (int plane = 0; plane < 4; plane++) begin
@@ -335,8 +338,10 @@ module dalby_dfs_tb;
     return int'(register(REG_TIMING1) & 32'hFF);
   endfunction
 
+  // tRFCab is TIMING1[16:8] in the grade (specification, table of the
+  // grade's reset values, row TIMING1)
   function automatic int t_rfc_ab();
-    return int'((register(REG_TIMING1) >> 8) & 32'hFF);
+    return int'((register(REG_TIMING1) >> 8) & 32'h1FF);
   endfunction
 
   function automatic int credit_total();
@@ -3259,14 +3264,20 @@ module dalby_dfs_tb;
     return coarse[phase - 18];
   endfunction
 
+  // Part 2's delays are placed about the edge that ends the quiet time,
+  // RESET_DONE_EDGE + QUIET_CYCLES core cycles after the release (147.8 ns
+  // at 900 MHz, 133 ns at 1 GHz): the 900 MHz delays move with that edge,
+  // and keep their steps and their distances from it in ns (specification,
+  // table of the grade's reset values, row of the quiet time).
   function automatic real quiet_delay(input int phase);
     real coarse [8] = '{112.4, 119.7, 126.1, 131.8, 164.6, 171.2, 178.9, 186.5};
+    real shift = (RESET_DONE_EDGE + QUIET_CYCLES) * (core_ns - 1.111);
     if (phase < 4) begin
-      return coarse[phase];
+      return coarse[phase] + shift;
     end else if (phase < 45) begin
-      return 136.3 + 0.6 * (phase - 4);
+      return 136.3 + 0.6 * (phase - 4) + shift;
     end
-    return coarse[phase - 41];
+    return coarse[phase - 41] + shift;
   endfunction
 
   task automatic run_ring_reset_sweep();
@@ -3547,7 +3558,7 @@ module dalby_dfs_tb;
   // bursts a line from column 0 of bank 13 (rank 0, bank group 3, bank 1),
   // a line of one descriptor that is all tail. It is enabled 300 pixel
   // clocks before line 601, so that the line is urgent from its first read
-  // by the reset SCHED (5 cycles a read and a margin of 384) while the later
+  // by the reset SCHED (5 cycles a read and a margin of 423) while the later
   // lines of the other planes are not. The tail's RDs must then follow each
   // other every four cycles, and the line must meet its deadline, which one
   // RD in 16 cycles would miss.
@@ -3871,13 +3882,27 @@ module dalby_dfs_tb;
   // bank after one of our RDs and opens another row. SCHED carries the
   // reset margin raised by the 139 cycles of a further change, the last RD
   // must go by the line's deadline less GUARD and MISSED must read 0.
-  // +margin=reset runs the same case with the reset margin of 384, and
-  // +margin=N with a margin of N cycles.
-  localparam int ROW_CHANGE_MARGIN = 384 + 139;
+  // +margin=reset runs the same case with the reset margin, and +margin=N
+  // with a margin of N cycles. The reset margin and the cost of a further
+  // change come from the reset values of SCHED and TIMING0: 384 + 139 = 523
+  // at 900 MHz, 423 + 157 = 580 in the 1 GHz grade (specification, table
+  // of the grade's reset values, rows SCHED and further change).
+  function automatic int reset_margin();
+    return int'(register_reset[REG_SCHED[11:2]] & 32'hFFFF);
+  endfunction
+
+  function automatic int reset_further_change();
+    int rcd = int'(register_reset[REG_TIMING0[11:2]] & 32'h7F);
+    int ras = int'((register_reset[REG_TIMING0[11:2]] >> 8) & 32'h7F);
+    int rp = int'((register_reset[REG_TIMING0[11:2]] >> 16) & 32'h7F);
+    int rc = int'((register_reset[REG_TIMING0[11:2]] >> 24) & 32'h7F);
+    int row_cycle = latest(rc, ras + rp);
+    return (rp + 1) + row_cycle + rcd + (row_cycle + 1 - rcd) + (rcd + 1) - 8;
+  endfunction
 
   task automatic run_second_row_change();
     string       margin_name = "";
-    int          margin = ROW_CHANGE_MARGIN;
+    int          margin = reset_margin() + reset_further_change();
     int          bank = 13;
     int          guard;
     int          lead;
@@ -3901,7 +3926,7 @@ module dalby_dfs_tb;
     string       side;
 
     if ($value$plusargs("margin=%s", margin_name)) begin
-      margin = (margin_name == "reset") ? 384 : margin_name.atoi();
+      margin = (margin_name == "reset") ? reset_margin() : margin_name.atoi();
     end
     rd_limit = 1'b1;
     timed_fixups = 1'b1;
