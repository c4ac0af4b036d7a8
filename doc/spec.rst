Dalby-DFS specification
=======================

Dalby-DFS is the display fetch scheduler of one display pipe. It follows the
scanout position of four planes, turns every line that a plane is about to
show into 64-byte read bursts, and sends the memory controller one ACT, RD or
PRE per core cycle so that each line is read before scanout reaches it. Behind
the controller is a two-rank LPDDR5 channel with 32 banks. The block is flat,
about 50,000 standard cells and ten SRAM macros on ASAP7 with M8 and M9
removed, and runs at 900 MHz.

What a testbench can see at the ports and registers is defined in the
Dalby-DFS interface. Here we explain how the block meets it and derive the
sizes, budgets and margins that the implementation works to.

Data flow
---------

The pixel capture registers the scanout line, horizontal position, blanking
flags and the four line-buffer fill levels on ``pix_clk``, and passes a
snapshot of them to the core clock. The deadline generator extrapolates the
scanout line and the cycle at which it started, and corrects both at every
snapshot. For each enabled plane the fetch address generator keeps the
deadline of the next line, walks the line from BASE + line x STRIDE for WIDTH
bursts, cuts it at 2 KB row boundaries, and writes one descriptor per row into
the ring of that row's rank and bank group.
The sequencer moves ring heads into a candidate window and picks one command
per cycle from it, using the bank tracker's view of every bank. The command
port hands the command to the controller, and the controller's bank events
keep the tracker in step with what other requesters do. During blanking the
rebalancer moves fetch-ahead credit towards the plane whose line buffer is
emptiest.

The address map is the "channel:row:rank:bank:column" order of Table I in
"Clean-Prefetcher: Look-Ahead Prefetching without Cache Pollution", with the
bit fields given in the Dalby-DFS interface. Consecutive 2 KB pages of a line
step through the four bank groups of one rank, which is what the eight rings
are built around.

As an example, take plane 0 with BASE 0, STRIDE 240 and WIDTH 240, a
3,840-pixel line at four bytes a pixel. Line 1 starts at byte 15,360
(0x3C00), which is column 16 of bank 1 in bank group 3 of rank 0. Its 240
bursts become eight descriptors: 16 bursts in ring 3, then 32 bursts each in
rings 0, 1, 2, 3, 0, 1 and 2 (banks 2 and then 3), all carrying the line's
deadline. Four such planes give 32 descriptors and 960 reads per line index,
all due at about the same cycle.

Units and pipeline
------------------

Every unit runs on ``core_clk`` unless the table says otherwise. The top
instantiates the sequencer alone for the back end, and the bank tracker,
recent-row table and command and event ports sit inside it.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - unit
     - module
     - what it holds
   * - pixel capture
     - ``dfs_pix_capture``
     - ``dp_*`` port registers and the held snapshot (``pix_clk``), the core
       copy of the snapshot
   * - deadline generator
     - ``dfs_deadline_gen``
     - the cycle counter ``now``, the extrapolated scanout line and its
       start, each plane's epoch
   * - fetch address generator
     - ``dfs_fetch_addr_gen``
     - each plane's next line, its deadline and line offset, the current
       address and bursts left, and the shared ring write bus
   * - blanking rebalancer
     - ``dfs_blank_rebalancer``
     - each plane's fetch-ahead credit
   * - request ring
     - ``dfs_request_ring``
     - eight 256 x 64 SRAM FIFOs, their pointers and two-entry head buffers,
       the entry counts per plane and epoch, and the insertion register
   * - sequencer
     - ``dfs_sequencer``
     - the ``WINDOW_DEPTH`` window entries with their registered ready bits,
       the order matrix, the line table of 16 lines and the pick register
   * - bank tracker
     - ``dfs_bank_tracker``
     - per bank the open row, timing counters, refresh-busy counter and
       pending bit, and a record of the last change for the entries
   * - recent-row table
     - ``dfs_recent_rows``
     - two ways of 64 sets on two 64 x 28 SRAMs
   * - command port
     - ``dfs_cmd_port``
     - the output register and three skid entries (four commands), and a
       copy of the offered command
   * - event port
     - ``dfs_evt_port``
     - the ``mc_evt_*`` port registers
   * - ring node
     - ``dfs_ring_node`` (``ring_clk``)
     - the ring slot registers, the request word and its response, and the
       node's copy of the core reset
   * - registers
     - ``dfs_regs``
     - the register file and counters

A descriptor taken from a ring head in cycle 0 is offered to the controller
in cycle 4 when nothing competes with it. This counts to the first command of
the descriptor, because an ACT needs tRCD (17 cycles at reset) before the
first RD of its row.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - Of the rings that the sequencer allows, the one whose head has the
       earliest deadline is popped from its head buffer into the insertion
       register. The SRAM read refills the head buffer.
   * - 1
     - The insertion bus carries the descriptor, which is written into the
       lowest free window entry at the end of the cycle. The entry takes the
       tracker's state of its bank in this cycle, and its ready bit for
       cycle 2 is formed from the bus.
   * - 2
     - The pick loop grants the entry, and the grant is registered in the
       pick register.
   * - 3
     - The command is formatted from the pick register and pushed into the
       command port.
   * - 4
     - ``mc_cmd_valid`` is high at the pin.

The pick loop closes in one cycle, from one pick to the next. From its state
the tracker computes, without a register, each bank's RD readiness and its
ACT-or-PRE readiness for the next cycle. Every entry selects the bit of its own
bank and next command and registers it as its ready bit, masked by what its
class permits and by room in the port. In the pick cycle an entry is eligible
when its ready bit is set and its bank is not the bank in the pick register, so
the last pick blocks every command to its bank for one cycle. The grant goes to
the eligible entry of the highest level that comes first by the order matrix,
and is registered in the pick register. Only the compare with the pick
register's bank and the grant lie inside the loop, and the tracker's counters
and the entries' ready flops are not clock gated. Each entry's copy of its bank
state, from which its hit bit comes, is the tracker's state of the cycle
before. For that reason tRCD and tRAS must be at least two cycles. An open
bank is ready for a PRE only once its tRCD count has run out as well as its
tRAS count. With tRAS below tRCD the PRE of another line's row would
otherwise be the bank's only ready command before the RD of the row just
opened, and two rows of one bank would close each other for ever.

A picked command keeps its bank not ready until it is transferred, and the
bank's counters start at the transfer. The controller executes our commands in
transfer order, and a command can wait in the command port for many cycles
while ``mc_cmd_ready`` is low, so timing counted from the pick would be short.
The port holds four commands, because the pick sees ``mc_cmd_ready`` only
through the port's registered fill, and a command reaches the port two cycles
after its pick. With the controller ready, one command per cycle goes out,
and when it stops, the port still has room for the commands already under way.

The order of service follows section 4.1 of the Clean-Prefetcher letter:
urgent reads first, then reads within their plane's credit (prefetch ahead),
then best-effort activates, the analogue of the letter's row-refresh requests.
Urgency belongs to a line. A line is urgent when its deadline is no further
away than the planned read interval times the reads left in it and in every
line with an earlier deadline, plus the urgency margin. Within a class, row
hits go first, then the earliest deadline, then the oldest entry. Entries of
one rank, bank and row form a group with at most one ACT pending, much as
"Translation-Triggered Prefetching" groups requests to one DRAM row. The
recent-row table plays the part of the letter's cache of recently refreshed
rows and suppresses a best-effort ACT to a row activated within
``RECENT_CYCLES``. It is only a hint, so a lost or late lookup costs at most
one redundant activate.

.. include:: spec_frontend.rst

.. include:: spec_backend.rst

.. include:: spec_registers.rst

Memory-controller contract
--------------------------

The controller executes our transferred commands in transfer order and is the
authority on bank state. Other requesters share the channel, so a command of
ours can be out of date by the time it executes. The controller then completes
it with the PRE and ACT it needs. It reports on ``mc_evt_*`` every bank state
change that is not one of our commands executed as issued, including the final
state of every fix-up, and each event carries the bank's resulting state. The
tracker overwrites that bank's state with the event's and restarts its
counters. Our own commands are never withdrawn.

