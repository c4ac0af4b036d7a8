Dalby-DFS interface
===================

Dalby-DFS is seen from outside through four interfaces: the display pipe's
scanout position and fill levels (``dp_``), the memory controller's command
port (``mc_cmd_``) and bank-event stream (``mc_evt_``), and the register
ring (``rr_in_``, ``rr_out_``). This document gives every port and register
and the behaviour that a testbench can check at them. Sizes, clocks and
budgets are derived in the Dalby-DFS specification.

Ports
-----

Every input of the ``dp_``, ``mc_`` and ``rr_`` interfaces is registered in
its clock domain by the first flop behind the pin, on an ungated clock branch,
except ``mc_cmd_ready``, which also moves the command port's queue, and
``rr_in_valid``, ``rr_in_kind`` and ``rr_in_addr``, which also decide the ring
node's take and its outgoing slot. Every output comes straight from a flop on
an ungated branch. The resets, ``scan_en``, ``test_mode`` and
``strap_node_id`` are not registered at the pin: the resets enter their
synchronisers, and the others are static in each mode.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 594 MHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - register ring reset, active low, shared by every node of the ring
   * - ``dp_line``
     - in
     - 12
     - pix
     - scanout line, 0 to total lines minus one
   * - ``dp_hpos``
     - in
     - 13
     - pix
     - horizontal position in pixels within the line
   * - ``dp_hblank``
     - in
     - 1
     - pix
     - horizontal blanking
   * - ``dp_vblank``
     - in
     - 1
     - pix
     - vertical blanking
   * - ``dp_fill``
     - in
     - 32
     - pix
     - line-buffer fill level of plane p in bits [8p+7:8p], in sixteenths of a line
   * - ``mc_cmd_valid``
     - out
     - 1
     - core
     - a command is offered
   * - ``mc_cmd_data``
     - out
     - 64
     - core
     - the command (format below)
   * - ``mc_cmd_ready``
     - in
     - 1
     - core
     - the controller takes the command
   * - ``mc_evt_valid``
     - in
     - 1
     - core
     - a bank event is presented
   * - ``mc_evt_kind``
     - in
     - 2
     - core
     - 0 close, 1 open, 2 refresh, 3 refresh all banks of the rank
   * - ``mc_evt_rank``
     - in
     - 1
     - core
     - rank
   * - ``mc_evt_bank``
     - in
     - 4
     - core
     - bank group in [3:2], bank in [1:0]
   * - ``mc_evt_row``
     - in
     - 17
     - core
     - open row, for kind 1
   * - ``rr_in_valid``
     - in
     - 1
     - ring
     - the incoming slot is full
   * - ``rr_in_kind``
     - in
     - 2
     - ring
     - 0 read request, 1 write request, 2 response, 3 error response
   * - ``rr_in_addr``
     - in
     - 16
     - ring
     - node in [15:12], register byte address in [11:0]
   * - ``rr_in_data``
     - in
     - 32
     - ring
     - write data, or read data of a response
   * - ``rr_out_valid``, ``rr_out_kind``, ``rr_out_addr``, ``rr_out_data``
     - out
     - 1, 2, 16, 32
     - ring
     - the outgoing slot, as for ``rr_in_``
   * - ``strap_node_id``
     - in
     - 4
     - static
     - this node's number on the ring, tied at the top
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable; 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode; 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - core, pix, ring
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - core, pix, ring
     - scan chain outputs, tied low in the RTL until the chains are stitched

Chains 0 to 13 are clocked by ``core_clk``, chain 14 by ``pix_clk`` and
chain 15 by ``ring_clk``.

Memory addressing
-----------------

The channel has two ranks of four bank groups of four banks. A byte address
has 33 bits and is split as follows.

======== ===============
bits     field
======== ===============
[5:0]    byte in a burst
[10:6]   column
[12:11]  bank group
[14:13]  bank
[15]     rank
[32:16]  row
======== ===============

