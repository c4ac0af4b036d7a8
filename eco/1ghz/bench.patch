Bench patch of the 1 GHz grade (release 1.2)

Applied after release 1.1's bench patch to the grade's copy of the bench
(make grade-src). It changes what stands for the grade's clock: the
register table's ID and the reset values and masks of TIMING0, TIMING1,
SCHED and PIXEL, tRFCab as nine bits, and the figures that the bench had in
900 MHz cycles, each now derived from the reset values, the registers as
programmed or the period so that it gives the old figure at 1.111 ns:
second_row_change's margin and the cost of a further row change, the
backpressure run's TIMING0 and the conflict run's TIMING1 (their 900 MHz
times rounded up to whole cycles), the urgency runs' margins, the stall of
rebalance_behind, and the delays of the ring reset sweep's second part,
which move with the edge that ends the quiet time. Each of these hunks names
the row of the specification's table of the grade's reset values that it
follows. One hunk adds a phase to credit_cut that checks the pop order of
the ring heads, for a mutant that the grade's longer lines hide from
startup. The Dalby-DFS verification plan lists the hunks.

diff --git a/tb/dalby_dfs_tb.sv b/tb/dalby_dfs_tb.sv
index a98f1b1..61da676 100644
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
@@ -779,7 +784,9 @@ module dalby_dfs_tb;
   // start at the release of the core reset. The display's own timing gives
   // the true deadline, counted modulo the frame like the block's. The
   // estimate may be a few cycles early (the snapshot's crossing and the
-  // PIXEL ratio) and under a cycle late for every line ahead, so a field
+  // PIXEL ratio) and late by the PIXEL line period's error for every line
+  // ahead (0.6 cycles at 900 MHz, 1.8 in the 1 GHz grade against the
+  // display's 1.683 ns pixel clock), so a field
   // more than DEADLINE_FIELD_TOLERANCE cycles off is wrong, and a line that
   // skipped or counted twice a line of the frame is off by a whole line.
   localparam int DEADLINE_FIELD_TOLERANCE = 32;
@@ -2929,12 +2936,22 @@ module dalby_dfs_tb;
     end
   endtask
 
