Front end
---------

The front end turns the scanout position into descriptors and keeps them until
the sequencer takes them. The pixel capture hands snapshots of the ``dp_*``
pins to the core clock. The deadline generator keeps the core's view of the
scanout line and of when each line starts, and the blanking rebalancer keeps
each plane's credit. The fetch address generator uses both to write
descriptors into the request rings, and the rings give the sequencer one
descriptor a cycle on the insertion bus.

The front end drives these signals into the sequencer, every one of them
straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``now[18:0]``
     - core cycle count, free running from the core reset
   * - ``scan_line[11:0]``
     - extrapolated scanout line
   * - ``credit[p]``
     - plane p's fetch-ahead credit in lines, 0 for a disabled plane
   * - ``epoch[p]``, ``restart[p]``
     - plane p's epoch bit, and a one-cycle pulse in the cycle it toggles
   * - ``line_start_*``
     - a plane begins a line: plane, line, deadline, burst count (WIDTH),
       epoch
   * - ``ins_valid``, ``ins_ring``, ``ins_desc``
     - the descriptor popped from a ring head in the cycle before

Snapshot handshake
~~~~~~~~~~~~~~~~~~

On ``pix_clk`` the ``dp_*`` pins go into port registers every cycle. When the
pixel side is idle it copies them into a holding register and raises its
request in the same edge. The core sees the request through a two-stage
``dfs_sync_bit``, copies the holding register, pulses ``snap_valid`` with the
copy and raises its acknowledge. The pixel side drops the request once the
acknowledge arrives, the core drops the acknowledge once the request has
gone, and the pixel side waits for the acknowledge to fall before it loads
the next snapshot. The holding register changes only while the request is
low, and the core copies it only in the cycle in which it first sees the
request high, so the 60 data bits need no synchroniser.

The core returns the acknowledge inverted (``ack_n``, high at reset). The
pixel synchroniser resets to zero, which reads as "acknowledge high", so after
a pixel reset the pixel side raises no request until it has really seen the
acknowledge low. A short pixel reset therefore cannot reload the holding
register while the core is still sampling it.

The holding register has no reset, for the same reason. A pixel reset lowers
the request at the edge where it takes effect and leaves the snapshot as it was. The core may
see the old request for up to three core cycles after that and then copies a
whole snapshot from before the reset. The earliest reload is four pixel clocks
after the request fell (two reset edges and the two-stage acknowledge
synchroniser), which is later than that.

A snapshot shows the position that the display presented 5.03 to 6.03 core
cycles before ``snap_valid``: two pixel clocks through the port and holding
registers, and two to three core clocks through the synchroniser and the
copy. In steady operation a new snapshot arrives every 12 or 13 core cycles,
about eight pixel clocks. The first snapshot after a pixel reset carries
``snap_first``.

After a core reset the core acknowledges the first request but drops its
snapshot, and ``snap_valid`` stays low. That request can have waited through
the whole reset, so its snapshot may be far older than the 6 cycles that the
deadline generator allows for. After a 2 us core reset it is about 1,800
cycles old, and lines begun from it would keep deadlines that much too late,
because the next snapshot is still within a line of the extrapolation. The
next snapshot comes 12 to 13 cycles later and is the first that the core
uses. A ``snap_first`` on the dropped snapshot is lost, which does no harm,
because the first snapshot used after a core reset restarts every plane
anyway.

Deadline estimate
~~~~~~~~~~~~~~~~~

The deadline generator stamps each accepted snapshot with ``now - 6``, so the
crossing never makes an estimate late, and computes the start of the
snapshot's line as

   start = stamp - hpos x PIXEL ratio

with the ratio in unsigned 8.8 and the product truncated to whole cycles,
modulo 2^19. We multiply two bits of ``hpos`` a cycle, so a snapshot takes
ten cycles from acceptance to use. A snapshot that arrives during those ten
cycles is ignored, but its first flag is kept for the next one. The PIXEL and
FRAME registers are sampled when a snapshot is accepted and come into use with
its line and start at the end of those ten cycles, so a tick in between still
adds the period that the next line's start was formed with.

Between snapshots ``scan_line`` advances when ``now`` reaches the line's start
plus the line period, and wraps from total lines minus one to 0. When a
snapshot's line is the extrapolated line or one either side, the snapshot
replaces the start and line, and the fetch generator is told of the
correction. Any other snapshot restarts the planes (below).

The deadline of line L is

   deadline(L) = start + (L - scan_line) x line period - GUARD

counting L - scan_line modulo total lines. Each plane keeps its next line's
distance ahead of ``scan_line``, and forms the deadline from the current start
and line period when it begins the line, with a 5 x 16-bit product. A line
period brought by a snapshot therefore applies to every line begun after it.
A line at or behind ``scan_line`` takes the distance 0, so its deadline is the
current line's start less GUARD, which has passed. GUARD is taken when the
line begins.

