Dalby-DFS verification plan
===========================

The top-level testbench ``dalby_dfs_tb`` checks the block at its ports only,
against the Dalby-DFS interface. It treats ``dalby_dfs`` as a black box: it
never looks inside the design, never overrides a parameter and writes no
files. Around the block it places the three parties that the block talks to,
a memory controller, a display pipe and the rest of the register ring, and a
scoreboard that knows which bursts must be read and by when. Each run is
chosen with ``+test=NAME`` (and ``+seed=N`` where it draws random numbers)
and ends with the line ``BENCH PASS``, or with ``BENCH FAIL`` after at least
one ``$error`` that names the run, the time, the core cycle and what went
wrong.

``+test=A:B`` runs A and then B in one simulation. Between the two the
bench stops the display with a pixel reset, clears the block with a core
reset of 30 ns and waits out the ring node's stretch, so B starts as it does
alone, from registers at their reset values. Sign-off allows twelve runs, so
the runs added since, ``ring_reset_sweep``, ``workload_seeds``,
``late_events``, ``tail_bank``, the three runs on planes enabled and
disabled in mid-frame, ``refresh_reopen``, ``rebalance_behind``,
``second_row_change``, ``underrun`` (release 1.1) and ``restart_sweep``
(release 1.3), follow related runs in the list:
``core_reset:short_core_reset:long_core_reset``,
``pixel_reset:double_restart`` (``pixel_reset:double_restart:restart_sweep``
in release 1.3), ``ring_reset:ring_reset_sweep``,
``jump:frame_wrap``, ``saturation:workload_seeds``,
``conflict:late_events:refresh_reopen``,
``disable:reenable:rebalance_behind``,
``startup:tail_bank:credit_cut:second_row_change``, ``registers:underrun``
(release 1.1) and
``urgency:late_enable:urgency_steady:table_full``. Each can also
be run alone.

The ``workload_seeds`` run goes further than a fresh start. Before each of
its seeds it holds all three resets low, stops the three clocks low and puts
every model and counter of the bench back as it is at time 0. The clocks
then start again with their phases of time 0, and the workload runs with
the new seed. The block then sees the same traffic as in a simulation of
``+test=workload +seed=N`` alone. Only its flops without a reset keep their
old values, and they must not matter. On the RTL before
the generator wrote lines in line order across the planes, the run fails
seeds 42, 46, 127 and 242 with the same lines and burst counts as the
separate simulations, and every seed gives the same smallest margin as its
separate simulation on the current RTL. Each seed runs only to the deadline
of line 1, where ``workload`` goes on to line 5. Every one of them has its
smallest margin on line 0, so nothing that the seeds were chosen for is
lost, and the run takes about six seconds less of the 40 seconds that
sign-off allows for all runs together.

Sign-off builds the bench in Verilator and runs it once for each entry of
the design's plusargs list, with ``+period_ns=1.111`` added for
``core_clk``. The make target ``bench`` does the same in Verilator, and a
second target runs the list in the four-state simulator. Both add the SRAM
and clock-gate models in ``tb/models`` and fail when any run fails. With
``SIM_SEED=N`` every entry runs with that seed in place of its own. Their
commands are in the make include under ``tools/``.

Clocks and resets
-----------------

``core_clk`` runs at the period given by ``+period_ns``, ``pix_clk`` at
1.683 ns and ``ring_clk`` at 10 ns, with unrelated phases. Every run starts
with the three resets low and releases the core and ring resets first.
The pixel reset is released once the planes are programmed, so every plane
starts from an empty line buffer.

Each reset passes a synchroniser of four flops, which retimes both its
assertion and its release. By the Dalby-DFS interface (section Resets) a
reset therefore takes effect at the third rising edge of the domain's clock
after the pin falls, and the domain runs on until then. The first cycle after
the reset is the one after the fifth rising edge after the pin rises. The
bench presents its accesses in exactly that cycle: the event after a core
reset, the new scanout position after a pixel reset, and the first ring slot
after a ring reset.

The bench keeps these edge counts in two constants, the edge at which a
reset takes effect (3) and the edge after which the first cycle begins (5).
The interface allows one edge more when the pin changes within a flop's
setup window. In simulation that is a pin edge at the very time of a clock
edge, and the bench then counts from the next clock edge, which gives the
later of the two.

A core reset pulse may be shorter than a core clock period. The synchroniser
catches any pulse, so the bench counts the first core edge after the pin falls
as the reset's first edge whether the pin is still low or not. The bench
takes the block's cycle count (``now``) as 0 at the fourth core edge after
the pin rises, when the synchroniser releases the domain.

Memory-controller model
-----------------------

The controller model keeps the state of all 32 banks (open or closed, open
row, and the cycles of the last ACT, PRE, open and close, and the end of any
refresh). Every transferred command is checked against that state with the
TIMING0 and TIMING1 values as programmed, counted at transfer:

* ACT only to a closed bank, tRP after the last PRE or close, tRC after the
  last ACT or open, and not during a refresh.
* RD only to a bank open on the command's row, tRCD after the ACT or open.
* PRE tRAS after the last ACT or open.

An event that the model presents at edge n reaches every pick from edge n+3
on (Dalby-DFS interface, section Bank events), so a command picked earlier
may be out of date. Seen at the port, that is a command transferred up to
edge n+3, or one of the first four commands transferred after it, counting
the transfers to every bank. The model keeps, for each bank, the edge of its
latest event and the transfers since that edge plus three, and only a
command inside that window may break a bank rule. The model then completes
it with the PRE and ACT it needs and counts a fix-up. Every command inside
the window, fixed up or not, has the state it leaves reported as an event
(same document, section Controller contract). The model's queue of reports has no limit,
so it never holds ``mc_cmd_ready`` low for want of room. A command outside
every window that breaks a rule fails the run. As an example, after a close
event presented at edge 1,000 with one transfer per cycle, a RD of the old
row transferred at edge 1,007 is fixed up and one at edge 1,008 fails.

The count alone is too wide after a quiet spell. A RD sent thousands of
cycles after a refresh that came while the port was empty is still among
the first four transfers, and a block that forgot the refresh and read the
bank without an ACT had its first four such RDs fixed up. A command enters
the port two cycles after its pick, so once ``mc_cmd_valid`` has been low at
an edge from n+4 on, every later command was picked after the event reached
the picks. From that edge a command that breaks a bank rule fails, in every
run. The reports still follow the count, which keeps the event traffic of
the runs as it was.

No event presented between the fall of ``core_rst_n`` and the first cycle
after the reset opens a window. The block ignores those from the edge where
the reset takes effect and forgets the earlier ones at that edge, where the
reset also closes every open window. From there every bank counts as open on
an unknown row: no command may reach it for tRC cycles after the release,
and its first command must be a PRE. Events that the model holds for a core
reset are presented from the edge where it takes effect.

The port must hold ``mc_cmd_data`` and ``mc_cmd_valid`` until the transfer,
and ``mc_cmd_valid`` must be low from the fourth core edge after the pin
falls until the first cycle after the reset. The model keeps taking commands
while the pin is low. A command transferred before the reset takes effect, or
at that edge, therefore updates the model's bank state, and the bench
forgets it with the block's counts and registers at the third edge.

The model drives ``mc_cmd_ready`` in one of three ways: always high, low for
an RD within four cycles of the last RD (the channel's data bus), or low for
random stretches of 1 to 320 cycles. It presents events at most one per
cycle, fix-ups first. Another requester opens and closes random banks and
issues per-bank and all-bank refreshes, each legal against the true bank
state. In the conflict run it also aims at the command just offered: it
opens another row in the bank of an ACT, or closes or refreshes the bank of
an RD, in the cycle before the transfer. Idle event and ring fields carry
random values that the block must ignore.

In all of the above the model changes a bank in the cycle in which it
presents the event. With late events on (the ``late_events`` run) it
presents the event of another requester's change 1 to 24 cycles after the
change instead, and our commands transferred in between execute against the
changed bank. Every event then waits in one queue in execution order, the
reports of our own commands included, so a report never overtakes the event
of an earlier change. A command to a bank with an event still in that queue
was picked before the event reached the picks. It may be out of date and
is fixed up if it breaks a rule, and the state it leaves is reported in
either case. From the event's presentation on, the window above applies.
This is the order that the message model found (R15). The controller takes
another requester's ACT Z and PRE of bank B, our ACT R of B then executes
as issued, and the events for Z come after it. Without the report of the
state that our ACT left, the block ends with B closed while it is open on
R. Its next ACT R then reaches an open bank, outside every window.

The bench switch ``+omit_stale_reports`` makes the controller report only
the commands that it fixed up, as the contract was first planned. It is
used only by the make target ``late-events-cases``, which runs
``late_events`` with the arguments in
``tests/cases/stale_report_missing.args`` and passes only if the run fails
on such an ACT (the pattern in ``tests/cases/stale_report_missing.expected``).
It does, on the first order built::

    late_events: ACT to bank 20 row 0x00124 while the bank is open on row
    0x00124 (offered from cycle 2162, previous transfer at cycle 2161; last
    event for the bank: kind 0 at cycle 2031, 128 transfers since it reached
    the picks)

Everywhere else a fix-up takes effect at once, which costs the block
nothing when another requester's change races with one of its commands. The
``second_row_change`` run needs the true cost, so there the controller
completes a fix-up in the bank's own time. An out-of-date ACT or RD gets the
PRE and ACT it needs at the first cycles that tRAS, tRP, tRC and any refresh
allow, ``mc_cmd_ready`` stays low until the command has executed, and the
open row is reported when its ACT executes. That controller reports only
the commands that the narrower window excuses. Each report restarts the
block's counters, and in a quiet port reports by the count alone would
follow one another from one RD to the next.

Display model
-------------

The display pipe scans a 4K60 frame (3840 x 2160 active, 4400 x 2250 total)
on ``pix_clk`` and drives ``dp_line``, ``dp_hpos``, ``dp_hblank`` and
``dp_vblank``. Each plane has a line buffer of 4 bytes a pixel, so a full
line is 240 bursts. The buffer fills by one burst for each RD of the plane's
current restart and drains by one burst every 16 active pixels up to the
plane's width. ``dp_fill`` gives the level in sixteenths of a line (15 bursts
each). A pixel reset stops the display and its buffers empty. The display
then starts again at a position chosen by the run. A run can also set the
levels that ``dp_fill`` reports, as ``rebalance_behind`` does to choose
which plane gives a line of credit at a blanking interval and which
receives it. The buffers are counted as before.

