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

Sign-off builds the bench in Verilator and runs it once for each entry of
the design's plusargs list, with ``+period_ns=1.111`` added for
``core_clk``. The make target ``bench`` does the same in Verilator, and a
second target runs the list in the four-state simulator. Both add the SRAM
and clock-gate models in ``tb/models`` and fail when any run fails. Their
commands are in the make include under ``tools/``.

Clocks and resets
-----------------

``core_clk`` runs at the period given by ``+period_ns``, ``pix_clk`` at
1.683 ns and ``ring_clk`` at 10 ns, with unrelated phases. Every run starts
with the three resets low and releases the core and ring resets first.
The pixel reset is released once the planes are programmed, so every plane
starts from an empty line buffer.

The Dalby-DFS specification (section Resets) counts the first cycle after a
reset as the third rising edge of the domain's clock after the reset pin rises, because the release
passes a two-stage synchroniser. The bench presents its accesses at exactly
that edge: the event after a core reset, the new scanout position after a
pixel reset, and the first ring slot after a ring reset.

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

A command that was first offered within four cycles after an event for its
bank may be out of date. The controller then completes it with the PRE and
ACT it needs, counts it as a fix-up and reports the bank's final state as an
event. Any later command that breaks a rule fails the run. After a core
reset every bank counts as open on an unknown row: no command may reach it
for tRC cycles after the release, and its first command must be a PRE.

The port must hold ``mc_cmd_data`` and ``mc_cmd_valid`` until the transfer,
and ``mc_cmd_valid`` must be low from the second edge of a core reset until
the block runs again.

The model drives ``mc_cmd_ready`` in one of three ways: always high, low for
an RD within four cycles of the last RD (the channel's data bus), or low for
random stretches of 1 to 320 cycles. It presents events at most one per
cycle, fix-ups first. Another requester opens and closes random banks and
issues per-bank and all-bank refreshes, each legal against the true bank
state. In the conflict run it also aims at the command just offered: it
opens another row in the bank of an ACT, or closes or refreshes the bank of
an RD, in the cycle before the transfer. Idle event and ring fields carry
random values that the block must ignore.

Display model
-------------

The display pipe scans a 4K60 frame (3840 x 2160 active, 4400 x 2250 total)
on ``pix_clk`` and drives ``dp_line``, ``dp_hpos``, ``dp_hblank`` and
``dp_vblank``. Each plane has a line buffer of 4 bytes a pixel, so a full
line is 240 bursts. The buffer fills by one burst for each RD of the plane's
current restart and drains by one burst every 16 active pixels up to the
plane's width. ``dp_fill`` gives the level in sixteenths of a line (15 bursts
each). A pixel reset stops the display and its buffers empty. The display
then starts again at a position chosen by the run.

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
offered within 200 cycles of the restart. Its burst address must be one of
the WIDTH bursts of its line, (BASE + L x STRIDE + k) x 64 with the values
the plane had when the segment began, and no burst may be read twice. The
epoch bit must toggle at each restart. A disabled plane may still issue the
lines that it had generated, and no later line.

Two checks hold the fetch-ahead credit. No plane may read more lines ahead
of the display than the CREDIT total less one line for every other enabled
plane (one line more within the last 64 pixel clocks of a line). In the
disable run, at the start of every line in a steady stretch, the enabled
planes together must have read at least the CREDIT total ahead of the line
that just ended. This fails when a disabled plane keeps credit (R10) and when
a plane that received credit does not use it (R4).

The bench also keeps its own copy of every plane's credit, split and moved
as the interface describes, only to measure ``cycles_per_read``.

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
commands of lag.

An error response is required for an address outside the map, a write to a
read-only register, and a request taken while the core is in reset or within
16 ring cycles after its release. It is also required when a core reset
began after the request was taken and more than three ring cycles before the
response. The bench expects normal answers from 40 ring cycles after a core
reset ends. While the ring reset is low the block's outgoing slot must be
empty, and a request that it held must never be answered.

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
     - ``missed_deadlines``, ``cycles_per_read``, COMMANDS and READS
     - R1, R2, R4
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
   * - ``core_reset``
     - A core reset alone in mid-traffic. A register write taken just
       before it, accesses during it, an event and a ring request in the
       first cycle after it, and one more request within the stretch.
     - error responses, registers back at reset values, no command within
       tRC, PRE before ACT, restart after re-enabling
     - R6, R7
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
       boundaries, at most one RD in four cycles.
     - no missed deadline for lines 1 to 3
     - R2
   * - ``registers``
     - Every register read at reset, written with ones and a pattern and
       read back; addresses outside the map; writes to read-only
       registers; a request right behind another; slots for another node.
     - error responses, retry, pass-through
     -
   * - common
     - every run
     - bank rules at transfer, port stability, every burst exactly once,
       deadlines, lead bound, ring protocol, watchdog
     -

Rows R12 to R14 concern the floorplan, placement and timing and are covered
by the layout runs, not by the bench.

Figures
-------

Each figure is printed as ``FIGURE name value``.

================== ========== =============================================
figure             run        definition
================== ========== =============================================
missed_deadlines   workload   lines of any plane whose last RD was
                              transferred after the line's deadline
cycles_per_read    workload   cycles in which some line within its plane's
                              credit has a burst still to read, divided by
                              the RDs transferred in those cycles (4.0 is
                              the floor)
commands_per_cycle saturation commands transferred from cycle 200 after the
                              restart to the cycle of the last read of the
                              lines in credit at the start, divided by the
                              cycles in that span
================== ========== =============================================

The bench cannot see the rings, so the saturation run takes "the rings first
run empty" as the moment when no line within credit has a burst left to
read. That includes the last descriptors draining from the window, so the
figure is slightly lower than a count that stops when the rings empty. As an
example, a block that issues every one of the 3,840 commands of that run in
consecutive cycles scores exactly 1.0.

What is not checked
-------------------

* A pixel reset long enough for stale deadlines to wrap (39 line times) is
  longer than a run may take, so only the short and the 300-cycle resets are
  run.
* After a core reset all registers return to their reset values, so the
  planes are disabled until the ring has programmed them again. That takes
  longer than tRC, so the timing part of R6 can't be reached at the ports.
  The PRE-before-ACT rule is checked.
* The deadline field, the urgent bit and the row field of a PRE are not
  checked. MISSED is only read and printed, because the block judges it by
  its own estimate.
* Which plane gives and which receives credit at a blanking interval is not
  checked. Only the sum and the bound above are.
* Registers are written only while the planes they affect are disabled.
* The scan ports stay at 0. Scan is covered by the shift simulation on the
  netlist.