A bank is numbered 0 to 31 as {rank, bank group, bank}. The request ring
that holds a descriptor is numbered {rank, bank group} (0 to 7).

Command port
------------

A command is transferred at a rising edge of ``core_clk`` at which both
``mc_cmd_valid`` and ``mc_cmd_ready`` are high. While ``mc_cmd_valid`` is
high and the command has not been transferred, ``mc_cmd_data`` holds still
and ``mc_cmd_valid`` stays high: a command is never withdrawn. At most one
command is transferred per cycle. ``mc_cmd_ready`` may be low for any number
of cycles.

======== ========================================================
bits     field
======== ========================================================
[63:62]  command: 1 ACT, 2 RD, 3 PRE (0 is never sent)
[61]     rank
[60:59]  bank group
[58:57]  bank
[56:40]  row: the row opened (ACT) or read (RD); for PRE the row of
         the entry that needed the precharge
[39:35]  column of the burst (RD); the entry's next column otherwise
[34:33]  plane
[32:21]  line
[20:2]   deadline of the line, in core cycles modulo 2^19, counted
         from the core reset (1 in the first cycle after it)
[1]      the line's class when the command was picked (1 urgent), from
         inputs up to 21 cycles old; a line starts not urgent
[0]      plane epoch
======== ========================================================

Each RD reads one 64-byte burst. A PRE may be sent to a bank that is already
closed, which the controller takes as a no-operation.

Bank timing
~~~~~~~~~~~

The block times every bank from the transfer of its own commands and from the
arrival of events, using the limits in the TIMING0 and TIMING1 registers (in
core cycles). For one bank, with times taken at transfer:

* ACT is sent only to a bank that the block believes closed, at least tRP
  after the last PRE or close event, at least tRC after the last ACT or open
  event, and at least tRFC after a refresh event.
* RD is sent only to a bank that the block believes open on that row, at least
  tRCD after the ACT or open event.
* PRE is sent at least tRAS after the last ACT or open event.

A command is picked at most once per cycle, and its bank is held not ready
from the pick until its transfer, so that a command held in the port by
``mc_cmd_ready`` low cannot be overtaken by a later one to the same bank.
Counters start at the transfer, because the controller executes the block's
commands in transfer order.

Bank events
~~~~~~~~~~~

The controller reports on ``mc_evt_*``, in execution order and at most one per
cycle, every bank state change on the channel that is not one of the block's
own commands executed as issued: another requester's ACT and PRE, a PREA
(as one close event for each bank that it closed), per-bank and all-bank
refresh, and the final state of every fix-up (below), the block's own ACT
included. The event carries the bank's resulting state. The controller
presents the event of a change at most 4 cycles after the change, and the
urgency margins assume this.

====== ================= ====================================================
kind   name              effect on the block's state of the bank
====== ================= ====================================================
0      close             closed; tRP restarts
1      open              open on ``mc_evt_row``; tRCD, tRAS and tRC restart
2      refresh           closed; busy for tRFCpb
3      refresh all       every bank of ``mc_evt_rank`` closed; busy for tRFCab
====== ================= ====================================================

An event presented at edge n is registered at edge n, applied to the bank
state at edge n+1, and seen by every pick from edge n+3 on. A command picked
earlier may be out of date. The port holds up to four commands (the offered
one and three behind it), and a picked command enters it two cycles after the
pick, so such a command is, seen at the port, one transferred up to edge n+3
or one of the first four transferred after it. A bank has at most one command
between pick and transfer. When an event and the transfer of
one of the block's own commands for the same bank take effect in one cycle,
the event is applied first and the command's effect over it, because the
controller executes that command after the change that the event reports.
An event for a bank whose command is picked but not yet transferred changes
the bank's state and counters and leaves the pending bit set.

Events are ignored while the core domain is in reset.

Controller contract
~~~~~~~~~~~~~~~~~~~