The deadline of line L is the core cycle at which the display drives
``dp_line`` = L and ``dp_hpos`` = 0. The bench measures it from its own
pixel timing. At that moment every expected line L must have all its bursts
read, or the line counts as missed and the run fails.

Scoreboard
----------

Each plane fetches in segments, one per restart. A segment starts when the
display starts after a pixel reset, when the position jumps, and when the
plane is enabled. The lines expected in a segment are those after the
restart snapshot's line, in the active area, and within reach of the
deadlines that the run passes. The bench cannot see which snapshot the block
took, so it allows for the display moving 64 pixel clocks after a reset or
jump and 300 ns after a CTRL write, and a line that may fall either side of
the restart is optional: it must be read completely and in time if it is
started at all.

Every RD is matched by its plane, line and epoch bit to the current segment,
or to the previous one when that was disabled or when the command was first
offered within 200 cycles of the restart. When two restarts come within 200
cycles, a RD with the current epoch may belong to the segment before the
previous one, if its line fits there, no RD of a later segment has gone yet,
and either its line does not fit the current segment or it was first offered
within 30 cycles of the position change. No RD of a restart can come sooner:
the snapshot shows the position 5 cycles late and takes 10 cycles to use,
the line offset takes 12 and a descriptor 4 to pass an empty ring. Its burst address must be one of
the WIDTH bursts of its line, (BASE + L x STRIDE + k) x 64 with the values
the plane had when the segment began, and no burst may be read twice. The
epoch bit must toggle at each restart. A disabled plane may still issue the
lines that it had generated, and no later line. The port hands out commands
in the order of their picks and a restart drops every pick of the old epoch,
so once a RD of a segment has gone, no RD of an earlier segment of the plane
may follow.

The deadline field of every RD of an active segment is checked against the
display's own timing: the core cycle at which the display will present the
line with ``dp_hpos`` = 0, counted modulo the frame, less GUARD, in the
block's own cycle count. A field more than 32 cycles off fails. The
estimate is a few cycles early at most (the snapshot's crossing and the PIXEL
ratio) and late by under a cycle for each line ahead. The fields are within
9 cycles in ``frame_wrap``, whose lines begin up to 15 lines ahead, and
within 4 cycles in every other run. A line that skipped a line of the frame,
or counted one twice, is off by a whole line period.

MISSED and UNDERRUN count a line by the block's own estimate, not by the
true deadline, so the bench keeps a second count for them. A line counts as
missed when the RD that completes it is transferred more than 8 cycles after
the deadline field that it carries, in the block's cycle count. A line
within 8 cycles either side may be counted or not. The bench keeps that
count per plane and clears it where a core reset takes effect.

Two checks hold the fetch-ahead credit. No plane may read more lines ahead
of the display than the CREDIT total less one line for every other enabled
plane (one line more within the last 64 pixel clocks of a line). A change of
the enabled planes can cut that bound while a plane still has lines to read
that it began under the old one. The bench therefore keeps the largest bound
of each of the last 32 scanout lines and also accepts a line up to one more
than that bound ahead of an earlier scanout line. In the
``disable``, ``urgency`` and ``rebalance_behind`` runs, at the start of every line in a steady stretch,
the enabled planes together must have read at least the CREDIT total ahead
of the line that just ended. This fails when a disabled plane keeps credit
(R10), when a plane that received credit does not use it (R4), and when a
move takes credit from two planes at once.

The bench also keeps its own copy of every plane's credit, split and moved
as the interface describes from the fill levels that it drives. It uses the
copy to measure ``cycles_per_read`` and to bound the lines that may have
begun before another (below). Only ``rebalance_behind``, whose fill levels
are set far apart so that the copy makes the same moves as the block, checks
the block against it: no plane may read a line further ahead of the display
than the most credit the copy gave it while the scan line was one of the
last 32 lines up to the display's (one line more within the last 64 pixel
clocks of a line).

Urgent bit
~~~~~~~~~~

Bit 1 of a command says whether its line was urgent when the command was
picked, by the rule of the Dalby-DFS specification (section Classes). A
line's read count takes every line in the table whose deadline is not later
and every line that began before it, and a line is also urgent while a line
that began after it, with a deadline not later, is urgent. The bench judges
the bit at the command's first offer, but only where nothing hidden inside
the block could change the answer. It works with these bounds:

* Slack: cycles from the offer to the line's true deadline, taken from the
  display's own timing, less GUARD. The block's estimate may differ by 32
  cycles.
* Time of the decision: the pick came after the fourth-last transfer (at most
  four commands are under way between pick and transfer) and at least two
  cycles before the offer, and the line's class may be 21 cycles older than
  the pick, for which the bench allows 24.
* Least count: every RD carries its line's deadline field, so the bench
  counts the lines seen before the earliest decision time whose field is not
  later, less six commands under way. A line of another plane further ahead
  counts too when its first RD came before this plane's enable or restart,
  because it then surely began first.
* Most count: every line at the same distance ahead of the display or
  nearer, whatever its field, every line of another plane that may have
  begun before this one, and one read for each cycle of the span. A line
  not yet seen counts in full.

The bench cannot see a line begin, so it works from line order (Dalby-DFS
specification, section Descriptor generation). A plane begins a line beyond
another plane's next line only while that plane is out of credit, disabled
or waiting for its restart. For each of the last 32 scanout lines the bench
keeps the least and the most credit that each plane held, from its own copy
of the split and the moves. The block's scan line may lead or lag the
display by a few pixel clocks, so a sample within 100 pixel clocks of a line
change counts for both lines. A plane counts as waiting for 270 cycles after
it is enabled or restarted while another plane runs from an earlier start.
Planes restarted by one snapshot are released together. A line of plane q
at distance m may then have begun before a line of plane p at distance d if,
for some kept scan line s, d - s is more than the least credit of p and
m - s is no more than the most credit of q (distances counted from the
display). With credits of 5 and 3, for example, plane 0 may begin line
D + 5 while plane 3 waits at D + 4, so the count of plane 3's line D + 4
takes plane 0's line D + 5.

A command must be marked urgent when the largest slack is less than the
read interval times the least count plus the margin. It must not be marked
when the smallest slack is more than that sum with the most count, and when
no line of another plane at the same or a smaller distance that may have
begun after it may be urgent by its own most count and slack. Urgency passed
from line to line rests on a class up to 24 cycles older at each step. A
plane's own lines begin in deadline order, so such a chain holds each other
plane at most once, and the span of those lines grows by 3 x 24 cycles.
Commands in between, and those within 400 cycles of a restart, a change of
CTRL or a write to SCHED, are not judged.

The lines that may have begun earlier cost judged commands where the
planes' credits differ or a plane joins late. The table gives the commands
judged in each entry of the plusargs list with the bounds before and after
the rule counted earlier-begun lines, on the same RTL. Before, ``startup``,
``urgency`` and ``double_restart`` failed on commands marked urgent that the
old most count excluded.

=============================================== ============== ==============
entry                                           had to be      could not be
                                                urgent, before urgent, before
                                                / after        / after
=============================================== ============== ==============
``workload``                                    0 / 0          7,062 / 7,062
``saturation``                                  0 / 0          3,491 / 3,491
``backpressure``                                0 / 0          4,170 / 4,159
``conflict``                                    0 / 0          3,718 / 3,718
``core_reset:short_core_reset:long_core_reset`` 508 / 508      12,785 / 11,052
``pixel_reset:double_restart``                  3,570 / 3,570  38,527 / 34,765
``ring_reset:ring_reset_sweep``                 0 / 0          3,746 / 3,746
``jump:frame_wrap``                             0 / 0          17,203 / 17,138
``disable`` (now with ``reenable``)             0 / 0          3,627 / 9,404
``startup`` (now with ``credit_cut``)           0 / 0          8,937 / 9,831
``registers``                                   0 / 0          116 / 116
``urgency`` (now with ``late_enable``)          3,567 / 3,567  3,170 / 9,621
=============================================== ============== ==============

Alone, ``disable``, ``startup`` and ``urgency`` now judge 3,545, 4,565 and
1,247 commands that could not be urgent. In ``urgency`` the credit moves at
every blanking interval, so most lines have some plane that may have run
ahead of them.

Register ring host
------------------

The host is the rest of the ring: it registers the slot leaving the block
and sends the next one, so the ring is two slots long. A slot for another
node, or a response, must come back unchanged one cycle after the block
registered it. A request for this node must either be taken, leaving an
empty slot, or come back unchanged when the node is busy. The host then
sends it again a few cycles later. A response must arrive in an empty slot
with the request's address, with the written data for a write and the
register's value for a read. Reads are compared with a shadow of the
register file (reset values, writable fields, bits that read as zero), and
COMMANDS and READS with the controller's own counts, allowing eight
commands of lag. From release 1.1 the shadow keeps UNDERRUN as
write-1-to-clear, so it stays 0 through writes, and a read of UNDERRUN may
show a flag set only for a plane with a line that the scoreboard counts, or
may count, as missed since the last core reset.