The tracker applies our commands in transfer order and events in the order in
which they arrive, and both orders can differ from the order of execution.
Suppose another requester opens bank B on row Z, and before its event reaches
our picks we pick ACT R for B, which we still see closed. The controller holds
our ACT behind the other requester's PRE, reports the close, and then executes
ACT R as issued, since the bank is closed by then. Without a further event the
tracker ends with B closed while it is open on R. The controller therefore also
reports the state that every one of our commands that may be out of date leaves
when it executes, whether it needed a fix-up or not, and it holds
``mc_cmd_ready`` low while it has no room to queue such a report. The last
event for a bank then always follows the bank's last change, and the tracker
comes back in step.

The rules that a testbench checks (bank timing counted from transfer, event
latency, an event and our own transfer on one bank in one cycle, the window in
which a fix-up is legal, and the reports) are given in the Dalby-DFS
interface, sections "Bank timing", "Bank events" and "Controller contract".
The message protocol and the pick loop were model-checked before the
sequencer RTL was written, as described next.

.. include:: spec_models.rst

Throughput
----------

A 4K60 plane has 3,840 pixels of four bytes a line, 15,360 bytes or 240
bursts. With 4,400 x 2,250 total pixels at 594 MHz a line lasts 4,400 pixel
clocks, 7.407 us or 6,667 core cycles. Four planes need 960 reads per line
time, one read every 6,667 / 960 = 6.9 cycles. We aim for one read every five
cycles sustained, 1,333 reads per line time, which leaves 39% in hand. The
controller itself takes at most one RD every four cycles (its data bus moves 64
bytes per four core cycles), 1,667 reads per line time.

Commands are not the limit. A 15,360-byte line spans eight or nine 2 KB rows,
so a line time of four planes needs at most 4 x (240 + 9 + 9) = 1,032 ACT, RD
and PRE commands, against 6,667 command slots.

Starting from empty line buffers is the hard case. The first line of four
planes takes 960 reads, 4,800 of the at most 6,667 cycles before its deadline,
so reads must go out in deadline order across all planes from the start. That
is why urgency counts the reads of every line with an earlier deadline. With
the reset values (interval 5, margin 384) one line of 240 reads alone turns
urgent 5 x 240 + 384 = 1,584 cycles before its deadline, and the lines of four
planes that share a deadline turn urgent together 5 x 960 + 384 = 5,184 cycles
before it. The rings hold their descriptors in line order (section Descriptor
generation), and urgency also counts every line that began earlier (section
Classes), so every descriptor that waits ahead of a line's own, in a ring or in
the window, belongs to a line that its urgency counts.

The end of a line is the worst case for the margin. Once a line is urgent, its
R reads and those of every line with an earlier deadline must be transferred
in 5R + margin cycles, while the controller takes at most one RD in four
cycles. Spread over banks, the reads of one bank overlap the row changes and
refreshes of others. The worst case has all R reads in one bank, as when a
line's last descriptor of 32 bursts is all that is left. The bank then takes
its RDs every four cycles (the hold rule in section Classes), and nothing
else hides a delay. Counted from the cycle in which the line crosses the
urgency limit, with the reset bank timing (tRCD 17, tRAS 38, tRP 17, tRC 55,
tRFCab 252):

==================================================== ==================
step                                                 cycles (worst)
==================================================== ==================
class taken from inputs up to 21 cycles old          21
bank open on another row, activated in that cycle:   75
PRE after tRAS (39), ACT after tRP and tRC (57),
first RD after tRCD
the other R - 1 RDs, one in four cycles              4(R - 1)
an all-bank refresh after one of them: busy for      275
tRFCab, the event's latency, ACT, and tRCD again
total                                                367 + 4R
==================================================== ==================

The total stays within 5R + margin for every R of 1 or more when the margin is
at least 367 - R, so at most 366 cycles. The reset margin of 384 leaves R + 17
cycles, 18 for a line with one read left and 49 for a tail of 32, which also
covers a RD of a line that is not urgent slipping into the port before the
hold rule applies (up to 16 cycles). A per-bank refresh (tRFCpb 126) is
shorter, but it is not covered. The controller executes in transfer order, so
a command of ours to a bank that a per-bank refresh has just taken holds every
later one, to every bank. In workload runs with per-bank refresh at the LPDDR5
rate, 3 of 80 missed the display at the reset margin, by up to 482 cycles.
With the margin raised by one further change 2 of 60 missed, and with two, 1
of 200 (the first line after the enable, by 74 cycles). With all-bank
refreshes and another requester's changes kept within the bounds that the
Dalby-DFS interface gives under the SCHED register, every deadline was met.
The margin of 256 that the block had before covered the row change but not the
refresh on top of it.

The table allows one row change and one refresh in that stretch, and nothing
more. A further change of the bank by another requester costs more than the
first, because it comes while our RDs are under way and races with them.
Suppose the other requester precharges the bank just after one of our RDs,
opens another row tRP later, and the controller takes none of our commands in
between. Our next RD was picked before the close reached the picks, so it
arrives out of date and the controller fixes it up. Meanwhile the block has
seen the other row open and picks a PRE to close it, 37 cycles after the
other requester's ACT (tRAS + 1, less the two cycles from pick to port). The
controller reports the row of its fix-up when its ACT executes, tRC after the
other requester's ACT, and that report reaches the picks three cycles later,
58 cycles after the ACT. Our PRE is therefore always picked first. It waits in
the port until the fixed-up RD has executed and then closes our row again.
Counted from our last RD before the change:

==================================================== ==================
step                                                 cycles (worst)
==================================================== ==================
the other requester's PRE in the next cycle, and     18
its ACT after tRP
our RD fixed up: the controller's PRE after tRAS     55
and ACT after tRP (tRC from the other ACT)
the fixed-up RD after tRCD                           17
our PRE closes the row again, and our ACT can go     39
tRC + 1 after the fix-up's ACT
our next RD after tRCD                               18
less the two RDs' place in 4(R - 1)                  -8
total                                                139
==================================================== ==================

Our ACT waits for tRC from the fix-up's ACT whether the controller executes
our PRE at once or holds it for tRAS after its own ACT, because tRC is tRAS +
tRP. The 1.0 documents gave 75 cycles for a further change, the cost of the
first one, which leaves out the other requester's PRE and the race. In the
trace of the ``second_row_change`` run (Dalby-DFS verification plan) our RD
before the change goes at cycle 9,461, the other requester's PRE and ACT at
9,462 and 9,479, the fix-up's ACT at 9,534 and its RD at 9,551, our PRE at
9,552, our ACT at 9,590 and our next RD at 9,608, which is 139 cycles later
than one RD every four cycles would place it.

The refresh shows the same race. Our RD picked before the refresh event
reached the picks is fixed up and executes tRFCab + tRCD (269 cycles) after
the refresh. The ACT that we picked when tRFCab ran out goes after it to the
row that is already open, and its report restarts tRCD, so the next RD comes
20 cycles after the fixed-up one. That costs 7 cycles more than the table
allows, and only when a RD follows the fixed-up one (R of 2 or more). The
reset margin still covers one row change and one refresh, with R + 10 cycles
left instead of R + 17, when the change comes before the line's RDs reach the
port. With two to five reads left, and a RD of another line slipping in
before the hold rule as well, the line can then end up to four cycles after
its deadline less GUARD, which GUARD covers.

The first row change costs as much as a further one when the line's RDs are
already in the port. Suppose the controller takes the line's PRE and ACT but
holds its RDs until the line crosses the urgency limit, and in that cycle
another requester opens another row of the bank. The RDs already picked
arrive out of date and are fixed up, and our PRE, picked once we have seen
the change, closes the fixed-up row again, which is the race above.