The controller executes the block's transferred commands in transfer order
and is the authority on bank state. A command of the block's that is out of
date when it executes, because another requester changed the bank, is
completed by the controller with the PRE and ACT it needs and with any wait
that another requester's command makes necessary, and the final bank state is
reported as an event. Such a fix-up is legal only for a command that may be out
of date by the rule under Bank events, that is, picked before the event for
the change reached the pick. Any other command that is illegal by the rules
above is an error of the block.

The controller also reports, as an event, the bank state that every such
command leaves when it executes, whether it needed a fix-up or not, and holds
``mc_cmd_ready`` low while it has no room to queue such a report. A report of
one of the block's commands that executed as issued opens no window for a
fix-up. Without that report the block could apply its own command before an
event that the controller executed earlier, and end with the wrong state. For
example, the block transfers ACT R to a bank that another requester has just
opened on row Z; the controller holds it, precharges the bank for the other
requester (reported as a close event), and then executes ACT R as issued. The
open event for row R that follows brings the block into step.

Register ring
-------------

The ring carries one slot per ``ring_clk`` cycle from node to node. Each node
registers the incoming slot and drives the outgoing one in the next cycle, so
a slot passes a node in exactly one cycle. A request is for this node when
``rr_in_addr[15:12]`` equals ``strap_node_id``.

* A request for this node, arriving while the node holds no request, is taken
  off the ring: the outgoing slot is empty in its place.
* The response carries the request's address, kind 2 (done) or 3 (error), and
  the read data (for a write, the data written). An error response carries
  the request's data instead, or the read data of a read completed before the
  core reset. The response is put into the first empty slot that arrives once
  it is ready.
* A request for this node arriving while the node still holds a request or a
  response is passed on unchanged. The requester sees its request come back
  and sends it again.
* Every other slot, full or empty, is passed on unchanged.

A request is answered with an error response when its register address is
not in the map below, or when the core domain was in reset at any time while
the node held the request, as the node sees it through its synchroniser. The
node sees a core reset up to three ``ring_clk`` cycles after
``core_rst_n`` falls, and until at least 16 ``ring_clk`` cycles after it
rises; a request answered within the first three cycles may still get a done
response, for an access that the registers completed before the reset. A write to a read-only register is
answered with an error and changes nothing. From the third ``ring_clk`` edge after ``ring_rst_n``
falls until the ring domain is released, the outgoing slot is empty; a request held at a ring reset is lost without a
response. A ring reset also ends the node's stretch of a core reset, so a
request taken after a ring reset that follows a core reset is served once
the register block is out of its quiet time. ``ring_rst_n`` must be shared by
every node on the ring.

Registers
---------