An error response is required for an address outside the map, a write to a
read-only register, and a request taken while the core is in reset or within
16 ring cycles after its release. It is also required when a core reset
began after the request was taken and more than three ring cycles before the
response. A done answer to a request taken before a core reset must carry
the register's value from before the reset. The bench expects normal answers
from 40 ring cycles after a core reset ends. The block's outgoing slot must
be empty from the fourth ring edge after ``ring_rst_n`` falls until the
first cycle after the ring reset, and a request that it held must never be
answered. While the pin is low the host sends only empty slots and takes
every request under way as lost, as the other nodes would. In
``ring_reset_sweep`` the host instead runs on until the edge where the reset
takes effect, as the block's node does, so that it can send a request that
the node takes just before its reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 24 12

   * - run
     - what happens
     - checks beyond the common ones
     - review rows
   * - ``workload``
     - Four 4K60 planes from empty line buffers over six lines (0 to 5),
       with another requester, per-bank and all-bank refreshes, and at most
       one RD in four cycles. Also the activity for power.
     - ``missed_deadlines``, ``cycles_per_read``, ``deadline_margin``,
       COMMANDS and READS
     - R1, R2, R4
   * - ``workload_seeds``
     - After ``saturation``. The workload again with seeds 2, 6, 7, 24, 42,
       46, 127 and 242, each from time 0 (above) to the deadline of line 1.
       Seeds 42, 46, 127 and 242
       missed plane 3's line 0 before the generator wrote lines in line
       order across the planes. Seeds 2, 6, 7 and 24 missed it on the bench
       before the reset synchronisers gained two flops.
     - the deadlines of lines 0 and 1 of each seed, with its smallest
       margin and ``cycles_per_read`` printed
     - R1, R2
   * - ``saturation``
     - Controller always ready, CREDIT total 15, plane bases 16 KB apart
       and lines 64 KB apart, so that descriptors cover all 32 banks.
     - ``commands_per_cycle``
     - R5
   * - ``backpressure``
     - ``mc_cmd_ready`` low for random stretches, other bank timing in
       TIMING0 (tRCD 20, tRAS 42, tRP 19, tRC 61).
     - bank timing at transfer with commands held in the port
     - R1
   * - ``conflict``
     - Another requester opens another row in the bank of an offered ACT
       and closes or refreshes the bank of an offered RD; other refresh
       times in TIMING1.
     - commands after each event; at least one fix-up
     - R3
   * - ``late_events``
     - After ``conflict``. Late events (above), with another requester,
       per-bank and all-bank refreshes. Five times an offered ACT of ours is
       held while another requester opens its bank on another row and closes
       it, then executes as issued, and both events follow 24 cycles later.
     - commands after each event, with the window of a queued event; the
       five ACTs leave a state that the queued events alone would not give
     - R3, R15
   * - ``core_reset``
     - First a read cut by a short core reset two and a half ring cycles
       before its response, after the registers have answered. Then a core
       reset alone in mid-traffic: a register write taken just before it,
       accesses during it, an event and a ring request in the first cycle
       after it, and one more request within the stretch.
     - the cut read answered with an error or the old value, error
       responses, registers back at reset values, no command within tRC, PRE
       before ACT, restart after re-enabling
     - R6, R7, R17
   * - ``pixel_reset``
     - A pixel reset alone in mid-traffic (300 pixel clocks), then a pulse
       of 0.9 ns, shorter than a pixel clock. The display restarts at lines
       0 and 600.
     - restart lines, old epoch dropped
     - R9, R11
   * - ``ring_reset``
     - A ring reset alone in mid-traffic while the node holds a request,
       then a request in the first cycle after it and slots for another
       node.
     - empty slots during the reset, lost request never answered,
       registers kept
     - R8
   * - ``jump``
     - The scanout position jumps forward, backward and to the last active
       line.
     - restart lines, no blanking line fetched
     - R9
   * - ``disable``
     - A plane is disabled mid-frame, then enabled again with a new base.
       Plane 2 is 80 bursts wide, so its buffer runs low and draws credit.
     - credit held by the enabled planes, leftovers of the disabled plane
     - R4, R10
   * - ``startup``
     - Start-up from empty buffers with all plane bases and lines on 64 KB
       boundaries, at most one RD in four cycles. Then plane 3 moves to rank
       1 and joins a line after the others, with CREDIT 15 and no window
       quota, so its first line is due before everything left in the rings
       of rank 0.
     - no missed deadline for lines 1 to 3, nor for plane 3's first line,
       which must enter the full window ahead of older descriptors
     - R2
   * - ``tail_bank``
     - After ``startup``. Planes 1 to 3 start from empty line buffers with
       CREDIT 12 in 24 banks, at most one RD in four cycles. Plane 0 reads
       32 bursts a line from column 0 of bank 13, a line whose one
       descriptor is all tail, and is enabled 300 pixel clocks before line
       601, which is then urgent from its first read while the port is full
       of the other planes' reads of later lines.
     - ``tail_read_spacing``, line 601 of plane 0 in time
     - R2
   * - ``registers``
     - Every register read at reset, written with ones and a pattern and
       read back; addresses outside the map (0x018, 0x01C, 0x040, 0x044 and
       others); writes to read-only registers; a request right behind
       another; slots for another node. Then RECENT at work (below).
     - error responses, retry, pass-through, no best-effort ACT of a row
       activated within RECENT_CYCLES; from release 1.1 ID 0x0DF5_0002
       (0x0DF5_0004 in release 1.3) and UNDERRUN a register that reads 0
       after writes of ones
     -
   * - ``underrun``
     - Release 1.1. After ``registers``. Plane 2 reads one burst a line and
       planes 0, 1 and 3 16 bursts, with CREDIT 15. Twice plane 2 is
       enabled while GUARD is 65,535, so that it begins four late lines,
       and GUARD is put back before another plane begins a line. The
       controller releases each late RD at a chosen edge against a ring
       access (below). At the end a core reset.
     - only flag 2 set, at the edge at which MISSED counts the line; a
       read at that edge gives the flags from before it; writing 0 leaves a
       flag and a 1 clears it; a clear at the counting edge leaves the flag
       set; MISSED equal to the bench's count; flags and MISSED cleared by
       the core reset
     -
   * - ``urgency``
     - Planes 160, 80, 16 and 240 bursts wide with CREDIT 15 and a
       rebalance threshold of 4, at most one RD in four cycles. Start-up
       with an urgency margin of 12,000 cycles, 8,000 from the next line.
       Then every plane restarts at 240 bursts with margins of 5,000 and,
       a line later, 6,000 cycles.
     - urgent bit, credit held by the enabled planes while credit moves at
       every blanking interval, fifteen line-table slots in use
     - R2, R4
   * - ``frame_wrap``
     - After ``jump``. CREDIT 15. Plane 0 alone restarts at line 2240, ten lines before the
       end of the frame, and begins lines 0 to 5 at once. Then all four
       planes restart at line 2247, so that lines 0 and 1 are begun before
       the scanout wraps from 2249 to 0, and run to line 3.
     - deadline fields across the 90 blanking lines, line 0 at BASE, no
       restart at the wrap, no blanking line fetched
     - R9
   * - ``double_restart``
     - After ``pixel_reset``. Four planes 480 bursts wide with CREDIT 15, all in the rings of rank
       0, and ``mc_cmd_ready`` low for 300 cycles before each of eight
       attempts. A pixel reset of 20 pixel clocks at a phase that moves by
       1.77 ns an attempt, and the display starts 400 lines away. In six
       attempts the display jumps back to two lines after its old position
       6 to 28 pixel clocks after the release, in one a second pixel reset
       does so, and in one nothing follows. In the RTL the second restart
       comes 12 to 55 cycles after the first.
     - no old descriptor issued for a line of the new restart, no RD of an
       earlier restart after a later one, next line in time
     - R9, R11, R16
   * - ``restart_sweep``
     - Release 1.3. After ``double_restart``. A second restart in each of 16
       consecutive cycles around the offset multiplier's pick of plane 3
       (section Release 1.3).
     - epoch, line and addresses of every RD of plane 3 after the second
       restart, 1,024 RDs checked
     - R46
   * - ``short_core_reset``
     - After ``core_reset``, without display traffic. 108 CTRL writes, each after a write of
       another value, with a core reset of 0.5, 2, 5.6, 12, 30 or 60 ns from
       320 ns before the node's ``reg_req`` to after the response has left.
       CTRL is read back 45 ring cycles after the reset.
     - a write answered with an error left CTRL at its reset value, one
       answered done and taken after the reset landed, error responses
     - R7, R17
   * - ``long_core_reset``
     - After ``short_core_reset``. A core reset of 3 us in mid-traffic. Its
       pin falls while a command is offered, so the commands of the edges
       before the reset takes effect are transferred. The host programs the
       planes again after the node's stretch and enables them with at least
       2,400 pixel clocks to the next line.
     - lines after the restart in time, deadline fields after the restart,
       PRE before ACT, MISSED printed
     - R6, R18
   * - ``ring_reset_sweep``
     - After ``ring_reset``, without display traffic. 35 writes of PIXEL,
       each with a ring reset of 0.6 to 35 ns whose pin falls from 25 ns
       before the host sends the write to 95 ns after, in steps of a core
       cycle over the two ring cycles that decide whether the reset takes
       effect at the edge that would raise ``reg_req`` or after the capture.
       Then 49 core resets, each followed by a ring reset that ends 12 ns
       after it, so that the node raises the write while the register block
       is in its quiet time, and a second ring reset in effect 112 to 187 ns
       after the core reset ends, in steps of 0.6 ns around the end of the
       quiet time. PIXEL is read back after each case, every register after
       each part.
     - held write lost without a response; PIXEL at its old value if the
       reset took effect by the edge after the take, at the written value
       from the second edge; after a core reset, at its reset value if
       ``reg_req`` fell five or more cycles before the quiet time ended (the
       133rd core edge after the pin rises), the written value if it fell
       two or more cycles after, either in between; never another value
     - R8, R17
   * - ``reenable``
     - After ``disable``. Four planes at the workload's layout with CREDIT
       8 and at most one RD in four cycles, from line 200. Plane 1 is
       disabled in line 201 and enabled again in line 205, after the
       deadlines of every line it began before.
     - from the enable on, every RD of plane 1 is of a line after the
       display's and carries the new epoch, so no line up to the snapshot's
       is fetched and no line begun from the old position is issued
     -
   * - ``credit_cut``
     - After ``startup``. Plane 0 alone with CREDIT 8 from line 102, at
       most one RD in four cycles. Planes 1 to 3 are enabled just after the
       start of line 104, which cuts the lead bound from 8 lines to 5 while
       plane 0 still reads line 112.
     - lines begun under the larger bound are read without a lead failure,
       deadlines of all four planes
     -
   * - ``late_enable``
     - After ``urgency``. Four planes at the workload's layout with CREDIT
       12 and at most one RD in four cycles. Planes 0 to 2 start at line 100
       with four lines of credit each, and plane 3 is enabled just after
       the start of line 104. The split leaves three lines a plane, so
       plane 3 begins its first lines behind later lines of the others.
     - every deadline, plane 3's line 105 included, and the urgent bit
       with earlier-begun lines counted
     -
   * - ``urgency_steady``
     - After ``late_enable``. The ``urgency`` run with CREDIT 12 and a
       rebalance threshold that no fill difference reaches, so no credit
       moves and the most count stays tight.
     - urgent bit, deadlines
     -
   * - ``table_full``
     - After ``urgency_steady``. Four planes of 240 bursts at CREDIT 15 with
       no credit moves and a margin of 12,000 cycles, from line 100. The
       restart fills the line table up to slot 14 with lines whose reads
       are all still due.
     - urgent bit of lines counted from the upper slots, deadlines
     -
   * - ``refresh_reopen``
     - After ``late_events``. Planes 0 and 1 read the same 16 rows every
       line (STRIDE 0, WIDTH 512), one in each bank of rank 0 and of rank
       1, with CREDIT 2. In the blanking of line 300, after the reads of line
       301 and with the port empty, the controller refreshes both ranks, and
       line 302 reads the same rows again.
     - every bank activated again on its row after tRFCab and before its
       first RD of line 302, bank rules with the narrower window
     -
   * - ``rebalance_behind``
     - After ``reenable``. Four planes at the workload's layout with CREDIT
       10 (3, 3, 2, 2) and the controller always ready. Set fill levels move
       a line from plane 3 to plane 2 at the blanking of line 100 (3, 3, 3,
       1). The controller stalls for most of line 102, and at its blanking
       plane 3, one line ahead against three, takes a line from plane 2
       while the others' line 105 is still being read.
     - each receiver reads the line its new credit reaches before the next
       line starts, each plane's lead bound from the credit copy, credit sum
       at the starts of lines 102 and 104, deadlines
     - R28
   * - ``second_row_change``
     - After ``credit_cut``. Plane 0 alone reads 32 bursts a line from bank
       13 with CREDIT 1, SCHED margin 523 (384 + 139) and at most one RD in
       four cycles, and the controller fixes up in the bank's own time. A
       jump about 35 cycles before line 704 crosses the urgency limit makes
       the restart begin the line just after the crossing. Another requester
       opens another row in bank 13 at the crossing, the controller
       refreshes rank 0 right after the first RD that tRAS allows, and after
       a later RD the other requester precharges the bank and opens another
       row tRP later, while the controller takes none of our commands.
       ``+margin=reset`` runs the same case with the margin of 384, and
       ``+margin=N`` with N.
     - last RD of line 704 by the line's deadline less GUARD, MISSED 0 at
       the end, the first RD within the specification's count after the
       first change (75 cycles) and after the refresh (275), and the second
       change within 139 cycles on the RDs
     - R25
   * - common
     - every run
     - bank rules at transfer, port stability, every burst exactly once,
       deadlines, deadline fields, order of restarts, lead bound, ring
       protocol, watchdog
     -