An all-bank refresh among such a line's RDs then costs more than the refresh
race's 7 cycles. The fix-up after the refresh is reported as an event, so
every RD of the line that was picked before that report reached the picks may
be out of date, and the controller reports the state that each one leaves.
Each such report is an open event, which restarts tRCD, so several RDs in
turn wait tRCD again. In the case of the Dalby-DFS design review, R95 (one
plane with CREDIT 1, a line of 32 bursts in one bank, the refresh after its
2nd to 20th RD, events 1 to 4 cycles late), the RDs after the refresh came
up to 35 cycles later than one every four cycles would place them. With 139
in place of 75 and 35 for the refresh, the total of the first table becomes
21 + 139 + 4(R - 1) + 275 + 35 = 466 + 4R, and the reset margin leaves
5R + 384 - (466 + 4R) = R - 82 cycles. For a tail of 32 the last RD goes up
to 50 cycles after the line's deadline less GUARD (47 in the review's 100
runs), which GUARD's 64 covers. With a RD of another line slipped in as well
it goes up to 66, 2 cycles after the display's deadline, and a margin of at
least 386 keeps the line before the display. MISSED and UNDERRUN count such
a line.

Each further row of the same bank among the last reads can cost a row change
again (75 cycles), for example when two planes' lines end on one bank (57
cycles from one ACT to the next against five a read). A controller or a plane
layout that brings such cases needs a margin raised by at least 139 cycles
for each further change and 75 for each further row, which SCHED allows up
to 65,535 cycles. The interface states this under the SCHED register.

Deadline range
~~~~~~~~~~~~~~

Deadlines are 19-bit counts of core cycles, and every comparison is a 19-bit
difference, which has the right sign up to 2^18 = 262,144 cycles. Legal
settings reach further ahead (a line period of 65,535 cycles times 15 lines of
credit), and a stall of ``mc_cmd_ready`` leaves lines behind by any amount, so
both ends are bounded:

* A plane begins a line only while its distance ahead of ``scan_line`` times
  the line period is below 126,976 cycles, besides its credit. A line at or
  behind ``scan_line`` gets a deadline that has just passed. Every line
  therefore begins with a deadline between 131,072 cycles behind ``now``
  (a line period and GUARD of 65,535 each) and 126,976 ahead.
* The urgency stage visits each line of the table every 16 cycles. A line
  found 2^17 = 131,072 or more cycles past its deadline is held. A held line
  is urgent, comes before every line that is not held in the line order, and
  its ring heads come first in the rings' pick. The deadlines of the lines
  that are not held lie within 131,090 cycles behind and 126,976 ahead of
  ``now``, so any two of them compare correctly.
* Each slot of the command port marks its command aged once its deadline is
  2^17 cycles past, and a command of a held line is aged when pushed. The last
  RD of an aged command counts as late, however long the port stalls.
* A plane's next line and its count of lines ahead of ``scan_line`` change
  together, and both wrap at the same total line count, so the line is always
  ``scan_line`` plus the count, modulo the total. The count is 13 bits wide
  and stops at -4,096. A plane more than half a frame behind ``scan_line``
  (more than ``total_lines`` / 2 lines), which only a long stall brings, goes
  on at the line after ``scan_line`` once it has written its current line, as
  at a restart but with the same epoch. Its lines already begun stay, are
  read and are counted, and the lines it skips are never begun, so a count
  stopped at its floor is never used. A snapshot that brings a new total line
  count restarts every enabled plane, because a line counted modulo the old
  total is not the display's line under the new one.
* PIXEL and FRAME come into use with the position of the snapshot that brings
  them, so ``scan_start`` is never after ``now`` and a line's distance times
  the current period is its deadline's distance from the scanout line's
  start.

At 4K60 with the reset values the horizon is 19 lines, so the credit of 8
binds. At 720p60 (a line period of 20,000 cycles) it allows six lines ahead.
A line's deadline field in the commands is its deadline modulo 2^19 even when
it is held.

The line table holds 16 lines, which covers each plane's current line and
twelve lines of credit. With a CREDIT total above 12 the generator waits for a
free slot, which delays prefetch and nothing else.

Window depth
------------

``WINDOW_DEPTH`` may be 24 to 48 in steps of 8. The RTL and the layout runs
use 32, and the value is fixed at RTL freeze. Trial synthesis at the four
depths is listed in section Synthesis below. Depth 32 came nearest the planned
50,000 instances. Each step of eight entries adds about 700 um2 of cells,
close to our estimate of 85 um2 an entry, on which the fill of the east part
of the floorplan below rests (40% at 32 entries, 54% at 48). The pick loop
keeps its margin at 32 (section Pick loop under Timing budgets).

RTL freeze
----------

The RTL was frozen at commit 9913462, with ``WINDOW_DEPTH`` at 32, after the
first full pass through sign-off called for no further RTL change. The
outline is fixed with it: a die of 198.18 x 123.66 um (24,507 um2) around a
core of 196.02 x 121.50 um (23,816 um2), sized for 56% starting utilisation.

A later change to the RTL needs a reason from a report, a review or a
failing test. Two have been made. The second review of the plan (design
review, R21) changed the reset synchronisers at commit 037ee4c. The workload
run then missed plane 3's line 0 with 10 of seeds 1 to 400 of the
controller's traffic, which changed the generator's line order (commit
9173dab), the reset urgency margin (ea39121), the urgency count of lines
that began earlier (0f19497 and 2aba72a) and the hold of a plane enabled
again (3981155), the last three after the review of that change (design
review, R23 to R31). No layout had been handed off yet, so each time the
block was built again from synthesis inside the frozen outline rather than
patched. Once the views are in use at the top level, a change is made as an
ECO on the signed-off database.

Floorplan
---------

Size
~~~~

The outline follows from our cell estimate and a starting utilisation
of 56% (macros included), at a width to height ratio of 1.6.

===================================== ================================
item                                  area
===================================== ================================
8,500 scan flops at 0.36 um2          3,060.0 um2
41,500 other cells at 0.085 um2       3,527.5 um2
8 x fakeram_256x64 (16.72 x 42.0 um)  8 x 702.24 = 5,617.9 um2
2 x fakeram7_64x28 (14.63 x 6.0 um)   2 x 87.78 = 175.6 um2
total                                 12,381.0 um2
core at 56%                           12,381 / 0.56 = 22,109 um2
===================================== ================================

A core of height h and width 1.6 h gives h = 117.6 um and a width of 188.1
um. The floorplan script keeps a margin of four rows (1.08 um) on each side and
rounds to whole rows and sites, which gives a core of 188.7 x 117.2 um (434
rows) in a die of 190.8 x 119.3 um. These figures were recomputed from the
first full synthesis after scan insertion, which had more cells, and the
outline was frozen at RTL freeze as a die of 198.18 x 123.66 um with a core
of 196.02 x 121.50 um (450 rows). The floorplan script now takes these as
fixed values.

Once the macros and their 2 um halos are taken out, about 14,700 um2 is left
for 6,590 um2 of cells, a placement density of about 45%.

Placement
~~~~~~~~~

Data flows from west to east. The eight ring SRAMs form a column against the
west core edge, four in an upper row flush with the north edge and four in a
lower row flush with the south edge. Each row is two face-to-face pairs with
the pins facing an 18 um channel, 2 x (16.72 + 18 + 16.72) = 102.9 um wide.
The 2 um halo on each side leaves 14 um of rows in a channel, which still get
taps. Each channel holds its SRAMs' head buffers, write drivers and the hold
buffers on the SRAM inputs, so every SRAM read stays in its channel.

The band between the SRAM rows is 117.2 - 2 x 42.12 = 32.9 um high (the SRAM
height rounded up to whole rows). It holds the pixel capture, deadline
generator, rebalancer, fetch address generator and register file. The ``dp_``
pins sit in the band's opening on the west edge, and the 64-bit ring write bus
runs along the band. The 64-bit insertion bus leaves the column to the east.