Registers are 32 bits wide, in the ``core_clk`` domain, at byte addresses
within the node. Bits not listed read as zero and ignore writes. The reset
values serve a 4K60 scanout on LPDDR5 at 900 MHz, and in the 1 GHz grade
(release 1.2) at 1 GHz; the planes start disabled. Release 1.3 has release
1.1's reset values except for ID. Where the grade differs, the table gives
its value after that of releases 1.0, 1.1 and 1.3.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 18 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x0DF5_0001 (1.0), 0x0DF5_0002 (1.1), 0x0DF5_0003 (1.2),
       0x0DF5_0004 (1.3), 0x0DF5_0005 (1.4), 0x0DF5_0006 (1.5)
     - [31:16] block identifier 0x0DF5, [15:0] release: 0x0001 for release
       1.0, 0x0002 for release 1.1, 0x0003 for the 1 GHz grade of release
       1.2, 0x0004 for release 1.3, 0x0005 for release 1.4, 0x0006 for the
       1 GHz grade of release 1.5
   * - 0x004
     - CTRL
     - RW
     - 0x0
     - [3:0] plane enable
   * - 0x008
     - MISSED
     - RO
     - 0x0
     - [15:0] lines whose last RD was transferred after the line's deadline,
       saturating
   * - 0x00C
     - COMMANDS
     - RO
     - 0x0
     - commands transferred, modulo 2^32
   * - 0x010
     - READS
     - RO
     - 0x0
     - RD commands transferred, modulo 2^32
   * - 0x014
     - UNDERRUN
     - RW1C
     - 0x0
     - [3:0] one flag per plane, set when a line of that plane is counted
       as missed (from release 1.1; release 1.0 answers this address with
       an error)
   * - 0x020
     - TIMING0
     - RW
     - 0x3711_2611; 0x3E13_2B13 (1.2)
     - [6:0] tRCD, [14:8] tRAS, [22:16] tRP, [30:24] tRC
   * - 0x024
     - TIMING1
     - RW
     - 0x0000_FC7E; 0x0001_188C (1.2)
     - [7:0] tRFCpb, [15:8] tRFCab; in release 1.2 [16:8] tRFCab
   * - 0x028
     - SCHED
     - RW
     - 0x0055_0180; 0x0055_01A7 (1.2)
     - [15:0] urgency margin in core cycles, [19:16] planned read interval
       in core cycles, [27:20] window quota per ring (entries)
   * - 0x02C
     - RECENT
     - RW
     - 0x0000_0800
     - [15:0] RECENT_CYCLES: an activate younger than this makes a best-effort
       ACT of the same row redundant
   * - 0x030
     - CREDIT
     - RW
     - 0x0010_0008
     - [3:0] total fetch-ahead credit in lines, [23:16] rebalance threshold
       in sixteenths of a line
   * - 0x034
     - PIXEL
     - RW
     - 0x1A0A_0184; 0x1CEF_01AF (1.2)
     - [15:0] core cycles per pixel clock, unsigned 8.8; [31:16] line period
       in core cycles
   * - 0x038
     - FRAME
     - RW
     - 0x08CA_0870
     - [11:0] active lines, [27:16] total lines
   * - 0x03C
     - GUARD
     - RW
     - 0x0000_0040
     - [15:0] core cycles taken off every computed deadline
   * - 0x100 + 0x10 p
     - BASE p
     - RW
     - 0x0
     - [26:0] plane base address, byte address bits [32:6]
   * - 0x104 + 0x10 p
     - STRIDE p
     - RW
     - 0x0
     - [17:0] line stride in 64-byte units
   * - 0x108 + 0x10 p
     - WIDTH p
     - RW
     - 0x0
     - [9:0] bursts per line (1 to 1023; 0 fetches nothing)

tRCD and tRAS must be at least 2 cycles, because the entries' row-hit bits
follow the open row one cycle after the ready bits. The block sends a PRE to
a bank only once both tRCD and tRAS have passed since its ACT. In releases
1.0 to 1.3 a PRE waits for tRAS alone, so with tRAS below tRCD two lines on
different rows of one bank can close each other's row before its RD, for
ever. The reset values give
tRCD 17, tRAS 38, tRP 17 and tRC 55 cycles, tRFCpb 126
and tRFCab 252 cycles, a line period of 6,666 cycles, 1.516 core cycles per
pixel clock, 2,160 active of 2,250 total lines, eight lines of credit, a
rebalance threshold of one line, a read interval of five cycles, an urgency
margin of 384 cycles and a window quota of five entries per ring.