Rows R12 to R14 concern the floorplan, placement and timing and are covered
by the layout runs, not by the bench.

The ``urgency`` run is the twelfth entry of the plusargs list
(``+test=urgency:late_enable:urgency_steady:table_full``). Its margins are
chosen so that lines cross the
urgency limit while their reads are being picked, where a wrong sum of
reads or a lost urgent bit shows.

In the ``registers`` run, plane 0 reads one row a line (STRIDE 0, WIDTH 32)
with CREDIT 4 and RECENT at 65,535. Its row shares a recent-row set with the
row it read before, so the table holds both. The controller refreshes the
bank 40 pixel clocks before a line, which keeps the new line's descriptor
waiting in the window, and plane 1 is then enabled, which halves the credit
of plane 0 and leaves that line beyond it. When the refresh ends the bank is
closed, and until the next line any ACT of the bank would be a best-effort
ACT of a row activated a few lines before. The bench fails on such an ACT.
No other ACT can fall in that span, and no lookup is lost, because the block
sends no other ACT while the descriptor is looked up.

The ``underrun`` run (release 1.1) needs lines that one plane misses and no
other plane does, and it needs to know the edge at which each is counted.
GUARD is taken off each deadline as the block computes it, so the run
disables plane 2, sets GUARD to 65,535 cycles and enables the plane. At its
restart the plane begins its four lines of credit with deadline fields about
40,000 cycles in the past. The run then sets GUARD back to 64 and disables
plane 2 again. GUARD stays at 65,535 for about 0.5 us, and the run starts at
least 1,200 pixel clocks before a line ends, so the other planes begin their
lines under the reset GUARD. Their lines are read thousands of cycles ahead
of their deadlines and are checked at the next line start. The true
deadlines of plane 2's late lines are not checked, because the plane is
disabled when they pass. The run does not judge the deadline fields or the
urgent bit.

The controller holds every RD of plane 2 whose deadline field has passed,
and everything behind it, until an edge chosen by the run. The run queues
one ring access at a falling ring edge, so the host sends it at the next
rising edge, and releases the held RD at core edge d counted from the first
core edge after the send. A read returns what the registers held before the
edge that serves it, so it sees the new line for small d and not from some
d0 on, where the line is counted at the serving edge itself. A binary search
with reads of COMMANDS around single transfers, with every command held,
gives a first d0 without using a late line. The run then pins d0 for
UNDERRUN and spends one late line on each step:

=================== ====== ==============================================
access              d      expected
=================== ====== ==============================================
read UNDERRUN       d0 - 1 0x4, the new line seen
read UNDERRUN       d0     0x0, served at the counting edge; 0x4 after
write 0x4           d0     flag still set afterwards (clear and set at
                           one edge)
read MISSED         d0     the count before the line
read MISSED         d0 - 1 the count with the line
write 0x4           d0 - 1 flag cleared afterwards
write 0x4           d0 + 1 flag set afterwards
read UNDERRUN       d0     0x0 with another plane's command behind the
                           held RD; 0x4 afterwards
=================== ====== ==============================================

Between the first two steps, with the flag set and no line in flight, a
write of 0 and a write of ones to the other three flags leave it, and a
write of 0x4 clears it. If a read at d0 - 1 misses the line or one at d0
sees it, the run moves d0 by a cycle and spends another line, three times at
most. The two reads of MISSED after the write show that the serving edge and
the counting edge were the same when the write went, so the run prints that
it hit the clear-and-set edge. For the last step the run disables plane 0
while the RD is held, so that planes 1 and 3 begin lines behind it, and
fails unless the command offered after the release is of another plane. A
flag taken from the plane of the next command would then show. At the end
plane 2 must have 8 lines counted and every other plane none, MISSED must
equal that count and UNDERRUN 0x4, and after a core reset of 30 ns both
must read as 0. On the RTL of release 1.1 d0 is 18, the same edge as for COMMANDS, and
the run takes 10 us of simulated time, about 0.3 s.

``tests/cases/underrun_bad.patch`` lets a write of ones win over a new late
line of its own plane at the same edge. On a copy of the RTL of release 1.1
with it applied (``make eco-bench-cases``), ``registers:underrun`` fails at
the clear-and-set step::

    underrun: read of 0x014 after a write of 1 served at the edge that counted
    a new late line gave kind 2 data 0x00000000, expected 0x00000004

The ``double_restart`` run reaches the case of the one-bit epoch only in
the attempts whose jump comes 6 to 10 pixel clocks after the release (the
first three). After a later jump the rings have dropped the first restart's
old descriptors before the second restart even without their count. A
descriptor of an old epoch is issued only if a line of the same plane,
number and epoch is in flight, so the second restart must begin the very
lines whose descriptors the first one left in the rings. With the rings'
count per plane and epoch taken out of a copy of the RTL, those attempts
read bursts twice.

In ``ring_reset_sweep`` the RTL serves the waiting write when the second
ring reset takes effect less than three core cycles before the quiet time
ends, as the bench counts it, and not when it comes three or more cycles
before. We ran the run on copies of the RTL with one change each:

=============================================== ===========================
change to the copy                              ``ring_reset_sweep``
=============================================== ===========================
none                                            passes
a ring reset clears the data of the request     fails: PIXEL reads 0 after
word                                            a reset in effect two cycles
                                                before the quiet time ends
a ring reset clears the whole request word      passes: the late access is
                                                a read of ID, which the
                                                ports can't tell from none
request synchroniser of three flops             passes: the write is also
                                                served when the reset comes
                                                three cycles before, within
                                                the allowance