As an example take the 4K60 reset values: a line period of 6,666 cycles, a
PIXEL ratio of 388/256 = 1.516 core cycles per pixel and GUARD of 64. A
snapshot with line 100 and hpos 1,000 raises ``snap_valid`` with ``now`` at
200,000.

============================================ ===========================
step                                         value (core cycles)
============================================ ===========================
stamp, 200,000 - 6                           199,994
hpos x ratio, 1,000 x 388 / 256 = 1,515.6    1,515
start of line 100                            198,479
deadline of line 101, + 6,666 - 64           205,081
deadline of line 104, + 4 x 6,666 - 64       225,079
============================================ ===========================

If a later snapshot shows that line 101 started 3 cycles after 205,145, the
start that the extrapolation expects, every line begun after it gets a
deadline 3 cycles later. If the display shortens its lines to 3,000 pixels
and PIXEL follows with a line period of 4,548 cycles, line 104 begun after
that snapshot, with line 101 in scanout, gets the new start plus 3 x 4,548
less GUARD.

Descriptor generation
~~~~~~~~~~~~~~~~~~~~~

Each plane holds the line it will begin next, its distance ahead of
``scan_line``, its deadline, and its line offset, line x STRIDE in bursts. A
plane begins its next line when all of these hold:

* the plane is enabled and not waiting for a restart,
* the line is no more than the plane's credit ahead of ``scan_line`` (a plane
  that has fallen behind ``scan_line`` may always begin, up to half a frame
  behind), and its distance times the line period is below 126,976 cycles,
* ``line_start_ready`` is high, and
* no correction arrives in that cycle.

At the beginning the plane registers BASE + offset, WIDTH and the line's
deadline, sends ``line_start_*`` and then writes the line's descriptors. A line
from the active line count up to the total line count, and any line of a plane
with WIDTH 0, is skipped in one cycle without a line start, under the same
credit rule. The offset grows by STRIDE from one line to the next and returns
to 0 after the last line of the frame. After a restart, or when STRIDE
differs from the value the offset was built with, a shared multiplier forms
line x STRIDE in twelve cycles, one bit a cycle, before the plane may begin.
BASE, STRIDE and WIDTH therefore take effect at the next line that a plane
begins.

A descriptor covers the bursts from the current address to the end of its 2 KB
row or of the line, whichever comes first, so its count is the smaller of
32 - column and the bursts left. It goes to ring {rank, bank group} of its
address. One descriptor is written per cycle. A plane that is disabled in the
middle of a line still writes the rest of that line, because its line start
has already told the sequencer the line's burst count.

Lines are begun and written in line order across the planes. A plane may
begin a line, or write a descriptor of the line it is on, only while no other
plane is on an earlier line or could begin one. Such a plane is one that is
writing a line, or is enabled, not held for a restart and within its credit,
whether its offset is ready or still being multiplied. A plane that is out of
credit or waits for a restart holds back no other plane. Planes on the same
line take turns in round robin, separately for line starts and descriptors.
Lines are compared by their distance ahead of ``scan_line``, which all planes
count alike, so equal distances mean equal deadlines.

The rings are first-in first-out, and line order makes every ring hold its
descriptors in deadline order. The ring heads that compete for the window are
then the earliest work of each ring, and everything queued ahead of a line's
descriptor belongs to a line whose deadline is not later, which the line's
urgency counts. Without the order, plane 0 could begin its next line while
plane 3 still wrote its current one. The entries of the later line then held
a ring's window quota, and a descriptor of plane 3 behind them waited in the
ring while the reads went to urgent lines elsewhere. In the workload run that
left a whole 32-burst descriptor unread at the deadline. A plane whose next
descriptor's ring is full waits, and so do the planes on later lines. A ring
never fills, because a line is begun only with a free line-table slot, and the
16 lines of the table put at most 80 descriptors into one ring (a line of
1,023 bursts spans up to 33 rows, five of them in one ring). After a restart
the old epoch's descriptors stay in the rings until they are popped and
dropped, so at most 160 can be present, still below 253.

As an example, take a plane whose line begins at byte address 0x80_0500
(column 20 of bank 0, bank group 0, rank 0, row 0x80) with WIDTH 240. The line
crosses eight row boundaries and becomes nine descriptors in rings 0 to 3.

============ ==== ==== ====== ===== ===== =============
byte address ring bank column count row   bursts so far
============ ==== ==== ====== ===== ===== =============
0x80_0500    0    0    20     12    0x80  12
0x80_0800    1    0    0      32    0x80  44
0x80_1000    2    0    0      32    0x80  76
0x80_1800    3    0    0      32    0x80  108
0x80_2000    0    1    0      32    0x80  140
0x80_2800    1    1    0      32    0x80  172
0x80_3000    2    1    0      32    0x80  204
0x80_3800    3    1    0      32    0x80  236
0x80_4000    0    2    0      4     0x80  240
============ ==== ==== ====== ===== ===== =============