The 1 GHz grade scales every limit that is counted in core cycles to its
clock, never shorter in ns than before, and keeps the others: tRCD 19, tRAS
43, tRP 19 and tRC 62 cycles,
tRFCpb 140 and tRFCab 280 cycles, a line period of 7,407 cycles, 1.684 core
cycles per pixel clock and an urgency margin of 423 cycles. tRFCab needs a
ninth bit at 1 GHz (280 ns of LPDDR5's all-bank refresh), which only the
grade has. A driver that runs release 1.0, 1.1 or 1.3 at another clock must
write these registers for that clock before it enables a plane, and none of
them can count tRFCab above 255 cycles.

The reset urgency margin allows, in the last few hundred cycles before a
line's deadline, one row change and one all-bank refresh on the bank that
holds the line's last reads. It covers a controller that refreshes all banks
of a rank at once, the two ranks at least 3,000 cycles apart, and changes a
bank for another requester at most once in 2,000 cycles and not while one of
the block's commands to it is queued in the controller. Per-bank refresh is
not covered. The first row change costs as much as a further one (below) when
the line's RDs are already in the port, and an all-bank refresh among those
RDs then makes several of them wait tRCD again. The reset margin then leaves
R - 82 cycles for a line with R reads left on that bank, so the last RD of a
tail of 32 can go up to 50 cycles after its deadline less GUARD, which MISSED
and UNDERRUN count. In the 1 GHz grade the reset margin leaves R - 108
cycles, and such a tail can end 12 cycles after the display's deadline with
the reset GUARD. A margin of at least 435 cycles keeps it before the display
in the grade, and 451 when a RD of another line can slip in as well. At 900
MHz the reset margin keeps it there unless such a RD slips in, which needs
386 (the Dalby-DFS specification, sections Throughput and The 1 GHz grade). A controller that may change that bank more often for another requester
needs about 145 cycles more margin for each further change, and planes placed
so that several lines end on one bank need about 75 cycles more for each
further row (the Dalby-DFS specification, section Throughput). With the 1 GHz
grade's bank timing these are at least 157 and 84 cycles (the specification,
section The 1 GHz grade). The 1.0 documents gave 75 cycles for a further
change as well, which is too few, because a change in the middle of the line's
reads races with the block's own commands.

UNDERRUN tells the display driver which planes missed a line (release 1.1).
Flag p is set at the same ``core_clk`` edge at which MISSED counts a line of
plane p, the third edge after the edge that transfers the line's last RD on
the command port, and it is set also while MISSED is saturated. A flag stays
set until a write of 1 to it. Writing 0 leaves a flag unchanged, bits [31:4]
ignore writes, and a write gets a done response. A flag that a write clears
at the edge at which a new late line of its plane is counted stays set. A
core reset clears every flag, as it clears MISSED. Pixel and ring resets
leave the flags as they are.

A read returns the flags as they were before the edge at which the register
block serves it. Seen from the ring, a read and a count in the same few core
cycles can come in either order, but the two registers always agree: a read
of UNDERRUN that shows flag p was served after MISSED counted that line. A
line of plane p that is counted between a driver's read and its clearing
write is cleared with the older one and remains only in MISSED, so a driver
that needs every event reads MISSED before and after the clear.

The flags follow the same condition as MISSED, so they share its limits. A
plane that is disabled still finishes the line in progress, and that line can
set its flag. A line that a restart cuts short is dropped with its
descriptors and sets no flag, even if the display then underran. A line whose
last RD was picked before the restart completes and is counted if it is late.
Addresses 0x018 and 0x01C stay outside the map in every release.

A register written while the block uses it takes effect as follows: a plane's
BASE, STRIDE and WIDTH at the next line that its generator starts; TIMING0 and
TIMING1 for counters started after the write; SCHED and RECENT from the next
cycle, GUARD for lines begun from the next cycle; PIXEL and FRAME at the next
snapshot; CREDIT at the next change of the enabled planes. A plane that is
enabled starts at the next snapshot as after a restart (below). A plane that
is disabled finishes the line in progress and then generates no further
descriptors; those already generated are still issued.

Fetch behaviour
---------------

Descriptors
~~~~~~~~~~~

For plane p and line L the block reads WIDTH bursts, the k-th (k from 0) at
byte address (BASE + L x STRIDE + k) x 64, modulo 2^33. The bursts are grouped
into descriptors at 2 KB row boundaries, each with a first column and a burst
count of 1 to 32, and every burst is read by exactly one RD. Lines from the
active line count up to the total line count are not fetched.

Deadlines
~~~~~~~~~