=============================================== ===========================

The ``ring_reset``, ``registers`` and ``core_reset`` chains pass on all
three copies.

In ``refresh_reopen`` the two refreshes come at cycles 3,922 and 3,923 with
all 32 banks open on rows of line 301, and every bank is activated again on
the same row before its first RD of line 302. The make target
``refresh-reopen-cases`` runs it on a copy of the RTL with
``tests/cases/refresh_lost_bad.patch`` applied, whose tracker keeps a bank
open through an all-bank refresh, and passes only if the run fails on a RD
to a closed bank. It does, at the first RD of line 302 (bank 0, cycle 4,776,
the first transfer after the refresh). With the window of the count alone
the model fixed up the first four of those RDs, to banks 0, 16, 4 and 20,
so a block that lost the refresh of one of these banks alone went unseen.

In ``rebalance_behind`` plane 2 reads line 103 308 cycles after it gains a
line at the blanking of line 100. At the blanking of line 102, with 144
bursts of the other planes' line 105 still unread, plane 3 gains a line and
reads line 104 398 cycles later. A receiver must read that line before the
next line starts, because from then on the line lies within its old credit.
``rebalance-behind-cases`` runs the run on two copies of the RTL and passes
only if it fails on both. With ``tests/cases/credit_gain_lost_bad.patch``
the rebalancer takes the line from the donor and gives it to nobody, and
plane 2 has read none of the 240 bursts of line 103 when line 101 starts.
With ``tests/cases/credit_move_swapped_bad.patch`` it moves the line from
the emptiest plane to the fullest, and plane 3 reads line 103 while the
display is at line 100, beyond the two lines that its credit allowed.

``second_row_change`` passes with the margin of 523 cycles, 384 and the 139
of a further change (specification, section Throughput). The line has 5 x 32
+ 523 = 683 cycles from the crossing to its deadline less GUARD, and its last
RD comes 620 cycles after the crossing, 61 cycles before that deadline and
127 before the display's. MISSED reads 0. The first row change costs 75
cycles and the refresh 269 to the fixed-up RD, both within the
specification's count, and the second change puts the RDs off by exactly the
139 cycles of the count. The first RD comes 75 cycles after the crossing, so
the 21 cycles that the count allows for the class go unused here. The run
alone gives this trace of bank 13 at the old margin of 459, where every cycle
is 64 later than at 523:

========= ===================================================================
cycle     on bank 13
========= ===================================================================
9,461     our 13th RD of line 704
9,462     another requester's PRE (close event). Our 14th RD is picked in
          this cycle, before the event reaches the picks.
9,479     another requester's ACT of another row (open event)
9,480     our 14th RD, out of date. The controller precharges at 9,517,
          opens our row at 9,534 (reported) and executes the RD at 9,551.
9,518     our PRE offered, picked to close the other row before the report
          of 9,534 reached the picks
9,552     the PRE goes and closes the row that the fix-up has just opened
9,590     our ACT, tRC after 9,534
9,608     our 15th RD
========= ===================================================================

The refresh shows the same race. Our ACT, picked before the report of the
fix-up at cycle 9,404, goes at 9,422 to the row that is already open, and
its report restarts tRCD, which puts off the next RD by 16 cycles. The run
checks only the fixed-up RD against the 275 cycles of the refresh, so the 7
cycles by which this race exceeds the count show in the total alone.

The make target ``second-row-change-margins`` runs the case with two smaller
margins and prints the figures. The trace takes 620 cycles in each.

============================ ========== ============ ============== ========
margin                       budget     last RD to   last RD to     MISSED
                                        deadline     display's
                                        less GUARD   deadline
============================ ========== ============ ============== ========
384 (reset)                  544        79 late      12 late        1
459 (1.0 documents)          619        3 late       63 early       1
523 (bench)                  683        61 early     127 early      0
============================ ========== ============ ============== ========

At the reset margin 29 of the 32 bursts have been read at the display's
deadline. The 459 of the 1.0 documents misses the block's own deadline and
meets the display's only through GUARD.

``second-row-change-cases`` runs the run on a copy of the RTL with
``tests/cases/rd_ready_trc_bad.patch`` applied, whose banks wait tRC rather
than tRCD for a RD, and passes only if the run fails with the last RD after
the deadline less GUARD. It does: the first RD comes 113 cycles after the
crossing, the second change costs 177 cycles, and the last RD comes 53
cycles after the deadline less GUARD with MISSED at 1.

The run does not test the urgency count. The line begins within its credit
just after the crossing and plane 0 reads alone, so the block reads it as
fast as bank 13 allows whether it is urgent or not. A copy whose urgency
count takes off the reset margin in place of SCHED's passes the run
unchanged. What the run checks is that the bank timing of the case fits the
margin, and that the block's commands to the bank come within the counts of
the specification.

Reset synchroniser
------------------

``tb/reset_sync_tb.sv`` tests ``dfs_reset_sync`` alone against the rules of
the specification (section Reset synchronisers and wrappers). The ring
node's copy of the core reset is the same module, so the test covers all
four instances.

============= ==============================================================
``test_mode`` rule for the output
============= ==============================================================
low           changes only at a rising clock edge
low           falls at the second or third rising edge after the pin falls
low           rises at the fourth rising edge after the pin rises
low           falls for every pin pulse and stays low at least two cycles
high          rises at the very time the pin rises
high          falls at the second rising edge after the pin falls, or stays
              high if the pin has risen again by then
either        is known after the first reset
============= ==============================================================

The clock has a period of 1 ns and runs throughout. In each mode the pin
falls at 14 phases against it (the rising edge itself and 1 ps either side
of both edges among them) and stays low for 16 lengths from 10 ps to 7.3 ns.
With ``test_mode`` low five bursts of pulses close together follow, and with
it high every pulse starts from a released synchroniser, eight edges after
the last one rose. A pin edge at the very time of a clock edge may be taken
at that edge or the next, so there one edge more is allowed. The run ends
with ``RESET-SYNC PASS`` or ``RESET-SYNC FAIL``, after one line for each kind
of broken rule. The make target ``reset-sync`` runs it in Verilator and in
the four-state simulator, and ``reset-sync-cases`` runs it on a copy of the
synchroniser with ``tests/cases/reset_sync_bad.patch`` applied, which takes
the output from the second cleared flop and so restores the asynchronous
assertion. That target fails unless both runs fail and both report the
output changing between clock edges.

Ring-head latency
-----------------

``tb/ring_latency_tb.sv`` checks the latency given in the Dalby-DFS
specification (section Units and pipeline): a descriptor taken from a ring
head in cycle 0 is offered to the controller in cycle 4 when nothing competes
with it. The top-level bench can't see when a descriptor leaves its ring, so
the test places ``dfs_request_ring`` and ``dfs_sequencer`` (``WINDOW_DEPTH``
32) alone, with the registers at their reset values, the SRAM and clock-gate
models and a controller that is always ready. Each case starts from a core
reset. One event sets the bank's state, a line of two bursts is started, and
after 80 cycles, when the bank's timers (tRC from the reset included) have run
out, one descriptor of that line is written into an empty ring. We count from
the cycle in which the ring's head buffer gives up the descriptor to the first
cycle with ``mc_cmd_valid`` high. Counting from ``ins_valid`` instead would
miss a stage between the ring and the window. The test also checks that the
window, pick register and port are empty before the write, that no other ring
is popped and no other entry or command appears while it counts, and that the
offered command carries the descriptor's bank, row, column, line and deadline.

============ ================================= ======= ========= ======
case         bank state (set by)               command in credit urgent
============ ================================= ======= ========= ======
read         open on the row (open event)      RD      4         4
activate     closed (close event)              ACT     4         4
precharge    open on another row (open event)  PRE     4         4
============ ================================= ======= ========= ======

The table gives the cycles measured on the current RTL, the same in Verilator
and in the four-state simulator. The descriptor is on ``ins_*`` in cycle 1,
picked in cycle 2 and pushed into the port in cycle 3. A case above 4 cycles
fails, and the run ends with ``RING-LATENCY PASS`` or with ``RING-LATENCY
FAIL`` and a nonzero exit. The make target ``ring-latency`` runs the test in
both simulators and prints each case. ``ring-latency-cases`` runs it on a copy
of the RTL with ``tests/cases/ring_latency_bad.patch`` applied, which adds a
second register stage to the insertion bus, and fails unless both runs fail
on a case over the limit (every case then takes 5 cycles). The latency with
other entries in the window, a backed-up port or an event on the bank is not
checked here.

Figures
-------

Each figure is printed as ``FIGURE name value``, and its run fails when the
figure misses the goal in the last column.

================== ========== ========================================= ======
figure             run        definition                                goal
================== ========== ========================================= ======
missed_deadlines   workload   lines of any plane whose last RD was      0
                              transferred after the line's deadline
cycles_per_read    workload   cycles in which some line within its      <= 5.0
                              plane's credit has a burst still to
                              read, divided by the RDs transferred in
                              those cycles (4.0 is the floor)
deadline_margin    workload   the least number of cycles from the       >= 0
                              transfer of a line's last RD to the
                              line's deadline, over every line checked
                              (a line completed late counts with the
                              cycles it was late, as a negative number)
commands_per_cycle saturation commands transferred from cycle 200 after >= 1.0
                              the restart up to the first cycle in
                              which the lines within credit have no
                              more than 1,542 bursts left to read,
                              divided by the cycles in that span
tail_read_spacing  tail_bank  cycles from the first to the last urgent  <= 4.0
                              RD of plane 0's line 601, divided by the
                              RDs less one
================== ========== ========================================= ======

