Bench patch of release 1.3

Applied after release 1.1's bench patch. The register table's ID becomes
0x0DF5_0004, and the pixel_reset entry gains the restart_sweep run. It
places the second of two restarts in each of 16 consecutive core cycles
around the cycle in which the offset multiplier picks the restarted plane,
the restart race of the design review (R46), and checks the address, line
and epoch of every RD of that plane after it.

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=backpressure +seed=2",
       "+test=conflict:late_events:refresh_reopen +seed=3",
       "+test=core_reset:short_core_reset:long_core_reset",
-      "+test=pixel_reset:double_restart",
+      "+test=pixel_reset:double_restart:restart_sweep",
       "+test=ring_reset:ring_reset_sweep",
       "+test=jump:frame_wrap",
       "+test=disable:reenable:rebalance_behind",
diff --git a/tb/dalby_dfs_tb.sv b/tb/dalby_dfs_tb.sv
--- a/tb/dalby_dfs_tb.sv
+++ b/tb/dalby_dfs_tb.sv
@@ -292,7 +292,7 @@
       register_reset[index] = 32'h0;
       register_mask[index] = 32'h0;
     end
-    define_register(REG_ID, 32'h0DF5_0002, 32'hFFFF_FFFF, 1'b0);
+    define_register(REG_ID, 32'h0DF5_0004, 32'hFFFF_FFFF, 1'b0);
     define_register(REG_CTRL, 32'h0, 32'h0000_000F, 1'b1);
     define_register(REG_MISSED, 32'h0, 32'h0000_FFFF, 1'b0);
     define_register(REG_COMMANDS, 32'h0, 32'hFFFF_FFFF, 1'b0);
@@ -4261,6 +4261,216 @@
     read_counters();
   endtask
 
+  // Restart in the cycle in which the offset multiplier picks the plane
+  // (design review, R46). A first pixel reset restarts all four planes, and
+  // the multiplier takes them in turn, plane 3 last, 40 cycles after the
+  // restart. A second pixel reset restarts them again at another line. From
+  // one step to the next its restart reaches the core domain one core cycle
+  // earlier against the first, over 16 cycles around plane 3's pick. Both
+  // restarts pass the same synchronisers, so their distance in core cycles
+  // does not depend on the synchronisers' latency. Every RD of plane 3 after
+  // the second restart must carry that restart's epoch, one of the lines it
+  // begins and that line's address. A plane that took its old next line into
+  // the multiplier reads the line 400 lines on instead.
+  localparam int          RACE_PLANE = 3;
+  localparam int          RACE_STEPS = 16;
+  localparam int          RACE_WIDTH = 32;
+  localparam logic [17:0] RACE_STRIDE = 18'd1024;
+  // Core cycles from the first restart to the second at the first step,
+  // eight cycles after plane 3's pick (three planes of 13 cycles and one more).
+  // Rounding to whole pixel clocks makes it seven to nine, so the pick falls
+  // on step 7, 8 or 9.
+  localparam int          RACE_DISTANCE = 48;
+
+  bit race_watch = 1'b0;
+  int race_step = -1;
+  int race_line = 0;
+  int race_epoch [4] = '{-1, -1, -1, -1};
+  int race_bursts [4] = '{0, 0, 0, 0};
+  int race_checked = 0;
+
+  // RDs at their transfer
+  always @(posedge core_clk) begin
+    if (race_watch && mc_cmd_valid === 1'b1 && mc_cmd_ready && mc_cmd_data[63:62] == CMD_RD) begin
+      race_read(mc_cmd_data);
+    end
+  end
+
+  function automatic void race_read(input logic [63:0] command);
+    int          plane = int'(command[34:33]);
+    int          line = int'(command[32:21]);
+    int          epoch = int'(command[0]);
+    int          ahead = wrap_line(line - race_line);
+    logic [26:0] burst = {command[56:40], command[61], command[58:57], command[60:59], command[39:35]};
+    logic [26:0] base = 27'(register(REG_BASE + 12'(16 * plane)));
+    logic [26:0] first = base + 27'(line) * 27'(RACE_STRIDE);
+    if (race_epoch[plane] < 0) begin
+      race_epoch[plane] = epoch;
+    end
+    if (plane != RACE_PLANE) begin
+      if (epoch == race_epoch[plane]) begin
+        race_bursts[plane]++;
+      end
+      return;
+    end
+    race_checked++;
+    if (epoch != race_epoch[plane]) begin
+      fail($sformatf("step %0d: RD of plane %0d line %0d carries epoch %0d, the restart at line %0d has epoch %0d",
+                     race_step, plane, line, epoch, race_line, race_epoch[plane]));
+    end else if (ahead < 1 || ahead > plane_credit[plane]) begin
+      fail($sformatf("step %0d: RD of plane %0d line %0d, not one of lines %0d to %0d that the restart at line %0d begins",
+                     race_step, plane, line, wrap_line(race_line + 1), wrap_line(race_line + plane_credit[plane]), race_line));
+    end else if (burst - first >= 27'(RACE_WIDTH)) begin
+      fail($sformatf("step %0d: RD of plane %0d line %0d epoch %0d at burst address 0x%07h, which is in line %0d, not in line %0d (0x%07h to 0x%07h)",
+                     race_step, plane, line, epoch, burst, (burst - base) / RACE_STRIDE, line, first, first + RACE_WIDTH - 1));
+    end
+    race_bursts[plane]++;
+  endfunction
+
+  // Until every plane has read the lines that its restart begins
+  task automatic wait_race_lines();
+    bit done;
+    int waited = 0;
+    do begin
+      @(posedge core_clk);
+      waited++;
+      done = 1'b1;
+      for (int plane = 0; plane < 4; plane++) begin
+        done &= race_bursts[plane] >= plane_credit[plane] * RACE_WIDTH;
+      end
+    end while (!done && waited < 3000);
+    if (!done) begin
+      fail($sformatf("step %0d: %0d, %0d, %0d and %0d bursts read 3000 cycles after the restart at line %0d, %0d a plane expected",
+                     race_step, race_bursts[0], race_bursts[1], race_bursts[2], race_bursts[3], race_line, plane_credit[0] * RACE_WIDTH));
+    end
+  endtask
+
+  // The core clock's next rising edge half a core period after a rising
+  // edge of the pixel clock. Its low phase is stretched once, by at most a
+  // pixel clock, so that every step starts from the same phase between the
+  // two clocks.
+  task automatic align_core_clock();
+    real low = core_low_ns;
+    real pixel_edge;
+    real fall;
+    real rise;
+    @(posedge pix_clk);
+    pixel_edge = $realtime;
+    @(posedge core_clk);
+    fall = $realtime + core_high_ns;
+    rise = pixel_edge + core_ns / 2.0;
+    while (rise < fall + low) begin
+      rise += PIX_NS;
+    end
+    #(core_high_ns / 2.0);
+    core_low_ns = rise - fall;
+    @(posedge core_clk);
+    #(core_high_ns / 2.0);
+    core_low_ns = low;
+  endtask
+
+  // The core clock held low for whole periods more after its next falling
+  // edge, which keeps its phase against the other clocks. No ring access may
+  // be open meanwhile, since the register handshake counts on core_clk being
+  // 7 to 30 times faster than ring_clk.
+  task automatic hold_core_clock(input int periods);
+    real low = core_low_ns;
+    for (int slot = 0; slot < 256; slot++) begin
+      if (op_open(slot)) begin
+        fail($sformatf("step %0d: core clock held while a ring access to 0x%03h is open", race_step, op_addr[slot][11:0]));
+      end
+    end
+    @(posedge core_clk);
+    #(core_high_ns / 2.0);
+    core_low_ns = low + real'(periods) * core_ns;
+    @(posedge core_clk);
+    #(core_high_ns / 2.0);
+    core_low_ns = low;
+  endtask
+
+  // Steps of one core cycle. The second pixel reset is asserted five pixel
+  // clocks after the display restarted, once the core has taken the first
+  // snapshot, and released RACE_DISTANCE core cycles after the first one,
+  // rounded to whole pixel clocks. While the pixel side is in reset, the
+  // core clock is held for one more period at each step.
+  task automatic run_restart_sweep();
+    int  distance = $rtoi(real'(RACE_DISTANCE) * core_ns / PIX_NS + 0.5);
+    int  line = 100;
+    int  far;
+    int  first_cycle;
+    real first_ns;
+    real release_ns;
+    bring_up();
+    race_epoch = '{-1, -1, -1, -1};
+    race_bursts = '{0, 0, 0, 0};
+    for (int plane = 0; plane < 4; plane++) begin
+      program_plane(plane, (27'(plane) << 20) | (27'(plane) << 5), RACE_STRIDE, 10'(RACE_WIDTH));
+    end
+    ring_write(REG_CTRL, 32'hF);
+    race_line = line;
+    race_watch = 1'b1;
+    start_display(line, 1000);
+    wait_race_lines();
+    race_watch = 1'b0;
+    race_checked = 0;
+    $display("INFO %s: epochs %0d %0d %0d %0d, second pixel reset released %0d pixel clocks after the first", test_name,
+             race_epoch[0], race_epoch[1], race_epoch[2], race_epoch[3], distance);
+
+    for (int step = 0; step < RACE_STEPS; step++) begin
+      race_step = step;
+      line = wrap_line(line + 10);
+      far = wrap_line(line + 400);
+      align_core_clock();
+
+      // First restart
+      @(posedge pix_clk);
+      #(0.3);
+      restart_line = far;
+      restart_hpos = 1000;
+      restart_after_reset = 1'b1;
+      pix_rst_n = 1'b0;
+      #(20.0 * PIX_NS);
+      pix_rst_n = 1'b1;
+      wait (!restart_after_reset);
+      first_cycle = cycle;
+      first_ns = $realtime;
+
+      // Second restart, after the hold
+      repeat (5) begin
+        @(posedge pix_clk);
+      end
+      #(0.3);
+      restart_line = line;
+      restart_after_reset = 1'b1;
+      pix_rst_n = 1'b0;
+      repeat (7) begin
+        @(posedge pix_clk);
+      end
+      hold_core_clock(step);
+      release_ns = first_ns + real'(distance - RESET_DONE_EDGE + 1) * PIX_NS + 0.3;
+      if (release_ns < $realtime) begin
+        fail($sformatf("step %0d: the core clock's hold ends %0.1f ns after the second pixel reset's release is due, too late for a core period of %0.3f ns",
+                       step, $realtime - release_ns, core_ns));
+        return;
+      end
+      #(release_ns - $realtime);
+      pix_rst_n = 1'b1;
+      wait (!restart_after_reset);
+      race_line = line;
+      race_bursts = '{0, 0, 0, 0};
+      race_watch = 1'b1;
+      $display("INFO %s: step %0d: core clock held %0d periods, display to line %0d at cycle %0d and to line %0d at cycle %0d",
+               test_name, step, step, far, first_cycle, line, cycle);
+      wait_race_lines();
+      race_watch = 1'b0;
+    end
+    $display("INFO %s: %0d RDs of plane %0d checked after the second restarts", test_name, race_checked, RACE_PLANE);
+    if (race_checked < RACE_STEPS * plane_credit[RACE_PLANE] * RACE_WIDTH) begin
+      fail($sformatf("%0d RDs of plane %0d checked after the second restarts, %0d expected", race_checked, RACE_PLANE,
+                     RACE_STEPS * plane_credit[RACE_PLANE] * RACE_WIDTH));
+    end
+  endtask
+
   // A short core reset against a register write. The host writes a value
   // into CTRL, then writes another, and a core reset pulse of 0.5 to 60 ns
   // falls at one of many times around the node's reg_req of that write:
@@ -4825,6 +5035,7 @@
         "second_row_change": run_second_row_change();
         "frame_wrap": run_frame_wrap();
         "double_restart": run_double_restart();
+        "restart_sweep": run_restart_sweep();
         "short_core_reset": run_short_core_reset();
         "long_core_reset": run_long_core_reset();
         "underrun": run_underrun();