The deadline of line L is the core cycle at which the display pipe presents
``dp_line`` = L with ``dp_hpos`` = 0. The block estimates it from the
snapshots as the snapshot's time, less ``dp_hpos`` times the PIXEL ratio,
plus the line period for each line ahead, less GUARD. The product of
``dp_hpos`` and the PIXEL ratio is truncated to whole cycles, and lines ahead
are counted modulo the total line count. A line's deadline is
missed when its last RD is transferred after its deadline; MISSED counts
such lines by the block's own estimate, and a testbench judges by the true
deadline. The block takes a line's estimate when it begins the line, from
the latest snapshot's start and line period, so a PIXEL value applies to
every line begun after the snapshot that brings it. A line begun at or behind
the scanout line takes the scanout line's start, less GUARD.

A line whose deadline is 131,072 (2^17) or more core cycles past, which only
a long stall of ``mc_cmd_ready`` brings, stays urgent, is read, and is
counted by MISSED when its last RD is transferred, however long the stall.
Its commands still carry its deadline modulo 2^19. A plane that such a stall
leaves more than half a frame behind the display goes on at the line after
the display's line, keeping its lines already begun. The lines between are
neither read nor counted by MISSED, as at a restart. Releases 1.0 to 1.3 keep
each plane's next deadline as a running sum, so a change of the line period
while planes run leaves the lines already counted ahead with the old period,
and in them a deadline 2^18 or more cycles away, ahead or behind, compares
with the wrong sign. With a pixel clock below 594 MHz the estimate can be late by up
to twice the core cycles per pixel clock, less 2, and GUARD must be larger
than that.

Snapshots and restarts
~~~~~~~~~~~~~~~~~~~~~~

The pixel side registers ``dp_*`` every pixel clock and passes a snapshot of
all of them to the core side by a four-phase handshake, one snapshot at a
time. The core side extrapolates the scanout line between snapshots.

A snapshot is a restart for every enabled plane when it is the first after a
pixel reset, a core reset or the plane's enabling, when its line differs by
more than one from the line that the block extrapolates, or when it brings a
new total line count from FRAME. At a restart the plane's epoch bit
toggles, its descriptors of the old epoch are dropped without a command, and
its generator starts again at the snapshot's line plus one. Bursts of lines up
to the snapshot's line are then not fetched.

PIXEL and FRAME come into use with the position of the snapshot that brings
them. A display that moves to a mode with more lines before FRAME follows is
therefore fetched from the first snapshot after the FRAME write, at the
snapshot's line plus one. Releases 1.0 to 1.3 take PIXEL and FRAME a few
cycles before the snapshot's position and do not restart on a new total.

Releases 1.0 and 1.1 break this rule when a plane restarts in the cycle in
which the block starts forming its line offset (the Dalby-DFS design review,
R46). The RDs that follow carry the new epoch and the new lines, but read the
bursts of the line that the plane would have begun next without the restart,
and of the lines after it. Releases 1.2 to 1.5 are fixed.

Fetch-ahead credit
~~~~~~~~~~~~~~~~~~

Each enabled plane holds credit in whole lines, at least one, and the credits
of the enabled planes add up to the CREDIT total. A plane generates line L
only while L is no more than its credit ahead of the current scanout line,
and while L's distance ahead times the line period is below 126,976 core
cycles (141 us at 900 MHz, 127 us at 1 GHz). With a line period of 20,000
cycles (720p60 at 900 MHz) that allows six lines ahead, whatever the
credit, and from a line period of 63,488 cycles one line. The distance and
the period are the block's own, so when the display lengthens its lines
before PIXEL follows, a line begun in between can go out further ahead of
the display than that.
When the set of enabled planes changes, the total is split again equally among
them, the remainder going to the lowest-numbered planes; a disabled plane
holds none.

Once per horizontal blanking interval (at the rising edge of ``dp_hblank`` as
seen in a snapshot), the block moves one line of credit from the enabled plane
with the fullest line buffer to the enabled plane with the emptiest, when
their fill levels differ by more than the rebalance threshold and the donor
holds more than one line. Ties go to the lower-numbered plane.