A negative ``deadline_margin`` belongs to a line that has already failed the
run as a missed deadline. The bound of ``tail_read_spacing`` is the one
that the specification gives for the hold of RDs of lines that are not
urgent (Back end, section Classes). In the run all 32 RDs of the tail are 4
cycles apart (4.00), after 29 RDs of other lines had drained from the port
and 82 offers had been refused, with 665 bursts of other lines in credit
still unread at the tail's first RD. The make target ``tail-bank-cases``
runs ``tail_bank`` on a copy of the RTL with
``tests/cases/read_hold_bad.patch`` applied, which takes that hold out, and
passes only if the run fails. On that copy 107 RDs of other lines go in
between, the tail's RDs come up to 16 cycles apart (13.94 on average) and
the line misses its deadline with 24 of 32 bursts read.

The Dalby-DFS design review (row R5) counts ``commands_per_cycle`` until the
rings first run empty, and the bench cannot see the rings. It stops instead at the last cycle in which
the rings must still hold work. The window holds at most 48 entries (the
largest ``WINDOW_DEPTH``) of at most 32 bursts, 1,536 bursts, and at most
six more commands are between pick and transfer (four in the port and two
picked in the cycles before). While more than 1,542 bursts of lines within
credit are unread, some of them are therefore still in the rings or not yet
generated, and the block has work that it has not brought into the window.
The span leaves out the window's drain at the end, which the plan does not
count, and ends no later than the rings first run empty. In the run the
span is cycles 200 to 2,275 after the restart, with 2,076 commands in 2,076
cycles (1.000). The earlier count, which ran until every burst was read,
gave 0.981.

Seed sweep
----------

The controller's random traffic decides the order in which lines compete,
so a single seed of ``workload`` says little about the worst case. The make
target ``workload-sweep`` runs ``workload`` alone over seeds 1 to
``SWEEP_SEEDS`` (400 by default), ``SWEEP_JOBS`` at a time, and writes
``build/tb/sweep/rtl/result.txt``: the seeds run, the seeds that missed,
the worst ``deadline_margin`` and ``cycles_per_read`` and their seeds. A
seed misses when it misses a deadline, fails any other check, ends without
its three figures, crashes or runs out of time, and any miss fails the
target. It runs outside CI.

The target ``workload-sweep-cases`` sweeps seeds 1 to 60 on a copy of the
RTL with ``tests/cases/deadline_fix_bad.patch`` applied, which puts back the
generator and the sequencer of commit cb7c054: no line order across planes,
and a line's urgency counts only lines whose deadline is not later. It passes
only if that sweep fails with seeds 42 and 46 among its misses, and if
``workload_seeds`` fails on the same copy (Verilator stops at its first
seed that misses).

========================= ============ ========== ================ ===============
RTL                       seeds        missed     worst margin     worst cycles
                                                                   per read
========================= ============ ========== ================ ===============
commit 2aba72a            1 to 400     none       304 (seed 6)     4.052 (seed 276)
2aba72a with the patch    1 to 60      24, 42, 46 333 (seed 41)    4.045 (seed 35)
========================= ============ ========== ================ ===============

With the patch, seeds 24, 42 and 46 miss plane 3's line 0 with 208, 225 and
208 of 240 bursts read (the reset margin is 384 in both). Without it the
block meets every deadline of the 400 seeds. This replaces the list of known
misses that this plan kept before the fix. Those seeds are now fixed cases
in ``workload_seeds``, and the case that seed 6 showed on the older bench, a
line's last descriptor of 32 bursts in one bank waiting behind RDs of later
lines, is the ``tail_bank`` run.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the benches must catch 26 and 14 of them (see the sign-off command's help on
mutants). We answer a survivor with a better check or run, never with a
change to the RTL. The counts below are from sign-off mutant runs with the
default draw. The first used the bench with eleven runs and the old rule for
fix-ups, and the second the checks above and twelve runs, ``urgency``
included, on the RTL with handshake words kept through resets.

=========================== ============= ==============
bench                       all           control
=========================== ============= ==============
eleven runs, before         14 of 30      19 of 20
twelve runs, now            26 of 30      19 of 20
=========================== ============= ==============

The survivors of the first run were answered as follows.

======================================== ======================================
change                                   caught by
======================================== ======================================
urgent bit of a command always 0 (two    urgent bit, ``core_reset`` and
places)                                  ``urgency``
reads of the upper line-table slots      urgent bit, ``urgency``
counted 256 too high, one slot never
freed, one pair of slots out of
deadline order, bit 1 of a slot's line
stuck
hpos bit 11 of the snapshot inverted     urgent bit, ``saturation``
rebalancer taking plane 0 as fullest     credit sum, ``urgency``
when plane 3 is fuller
entry order inverted on insertion        ``commands_per_cycle`` below 1.0
insertion compare of rings 7 and 2       plane 3 joining in rank 1,
stuck                                    ``startup``
recent-row answer lost, write enable of  RECENT case, ``registers``
way 0 inverted
======================================== ======================================

Once urgency counted the lines that began earlier, we ran the list on copies
of the RTL with one change each to the urgency logic or to what the urgent
bit depends on. The changes were made by hand and need not match the draw's
mutants of the same name.

=============================================== ===============================
change to the copy                              entries that fail, and on what
=============================================== ===============================
urgent bit always 0                             ``core_reset``, ``urgency`` and
                                                ``double_restart``, bit not set
urgent bit always 1                             all twelve, bit set
reads of the upper line-table slots counted     six, ``urgency`` and
256 too high                                    ``late_enable`` among them, bit
                                                set
slot 5 never freed                              ``double_restart``, bit set
slots 2 and 9 out of deadline order             ``double_restart``, bit set,
                                                and ``late_enable``, plane 3's
                                                line 105 late
bit 1 of every slot's line stuck at 1           all twelve, deadline fields,
                                                bit set and missed deadlines
hpos bit 11 of the snapshot inverted            all twelve, deadline fields
                                                first
lines that began earlier left out of the count  ``late_enable``, plane 3's line
                                                105 late by 30 bursts
urgency no longer passed to earlier-begun lines ``late_enable``, plane 3's line
                                                105 late by 32 bursts
sequencer from before either rule               ``late_enable``, plane 3's line
                                                105 late by 32 bursts
plane 0 keeping its whole credit at a split     ``credit_cut`` (line 114 with
                                                the display at 106, lead bound
                                                5), ``startup``
=============================================== ===============================

The urgent bit alone does not show the rule of earlier-begun lines missing.
Its effect on the bit is an urgent mark that the least count cannot
require, so only the deadline of ``late_enable`` catches it. The table was
made while the RTL still passed urgency, not credit, to earlier-begun lines.

A first sign-off mutant run with this bench caught 24 of 30 mutants over all
modules, below the 26 required: besides those listed below, mutants 17 (bit 8
of an upper slot's reads stuck at 1 in the sum) and 19 (the load condition
of a slot's reads stuck at 1) survived. The most count then still let a line
take urgency from a later-begun one, which the RTL no longer does, and was
too wide to exclude the commands that show them. We dropped that term and
added ``urgency_steady`` (the urgency run at CREDIT 12 with no credit moves)
and ``table_full`` (four planes of 240 bursts at CREDIT 15, so that the
restart fills the table up to slot 14 with every read still due). Hand-made
versions of the two mutants in each of slots 8 to 14 are caught, in
``urgency_steady`` and ``table_full``. Slot 15 is never used, because CREDIT
15 holds at most 15 lines. The sign-off run of release 1.0 catches 26 of 30
and 20 of 20 control mutants.

These mutants survive, and no short test reaches them (numbers of the
default draw on the RTL of release 1.0; the control survivor 91 belongs to
the earlier draw):

============ ================================= ===============================
mutant       change                            why
============ ================================= ===============================
3            the generator's write strobe      Every core reset holds the
             loses its reset                   domain's reset low for two
                                               edges or more. The first
                                               empties the generator and the
                                               second clears the strobe, and
                                               a write at the first edge
                                               lands in a ring that is
                                               itself in reset.
5            the ring node reloads the         The register block's read
             response word in every held       data now keep their value
             cycle instead of at the answer    until the next access, through
                                               a core reset too, so every
                                               reload gives the same word.
                                               Between requests the word
                                               follows the incoming slot,
                                               which nothing reads.
10           FRAME's register group clocked    FRAME changes at the falling
             by the inverted clock             edge inside the write cycle.
                                               It reads back the same, and
                                               it is used only at a snapshot,
                                               where one cycle earlier is
                                               within the rule.
11           reset value of plane 2's          Enabling a plane sets the
             restart request                   request anyway, and a plane's
                                               generator holds until its
                                               first restart.
91 (control) an all-bank refresh of rank 0     It shows only when that bank
             lost for one bank                 still has reads of its open
                                               row after the refresh and the
                                               next one falls outside the
                                               fix-up window. The runs' all-
                                               bank refreshes have not been
                                               followed by such a RD.
============ ================================= ===============================

We found no input sequence that shows mutants 3, 10 and 11. The sign-off
proof does not finish on this design, so they count as survivors.

Mutant 91 needs a RD of the row that a bank held before an all-bank refresh,
outside the fix-up window. ``refresh_reopen`` builds that for every bank of
both ranks, and the narrower window no longer excuses the RD after a quiet
port. A copy of the RTL that loses the refresh for every bank fails the run
(``refresh-reopen-cases``). No sign-off mutant run has been made since.

The 1 GHz grade
---------------

The grade (release 1.2) runs release 1.1's bench with a patch of its own,
applied after release 1.1's bench patch to the grade's copy
(``eco/1ghz/bench.patch``), and with ``+period_ns=1.0`` on every entry of
its design file. The bench times its display model and deadlines in ns, so
at 1 ns it checks the grade's PIXEL reset value against the true line time.
Its bank model checks every command against the limits of its register
table, which now holds the grade's values.

The patch changes only what stands for the grade's clock. Each figure that
the bench had in 900 MHz cycles is derived from the reset values, the
registers as programmed or the period, and gives the old figure at
1.111 ns. Apart from one phase added to ``credit_cut`` (the last row), no
case, check, seed, tolerance or run length changes.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - hunk
     - what changes
     - 900 MHz
     - 1 GHz grade
   * - register table (rows ID, TIMING0, TIMING1, SCHED, PIXEL)
     - reset values, and TIMING1's mask with a nine-bit tRFCab
     - 0x0DF5_0002, 0x3711_2611, 0x0000_FC7E, 0x0055_0180, 0x1A0A_0184
     - 0x0DF5_0003, 0x3E13_2B13, 0x0001_188C, 0x0055_01A7, 0x1CEF_01AF
   * - ``t_rfc_ab`` (row TIMING1)
     - tRFCab read as TIMING1[16:8]
     - 8 bits
     - 9 bits
   * - ``backpressure`` (row TIMING0)
     - the written TIMING0 holds the 900 MHz limits in ns, rounded up to
       whole cycles, every one above its reset value
     - 0x3D13_2A14
     - 0x4416_2F17
   * - ``conflict`` (row TIMING1)
     - the written TIMING1 likewise
     - 0x0000_E670
     - 0x0001_007D
   * - urgency runs (row PIXEL)
     - SCHED margins as a share of PIXEL's line period
     - 12,000, 5,000, 6,000
     - 13,334, 5,556, 6,667
   * - ``rebalance_behind`` (row PIXEL)
     - the stall ends as many cycles before the blanking
     - 3,300 pixel clocks
     - 3,354 pixel clocks
   * - ``second_row_change`` (rows SCHED and further change)
     - margin from SCHED's reset value and the further change from TIMING0
       as programmed, in one function for the margin and the check
     - 384 + 139 = 523
     - 423 + 157 = 580
   * - ``ring_reset_sweep`` part 2 (row quiet time)
     - delays move with the edge that ends the quiet time, and keep their
       steps and distances in ns
     - 112.4 to 186.5 ns
     - 97.6 to 171.7 ns
   * - comments (rows SCHED, PIXEL)
     - 900 MHz figures given for both grades or in ns, and the deadline
       field's error per line ahead (0.6 and 1.8 cycles)
     -
     -
   * - ``credit_cut``, added phase
     - three line starts with a window quota of zero, then the first
       command must be that of the plane whose head is due a line before
       every other (specification, the cycle table of Units and pipeline,
       and Window entries)
     - passes
     - passes

``ring_reset_sweep``'s first part keeps its steps of 1.111 ns, because its
outcomes are decided by ring edges alone: at 1 ns all 35 outcomes equal
those at 900 MHz. Steps of 1 ns were tried, and one put the end of a 0.6 ns
pulse exactly on a ring edge, where the bench counts the edge differently
from the synchroniser. The design review's table of the bench patch (R48 to
R57) gives what an independent comparison with release 1.1's bench found,
and each row's run.