The east part, 188.7 - 102.9 = 85.8 um wide, holds the window, picker, bank
tracker and the two 64 x 28 SRAMs, with the command and event port registers
at the east edge. Of its 9,700 um2 outside the small macros, our estimate
fills about 40% at depth 32. The west part has about 5,700 um2 of
rows (band and channels) for the remaining 2,700 um2 of cells, about 47%.

The ring node sits at the north edge just east of the SRAM column, below the
``rr_`` and ``strap_`` pins. Scan pins, ``test_mode``, ``core_clk`` and
``core_rst_n`` are on the south edge, the clock and reset in its middle.
Macros sit on the placement grid with fixed orientation, and any row beside a
macro is either absent or at least 14 um wide.

Clocks and crossings
--------------------

============ ========= ========== ===================== =================
clock        frequency period     enters                registers
============ ========= ========== ===================== =================
``core_clk`` 900 MHz   1.111 ns   middle of south edge  almost all
``pix_clk``  594 MHz   1.683 ns   west edge             pixel capture
``ring_clk`` 100 MHz   10 ns      north edge            ring node
============ ========= ========== ===================== =================

The three clocks are mutually asynchronous. Every register uses the rising
edge, no clock is divided inside the block and none leaves it. Every port
register sits on an ungated branch, and the clock tree places the port
registers of each clock within 30 ps of that clock's mean arrival. The core
tree from the middle of the south edge to the far corners is estimated at
about 200 ps of insertion delay at SS.

The handshake margins of the register ring hold while ``core_clk`` is 7 to 30
times as fast as ``ring_clk`` (9 in the product), as worked out in section
Recovery from a reset of one side.

=============================== ============== ======================================
crossing                        signals        scheme
=============================== ============== ======================================
snapshot, ``pix_clk`` to core   request        ``dfs_sync_bit``, two stages
snapshot, core to ``pix_clk``   acknowledge    ``dfs_sync_bit``, two stages
snapshot data                   60 bits        held still from the request until the
                                               acknowledge falls
register request, ring to core  request, word  four-phase, word held still
register response, core to ring ack, word      four-phase, word held still
core reset to the ring node     ``core_rst_n`` ``dfs_reset_sync`` on ``ring_clk``
                                               (``u_ring_node.u_core_reset_sync``),
                                               then stretched
``strap_node_id``               4 bits         static
each reset                      its domain     ``dfs_reset_sync``
=============================== ============== ======================================

A snapshot round trip crosses a synchroniser four times, and in steady
operation the core gets a new snapshot every 12 or 13 core cycles, about
eight pixel clocks. The position in a snapshot is 5.03 to 6.03 core cycles old
when the deadline generator sees it: two pixel clocks (3.03 core cycles)
through the port and holding registers, and two to three core cycles through
the synchroniser and the copy. The generator stamps it with its arrival cycle
less 6, so the crossing makes a deadline up to one cycle early and never late
by a whole cycle. Truncating the product of ``dp_hpos`` and the PIXEL ratio
makes it up to one cycle late. The other errors make it early, because the
PIXEL ratio of 388/256 (1.5156) is above 900/594 (1.5152) and the line period
of 6,666 cycles is below the true 6,666.7. The reset GUARD of 64 cycles
therefore covers the estimate with about 60 cycles to spare.

A slower pixel clock makes a snapshot older than the 6 cycles that the stamp
allows for, because its two pixel clocks through the port and holding
registers take longer. With P core cycles per pixel clock, the block's
deadline before GUARD is taken off can lie up to 2P - 2 cycles after the
display's, 1 cycle at 594 MHz and 131 at 13.5 MHz (P = 66.7). There the reset
GUARD of 64 leaves the block's deadline 67 cycles after the display's, and a
line that is late at the display is not counted. The Dalby-DFS interface
gives the resulting rule for GUARD in section Deadlines.

A register access crosses twice, once for the request and once for the
acknowledge, and each side holds its word still while the other samples it.
Section Ring node above gives the timeline of a read.

The ring node must see every core reset, even one far shorter than a ring
cycle. ``core_rst_n`` therefore also clears a reset synchroniser on
``ring_clk`` inside the node, and the node stretches what it sees, so that
its in-reset flag outlasts the register block's quiet time after the reset.
Section Core reset at the ring node gives the figures.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, and power and IR
drop at TT. Every figure below is for SS unless it says otherwise.

Port budgets
~~~~~~~~~~~~

Each budget is the share of the cycle that the outside takes, counted from the
mean clock arrival at the port registers. The block's share is what remains
after the setup uncertainty of 33 ps. From that we take the spread of the port
registers about the mean (30 ps), 5% OCV on the clock latency, and the setup
time or clock-to-q of the port flop (SDFH at SS, about 25 ps and 75 ps). What is
left carries the input buffer or output buffer and the wire to the pin. All
figures are in ps, and the use is an estimate until placed timing.

=========================== ====== ======= ====== ====== ===== ======= =====
port                        period outside inside clock  flop  left    use
=========================== ====== ======= ====== ====== ===== ======= =====
``mc_evt_*`` in             1,111  555     523    40     25    458     40
``mc_cmd_ready`` in         1,111  445     633    40     25    568     130
``mc_cmd_valid``, data out  1,111  445     633    40     75    518     35
``dp_*`` in                 1,683  760     890    35     25    830     40
``rr_in_*`` in              10,000 5,000   4,967  35     25    4,907   40
``rr_out_*`` out            10,000 5,000   4,967  35     75    4,857   35
=========================== ====== ======= ====== ====== ===== ======= =====

``mc_cmd_ready`` and the ring inputs ``rr_in_valid``, ``rr_in_kind`` and
``rr_in_addr`` do more than load a flop. The ring inputs decide the node's
take and its outgoing slot, in the half cycle that their budget leaves
(section Ring node). ``mc_cmd_ready`` moves the command port's queue up, so it
fans out to the select of about 260 flops in the output register and the three
skid entries. Those registers hold by a
select rather than a clock gate, which keeps them on the ungated branch. The
use of 130 ps in the table was estimated for half that fan-out. The first
placement of the full netlist met setup on every ``core_clk`` path, this one
included, with ideal clocks. Every other data input goes straight to one flop
per bit.

Hold is the tighter side at the ports. The minimum outside delay is zero, so
at FF an input path must take about 50 ps (a register up to 30 ps after the
mean, its share of OCV, 8 ps of hold uncertainty and the flop's hold time)
where a port buffer and a short wire give about 20 ps. We expect two or three
hold buffers on each of the 136 input bits. An output has about 55 ps of
clock-to-q and buffer at FF against about 45 ps needed.

Scan ports are timed at half the period of their chain's clock in both modes
(5 ns in shift). ``scan_en`` and ``test_mode`` are constant in each mode.

Pick loop
~~~~~~~~~

The loop must fit in 1,111 ps at SS with scan flops, OCV and uncertainty.
Every entry's ready bit, class, hit bit and order against the other entries
are registered a cycle ahead, so no deadline is compared inside the loop.
What remains is the decode of the pick register's bank, its compare with
every entry's bank, and the grant over the eligible entries. Section The pick
loop under Back end gives the trial synthesis figures. In the first placement
of the full netlist (depth 32, ideal clocks) the worst path of the loop and
the registers that feed it, from the tracker's record of the last change to
an entry's ready bit, had 70.4 ps of slack.

A chosen depth is accepted when the loop's placed slack at SS is at least 5%
of the period (56 ps), which leaves room for routing.

SRAM paths
~~~~~~~~~~

The fakeram models give a clock-to-q of 218 ps and a setup and hold time of
50 ps on every input, from a single typical table. They have no slow or fast
view, so the constraints derate them by 10% each way, and every figure that
rests on them is an estimate.

======================================================== ======== =====
path                                                     estimate slack
======================================================== ======== =====
SRAM read into the head buffer (240 + 15 + 25)           280      800
write bus, address and enables into the SRAM             240      840
(75 clock-to-q, 110 along the band, 55 setup)
ring select into the insertion register                  450      630
(eight heads, earliest deadline modulo 2^19)
insertion bus into the window, row-hit and ready bit     430      650
(bus, open-row select, 17-bit compare, ready select)
======================================================== ======== =====

Hold is the concern at the SRAM inputs. Each needs 55 ps of hold, 8 ps of
uncertainty and about 10 ps for the clock skew to the macro pin, about 73 ps,
where a flop's clock-to-q at FF gives about 36 ps. That is three BUFx2 delays
at FF, and up to five where the macro's clock pin lands late. The write data
is one bus for all eight SRAMs, so its delay is added once before the fan-out,
and the eight sets of address, write enable and chip enable are fixed one by
one, about 580 hold buffers in all.

Timing model
~~~~~~~~~~~~

The top level times the block from its Liberty model, so the model's port
arcs must give what flat timing of the routed netlist gives. We compare them
at each corner, with the corner's cell libraries, the SRAM views and the
parasitics that the model was written from. Both sides get the same clocks,
zero port delays, no uncertainty, a slew of 0 at every input and clock pin
and 5 fF on every output. The flat side also gets the block's derates. The
model is read as the one cell of a small wrapper, with propagated clocks so
that the edge stands at its clock pin. The model's setup and hold arcs carry
the block's derates, but its clock-to-output arcs do not (they were about 5%,
11.7 to 24.7 ps, off flat timing without it). The wrapper therefore derates
the block instance's cell delays by 0.95 early and 1.05 late, as the
integration notes ask of the top level.

