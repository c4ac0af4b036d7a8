diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=jump:frame_wrap",
       "+test=disable:reenable:rebalance_behind",
       "+test=startup:tail_bank:credit_cut:second_row_change",
-      "+test=registers",
+      "+test=registers:underrun",
       "+test=urgency:late_enable:urgency_steady:table_full"
     ],
     "timescale": "1ns/1ps"
diff --git a/tb/dalby_dfs_tb.sv b/tb/dalby_dfs_tb.sv
--- a/tb/dalby_dfs_tb.sv
+++ b/tb/dalby_dfs_tb.sv
@@ -55,6 +55,7 @@
   localparam logic [11:0] REG_MISSED = 12'h008;
   localparam logic [11:0] REG_COMMANDS = 12'h00C;
   localparam logic [11:0] REG_READS = 12'h010;
+  localparam logic [11:0] REG_UNDERRUN = 12'h014;
   localparam logic [11:0] REG_TIMING0 = 12'h020;
   localparam logic [11:0] REG_TIMING1 = 12'h024;
   localparam logic [11:0] REG_SCHED = 12'h028;
@@ -209,6 +210,18 @@
   int tail_refusals = 0;
   bit tail_watch = 1'b0;
 
+  // Lines that the block counts as missed by its own estimate: the last RD
+  // of the line goes after the deadline field that it carries, in the
+  // block's cycles. The bench's cycle count may be off the block's by a few
+  // cycles, so a line within MISS_BAND cycles of its field may be counted
+  // or not.
+  localparam int MISS_BAND = 8;
+
+  int         estimate_missed = 0;
+  int         estimate_missed_plane [4] = '{0, 0, 0, 0};
+  int         estimate_unsure = 0;
+  logic [3:0] underrun_possible = 4'h0;
+
   // Deadline fields of RDs against the display's own timing
   bit deadline_field_check = 1'b1;
   int deadline_fields = 0;
@@ -248,10 +261,14 @@
   logic [31:0] register_before_reset [0:1023];
   bit          register_known [0:1023];
   bit          register_writable [0:1023];
+  // Written ones clear bits, written zeros leave them
+  bit          register_clear_on_one [0:1023];
 