Each changed expectation is seen to fail on a bad input, as a fault of the
grade's sign-off configuration (``[[fault]]``), planted in a copy of the
project and rebuilt by ``make grade-src``:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - fault
     - what it plants
     - fails
   * - ``grade_sched_reset``
     - SCHED's reset margin of release 1.1 (384)
     - ``core_reset`` (SCHED read after a core reset)
   * - ``grade_id``
     - ID 0x0DF5_0002
     - ``ring_reset`` (ID read)
   * - ``grade_pixel``
     - PIXEL's 900 MHz reset value
     - ``workload`` (every deadline 735 cycles early)
   * - ``grade_timing0``
     - TIMING0's 900 MHz reset value
     - ``registers``
   * - ``grade_trfcab_eight_bits``
     - tRFCab held in eight bits (280 resets to 24)
     - ``registers``
   * - ``grade_quiet_time``
     - a quiet time of 120 cycles
     - ``ring_reset_sweep`` (part 2)
   * - ``grade_row_change``
     - a RD held to tRC after an ACT
     - ``second_row_change`` alone
   * - ``grade_timing_written``
     - tRP and tRC counted from constants, not TIMING0
     - ``backpressure``
   * - ``grade_credit_gain_lost``, ``grade_credit_move_swapped``
     - the two rebalancer faults of ``rebalance_behind``
     - ``rebalance_behind`` alone
   * - ``grade_pop_order``
     - ring 7's head never earlier than ring 2's (the grade's mutant 1)
     - ``credit_cut`` (the added phase)

``make grade-period-sweep`` runs ``pixel_reset:double_restart`` and
``ring_reset:ring_reset_sweep`` at every period from 1.000 to 1.200 ns in
steps of 1 ps, with a harness patch (``tests/cases``) that writes PIXEL for
each period after bring-up, since the grade resets it for 1 GHz. The sweep
found the restart race of R46. ``make grade-period-sweep-cases`` must see
that race on the grade's RTL without its fix. Entries that reset the core or
rewrite every register during the run return PIXEL to its 1 GHz value, so
they are not swept.

Results on the grade are in the run record "1 GHz grade signed off with its
own bench patch". Not checked for the grade, beyond the list below:

* At 1,000 ps ``ring_clk`` is exactly ten core periods, so the sign-off's
  runs cross between the two at one phase. Only the period sweep moves it.
* At 1 ns no ``double_restart`` attempt puts a RD of the first restart on
  the port before the second restart, so the restart order check has no
  such pair there. The period sweep builds it at most periods.
* The deadline field's error grows by 1.8 cycles for every line ahead
  against the bench's 1.683 ns pixel clock, and ``frame_wrap`` read up to
  26 cycles against the tolerance of 32.
* Fewer commands had to be urgent than at 900 MHz in ``refresh_reopen``
  (0 against 71), ``double_restart`` and ``core_reset``, because the grade's
  margin spans fewer ns, and their margins are the registers' own. In the
  urgency runs, whose margins follow the line period, 2,909, 2,016 and
  2,920 commands had to be urgent against 3,440, 2,641 and 3,579 at
  900 MHz. The rest of the gap comes from the read interval of five cycles
  and the RD limit of four, which the specification keeps in cycles.
* The pop-order phase makes only rings 7, 5 and 3 the earliest head, so a
  fault in the comparison of other rings' heads is not shown by it. It
  relies on an empty window when the quota returns, which the bench can't
  see at the ports; the port is idle for over 1,000 cycles before.

Release 1.3
-----------

Release 1.3 runs release 1.1's bench (the bench with the underrun patch)
with one more patch, ``eco/restart/bench.patch``, applied after release
1.1's to the release's copy, at 1.111 ns. The patch changes the expected ID
and adds one run. Every other case, check, seed and tolerance stays as it
was.

.. list-table::
   :header-rows: 1
   :widths: 24 30 23 23

   * - hunk
     - what changes
     - release 1.1
     - release 1.3
   * - register table (ID)
     - reset value of ID
     - 0x0DF5_0002
     - 0x0DF5_0004
   * - plusargs list
     - ``restart_sweep`` chained after ``double_restart``
     - ``+test=pixel_reset:double_restart``
     - ``+test=pixel_reset:double_restart:restart_sweep``
   * - ``restart_sweep``
     - the new run (below)
     -
     -

``restart_sweep`` puts a restart into the cycle in which the offset
multiplier picks the restarted plane, the race of R46. At a first pixel
reset four planes, each 32 bursts wide, restart, and the multiplier takes
them in turn with plane 3 last, 40 cycles after the restart. A second pixel
reset restarts the planes 400 lines back. It is released 48 core periods
after the first, rounded to whole pixel clocks. The run has 16 steps. At each
step the bench holds ``core_clk`` low for one period more while the pixel
side is in reset, so the second restart reaches the core one cycle earlier
than in the step before, and the phase between the clocks stays the same.
Before each step one low phase of ``core_clk`` is stretched to align it to
``pix_clk``. No ring access is open while the clock is held, since the
register handshake counts on ``core_clk`` being 7 to 30 times faster than
``ring_clk``, and the run fails if one is (seen with a write forked just
before a hold). At core periods of 0.855 ns and below the hold would outlast
the second reset's release, and the run fails with that cause (seen at 0.850
ns). From 0.860 ns up it runs as described.

Both restarts pass the same synchronisers, so their distance in core cycles
does not depend on the synchronisers' latency. At any period from 1.000 to
1.200 ns the 16 steps cover consecutive cycles from 7 to 9 cycles after
plane 3's pick to 6 to 8 cycles before it. At 1.111 ns they run from 9 cycles
after the pick to 6 before, and step 9 falls on the pick.

Every RD of plane 3 after the second restart must carry that restart's
epoch, be of one of the two lines that the restart begins, and read that
line's addresses. At the end 1,024 RDs of plane 3 must have been checked
(16 steps of two lines of 32 bursts), or the run fails. On release 1.1's RTL
the step on the pick fails, with line 601's bursts read for line 201:

.. code-block:: text

   restart_sweep: step 9: RD of plane 3 line 201 epoch 1 at burst address
   0x0396460, which is in line 601, not in line 201 (0x0332460 to 0x033247f)

The run takes 11 us of simulated time and 0.4 s in Verilator. The
``pixel_reset`` entry goes from 4.6 to 5.3 s, and the twelve entries take
48.4 s at 1.111 ns, still over the 40 seconds that sign-off allows for all
runs together.