========================================= ============ ======================
ports                                     clock        arcs
========================================= ============ ======================
``mc_evt_*``, ``mc_cmd_ready``            ``core_clk`` setup, hold
``mc_cmd_valid``, ``mc_cmd_data``         ``core_clk`` clock to output, max
                                                       and min
``dp_*``                                  ``pix_clk``  setup, hold
========================================= ============ ======================

Every arc of every port bit must agree within 2 ps, and an arc that one side
has and the other lacks fails. A bit without an arc on either side passes
only if nothing in the netlist loads it (``dp_vblank``, which drives nothing
in the routed netlist).

The tolerance comes from the model's tables. A slew of 0 is the first index
of every table, so the slews add no interpolation. The output load of
5.15 fF (5 fF and the pin) falls between the load points 2.88 and 5.76 or
11.52 fF, where the model interpolates along a straight line. A parabola
through the neighbouring points departs from that line by at most 0.9 ps at
SS, 0.6 ps at TT and 0.4 ps at FF, over all 412 output tables of each model.
The values are written to 0.01 ps. We allow about twice the largest
interpolation error, 2 ps, which is a tenth of the 20 ps error that the bad
case puts into one arc.

The 1 GHz grade
~~~~~~~~~~~~~~~

Release 1.2 runs release 1.1's logic with ``core_clk`` at 1,000 ps, laid out
afresh in release 1.1's slot (the same outline, pins, macro places and power
grid). The outside keeps each port budget in ps, so every ``core_clk`` port
path loses the whole 111 ps to the block. With the same deductions as in the
table of port budgets, the shares are:

=========================== ====== ======= ====== ====== ===== ======= =====
port                        period outside inside clock  flop  left    use
=========================== ====== ======= ====== ====== ===== ======= =====
``mc_evt_*`` in             1,000  555     412    40     25    347     40
``mc_cmd_ready`` in         1,000  445     522    40     25    457     130
``mc_cmd_valid``, data out  1,000  445     522    40     75    407     35
``scan_*`` on ``core_clk``  1,000  500     467    40     75    352     40
=========================== ====== ======= ====== ====== ===== ======= =====

The pixel and ring ports keep the figures of the 900 MHz table. Scan ports
stay at half the period of their chain's clock, which is 500 ps on
``core_clk`` in functional mode. The crossings that are bounded to one
``core_clk`` period (the snapshot request and data, the acknowledge and the
test inputs into ``pix_clk``, the ring's request into the core and the
response out of it, and ``core_rst_n`` into its synchroniser) take 1,000 ps.
Scan shift stays at 100 MHz on every clock.

In the layout constraints, which leave ``scan_en`` and ``test_mode`` free,
those two ports would reach ``pix_clk`` and ``ring_clk`` registers under the
core period counted from their 500 ps input delay. They are constant in
functional mode and move with the shift clock in shift mode, so the grade's
layout constraints bound them by the shift period instead. The sign-off
modes are unchanged by this.

Every limit that the block counts in core cycles must be scaled to the new
clock, or the block times LPDDR5 10% short and puts every deadline 11%
early: at 1 GHz the reset PIXEL value of release 1.1 makes the next line's
deadline up to 741 cycles early. The grade therefore has its own reset
values, which keep at least the time in ns that release 1.1's values give
(the register table in the Dalby-DFS interface lists them). The line period
of 4,400 pixel clocks is 7,407.4 cycles, taken as 7,407, and 1,000 / 594 =
1.6835 cycles per pixel clock is taken as 431 / 256 = 1.6836. Both err early,
as at 900 MHz. tRFCab (280 ns) needs 280 cycles, one bit more than TIMING1
had, so the grade widens that field and the tracker's refresh counters to
nine bits. ID reads 0x0DF5_0003.

The grade's reset values, and the figures that follow from them, are these.
The bench of the grade takes its register table and its bounds from the
same rows (the Dalby-DFS verification plan lists where):

=============== ================================ ====================== ======================
row             what                             900 MHz                1 GHz grade
=============== ================================ ====================== ======================
ID              release field                    0x0DF5_0002            0x0DF5_0003
TIMING0         tRCD, tRAS, tRP, tRC (cycles)    17, 38, 17, 55         19, 43, 19, 62
                in ns                            18.9, 42.2, 18.9, 61.1 19, 43, 19, 62
TIMING1         tRFCpb, tRFCab (cycles)          126, 252               140, 280
                tRFCab field                     [15:8], eight bits     [16:8], nine bits
SCHED           urgency margin (cycles)          384                    423
PIXEL           cycles per pixel clock (8.8)     388 / 256 = 1.516      431 / 256 = 1.684
                line period (cycles)             6,666                  7,407
row change      first RD after another row is    75 (83.3 ns)           84 (84 ns)
                opened: max(tRAS + 1 + tRP + 1,
                tRC + 1) + tRCD + 1
further change  a further row change by another  139                    157
                requester: (tRP + 1) + C + tRCD
                + (C + 1 - tRCD) + (tRCD + 1)
                - 8, with C = max(tRC, tRAS +
                tRP)
quiet time      edge that ends the register      147.8 ns               133 ns
                block's 128 cycles after a core
                reset: 5 + 128 cycles after the
                pin rises
=============== ================================ ====================== ======================

Every time in TIMING0 and TIMING1 is LPDDR5's time in ns rounded up to whole
cycles, so the grade's are never shorter in ns; the row change that follows
from them is 0.7 ns longer than at 900 MHz for the same reason. The margin is
not a time: it comes from the table below. The quiet time is 128 cycles in
both, and so 14.8 ns shorter in the grade.

With the grade's bank timing (tRCD 19, tRAS 43, tRP 19, tRC 62, tRFCab 280)
the worst case at the end of a line from section Throughput becomes:

==================================================== ==================
step                                                 cycles (worst)
==================================================== ==================
class taken from inputs up to 21 cycles old          21
bank open on another row, activated in that cycle:   84
PRE after tRAS (44), ACT after tRP and tRC (64),
first RD after tRCD
the other R - 1 RDs, one in four cycles              4(R - 1)
an all-bank refresh after one of them                305
total                                                406 + 4R
==================================================== ==================

The margin must be at least 406 - R. The grade's reset margin of 423 leaves
R + 17 cycles, as 384 does at 900 MHz. A further row change by another
requester, or a first one that finds the line's RDs in the port, costs about
157 cycles at 1 GHz (139 at 900 MHz) and a further row of the same bank about
84 (75).