Request rings
~~~~~~~~~~~~~

Each ring is a circular FIFO on its own 256 x 64 SRAM, with a write pointer,
a read pointer and a count. The SRAM is read or written once a cycle. When
the generator writes a ring in a cycle in which the ring also wants to read,
the write goes first and the read is tried again in the next cycle. A ring
reads only while its two-entry head buffer has room for the data, counting a
read still on its way, so one ring can give out two entries every three
cycles. The read data are taken into the head buffer in the cycle after the
read, because the macro does not hold them longer. A ring reports full at 253
entries, which leaves room for the two writes that can be on their way when
the generator sees the flag. A descriptor written into an empty ring can be
on the insertion bus four cycles after the generator presents it.

Every cycle the rings whose ``ring_allow`` bit is set and whose head is ready
compare head deadlines pairwise, modulo 2^19, and the ring whose deadline is
earliest goes, ties to the lower ring number. A head of a held line (section
Deadline range) comes before every head that is not held, whatever its
deadline, because it may have waited in the SRAM for longer than the 19-bit
difference can show. The sequencer gives the rings, for each plane, the
newest line that it holds, and a head of that plane is held when its line is
not after that one within half a frame. Held heads go among themselves by
ring number. Every pair of heads is then ordered, and the winner's head
leaves the head buffer and is on ``ins_*`` in the next cycle.

A head whose epoch differs from its plane's current epoch is dropped from the
head buffer without ``ring_allow``, one per ring and cycle, and a write of an
old epoch is not stored. Note that a descriptor popped in the cycle before a
restart reaches the sequencer with the old epoch in the restart cycle, and
the sequencer drops it by its epoch.

Credit and rebalancing
~~~~~~~~~~~~~~~~~~~~~~

When the set of enabled planes changes, the rebalancer splits the CREDIT total
equally among the enabled planes in the next cycle and gives the remainder to
the lowest-numbered ones, one line each. With a total of 8 and planes 0, 2 and
3 enabled, the credits are 3, 0, 3 and 2. A disabled plane holds none. A new
CREDIT total takes effect at the next change of the enabled set.

At every snapshot whose ``snap_hblank`` is high after a snapshot with it low,
the rebalancer registers the four fill levels. In the next cycle it finds the
fullest and the emptiest enabled plane (ties to the lower number), and moves
one line of credit from the fullest to the emptiest if their fill levels
differ by more than the threshold and the fullest holds more than one line.
A change of the enabled set in that cycle wins, and the move is dropped. With
credits 3, 0, 3, 2, fill levels of 40, 0, 8 and 30 sixteenths and a threshold
of 16, plane 0 gives one line to plane 2, which makes 2, 0, 4, 2.

Restarts
~~~~~~~~

A plane needs a restart after a core reset, when it is enabled, and when a
snapshot is the first after a pixel reset, is more than one line from
``scan_line`` or brings a new total line count. The plane then begins no new line. It restarts at that
snapshot, or after a reset or an enable at the next one. A line still being
written is cut off at the restart, and what was written of it belongs to the
old epoch.

The epoch is one bit, so two restarts close together could make the plane's
oldest descriptors current again. The rings therefore count their entries per
plane and epoch, writes at once and removals two cycles late, and a restart
waits until no entry of the epoch that it toggles to is left. A first restart
never waits. A second one waits for the rings to drop the first one's old
heads, which takes a few cycles once they reach the head buffers.

At the restart the plane's epoch toggles and ``restart`` pulses for one cycle.
The generator starts again at ``scan_line`` + 1, with that line's deadline,
and forms the line offset before it begins. Lines up to ``scan_line`` are not
fetched.

A plane that already waits for the shared multiplier when it restarts is not
picked in its restart cycle, because its next line is still the old one in
that cycle. The multiplier takes it one cycle later with the new line, and a
multiplication already under way for the plane is dropped. Releases 1.0 and
1.1 could pick the plane in that cycle and built its new lines on the old
line's offset (the Dalby-DFS design review, R46). The 1 GHz grade (release
1.2) and release 1.3 have the fix.

Resets
~~~~~~

Every flop of these units except the pixel side's holding register has a
synchronous reset from its domain's reset synchroniser. The units work as
usual from the first cycle after the release.

============ ============================================================
reset        effect on the front end
============ ============================================================
core         clears the core side of the capture, the deadline generator,
             credits, the fetch generator and the ring pointers, counts
             and head buffers. ``now`` restarts at 0 and every epoch is 0.
             Every plane needs a restart, which it gets at the first
             snapshot used after it is enabled. The first snapshot after
             the release is acknowledged and dropped.
pixel        clears the port registers and the pixel side of the
             handshake, and leaves the holding register. The core side
             goes on extrapolating and the generator goes on within
             credit. The first snapshot after the reset restarts every
             enabled plane. A handshake that the reset cuts can still
             deliver the whole snapshot from before the reset, just
             before that first one.
ring         none
============ ============================================================