Both changed expectations are seen to fail on a bad input, as faults of the
release's sign-off configuration (``[[fault]]``), planted in a copy of the
project and rebuilt by ``make eco2-src``:

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - fault
     - what it plants
     - fails
   * - ``restart_fix_reversed``
     - the RTL patch without the fix
     - the ``pixel_reset`` entry, in ``restart_sweep`` with the message
       above
   * - ``restart_release_1_1_id``
     - ID 0x0DF5_0002
     - ``registers:underrun`` ("registers: ring read of 0x000 gave
       0x0df50002, expected 0x0df50004") and
       ``ring_reset:ring_reset_sweep``

``make eco2-period-sweep`` runs the entries
``pixel_reset:double_restart`` and ``ring_reset:ring_reset_sweep`` and
``restart_sweep`` alone on release 1.3's RTL, at every period from 1.050 to
1.200 ns in steps of 1 ps (151 periods each). It uses the grade's harness
patch, which writes PIXEL for each period. ``make eco2-period-sweep-cases``
runs ``double_restart`` and ``restart_sweep`` on the RTL without the fix,
and passes only if each of them fails with the race at one period or more.

==================== ======================== ========================
run                  release 1.3, periods     without the fix, periods
                     passed                   with the race
==================== ======================== ========================
``double_restart``   151 of 151               14 of 151
``restart_sweep``    151 of 151               151 of 151
``ring_reset_sweep`` 151 of 151               not run
==================== ======================== ========================

With the harness's PIXEL, ``double_restart`` without the fix meets the race
at 1.111 ns as well (among its 14 periods). At PIXEL's reset value it misses
it there by one cycle, which is how release 1.1 passed it. The figures are
from the run record "Restart race ECO, release 1.3". The limits of
``restart_sweep`` are listed below.

Release 1.3's sign-off measured its own coverage and mutants: 99.3% of lines
and 97.4% of branches, and 26 of 30 and 20 of 20 mutants caught. The
survivors are 3, 5, 10 and 11, those of release 1.1 (section Mutants), so
no new survivor needs a test. Every entry and its gate-level run passed on
release 1.3's netlists, with the throughput figures of release 1.1 (4.021
cycles per read, one command per cycle, no missed deadline).

Releases 1.4 and 1.5
--------------------

Release 1.4's bench is release 1.3's with ``eco/mend/bench.patch``, and
release 1.5's is the grade's with ``eco/mend/bench_1ghz.patch``. Both make
the display timing a run's own (4K60 unless the run sets another), let the
scoreboard tell a deadline field more than 2^18 cycles away from its wrap,
and let lines pass their deadline unread and be judged when they are read.
Eight runs join existing entries, so each bench keeps twelve:

======================= ================================= ======================================
run (entry)             case                              judged
======================= ================================= ======================================
``line_period_change``  4K60, four planes; the display    every plane's deadline fields from the
(``jump``)              shortens its lines to 3,000       next snapshot on, within the bench's
                        pixels, PIXEL follows 90 ns       tolerance; again with a jump to line
                        later                             600 and lines of 2,200 pixels
``short_tras``          tRCD 37, tRAS 2; two planes of    no PRE closes a row that our ACT opened
(``conflict``)          WIDTH 1 on two rows of one bank   before a RD of it; every line read
``far_ahead``           720p60, one plane, CREDIT 15,     no RD of a line five or more ahead is
(``registers``)         WIDTH 8 to 80                     urgent; MISSED and UNDERRUN stay 0; no
                                                          line begins more than 126,976 cycles
                                                          before its deadline
``long_stall``          four 4K planes, window quota 1    commands at most 1,000 cycles apart
(``backpressure``)      to 5, one stall of 300,000        after the stall; every late line read;
                        cycles                            MISSED and UNDERRUN as the bench counts
``held_first``          quota 48; plane 0 of WIDTH 256 in every line 2^17 cycles late at the
(``backpressure``)      rings 0 to 3, plane 3 of WIDTH 8  release has its last RD within the held
                        in ring 7, then again in ring 4,  reads' count plus 300 cycles of it;
                        disabled in the stall; a stall of every late line read; MISSED and
                        380,000 cycles, plane 3's newest  UNDERRUN as the bench counts
                        held line 111
``far_behind``          lines of 100 pixels (151 cycles,  40 to 100 lines after the release every
(``jump``)              168 in the grade), one plane of   RD at most CREDIT lines ahead of the
                        WIDTH 4; a stall of 4,600 line    display, every active line read before
                        periods from line 20              it is shown; the 16 lines begun before
                                                          the stall read; MISSED and UNDERRUN as
                                                          the bench counts
``mode_jump``           900 x 402 lines, one plane of     3 to 20 lines after the FRAME write
(``disable``)           CREDIT 8; the display jumps to    every RD within CREDIT lines ahead of
                        line 661 of a 1,200-line mode,    the display in the new frame, its line
                        PIXEL and FRAME follow within     field and address agree, every active
                        380 ns; then 4K, 300 and 1,200    line read in full, MISSED at least the
                        lines the same way                lines read late
``period_tick``         pixel clock of one eighth of the  every line's first command carries a
(``registers``)         core clock, 2,500 x 60 pixels,    deadline at most 126,976 cycles after
                        CREDIT 2; the display's line N    its transfer; line N + 3 still read in
                        lasts 60,000 cycles and PIXEL's   time; six tries, one for each phase of
                        new period lands 17 to 27 cycles  the snapshots against the tick
                        before the block's tick
======================= ================================= ======================================

Each of ``line_period_change``, ``short_tras``, ``far_ahead``,
``long_stall`` and ``held_first`` fails on its release's RTL without
``eco/mend/rtl.patch`` and ``line_sync.patch``, and each of ``far_behind``,
``mode_jump`` and ``period_tick`` without ``line_sync.patch`` alone (``make
base-mend-bench``, ``make grade-mend-bench``, and the sign-off's faults).
``short_tras`` also fails with the PRE rule alone taken out, and
``held_first`` with bit 1 of the newest held line cleared in ring 4's or
ring 7's held-first comparison.

The bench keeps a record of each segment's lines by line modulo 128, so
its scoreboard tells a plane's lines apart while those still to read span
fewer than 128 lines: the lines that pass in a stall and the plane's
credit. ``long_stall`` and ``held_first`` stall for at most 64 line periods;
``far_behind``'s longer stall holds the general scoreboard for its plane
(below).

Releases 1.4 and 1.5's sign-offs at commit 0c7dc21 caught 26 of 30 mutants
(86.7%) and 18 and 19 of 20 control mutants. The survivors are 3, 5, 11 and
12 of their draw, release 1.0's known ones (section Mutants); the control
survivors are 95 (a plane's resync with ``!plane_hold[p]`` held at 1, which
the restart that follows overrides) and, in release 1.4, 110 (the pixel
side's snapshot request held).

The SRAM check derate is judged by ``scripts/sram_checks.py`` on the routed
netlists, not by the bench.

What is not checked
-------------------

* Releases 1.4 and 1.5: the deadline field of a line begun at or behind the
  scanout line, which carries that line's start rather than its own
  deadline. ``far_behind``, ``mode_jump`` and ``period_tick`` hold the
  bench's general scoreboard (urgency, deadline fields, the check at each
  line's deadline) for their planes and judge with their own checks, so the
  urgent bit of late lines after a long stall is not judged there.
  ``held_first`` covers a newest held line with bit 1 set in one plane
  and in rings 4 and 7 only, and ``period_tick`` judges the fetch horizon by the deadline that
  the block carries, since a display that lengthens its lines before PIXEL
  follows is fetched further ahead of it. The overload of R91 and R93 and
  the margin case of R95 have no run.

* A pixel reset long enough for stale deadlines to wrap (39 line times) is
  longer than a run may take, so only the short and the 300-cycle resets are
  run.
* After a core reset all registers return to their reset values, so the
  planes are disabled until the ring has programmed them again. That takes
  longer than tRC, so the timing part of R6 can't be reached at the ports.
  The PRE-before-ACT rule is checked.
* The deadline field and the row field of a PRE are not checked, and the
  urgent bit only where the bounds above decide it. MISSED is only read and
  printed, because the block judges it by its own estimate, except in the
  ``underrun`` run, where every late line is placed by the bench.
* A flag that sets while MISSED is saturated (release 1.1) is not run, since
  saturation takes 65,535 late lines.
* The first snapshot after a core reset (R18) is not visible at the ports.
  The reset clears CTRL, and by the time the host has programmed and enabled
  the planes again, hundreds of later snapshots have replaced its estimate.
  The ``long_core_reset`` run passes with the snapshot used.
* Only the 4K60 frame is run. A frame of a few lines would cross several
  frame ends quickly, but the scoreboard tells lines by their number within
  half a frame and the display model has 4K60 lines.
* Which plane gives and which receives credit at a blanking interval is not
  checked, except in ``rebalance_behind``, which sets the fill levels. Only
  the sum and the bound above are. A move that the block makes
  differently from the bench's copy would leave the most count of the urgent
  bit too low for a line, and could fail a correct block.
* A line begun from a plane's old position in the cycle it is enabled again
  can't be seen at the ports unless one of its RDs is issued. The
  ``reenable`` run passes on the RTL from before that was fixed, because the
  restart dropped the line's descriptors before any RD of it was picked.
* Registers are written only while the planes they affect are disabled,
  apart from SCHED in the ``urgency`` run.
* A best-effort ACT is checked only in the directed case of the
  ``registers`` run. Elsewhere the bench cannot tell when a descriptor was
  looked up, and a lost lookup may cost one redundant ACT.
* A request word that a ring reset turns into a read of ID. The register
  block may still serve it after the reset, and that changes nothing the
  ports show.
* The scan ports stay at 0. Scan is covered by the shift simulation on the
  netlist.
* ``restart_sweep`` (release 1.3) restarts all four planes from a pixel
  reset. A restart by a jump of the scanout position or by enabling a plane
  again goes through the same logic, but no run places one on the
  multiplier's pick.
* ``restart_sweep`` moves the second restart by holding ``core_clk`` low
  for up to 15 periods, a stimulus that the bench had not used before.