When the first change finds the line's RDs in the port and an all-bank
refresh follows among them, the RDs after the refresh came up to 52 cycles
later than one every four cycles in the review's case (R95), where 900 MHz
has 35. The total is then 21 + 157 + 4(R - 1) + 305 + 52 = 531 + 4R against
5R + 423, so the reset margin leaves R - 108 cycles. A tail of 32 ends up to
76 cycles after its deadline less GUARD (64 in the review's 100 runs), which
is 12 cycles after the display's deadline with the reset GUARD of 64. The
grade's reset margin with GUARD therefore does not keep such a line before
the display. A margin of at least 435 does, and 451 with a RD of another line
slipped in as well.

Two changes of the grade are not about the clock. A plane that restarts in the
cycle in which the idle offset multiplier picks it loaded its old next line,
because only a plane already in the multiplier dropped its result on a
restart. The descriptors then carried the new epoch with another line's
addresses. The grade holds a restarting plane out of the pick for that cycle.
Releases 1.0 and 1.1 keep the race (the Dalby-DFS design review, R46), and
release 1.3 takes the same fix at 900 MHz (below). The reset synchroniser's
test bypass (``test_mode & arst_n``) has a net of its own, which synthesis
keeps, because at 1,000 ps synthesis folded it into the logic behind the
synchroniser, and the raw reset pin then reached thousands of flops through
gates that ``test_mode`` does not control.

The snapshot crossing ages a position by 5.37 to 6.37 core cycles at 1 GHz,
and the generator still stamps it with its arrival less 6, so a deadline
can be up to 0.4 cycles late from the crossing alone. GUARD (64 cycles)
covers that. The ring node's quiet time and stretch keep their ns figures
within the bounds of section Ring node, because ``ring_clk`` stays 10 times
slower than ``core_clk``.

Release 1.5 is the grade with release 1.4's three mends and its SRAM check
derate, laid out afresh in the same slot. ID reads 0x0DF5_0006. At 1 GHz the
fetch horizon of 126,976 cycles is 127 us, 17 lines at 4K60. Release 1.2
keeps the old deadline sum, the 19-bit range and the PRE rule of release 1.3.

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.1 with the restart race fixed (the Dalby-DFS design
review, R46). It keeps release 1.1's function and clock (900 MHz, 1.111 ns),
its UNDERRUN register and all of its reset values, so tRFCab stays in
TIMING1[15:8], where 252 cycles fit. The fix is the grade's. A plane that
restarts in a cycle does not request the offset multiplier in that cycle, and
the multiplier takes it one cycle later with its new next line (section
Restarts). ID reads 0x0DF5_0004, so that software can tell release 1.3 from
release 1.1 (0x0DF5_0002) and from the grade (0x0DF5_0003). Nothing else
changes.

Release 1.3 is made as a functional ECO on release 1.1's routed database, as
release 1.1 was made on release 1.0's. Its RTL and bench changes are patches,
applied after release 1.1's to a copy of the source. The patched RTL is
synthesized, and the cones of the registers whose next state changes are
brought in from that netlist:

=================================== =========================================
registers                           why their next state changes
=================================== =========================================
offset multiplier (63 registers)    its start and pick follow the planes'
and its clock gate's enable         requests, which a restart now masks
copy of STRIDE in planes 1 to 3     loaded at the multiplier's pick, which
                                    can now go to them in a cycle in which a
                                    lower plane restarts
register read data, bits 2:1        the ID's release field
=================================== =========================================

Plane 0's copy of STRIDE keeps its next state, because its own restart
already kept it from loading at the pick. Only the new cells are placed, and
only the nets whose pins changed are routed, around the wiring of every
other net, which is held as it was. Nothing of release 1.1 moves, is resized
or is clocked differently, and no register is added. The pins, their order, the outline, the placement of
release 1.1's cells, the clock tree, the SRAM places and the power grid are
therefore release 1.1's, and so are the scan chains.

``make eco2-gds`` builds the layout, ``make eco2-signoff`` signs it off and
``make eco2-handoff`` collects ``build/handoff/dalby_dfs-1.3``. Release 1.4
replaces release 1.3 as the 900 MHz hand-off. Releases 1.0 and 1.1 keep the
race, which stays listed as open for them.

Release 1.4, the tape-out base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is release 1.3's function with four mends (below), in release
1.3's slot, laid out afresh so that its base layers can go to masks. Its RTL
is synthesized at 1.111 ns and placed and routed with release 1.0's flow,
keeping release 1.3's outline, signal pins, pin order and SRAM places and
orientations. Three things change in the base layers: the supply
grid is built and signed off for the points where the chip can feed it
(section Power grid and IR drop), the rows carry decoupling cells, and spare
cells are spread over the core for metal-only fixes (sections Decoupling
cells and Spare cells). The scan chains and clock tree are built afresh, so
their lengths and latencies are release 1.4's own.

Release 1.4's function is release 1.3's with four mends: deadlines are
formed when a line begins, from the current start and line period (section
Deadline estimate); the deadline range is bounded at both ends (section
Deadline range); a plane's line and its count ahead stay together, and PIXEL
and FRAME come into use with the snapshot's position (section Deadline
range); and an open bank takes no PRE before tRCD (section Units and
pipeline). Its constraints raise the SRAMs' setup and hold values by 10%
(section Timing budgets). ID reads 0x0DF5_0005. The source is release 1.3's
with the patches of ``eco/mend``, synthesized afresh. The mends add about
4,000 cells, so the cells take 58.7% of the frozen core at the floorplan,
within the release's limit of 60%.

``make base-gds`` builds the layout, ``make base-signoff`` signs it off with
``signoff/dalby_dfs_base.toml`` and ``make base-handoff`` collects
``build/handoff/dalby_dfs-1.4``. Release 1.4 is the 900 MHz hand-off in
place of release 1.3.

.. include:: spec_constraints.rst

Power grid and IR drop
----------------------

Feed points
~~~~~~~~~~~

The product stack ends at M7 and the kit has no via above it, so the chip's
supply can reach our grid only at two kinds of point. At the outline, the
chip's M6 and M7 grid meets the ends of our straps. Over the block, the vias
of the chip's redistribution mesh land on our M7 straps in rows. We assume
two such rows, at y = 41.22 um and y = 82.44 um, which split the 123.66 um
height into three spans of about 41 um. These are the feed points of both
nets, and the block's sign-off feeds its grid at exactly these points.

============ ========================================== ===== =====
kind         where                                      VDD   VSS
============ ========================================== ===== =====
M7 end       every M7 strap, at y = 0 and y = 123.66 um 120   120
M6 end       each M6 strap end at x = 0 or 198.18 um    15    14
M7 row point every M7 strap, at y = 41.22 and 82.44 um  120   120
total                                                   255   254
============ ========================================== ===== =====

Each point lies on the centre line of its strap. The table of points
(net, layer, kind, x, y) is part of the hand-off, and the top level must feed
every one of them. A chip without a redistribution mesh would feed the
straps at their ends alone. That case is reported below but not judged.

Straps
~~~~~~

The grid of release 1.4 has M1 follow-pin rails, vertical M7 straps from the
south outline to the north, and horizontal M6 straps joined to M7. M6 and M7
both have 64 nm tracks with 32 nm wires, and M7 straps take widths of the
kit's width table only (0.032, 0.16, 0.288, 0.416 or 0.544 um). Straps are
in VDD and VSS pairs, a VSS strap half a pitch east of each VDD strap. The
two SRAM rows draw most of the current, so the straps are closer over the
ring SRAMs and wider over the small ones.

=============================== ===== ======== ======== ===== ===============
band                            layer width    pitch    pairs x (um)
=============================== ===== ======== ======== ===== ===============
ring SRAMs and the band between M7    0.288 um 2.688 um 38    2.1 to 102.9
logic between the SRAM columns  M7    0.288 um 4.864 um 4     106.6 to 123.7
64 x 28 SRAMs                   M7    0.544 um 2.048 um 7     126.7 to 140.0
logic east of the small SRAMs   M7    0.288 um 4.992 um 11    143.8 to 196.2
whole core                      M6    0.032 um 10.8 um  11    every 40 rows
=============================== ===== ======== ======== ===== ===============