+  // A limit of so many 900 MHz cycles, in ns rounded up to whole cycles of
+  // the period run
+  function automatic int cycles_of_900(input int cycles);
+    return $rtoi($ceil(real'(cycles) * 1.111 / core_ns - 0.001));
+  endfunction
+
   // mc_cmd_ready low for long stretches, with other bank timing
   task automatic run_backpressure();
     ready_stretches = 1'b1;
     foreign_permille = 2;
     bring_up();
-    ring_write(REG_TIMING0, 32'h3D13_2A14);
+    // The limits of 0x3D13_2A14 at 900 MHz in ns, rounded up to whole
+    // cycles, so that every one stays above its reset value (0x4416_2F17 in
+    // the 1 GHz grade; specification, table of the grade's reset values, row
+    // TIMING0)
+    ring_write(REG_TIMING0, {1'b0, 7'(cycles_of_900(61)), 1'b0, 7'(cycles_of_900(19)), 1'b0, 7'(cycles_of_900(42)), 1'b0, 7'(cycles_of_900(20))});
     standard_planes(27'h2_0000, 18'd240);
     ring_write(REG_CTRL, 32'hF);
     start_display(500, 0);
@@ -2949,7 +2966,10 @@ module dalby_dfs_tb;
     refresh_permille = 2;
     refresh_all_period = 5000;
     bring_up();
-    ring_write(REG_TIMING1, 32'h0000_E670);
+    // tRFCpb 112 and tRFCab 230 cycles of 900 MHz in ns, rounded up to whole
+    // cycles: 0x0000_E670 at 900 MHz, 0x0001_007D in the 1 GHz grade
+    // (specification, table of the grade's reset values, row TIMING1)
+    ring_write(REG_TIMING1, 32'((cycles_of_900(230) << 8) | cycles_of_900(112)));
     standard_planes(27'h1_0000, 18'd240);
     ring_write(REG_CTRL, 32'hF);
     start_display(700, 0);
@@ -3196,7 +3216,7 @@ module dalby_dfs_tb;
   // Ring resets across a write of PIXEL. The host keeps running until the
   // reset takes effect, as another node of the ring would, and PIXEL is read
   // back after each case. In the first part the ring reset falls from
-  // before the send to after the response, in steps of a core cycle over
+  // before the send to after the response, in steps of 1.111 ns over
   // the two ring cycles that decide whether it takes effect before reg_req
   // rises or after the register block has captured the word. A write held
   // at the reset is lost without a response; it has landed whole if the
@@ -3259,14 +3279,20 @@ module dalby_dfs_tb;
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
@@ -3476,16 +3502,24 @@ module dalby_dfs_tb;
   // use, and urgency margins of more than a line, so that lines turn urgent
   // while their reads are picked.
   // Four planes of 240 bursts at CREDIT 15 with no credit moves and a margin
-  // of 12,000 cycles. At the restart the planes begin every line within
+  // of 1.8 line periods (12,000 cycles at 900 MHz). At the restart the planes begin every line within
   // credit at once, so the line table fills up to slot 14 with lines whose
   // reads are all still due, and lines cross the urgency limit while their
   // reads are picked. A wrong read count in any of the upper slots then
   // shows in the urgent bit.
+  // A margin given in 900 MHz cycles, as the same share of the line period
+  // that PIXEL holds (6,666 cycles at 900 MHz, 7,407 in the 1 GHz grade;
+  // specification, table of the grade's reset values, row PIXEL)
+  function automatic logic [31:0] line_margin(input int cycles);
+    int line_period = int'(register(REG_PIXEL) >> 16);
+    return 32'((cycles * line_period + 3333) / 6666);
+  endfunction
+
   task automatic run_table_full();
     rd_limit = 1'b1;
     bring_up();
     ring_write(REG_CREDIT, 32'h00FF_000F);
-    ring_write(REG_SCHED, 32'h0055_2EE0);
+    ring_write(REG_SCHED, 32'h0055_0000 | line_margin(12000));
     for (int plane = 0; plane < 4; plane++) begin
       program_plane(plane, 27'h09_0000 + 27'(plane) * 27'h1_0040, 18'd240, 10'd240);
     end
@@ -3511,7 +3545,7 @@ module dalby_dfs_tb;
     rd_limit = 1'b1;
     bring_up();
     ring_write(REG_CREDIT, urgency_steady_credit ? 32'h00FF_000C : 32'h0004_000F);
-    ring_write(REG_SCHED, 32'h0055_2EE0);
+    ring_write(REG_SCHED, 32'h0055_0000 | line_margin(12000));
     program_plane(0, 27'h09_0000, 18'd240, 10'd160);
     program_plane(1, 27'h0A_0040, 18'd240, 10'd80);
     program_plane(2, 27'h0B_0080, 18'd240, 10'd16);
@@ -3526,14 +3560,14 @@ module dalby_dfs_tb;
     // Every plane starts again at full width, with the credit split evenly
     // and a smaller margin, which grows again a line later
     ring_write(REG_CTRL, 32'h0);
-    ring_write(REG_SCHED, 32'h0055_1388);
+    ring_write(REG_SCHED, 32'h0055_0000 | line_margin(5000));
     for (int plane = 0; plane < 4; plane++) begin
       ring_write(REG_WIDTH + 12'(16 * plane), 32'd240);
     end
     ring_write(REG_CTRL, 32'hF);
     wait_line_start(109);
     urgency_hold = 1'b1;
-    ring_write(REG_SCHED, 32'h0055_1770);
+    ring_write(REG_SCHED, 32'h0055_0000 | line_margin(6000));
     #(100.0);
     urgency_hold = 1'b0;
     wait_line_start(110);
@@ -3547,7 +3581,8 @@ module dalby_dfs_tb;
   // bursts a line from column 0 of bank 13 (rank 0, bank group 3, bank 1),
   // a line of one descriptor that is all tail. It is enabled 300 pixel
   // clocks before line 601, so that the line is urgent from its first read
-  // by the reset SCHED (5 cycles a read and a margin of 384) while the later
+  // by the reset SCHED (5 cycles a read and a margin of 423 in the 1 GHz
+  // grade, row SCHED of the specification's table) while the later
   // lines of the other planes are not. The tail's RDs must then follow each
   // other every four cycles, and the line must meet its deadline, which one
   // RD in 16 cycles would miss.
@@ -3690,6 +3725,84 @@ module dalby_dfs_tb;
     ring_write(REG_CTRL, 32'hF);
     wait_line_start(108);
     wait_lines(0.05);
+    check_pop_order();
+  endtask
+
+  // Pop order of the ring heads. CREDIT 5 splits 2, 2 and 1 over planes 0
+  // to 2, so at every line start plane 2 begins a line one before the line
+  // that planes 0 and 1 begin. Planes 0 and 1 read 128 and 96 bursts a line
+  // from bank 0 of bank groups 0 to 3 of rank 0 and 0 to 2 of rank 1, one
+  // descriptor in each of rings 0 to 6, and plane 2 reads 32 bursts, in ring 7, 5 and then 3 at the three
+  // line starts checked. A window quota of zero holds the new descriptors
+  // in their rings over the line start, so that plane 2's head is due a
+  // line before every other head when the quota returns. The ring with the
+  // earliest head is popped first, and with the window empty the first
+  // command after that must be plane 2's (Dalby-DFS specification, sections
+  // Units and pipeline, Request rings and Window entries).
+
+  // Plane 2's burst address in the first line checked (rank 1, bank group
+  // 3, bank 0) and its stride of a row, two banks and two bank groups
+  localparam logic [26:0] POP_FIRST_ADDRESS = 27'h60_0260;
+  localparam int          POP_STRIDE = 1344;
+
+  bit          pop_watch = 1'b0;
+  bit          pop_seen = 1'b0;
+  logic [63:0] pop_first;
+
+  always @(posedge core_clk) begin
+    if (pop_watch && !pop_seen && mc_cmd_valid === 1'b1) begin
+      pop_seen = 1'b1;
+      pop_first = mc_cmd_data;
+    end
+  end
+
+  task automatic check_pop_order();
+    logic [31:0] sched = register(REG_SCHED);
+    logic [26:0] base;
+    logic [26:0] address;
+    int          enable_line;
+    int          line;
+    int          ring;
+
+    // New placement. Enabling a plane restarts it, so the planes come back
+    // two line starts later, when the lines begun within their credit are
+    // due.
+    ring_write(REG_CTRL, 32'h0);
+    ring_write(REG_CREDIT, 32'h00FF_0005);
+    program_plane(0, 27'h60_0000, 18'd1024, 10'd128);
+    program_plane(1, 27'h60_0200, 18'd1024, 10'd96);
+    enable_line = wrap_line(display_line + 2);
+    base = POP_FIRST_ADDRESS - 27'(wrap_line(enable_line + 2) * POP_STRIDE);
+    program_plane(2, base, 18'(POP_STRIDE), 10'd32);
+    wait_line_start(enable_line);
+    ring_write(REG_CTRL, 32'h7);
+    wait_lines(0.5);
+
+    // Quota off over the next line start, once the last one's lines are read
+    repeat (3) begin
+      ring_write(REG_SCHED, sched & 32'hF00F_FFFF);
+      line = wrap_line(display_line + 1);
+      wait_line_start(line);
+      pop_seen = 1'b0;
+      pop_watch = 1'b1;
+      wait_lines(0.1);
+      ring_write(REG_SCHED, sched);
+      wait_lines(0.3);
+      pop_watch = 1'b0;
+
+      address = base + 27'(wrap_line(line + 1) * POP_STRIDE);
+      ring = int'({address[9], address[6:5]});
+      if (!pop_seen) begin
+        fail($sformatf("no command after the window quota returned in line %0d", line));
+      end else begin
+        $display("INFO %s: first command after the window quota returned in line %0d: plane %0d line %0d, bank %0d",
+                 test_name, line, pop_first[34:33], pop_first[32:21], pop_first[61:57]);
+        if (int'(pop_first[34:33]) != 2 || int'(pop_first[32:21]) != wrap_line(line + 1)) begin
+          fail($sformatf("first command after the window quota returned is of plane %0d line %0d, not of plane 2 line %0d in ring %0d, whose head was due first",
+                         pop_first[34:33], pop_first[32:21], wrap_line(line + 1), ring));
+        end
+      end
+    end
   endtask
 
   // Until the display shows a position
@@ -3778,7 +3891,12 @@ module dalby_dfs_tb;
   // 2's line 105 is out of its credit until the scan line advances. A plane
   // that gains a line must read the line it reaches before the scan line
   // advances, because from then on the line is within its old credit.
-  localparam int BEHIND_STALL_END = 3300;
+  // The stall ends as many core cycles before the blanking as 3,300 pixel
+  // clocks into the line give at 900 MHz: 3,354 in the 1 GHz grade
+  // (specification, table of the grade's reset values, row PIXEL)
+  function automatic int behind_stall_end();
+    return H_ACTIVE - $rtoi(real'(H_ACTIVE - 3300) * core_ns / 1.111 + 0.5);
+  endfunction
 
   // The receiver of a move at the blanking of a line reads the line that
   // its new credit reaches before the next line starts
@@ -3830,7 +3948,7 @@ module dalby_dfs_tb;
     // Stall, then the move while later lines of the others are unread
     wait_display(102, 60);
     ready_hold = 1'b1;
-    wait_display(102, BEHIND_STALL_END);
+    wait_display(102, behind_stall_end());
     ready_hold = 1'b0;
     wait_display(102, H_ACTIVE - 1);
     for (int plane = 0; plane < 4; plane++) begin
@@ -3869,15 +3987,29 @@ module dalby_dfs_tb;
   // bank 13 at the crossing, the controller refreshes rank 0 right after a
   // RD once tRAS allows it, and later the other requester precharges the
   // bank after one of our RDs and opens another row. SCHED carries the
-  // reset margin raised by the 139 cycles of a further change, the last RD
+  // reset margin raised by the cost of a further change, the last RD
   // must go by the line's deadline less GUARD and MISSED must read 0.
-  // +margin=reset runs the same case with the reset margin of 384, and
-  // +margin=N with a margin of N cycles.
-  localparam int ROW_CHANGE_MARGIN = 384 + 139;
+  // +margin=reset runs the same case with the reset margin, and +margin=N
+  // with a margin of N cycles. The reset margin comes from SCHED's reset
+  // value and the further change from TIMING0 as programmed: 384 + 139 = 523
+  // at 900 MHz, 423 + 157 = 580 in the 1 GHz grade (specification, table
+  // of the grade's reset values, rows SCHED and further change).
+  function automatic int reset_margin();
+    return int'(register_reset[REG_SCHED[11:2]] & 32'hFFFF);
+  endfunction
+
+  // A further change costs the other requester's PRE and ACT, the
+  // controller's fix-up of our RD, and our PRE picked before the fix-up's
+  // report, which closes the row again. It is counted on the two RDs after
+  // the last one before the change, less their 4-cycle slots.
+  function automatic int further_change_cost();
+    int row_cycle = latest(t_rc(), t_ras() + t_rp());
+    return (t_rp() + 1) + row_cycle + t_rcd() + (row_cycle + 1 - t_rcd()) + (t_rcd() + 1) - 8;
+  endfunction
 
   task automatic run_second_row_change();
     string       margin_name = "";
-    int          margin = ROW_CHANGE_MARGIN;
+    int          margin = reset_margin() + further_change_cost();
     int          bank = 13;
     int          guard;
     int          lead;
@@ -3892,7 +4024,6 @@ module dalby_dfs_tb;
     int          after_refresh = -1;
     int          before_change = -1;
     int          change_loss = -1;
-    int          row_cycle;
     int          further_change;
     logic [16:0] row;
     logic [18:0] difference;
@@ -3901,7 +4032,7 @@ module dalby_dfs_tb;
     string       side;
 
     if ($value$plusargs("margin=%s", margin_name)) begin
-      margin = (margin_name == "reset") ? 384 : margin_name.atoi();
+      margin = (margin_name == "reset") ? reset_margin() : margin_name.atoi();
     end
     rd_limit = 1'b1;
     timed_fixups = 1'b1;
@@ -3996,12 +4127,7 @@ module dalby_dfs_tb;
     row_change = latest(t_ras() + 1 + t_rp() + 1, t_rc() + 1) + t_rcd() + 1;
     refresh_cost = t_rfc_ab() + 1 + 4 + t_rcd() + 1;
 
-    // A further change costs the other requester's PRE and ACT, the
-    // controller's fix-up of our RD, and our PRE picked before the fix-up's
-    // report, which closes the row again. It is counted on the two RDs after
-    // the last one before the change, less their 4-cycle slots.
-    row_cycle = latest(t_rc(), t_ras() + t_rp());
-    further_change = (t_rp() + 1) + row_cycle + t_rcd() + (row_cycle + 1 - t_rcd()) + (t_rcd() + 1) - 8;
+    further_change = further_change_cost();
     foreach (case_executed[index]) begin
       if (after_crossing < 0 && case_executed[index] >= crossing) begin
         after_crossing = case_executed[index] - crossing;
@@ -4398,7 +4524,7 @@ module dalby_dfs_tb;
     end
     standard_planes(27'h3_8000, 18'd240);
 
-    // The planes restart with at least 2,400 pixel clocks (3,600 cycles) to
+    // The planes restart with at least 2,400 pixel clocks (4.0 us) to
     // the next line's deadline, so that the first line is in reach
     while (display_hpos > H_TOTAL - 2400) begin
       @(posedge pix_clk);