-  function automatic void define_register(input logic [11:0] offset, input logic [31:0] reset_value, input logic [31:0] mask, input bit writable);
+  function automatic void define_register(input logic [11:0] offset, input logic [31:0] reset_value, input logic [31:0] mask, input bit writable,
+                                          input bit clear_on_one = 1'b0);
     register_known[offset[11:2]] = 1'b1;
     register_writable[offset[11:2]] = writable;
+    register_clear_on_one[offset[11:2]] = clear_on_one;
     register_reset[offset[11:2]] = reset_value;
     register_mask[offset[11:2]] = mask;
   endfunction
@@ -271,14 +288,16 @@
     for (int index = 0; index < 1024; index++) begin
       register_known[index] = 1'b0;
       register_writable[index] = 1'b0;
+      register_clear_on_one[index] = 1'b0;
       register_reset[index] = 32'h0;
       register_mask[index] = 32'h0;
     end
-    define_register(REG_ID, 32'h0DF5_0001, 32'hFFFF_FFFF, 1'b0);
+    define_register(REG_ID, 32'h0DF5_0002, 32'hFFFF_FFFF, 1'b0);
     define_register(REG_CTRL, 32'h0, 32'h0000_000F, 1'b1);
     define_register(REG_MISSED, 32'h0, 32'h0000_FFFF, 1'b0);
     define_register(REG_COMMANDS, 32'h0, 32'hFFFF_FFFF, 1'b0);
     define_register(REG_READS, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    define_register(REG_UNDERRUN, 32'h0, 32'h0000_000F, 1'b1, 1'b1);
     define_register(REG_TIMING0, 32'h3711_2611, 32'h7F7F_7F7F, 1'b1);
     define_register(REG_TIMING1, 32'h0000_FC7E, 32'h0000_FFFF, 1'b1);
     define_register(REG_SCHED, 32'h0055_0180, 32'h0FFF_FFFF, 1'b1);
@@ -942,6 +961,9 @@
     line_map[plane][seg][slot][offset[9:0]] = 1'b1;
     line_count[plane][seg][slot]++;
     line_last_read[plane][seg][slot] = cycle;
+    if (line_count[plane][seg][slot] == segment_width[plane][seg]) begin
+      line_read_out(plane, command[20:2]);
+    end
     if (!segment_read[plane][seg]) begin
       segment_read[plane][seg] = 1'b1;
       if (report_restarts) begin
@@ -966,6 +988,27 @@
     end
   endfunction
 
+  // Cycles from a deadline field to the transfer at the next core edge, in
+  // the block's own count
+  function automatic int cycles_late(input logic [18:0] deadline, input int transfer_cycle);
+    logic [18:0] difference = 19'(transfer_cycle - core_now_base) - deadline;
+    return difference[18] ? int'(difference) - 524288 : int'(difference);
+  endfunction
+
+  function automatic void line_read_out(input int plane, input logic [18:0] deadline);
+    int late = cycles_late(deadline, cycle);
+    if (late > -MISS_BAND) begin
+      underrun_possible[plane] = 1'b1;
+    end
+    if (late > -MISS_BAND && late <= MISS_BAND) begin
+      estimate_unsure++;
+    end
+    if (late > MISS_BAND) begin
+      estimate_missed++;
+      estimate_missed_plane[plane]++;
+    end
+  endfunction
+
   // Bursts still to read in the lines within credit
   function automatic int bursts_in_credit();
     int id;
@@ -1384,6 +1427,25 @@
   int          ready_left = 0;
   int          next_refresh_all = 0;
 
+  // Transfers placed by a run: with hold_all every command, and with
+  // hold_plane >= 0 every RD of that plane that is late by the deadline it
+  // carries, waits in the port until the edge where cycle becomes
+  // release_cycle
+  bit          hold_all = 1'b0;
+  int          hold_plane = -1;
+  int          release_cycle = -1;
+  int          released_cycle = -1;
+  logic [63:0] released_command;
+  // Plane of the command offered in the cycle after the release, -1 for none
+  int          released_next_plane = -1;
+
+  function automatic bit late_read_offered(input int plane);
+    if (mc_cmd_valid !== 1'b1 || mc_cmd_data[63:62] != CMD_RD || int'(mc_cmd_data[34:33]) != plane) begin
+      return 1'b0;
+    end
+    return cycles_late(mc_cmd_data[20:2], cycle + 1) > MISS_BAND;
+  endfunction
+
   initial begin
     for (int bank = 0; bank < 32; bank++) begin
       bank_open[bank] = 1'b0;
@@ -1767,6 +1829,10 @@
       end
     end
 
+    if (cycle == release_cycle) begin
+      released_cycle = cycle;
+      released_command = command;
+    end
     last_transfer_cycle = cycle;
     for (int index = 3; index > 0; index--) begin
       transfer_history[index] = transfer_history[index - 1];
@@ -1878,6 +1944,10 @@
     if (core_fall_edges == RESET_TAKES_EDGE && cycle > 4) begin
       commands = 0;
       reads = 0;
+      estimate_missed = 0;
+      estimate_unsure = 0;
+      estimate_missed_plane = '{0, 0, 0, 0};
+      underrun_possible = 4'h0;
       reset_registers();
       enabled = 4'h0;
       split_credit();
@@ -1942,6 +2012,12 @@
     if (rd_limit && mc_cmd_valid === 1'b1 && mc_cmd_data[63:62] == CMD_RD && cycle + 1 - last_read_cycle < 4) begin
       ready_now = 1'b0;
     end
+    if (released_cycle == cycle && cycle == release_cycle) begin
+      released_next_plane = (mc_cmd_valid === 1'b1) ? int'(mc_cmd_data[34:33]) : -1;
+    end
+    if (hold_all || (hold_plane >= 0 && late_read_offered(hold_plane))) begin
+      ready_now = cycle + 1 == release_cycle;
+    end
     // The controller goes on taking commands through the first edges of a
     // core reset, while the block still runs
     if (ready_hold || cycle + 1 <= fixup_busy_until) begin
@@ -2180,7 +2256,11 @@
         fail($sformatf("ring %s answered with data 0x%08h, not the data written 0x%08h", what, data, op_data[slot]));
       end
       if (core_assert_ns <= taken) begin
-        register_value[index] = op_data[slot] & register_mask[index];
+        if (register_clear_on_one[index]) begin
+          register_value[index] = register_value[index] & ~op_data[slot] & register_mask[index];
+        end else begin
+          register_value[index] = op_data[slot] & register_mask[index];
+        end
       end
       return;
     end
@@ -2199,6 +2279,15 @@
       end
       return;
     end
+    // A flag may be set only for a plane with a line that the block may have
+    // counted as missed since the core reset
+    if (offset == REG_UNDERRUN && core_assert_ns <= taken) begin
+      if ((data & ~32'(underrun_possible)) != register_value[index]) begin
+        fail($sformatf("ring %s gave 0x%08h, expected 0x%08h with only flags 0x%0h allowed besides", what, data, register_value[index],
+                       underrun_possible));
+      end
+      return;
+    end
     // A done answer to a request taken before a core reset comes from the
     // registers as they were before it
     expected = ((core_assert_ns > taken) ? register_before_reset[index] : register_value[index]) & register_mask[index];
@@ -2468,6 +2557,9 @@
     for (int bank = 0; bank < 32; bank++) begin
       reopen_watch[bank] = 1'b0;
     end
+    hold_all = 1'b0;
+    hold_plane = -1;
+    release_cycle = -1;
     refresh_hold = 1'b1;
     #(300.0);
     pix_rst_n = 1'b0;
@@ -2569,6 +2661,10 @@
     measure_unread = 0;
     missed_lines = 0;
     checked_lines = 0;
+    estimate_missed = 0;
+    estimate_unsure = 0;
+    estimate_missed_plane = '{0, 0, 0, 0};
+    underrun_possible = 4'h0;
     margin_low = 1000000;
     margin_plane = -1;
     margin_line = -1;
@@ -2654,6 +2750,10 @@
     ready_level = 1'b1;
     ready_left = 0;
     next_refresh_all = 0;
+    hold_all = 1'b0;
+    hold_plane = -1;
+    release_cycle = -1;
+    released_cycle = -1;
 
     // Ring host
     for (int index = 0; index < 256; index++) begin
@@ -3980,7 +4080,7 @@
     // Addresses outside the map and read-only registers
     for (int index = 0; index < 10; index++) begin
       case (index)
-        0: offset = 12'h014;
+        0: offset = 12'h044;
         1: offset = 12'h018;
         2: offset = 12'h01C;
         3: offset = 12'h040;
@@ -4317,6 +4417,336 @@
              test_name, checked_lines - checked_before, missed & 32'hFFFF);
   endtask
 
+  // UNDERRUN (release 1.1). Plane 2 reads one burst a line and the other
+  // planes 16, with CREDIT 15 and no credit moves. Plane 2 gets its late
+  // lines from GUARD: the bench sets it to 65,535 cycles, enables the plane,
+  // which begins its four lines of credit with deadline fields about 40,000
+  // cycles past, and puts GUARD back before any other plane begins a line.
+  // The controller holds every late RD of plane 2 in the port and releases
+  // one at a time at an edge of the run's choice, so every line counted as
+  // missed has a known transfer.
+  //
+  // In a trial the host sends one ring access and the held RD goes d core
+  // edges after the first core edge that follows the send. A read returns
+  // what the registers held before the edge that serves it, so it sees the
+  // line up to some d and not from d0 on, where the line is counted at the
+  // serving edge itself. COMMANDS gives a first d0 without late lines. A
+  // read of the flag at d0 - 1 that sees the line and one at d0 that does
+  // not pin it for the flag, and a write of ones at d0 is then served at
+  // the edge that counts the line.
+  localparam int UNDERRUN_PLANE = 2;
+
+  int underrun_lines = 0;
+  int underrun_batches = 0;
+  int underrun_left = 0;
+
+  // One access against one released transfer. The access is queued at a
+  // falling ring edge, so the host sends it at the next rising edge.
+  task automatic timed_access(input logic [1:0] kind, input logic [11:0] offset, input logic [31:0] data, input int delay,
+                              output logic [31:0] answer);
+    int slot;
+    if (mc_cmd_valid !== 1'b1) begin
+      fail("no command waits in the port for a timed access");
+    end
+    released_cycle = -1;
+    released_next_plane = -1;
+    @(negedge ring_clk);
+    slot = queue_access(kind, offset, data);
+    op_run_judged[slot] = 1'b1;
+    wait (op_state[slot] != OP_QUEUED);
+    release_cycle = cycle + 1 + delay;
+    wait_access(slot);
+    answer = op_read[slot];
+    if (op_retries[slot] != 0 || op_read_kind[slot] != SLOT_DONE) begin
+      fail($sformatf("timed access to 0x%03h was retried %0d times or answered with kind %0d", offset, op_retries[slot], op_read_kind[slot]));
+    end
+    if (released_cycle != release_cycle) begin
+      fail($sformatf("the held command did not go at cycle %0d", release_cycle));
+    end
+    release_cycle = -1;
+  endtask
+
+  task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected, input string after);
+    int slot = queue_access(SLOT_READ, offset, 32'h0);
+    op_run_judged[slot] = 1'b1;
+    wait_access(slot);
+    if (op_read_kind[slot] != SLOT_DONE || op_read[slot] !== expected) begin
+      fail($sformatf("read of 0x%03h %s gave kind %0d data 0x%08h, expected 0x%08h", offset, after, op_read_kind[slot], op_read[slot], expected));
+    end
+  endtask
+
+  task automatic expect_write_done(input logic [11:0] offset, input logic [31:0] data);
+    int slot = queue_access(SLOT_WRITE, offset, data);
+    op_run_judged[slot] = 1'b1;
+    wait_access(slot);
+    if (op_read_kind[slot] != SLOT_DONE || op_read[slot] !== data) begin
+      fail($sformatf("write of 0x%08h to 0x%03h answered with kind %0d data 0x%08h", data, offset, op_read_kind[slot], op_read[slot]));
+    end
+  endtask
+
+  task automatic wait_offered(input int plane, input int limit, output bit found);
+    int start = cycle;
+    found = 1'b0;
+    while (cycle - start < limit) begin
+      @(negedge core_clk);
+      if ((plane < 0 && mc_cmd_valid === 1'b1) || (plane >= 0 && late_read_offered(plane))) begin
+        found = 1'b1;
+        return;
+      end
+    end
+  endtask
+
+  // Whether a read of COMMANDS sees a transfer released at offset delay
+  task automatic commands_probe(input int delay, output bit seen);
+    bit          found;
+    int          previous;
+    logic [31:0] answer;
+    wait_offered(-1, 2000, found);
+    if (!found) begin
+      fail("no command offered for the COMMANDS probe");
+    end
+    previous = commands;
+    timed_access(SLOT_READ, REG_COMMANDS, 32'h0, delay, answer);
+    seen = answer == 32'(previous + 1);
+    if (answer != 32'(previous) && !seen) begin
+      fail($sformatf("COMMANDS read %0d around a transfer held alone, the controller counted %0d before it", answer, previous));
+    end
+  endtask
+
+  task automatic find_commands_offset(output int offset);
+    int low = 1;
+    int high = 64;
+    int middle;
+    bit seen;
+    hold_all = 1'b1;
+    commands_probe(high, seen);
+    if (seen) begin
+      fail($sformatf("a read of COMMANDS saw a transfer %0d cycles after the send", high));
+    end
+    commands_probe(low, seen);
+    if (!seen) begin
+      fail($sformatf("a read of COMMANDS missed a transfer %0d cycle after the send", low));
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      commands_probe(middle, seen);
+      if (seen) begin
+        low = middle;
+      end else begin
+        high = middle;
+      end
+    end
+    hold_all = 1'b0;
+    offset = high;
+  endtask
+
+  // Plane 2 begins its credit of late lines and is disabled again, so that
+  // it begins no line after them. The other planes begin their lines while
+  // it is disabled, under the reset GUARD.
+  task automatic begin_late_lines(input int plane);
+    if (display_hpos > H_TOTAL - 1200 || display_line >= V_ACTIVE - 8) begin
+      wait_line_start(wrap_line(display_line + 1));
+    end
+    if (enabled[plane]) begin
+      ring_write(REG_CTRL, 32'hF & ~(32'h1 << plane));
+      #(300.0);
+    end
+    underrun_batches++;
+    ring_write(REG_GUARD, 32'h0000_FFFF);
+    ring_write(REG_CTRL, 32'hF);
+    underrun_left = plane_credit[plane];
+    #(300.0);
+    ring_write(REG_GUARD, 32'h0000_0040);
+    ring_write(REG_CTRL, 32'hF & ~(32'h1 << plane));
+  endtask
+
+  // One late line of the plane held at the head of the port
+  task automatic late_line(input int plane);
+    bit found;
+    if (underrun_left == 0) begin
+      begin_late_lines(plane);
+    end
+    wait_offered(plane, 2000, found);
+    if (!found) begin
+      fail($sformatf("no late RD of plane %0d in the port, %0d of its late lines left", plane, underrun_left));
+    end
+  endtask
+
+  // A line of the plane counted with an access at offset delay; the answer
+  // and the counts before the transfer
+  task automatic late_trial(input int plane, input logic [1:0] kind, input logic [11:0] offset, input logic [31:0] data, input int delay,
+                            output logic [31:0] answer, output int missed_before);
+    string access = (kind == SLOT_WRITE) ? "write" : "read";
+    late_line(plane);
+    missed_before = estimate_missed;
+    timed_access(kind, offset, data, delay, answer);
+    underrun_lines++;
+    underrun_left--;
+    $display("INFO %s: %s of 0x%03h at offset %0d: plane %0d line %0d last RD at cycle %0d, next command of plane %0d; answer 0x%08h",
+             test_name, access, offset, delay, released_command[34:33], released_command[32:21],
+             released_cycle, released_next_plane, answer);
+    if (int'(released_command[34:33]) != plane || estimate_missed != missed_before + 1) begin
+      fail($sformatf("the command released at cycle %0d, 0x%016h, is not a late line of plane %0d", released_cycle, released_command, plane));
+    end
+  endtask
+
+  task automatic run_underrun();
+    int          plane = UNDERRUN_PLANE;
+    logic [31:0] flag = 32'h1 << plane;
+    logic [31:0] answer;
+    int          counted;
+    int          commands_offset;
+    int          offset;
+    int          tries;
+    int          lower_cycle;
+    int          upper_cycle;
+    int          write_cycle;
+    bring_up();
+    deadline_field_check = 1'b0;
+    urgency_hold = 1'b1;
+    ring_write(REG_CREDIT, 32'h00FF_000F);
+    for (int other = 0; other < 4; other++) begin
+      program_plane(other, 27'h0C_0000 + 27'(other) * 27'h1_0040, 18'd240, (other == plane) ? 10'd1 : 10'd16);
+    end
+    ring_write(REG_CTRL, 32'hF);
+    start_display(100, 0);
+
+    find_commands_offset(commands_offset);
+    $display("INFO %s: a read sent at a ring edge sees a transfer up to %0d core edges after it (COMMANDS)", test_name, commands_offset - 1);
+    hold_plane = plane;
+
+    // The flag's offset: a read at offset - 1 sees the line, one at offset not
+    offset = commands_offset;
+    tries = 0;
+    do begin
+      late_trial(plane, SLOT_READ, REG_UNDERRUN, 32'h0, offset - 1, answer, counted);
+      lower_cycle = released_cycle;
+      if (answer == 32'h0) begin
+        offset--;
+      end else if (answer != flag) begin
+        fail($sformatf("UNDERRUN read 0x%08h after a late line of plane %0d only", answer, plane));
+      end
+      tries++;
+    end while (answer == 32'h0 && tries < 3);
+    if (answer != flag) begin
+      fail($sformatf("no offset within three cycles below the COMMANDS offset %0d gave a read of UNDERRUN that saw the line", commands_offset));
+    end
+
+    // Writing 0 leaves the flag, and a one clears only its own flag
+    expect_register(REG_UNDERRUN, flag, "after a late line");
+    expect_write_done(REG_UNDERRUN, 32'h0);
+    expect_register(REG_UNDERRUN, flag, "after a write of 0");
+    expect_write_done(REG_UNDERRUN, 32'hFFFF_FFF0 | (32'hF & ~flag));
+    expect_register(REG_UNDERRUN, flag, "after a write of ones to the other flags");
+    expect_write_done(REG_UNDERRUN, flag);
+    expect_register(REG_UNDERRUN, 32'h0, "after a write of 1 to the flag");
+
+    // Read at the edge that counts the line
+    tries = 0;
+    do begin
+      late_trial(plane, SLOT_READ, REG_UNDERRUN, 32'h0, offset, answer, counted);
+      upper_cycle = released_cycle;
+      if (answer == flag) begin
+        offset++;
+        expect_write_done(REG_UNDERRUN, flag);
+      end else if (answer != 32'h0) begin
+        fail($sformatf("UNDERRUN read 0x%08h while a late line of plane %0d was counted", answer, plane));
+      end
+      tries++;
+    end while (answer == flag && tries < 3);
+    if (answer != 32'h0) begin
+      fail($sformatf("no offset within three cycles of the COMMANDS offset %0d gave a read of UNDERRUN before the flag", commands_offset));
+    end
+    expect_register(REG_UNDERRUN, flag, "after a read served as the line was counted");
+    $display("INFO %s: a read sees plane %0d's late line up to %0d core edges after the send (transfer at cycle %0d seen, at cycle %0d not)",
+             test_name, plane, offset - 1, lower_cycle, upper_cycle);
+
+    // Clear and set at one edge: the flag is set, and a write of 1 is
+    // served at the edge that counts the next late line. The two reads of
+    // MISSED after it pin that edge again, for MISSED.
+    late_trial(plane, SLOT_WRITE, REG_UNDERRUN, flag, offset, answer, counted);
+    write_cycle = released_cycle;
+    expect_register(REG_UNDERRUN, flag, "after a write of 1 served at the edge that counted a new late line");
+
+    // MISSED at the same edges
+    late_trial(plane, SLOT_READ, REG_MISSED, 32'h0, offset, answer, counted);
+    if (answer != 32'(counted)) begin
+      fail($sformatf("MISSED read %0d at the offset where UNDERRUN still read the flag as clear, %0d lines were counted before", answer, counted));
+    end
+    late_trial(plane, SLOT_READ, REG_MISSED, 32'h0, offset - 1, answer, counted);
+    if (answer != 32'(counted + 1)) begin
+      fail($sformatf("MISSED read %0d at the offset where UNDERRUN read the flag as set, %0d lines were counted by then", answer, counted + 1));
+    end
+    if (errors == 0) begin
+      $display("INFO %s: clear and set at one edge hit: write of 1 to flag %0d served at the edge that counted the line whose last RD went at cycle %0d (offset %0d), flag still set",
+               test_name, plane, write_cycle, offset);
+    end
+    expect_register(REG_MISSED, 32'(estimate_missed), "after the late lines");
+
+    // A write served the edge after the count clears the flag, and one
+    // served the edge before it leaves the flag set
+    late_trial(plane, SLOT_WRITE, REG_UNDERRUN, flag, offset - 1, answer, counted);
+    expect_register(REG_UNDERRUN, 32'h0, "after a write of 1 served the edge after a late line was counted");
+    late_trial(plane, SLOT_WRITE, REG_UNDERRUN, flag, offset + 1, answer, counted);
+    expect_register(REG_UNDERRUN, flag, "after a write of 1 served the edge before a late line was counted");
+
+    // The read at the counting edge once more, after the writes, with the
+    // last late line of a restart held while plane 0 is disabled. Planes 1
+    // and 3 then take its credit and begin lines that queue behind the held
+    // RD, and a flag taken from the plane of the next command would show.
+    while (underrun_left != 1) begin
+      expect_write_done(REG_UNDERRUN, flag);
+      late_trial(plane, SLOT_READ, REG_UNDERRUN, 32'h0, offset - 1, answer, counted);
+      if (answer != flag) begin
+        fail($sformatf("UNDERRUN read 0x%08h at offset %0d, after a late line of plane %0d only", answer, offset - 1, plane));
+      end
+    end
+    expect_write_done(REG_UNDERRUN, flag);
+    late_line(plane);
+    ring_write(REG_CTRL, 32'hF & ~(32'h1 << plane) & ~32'h1);
+    #(300.0);
+    late_trial(plane, SLOT_READ, REG_UNDERRUN, 32'h0, offset, answer, counted);
+    if (answer != 32'h0) begin
+      fail($sformatf("UNDERRUN read 0x%08h at offset %0d after the writes, the flag was set at that edge before", answer, offset));
+    end
+    if (released_next_plane < 0 || released_next_plane == plane) begin
+      fail($sformatf("the last late line was followed by a command of plane %0d, not of another plane", released_next_plane));
+    end
+    expect_register(REG_UNDERRUN, flag, $sformatf("after the last late line, followed by a command of plane %0d", released_next_plane));
+    hold_plane = -1;
+
+    // Plane 2 alone missed lines, and MISSED counted them all. The next
+    // line start checks the other planes' lines at their true deadlines.
+    wait_line_start(wrap_line(display_line + 1));
+    #(300.0);
+    $display("INFO %s: %0d late lines of plane %0d in %0d restarts, lines missed by plane: %0d %0d %0d %0d, %0d within %0d cycles of the deadline",
+             test_name, underrun_lines, plane, underrun_batches, estimate_missed_plane[0], estimate_missed_plane[1], estimate_missed_plane[2],
+             estimate_missed_plane[3], estimate_unsure, MISS_BAND);
+    for (int other = 0; other < 4; other++) begin
+      if (other != plane && estimate_missed_plane[other] != 0) begin
+        fail($sformatf("plane %0d missed %0d lines by the block's estimate, only plane %0d was to miss", other, estimate_missed_plane[other], plane));
+      end
+    end
+    if (estimate_missed_plane[plane] != underrun_lines || estimate_unsure != 0) begin
+      fail($sformatf("plane %0d missed %0d lines, %0d were released late", plane, estimate_missed_plane[plane], underrun_lines));
+    end
+    expect_register(REG_MISSED, 32'(estimate_missed), "at the end");
+    expect_register(REG_UNDERRUN, flag, "at the end");
+
+    // A core reset clears the flags
+    core_assert_ns = $realtime;
+    core_rst_n = 1'b0;
+    #(30.0);
+    core_release_ns = $realtime;
+    core_rst_n = 1'b1;
+    while ($realtime - core_release_ns < 40.0 * RING_NS) begin
+      @(posedge ring_clk);
+    end
+    expect_register(REG_UNDERRUN, 32'h0, "after a core reset");
+    expect_register(REG_MISSED, 32'h0, "after a core reset");
+    deadline_field_check = 1'b1;
+  endtask
+
   // Sequence, watchdog and verdict
 
   task automatic finish_run();
@@ -4397,6 +4827,7 @@
         "double_restart": run_double_restart();
         "short_core_reset": run_short_core_reset();
         "long_core_reset": run_long_core_reset();
+        "underrun": run_underrun();
         default: fail($sformatf("unknown run '%s'", test_name));
       endcase
     end