Each band's nominal pitch is 2.816 um over the ring SRAMs, 2.176 um over the
small SRAMs and 5.504 um elsewhere. The grid script fits a whole number of
pairs into each band, starting with a VDD strap at its west edge and ending
with a VSS strap at its east edge, so the pitch comes out a little smaller.
Rows stop at a macro's 2 um halo, so a rail beside a macro ends there, and
the logic bands start and end 0.3 um clear of the halos. A rail end at a
band edge is then never more than half a pitch from a strap of each net.

The project's own layout check measures the shares on the routed database.
A track counts as taken when a 32 nm wire on it would come closer to a strap
than the spacing table allows, 72 nm from a strap wider than 33 nm, so a
0.288 um strap takes seven tracks and a 0.544 um strap eleven. The M7
straps take 896 of 3,063 tracks (29.3%, limit 30%) and the M6
straps 163 of 1,899 (8.6%, limit 15%). M6 straps are 32 nm wide
and run midway between two rails, because a wider strap, or one over a rail,
would block the rails' via stacks to M7 along the whole row. The M6 straps
reach the west and east outline where no SRAM stops them (7 of the 22 at the
west edge, every one at the east edge).

Every M7 strap has a via stack down to each M1 rail it crosses. The stacks
keep to eight cut columns, whatever the strap's width. A stack as wide as a
wide strap would close the M3 and M5 tracks under it over the whole height,
and the rails draw only microamperes at each stack. V1 loses its two end
cuts, as in release 1.0 (the DRC deck's V1.S.3). The V6 arrays to the M6
straps and to the mesh use a cut pitch of 78 nm. The stacks' own V6 must
also keep 45 nm between cuts (V6.S.1). Only under a 0.288 um strap does
pdngen give the stack the kit's single bar cut; under the 0.544 um straps
its arrays put the cuts 34 nm apart, and with the stock array rule left out
it takes the kit's fixed VIA67 arrays, also 34 nm apart, under every strap.
Release 1.4's layout therefore fails the sign-off's DRC (README, open
items), and its next layout keeps every M7 strap at 0.288 um with the stock
rule allowed again.

Each 256 x 64 macro's M4 supply pins meet the M7 straps above them through
via stacks. Each 64 x 28 macro draws about 4.5 mA at the sign-off's load in
88 um2, and its pins would meet only the few M7 straps that cross it. So an
M5 and M6 mesh covers each of these two macros: M5 straps of 0.312 um every
2 um per net and M6 straps of 0.288 um every 1.536 um per net, joined to the
macro's pins and to every M7 strap above. The M6 straps start 0.1 um above
the macro's edge, because at 0.2 um the top one ran 51 nm from the core's M6
strap that ends at the macro's west edge.

Releases 1.0 to 1.3 and the 1 GHz grade keep their own grid: M7 straps of
0.288 um with a strap of each net every 5.504 um, ending 1.07 um short of the
north and south outline, and the same 32 nm M6 straps every 40 rows (shares
16.2% and 2.3% by the layout check). An earlier version of this section gave
them M6 straps of 0.288 um, which the grid script never drew.

Power
~~~~~

Static IR is judged at the typical corner, 0.7 V. The requirement counts each
256 x 64 macro at 2.5 mW and each 64 x 28 macro at 0.6 mW (one read per
cycle). The sign-off adds these figures to each macro's Liberty power,
about 2.55 mW for a macro of either size, so it counts a 256 x 64 macro at
about 5.05 mW and a 64 x 28 macro at about 3.15 mW, and the grid is sized
for that load.

=================================================== ============ ========
source                                              requirement  sign-off
=================================================== ============ ========
eight 256 x 64 macros                               20.0 mW      40.4 mW
two 64 x 28 macros                                  1.2 mW       6.3 mW
logic (clock tree and flops, other cells, leakage)  15.0 mW      8.8 mW
total                                               36.2 mW      55.5 mW
=================================================== ============ ========

The requirement's logic figure is our estimate. With every clock gate open
the clock tree and 8,500 flops would take about 13 mW (about 1.5 fF of clock
load and 1 fJ of internal energy per flop and cycle at 900 MHz). The gated
groups idle much of the time, which brings this to about 9 mW. The other
cells take about 3 mW at 10% activity, and leakage up to 3 mW. The sign-off
column is the power check's on the workload run of release 1.4. At 0.7 V the
sign-off's load is about 79 mA on each rail.

IR drop
~~~~~~~

The limit is 3% of 0.7 V, 21 mV on each rail, from the chip's supply to the
cells. The top level's drop up to our feed points and ours from the feed
points to the cells add, so the 3% is split. The block takes at most 2%
(14 mV) and leaves 1% (7 mV) to the top level. Before release 1.4 this
specification gave the block 1%, assuming a feed along the whole straps.

On our side the drop has three parts. Along the M7 straps, each strap
carries the current of its strip for up to half a span, about 20 um, to the
nearest feed point. Through the via stacks, and the M5 and M6 mesh over the
small SRAMs, each SRAM's current goes down to its M4 pins. Along the M1
rails, each cell's current runs to the nearest strap, at most half a pitch
away. The upper 64 x 28 macro is the hardest point: it sits between the two
rows, 13 um from the nearest, and draws 4.5 mA through the few straps that
cross it. Release 1.3's grid, fed at these points, drops 36.5 mV on VDD and
48.5 mV on VSS there (5.21% and 6.93%), so 1% for the block was out of reach
from these points, and the grid had to become denser within the track
shares. Release 1.4's grid drops 9.9 mV on VDD and 9.2 mV on VSS (1.42% and
1.31%), worst at that macro; the ring SRAMs drop 4.0 mV and no logic cell
more than 7.2 mV (run record "Tape-out base, release 1.4"). That leaves the
block 4 mV of its 14 mV.

On the top level's side, the load of about 79 mA per rail enters at 255 VDD
and 254 VSS points. With every point held at the supply, the two rows take
53 mA of it, 0.44 mA a point on average and at most 1.37 mA at a row point
over a ring SRAM, the M7 ends 26 mA, 0.21 mA a point, and the M6 ends
0.2 mA in all. The top level's 7 mV must cover two kinds of path. The paths
that all points share, from the chip's supply through its bumps and its
redistribution mesh, carry the whole 79 mA, so they may have about
0.05 ohm per rail if they take half of the 7 mV. The path of each point, the
mesh's via stack down to our M7 strap or the chip's M6 and M7 grid to a
strap end, carries at most 1.4 mA, so about 2.5 ohm each leaves the other
half. A real top level shifts current between the points as their paths
differ, so these figures are a budget for the top level's own analysis,
not a result. Fed at the outline alone, the top level would have to bring
the whole load to about 135 strap ends over M6 and M7 and spend its 7 mV within a
few micrometres of the outline (design review, G3). That feed also costs
the block itself 4.10% on VDD and 3.96% on VSS, so a chip without the mesh
cannot meet the limit with this block. A feed at the rows alone, with a weak
grid at the outline, has not been run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - grid and feed
     - VDD
     - VSS
     - worst point
   * - release 1.3, rows and ends
     - 5.21% (36.5 mV)
     - 6.93% (48.5 mV)
     - upper 64 x 28 macro
   * - release 1.3, ends alone
     - 10.88% (76.1 mV)
     - 12.81% (89.7 mV)
     - upper 64 x 28 macro
   * - release 1.4, rows and ends
     - 1.42% (9.9 mV)
     - 1.31% (9.2 mV)
     - upper 64 x 28 macro
   * - release 1.4, ends alone
     - 4.10% (28.7 mV)
     - 3.96% (27.7 mV)
     - upper 64 x 28 macro

These are at the sign-off's load. The run record gives the same with each
SRAM at its Liberty power alone. The SRAMs have a typical view only, so
every IR figure on them is an estimate.

Decoupling cells
~~~~~~~~~~~~~~~~