The first snapshot after a reset moves no credit, since it has no earlier
blanking flag to compare with. The CREDIT total must be at least the number
of enabled planes: with a smaller total, the planes beyond it hold no credit
and fetch each line only once scanout has reached it.

A read of plane p and line L is in credit while L is no more than plane p's
credit ahead of the current scanout line, or while a line that began after it,
with a deadline not later, is urgent.

Order of service
~~~~~~~~~~~~~~~~

The block issues at most one command per cycle. Reads of urgent lines go
first, then reads within credit, then best-effort activates. A line is urgent
when its deadline minus the current cycle is no more than the planned read
interval times the reads still to issue for that line, for every line with a
deadline not later and for every line that the block began before it, plus
the urgency margin (deadlines here are the block's estimates, as carried in
the commands). The order among commands that are ready in the same cycle is
otherwise free; it is described in the specification.

Resets
------

Each domain has its own reset. The block catches a reset pulse of any length
and both asserts and releases it at edges of the domain's clock, through a
synchroniser of four flops. A reset of one domain leaves the other two
running.

============ ==========================================================
reset        what it does
============ ==========================================================
core         clears the window, rings, tracker, generators, registers and
             the command port; from the third ``core_clk`` edge after
             the reset pin falls, ``mc_cmd_valid`` is low and events
             are ignored. The ring node answers every
             request for this node with an error response while the core
             is in reset and for a stretch of at least 16 ``ring_clk``
             cycles after, which a ring reset ends early. After the release every bank is taken as open
             on an unknown row: the block sends no command to a bank for
             tRC cycles, then precharges it before its first ACT.
pixel        clears the pixel side. The first snapshot after it is a
             restart for every enabled plane. After the reset the pixel
             side waits for the acknowledge to fall before it raises a
             new request.
ring         clears the ring node. The outgoing slot is empty during the
             reset; the next slot after the release is passed or served
             as usual.
============ ==========================================================

A reset takes effect at the third rising edge of its clock after the reset
pin falls (the fourth if the pin falls within a flop's setup window of an
edge): from that edge the domain's flops hold their reset values, except the
data words that a handshake qualifies (the held snapshot and the register
request and response words), which keep their value. Until that edge the
domain runs on, so every port changes only at a clock edge and a command is
either offered whole or not at all. Note that a command offered at that edge
may still be transferred. A pulse shorter than a clock period still resets
the domain for two cycles. The first cycle after a reset ends is the cycle
after the fifth rising edge of the domain's clock after the reset pin rises,
when the synchroniser has released the domain. In that cycle each port works as in normal operation: the command port may offer a command (none is ready yet after a
core reset), an event is applied, and a ring slot is passed or served.

Scan and test
-------------

``scan_en`` and ``test_mode`` are low in functional use. With ``test_mode``
high a reset port releases its domain at once, bypassing the synchroniser,
and the domain clears at the third clock edge after the pin falls, as in
functional mode. With ``scan_en`` high every clock gate is open and the SRAM
chip enables are held low.

Where requests meet
-------------------

============================================= ===============================
case                                          outcome
============================================= ===============================
bank event and own pick on one bank, one      the pick stands; the event is
cycle                                         applied and the bank stays
                                              pending until the transfer
event and own transfer on one bank, one       event first, then the
cycle                                         command's effect
SRAM write and read of one ring, one cycle    the write goes first; the read
                                              retries in the next cycle
recent-row lookup and update of one set, one  the update is written; the
cycle                                         lookup sees the old contents
insertion into and pick from the window,      both happen; an entry inserted
one cycle                                     in a cycle can be picked from
                                              the next
ring slot for this node, node busy            passed on unchanged
ring slot for another node                    passed on unchanged
register write while the unit uses it         as listed under Registers
UNDERRUN write of 1 and a late line of the    the flag stays set
same plane, one edge
UNDERRUN read and a late line, one edge       the read returns the flag
                                              before the line
command held by ``mc_cmd_ready`` low, event   the held command stays and is
for its bank                                  transferred unchanged; the
                                              controller fixes it up
============================================= ===============================