The rows carry the kit's DECAP cells (DECAPx1 to DECAPx10, RVT, the flavour
with the least leakage of the three). They go in after global routing and
its timing repair, before detailed routing, so they take no site that the
repair needs. They fill gaps of six sites or more, two sites clear of each
neighbour so that detailed placement and the router keep some room, first
within 5 um of each clock-tree cell, then within 4 um of the ring SRAMs'
pin edges and channels, where the current steps are largest, and then
elsewhere, up to half of the free sites. The clock zones hold most of the
free sites, so they take nearly all of the budget. Release 1.4's stage
placed 23,410 DECAP cells of 4,023 um2 in 49.9% of the free sites. The
routed hold repair took out some of them for its buffers and the refill
after it put DECAP cells back, so the final layout has 23,413 (run record
"Tape-out base, release 1.4"). They have no Liberty power, so the power
check counts none of their leakage, and no dynamic drop analysis is run on
this block.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix be made in metal only. Their mix comes from the
gates that metal-only versions of our two functional changes would have taken.

============================================= =================================
change                                        gates
============================================= =================================
release 1.3: a plane's request masked during  four 2-input gates with one
its restart                                   inverted input (NOR2 or AND2
                                              with INV)
release 1.1: four status flags and six        ten flops; per flag an AO21 or
pipeline bits, with synchronous reset,        OAI21 for set and clear and an
set, write-one-to-clear and a read mux        AND2 for the reset; a 2-to-4
                                              decode (four NOR2 or AND2 with
                                              two INV); an address compare
                                              (about four NAND2 and NOR2); a
                                              read mux (four AO22)
either: a new ID value                        constants only, from the tie
                                              cells
============================================= =================================

So a cluster holds two flops (SDFHx1), two INVx1, two NAND2x1, two NOR2x1, an
AND2x2, an OR2x2, two AO21x1, an AO22x1, an OAI21x1, a BUFx2 and a TIELOx1,
16 cells placed in two rows at their cluster's point (detailed placement may
spread them over a few more). Every input of a spare gate, and the D, SI and
SE pins of a spare flop, sit on the cluster's tie-low net, so a fix only
moves wires. The flops' clock pins are on ``core_clk``, so they join the
clock tree and a fix need not add a clock branch, and they stay out of the
scan chains.

There are 60 clusters, 960 cells, 1.67% of the 57,589 standard cells of
release 1.4's final netlist. Forty stand on an 8 x 5 grid over the core and
twenty more on a 5 x 4 grid over the east part (x above 106 um), which holds
the control logic (window, picker, tracker, registers, command port). The
east part then has 40 clusters for its 37,919 cells and the west 20 for its
19,670, about one cluster per 1,000 cells in both. Per cell the control
logic is therefore served no more densely than the rest, because most of the
west grid's points fall on the ring SRAMs and move into the channels and the
band between them; a denser east grid is left for a later layout.
A cluster point on a macro, or on a cluster already placed, moves to the
nearest free rows. Every point of the core outside the macros is within
23.6 um of a cluster point, measured along x and y before legalization (the
farthest is the north-east corner). The clusters are placed after global
placement and locked, and the gates and tie cells are dont_touch so that no
later step sizes or removes them. The flops are left free, because the clock
tree builder stops on a dont_touch flop, so a later repair could resize
them, which release 1.4's flow did not do. The hand-off lists every spare cell with its
function and place.

Resets
------

Each domain has its own reset pin and ``dfs_reset_sync``, and ``core_rst_n``
has a second one on ``ring_clk`` for the ring node. The synchroniser catches
the pin asynchronously and passes it through two more flops, so its output
falls and rises only at clock edges. Every other flop takes its domain's
synchroniser output as a synchronous reset, so a domain's flops clear at the
third edge of its clock after the pin falls, all at the same edge. If the pin
rises just after edge k, the synchroniser releases at edge k + 4, and from
edge k + 5 on the domain works normally. We call edge k + 5 the first cycle
after the reset. With
``test_mode`` high the pin releases the domain at once, and the domain clears
at the third edge after the pin falls, as in functional mode.

Three data words that cross with a handshake have no reset: the held
snapshot, the ring node's request word and the register block's response
word. The other side may go on seeing the old request or acknowledge through
its synchroniser for a few cycles after a reset, so a reset lowers the
request or acknowledge and leaves the word as it was. Every copy the other
side takes is then a whole word.

A reset of one domain leaves the other two running. The outcome at the ports
is given in the Dalby-DFS interface, section "Resets". Inside the block each
reset works as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - reset
     - while asserted
     - first cycle after
   * - core
     - The window, rings, tracker, generators, registers and command port
       clear. ``mc_cmd_valid`` falls at the third edge after the pin falls,
       and an event presented from that edge on is dropped. A command that
       was offered before that edge can still be transferred at it, and the
       block forgets it. This is safe because after the reset every bank waits tRC and is
       precharged before its first ACT. The ring node lowers a raised
       request and answers every request for this node with an error
       response, a request already held included. A response that the node
       holds for its two ring cycles becomes an error as well.
     - An event presented at edge k + 5 is applied. The command port is idle,
       since no descriptor exists yet. The first snapshot is acknowledged and
       dropped, because its request may have waited through the whole reset.
       The next one, 12 or 13 cycles later, is the first used, and each plane
       restarts at the first snapshot used after the host enables it again. The
       register block ignores requests for 128 cycles, and the ring node
       answers with errors until its in-reset flag falls, 20 or 21 ring cycles
       after the pin rises. No request therefore waits at the register block.
   * - pixel
     - The pixel side of the snapshot handshake clears. The held snapshot
       keeps its value, because the core side may be sampling it while its
       synchronised request is still high.
     - The pixel side waits for the acknowledge to fall before it raises a
       request. The first snapshot is marked first and restarts every
       enabled plane.
   * - ring
     - The node clears, the outgoing slot is empty and ``reg_req`` falls at
       the edge where the reset takes effect. A held request is lost without a response. The
       request word keeps its value, so an access that the register block
       has already seen completes with the word that the host sent. The
       node's stretch of a core reset is cleared too.
     - The slot registered at edge k + 5 is passed on or served. The node
       raises no request to the core until its synchronisers hold real
       samples (two cycles) and the old acknowledge has fallen.

Scan and test
-------------

Every functional flop becomes an SDFH scan flop. The only flops left out are
the eight flops of the four reset synchronisers that the pins clear
asynchronously. There is one synchroniser for each of the core, pixel and ring
domains, and the ring node has its own copy of the core reset on
``ring_clk``. Flops are swapped by a script after the floorplan and stitched
by location after the first global placement into 16 chains. Chains 0 to 13
are on ``core_clk``, chain 14 on ``pix_clk`` and chain 15 on ``ring_clk``. No
chain crosses a domain, so there are no lockup latches. SDFH has only a QN
output, so each chain inverts once per flop and its polarity at ``scan_out``
follows its length. Each chain ends on a flop that its domain's reset clears,
and never on a synchroniser's first stage, so ``scan_out`` is known soon
after reset in functional mode as well.

The first placement of the full netlist swapped 9,160 flops. A few hundred of
them are on ``pix_clk`` and ``ring_clk`` by estimate, which leaves about 630
for each of the 14 core chains. A full load then takes about 630 shift
cycles, 6.3 us at 100 MHz.

==================== ============= ============= ==================================
mode                 ``scan_en``   ``test_mode`` behaviour
==================== ============= ============= ==================================
functional           0             0             as specified
shift                1             1             all clocks at 10 ns, clock gates
                                                 open, SRAM chip enables low,
                                                 resets straight from the pins
==================== ============= ============= ==================================

The SRAMs are idle in shift and are not covered by scan. Until the chains are
stitched, ``scan_out`` is tied low in the RTL and the scan ports are listed as
inserted. Our own checks cover the rest: a shift simulation through every
chain on the final netlist, and a short four-state simulation in which no
control output (``mc_cmd_valid``, ``rr_out_valid``) is unknown after reset.
