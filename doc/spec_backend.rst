Back end
--------

The back end moves descriptors from the ring heads into a candidate window,
picks one ACT, RD or PRE per cycle and hands it to the controller. The top
instantiates ``dfs_sequencer`` alone. It holds the window, the line table and
the pick, and contains the bank tracker, the recent-row table, the command port
and the event port, so the ``mc_cmd_*`` and ``mc_evt_*`` ports pass through it.

Window entries
~~~~~~~~~~~~~~

Each of the ``WINDOW_DEPTH`` entries holds one descriptor: its bank (rank, bank
group and bank), row, next column, bursts left and the line-table slot of its
line. Beside these it keeps what the pick needs, all in flops: whether its bank
is open, whether it is open on the entry's row (the hit bit), its line's class,
the recent-row answer, and a ready bit for the next cycle. An order matrix with
one bit per pair of entries says which of two entries goes first at equal
class. The entry of the line with the earlier deadline goes first, and at equal
deadlines the older entry. Planes with the same timing share line deadlines, so
such ties are common.

A descriptor on ``ins_*`` is written into the lowest free entry at the end of
its arrival cycle and can be picked in the next cycle. It is dropped instead
when its epoch differs from its plane's current epoch, when no line-table slot
holds its plane, line and epoch, or when its burst count is zero. The
generator therefore announces a line on ``line_start_*`` before the line's
first descriptor reaches the window.

``ring_allow[r]`` is registered. The ring may pop ring r in a cycle in which
the bit is high, and the descriptor arrives in the next cycle. The entry counts
are themselves registered a cycle late, so the bit is raised for cycle t+1
only if, in cycle t, both of these hold::

    free(t-1) - arrived(t-1) - arrived(t) - (any ring_allow high in t)  >= 1
    held_r(t-1) + arrived_r(t-1) + arrived_r(t) + ring_allow[r](t)      <  quota

Here ``free`` and ``held_r`` count the free entries and the entries of ring r,
``arrived`` counts ``ins_valid`` and ``quota`` is SCHED's window quota. A quota
of zero stops insertion from every ring.

When a plane restarts, every entry of a line of the old epoch is dropped at the
next edge, except the entry whose command is in the pick register in that
cycle, and the line's slot is freed with it. A pick made in the cycle in which
the epoch changes is still sent.

Line table
~~~~~~~~~~

The line table has 16 slots. A slot holds a line's plane, line number, epoch,
deadline and reads left, its class, two bits for every pair of slots that say
whether either deadline is strictly earlier, and one bit for every pair that
says which of the two lines began first. A ``line_start_valid`` pulse
takes the lowest free slot with ``line_start_bursts`` reads left. A pulse of
an old epoch or with no bursts is ignored. Every RD pushed to the port takes
one read off its line, and the slot is freed by the line's last RD or by a
restart of its plane.

``line_start_ready`` is registered and is high for cycle t+1 when, in cycle t,
free slots less ``line_start_valid`` less ``line_start_ready`` leave at least
one. The generator may therefore decide on ``line_start_ready`` in one cycle
and present the pulse in the next. Sixteen slots hold the current line and up
to twelve lines of credit across four planes. With a larger CREDIT total the
generator waits for a slot.

Classes
~~~~~~~

A line is urgent when ::

    deadline(i) - now  <=  read_interval x reads(i) + urgent_margin

where reads(i) adds the reads left of every line in the table whose deadline is
not later than line i's or that began before line i, line i included. The
difference ``deadline - now`` is taken as a signed 19-bit number, so a line
past its deadline is urgent. A line is in credit when ``(line - scan_line) mod
total_lines`` is no more than its plane's credit, and also while a line that
began after it, with a deadline not later than its own, is urgent.

The lines that began earlier count because their descriptors sit ahead of line
i's in the rings. Line order (section Descriptor generation) makes them lines
with a deadline not later, as long as the planes run from one position. A
plane that is enabled or restarted while the others run ahead, or that gains
credit at a blanking interval while it is behind, begins its line behind later
lines of the other planes. The same line can also have deadlines a cycle apart
on two planes when a snapshot correction falls between their line starts.
Without the two rules, those earlier entries could hold a ring's window quota
while urgent reads went elsewhere, or get nothing at all once a credit cut left
them neither urgent nor in credit, and the descriptor behind them would miss
its deadline. The second rule gives them credit rather than urgency. Made
urgent, they competed with the younger line's own reads once its descriptors
were all in the window: in the ``tail_bank`` run the tail's bank then got one
RD in 16 cycles and missed with 20 of 32 bursts read. In credit they are
read whenever no urgent command is ready, and the hold rule keeps them out of
the port while one is. As an example, take CREDIT 12 with planes 0 to 2 running at four
lines of credit each and plane 3 enabled at line 104. The credit splits to
three a plane, the entries of line 108 lose their credit with their banks
open, and plane 3's line 105 is written behind them. It missed its deadline by
32 bursts before these rules and now meets it.

The table evaluates one slot per cycle in turn and takes five cycles to do it,
so a slot's class rests on inputs up to 21 cycles old. Reads left only fall,
which makes a stale sum err towards urgency, but a stale ``now`` or a newly
started line with an earlier deadline makes a line urgent up to 21 cycles
late. The urgency margin covers that, and SCHED's margin must therefore be
more than 21 cycles. Its reset value of 384 is derived in section Throughput.
A new slot starts in credit and not urgent.

An entry takes its line's class. Together with its hit bit and its bank state
the class gives the entry a level, and the level limits what the entry may be
sent.

======= ==================================================== ============
level   entries                                              commands
======= ==================================================== ============
4       urgent, hit                                          RD
3       urgent, no hit                                       PRE or ACT
2       in credit, hit                                       RD
1       in credit, no hit                                    PRE or ACT
0       neither, bank closed, row not recently activated     ACT
======= ==================================================== ============

An entry that is neither urgent nor in credit gets nothing while its bank is
open or the recent-row table reports its row. The pick takes the highest level,
and within a level the first entry by the order matrix.

The entries of one rank, bank and row form a group without any state of its
own. A bank has at most one of our commands between pick and transfer, and the
transfer of an ACT turns every entry of the group into a hit, so a group sends
one ACT and its other entries go on with RDs. Hits go first within a level, so
the group's reads finish before another row of the bank is opened, unless a
higher level needs the bank.

Two more rules apply only when the controller takes commands more slowly than
we pick them, and they never bite while it keeps up, because the port then
holds at most one command and nothing is refused.

* While the port holds three or more commands, an entry of a line that is not
  urgent may only be sent an ACT. Without this the port fills with hits of
  later lines, the room that frees up every few cycles always goes to another
  hit, and no ACT or PRE of level 1 is ever sent. A ring's quota then fills
  with entries that wait for an ACT, and a descriptor of an earlier line queued
  behind them in the ring never reaches the window. PRE is held as well,
  because it would close a row whose hits are only held back.
* Once the controller has refused a command while any entry is urgent, and
  until no urgent entry is left, an entry of a line that is not urgent is not
  sent a RD while an urgent command is ready, in the pick register or in the
  port. The last descriptor of a line often has its 32 reads on one bank, and
  that bank takes one command between pick and transfer. With the workload's
  controller (one RD in four cycles) and a full port, each of those reads
  waited behind three RDs of later lines, so the line got one read every 16
  cycles against the five that its urgency allows for. With the hold, the
  bank's RDs follow each other every four cycles (transfer, pick a cycle
  later, push two cycles after that).

The pick loop
~~~~~~~~~~~~~

The loop from one pick to the next closes in one cycle. To fit, the ready bits
are broadcast to the entries and selected by bank a cycle ahead, and registered
in the entries. The pick cycle only masks them by the bank in the pick
register. Done in the pick cycle, the broadcast and select would take the
margin that the loop needs.

======= ======================================================================
cycle   what happens
======= ======================================================================
c-1     The tracker computes from its state each bank's RD readiness and its
        ACT-or-PRE readiness for cycle c. Each entry works out its next bank
        view, class and validity, selects the bit of its bank and next
        command, and registers it as its ready bit, masked by its level's
        permission, by room in the port and by the bank in the pick register.
c       An entry is eligible when its ready bit is set and its bank is not
        the bank of the pick register. The eligible entry of the highest level
        that no other eligible entry precedes is granted, and the one-hot grant
        is registered in the pick register.
c+1     The command is formatted from the pick register and pushed into the
        port at the end of the cycle. The command and urgent bit are the
        entry's of cycle c. Bank, row and column come from the entry, and
        plane, line, deadline and epoch from the line table. A RD advances
        the entry's column, and the entry retires after its last burst. The
        tracker marks the bank pending at the end of the cycle.
c+2     The command is offered on ``mc_cmd_*`` if the port was empty.
======= ======================================================================

Only two things in the loop are not flop outputs. One is the bank of the pick
register, decoded from its one-hot grant and compared with every entry's bank.
The other is the grant itself, an AND-OR over the entries with the priority
matrix. The matrix (level first, then order) is formed from flops in parallel.
Trial
synthesis for a clock 100 ps shorter than the period (1,011 ps), at the slow
corner with 5% derate and 33 ps uncertainty, gives these arrivals on the worst
loop path at depth 32 (synthesis estimates, before placement).

==================================================== ============
step                                                 arrives (ps)
==================================================== ============
bank of the pick register                            350
bank compared at every entry                         430
mask applied, eligible bit driven to the matrix      690
grant at the pick register                           930
==================================================== ============

At the 1,111 ps period the path has to arrive by about 1,060 ps, so the loop
keeps about 130 ps in hand at depth 32 and about 110 ps at depth 48.

Bank tracker
~~~~~~~~~~~~

The tracker keeps each of the 32 banks (numbered {rank, bank group, bank}) as
follows. The row registers sit behind one clock gate per bank. The counters
are plain flops.

=========== ======= ======================================================
field       bits    meaning
=========== ======= ======================================================
open        1       bank open, or row unknown
known       1       open row known
row         17      open row
rcd         7       cycles until a RD may be picked
ras         7       cycles until a PRE may be picked
rp, rc      7, 7    cycles until an ACT may be picked
rfc         8       refresh busy
pending     1       one of our commands picked and not yet transferred
=========== ======= ======================================================

Our transfers and the controller's events load them as follows. When both
touch a bank at the same edge the event is applied first and our command over
it.

====================== ================================= ====================
cause                  bank state                        counters loaded
====================== ================================= ====================
our ACT transferred    open on its row                   rcd, ras, rc
our PRE transferred    closed                            rp
our RD transferred     unchanged                         none
close event            closed                            rp
open event             open on the event's row           rcd, ras, rc
refresh event          closed                            rfc from tRFCpb
refresh-all event      every bank of the rank closed     rfc from tRFCab
core reset             open, row unknown                 rc with tRC
====================== ================================= ====================

A counter is loaded one cycle after the transfer or event with its limit less
four (zero for a smaller limit) and counts down to zero. A bank whose counter
reaches zero in cycle c can be picked in c+1, and the command is transferred at
the end of c+3 at the earliest. For a limit L of four or more, the next command
is therefore transferred at least L+1 cycles after the transfer or event that
started the counter. Limits written to TIMING0 or TIMING1 apply to counters
loaded after the write.

For cycle c+1 a bank is ready for a RD when it is open on a known row, rcd is
zero and it is not pending. It is ready for an ACT when closed with rp, rc and
rfc at zero, and for a PRE when open with ras at zero, and rc at zero as well
while its row is unknown. A RD changes no bank state, so its bank stops being
pending in the cycle after its transfer, one cycle ahead of an ACT or PRE.

After the core reset every bank counts as open on an unknown row and as
activated at the reset, with rc loaded with the full tRC since there is no
transfer cycle to take off. The first command to a bank is a PRE, transferred
at least tRC + 3 cycles after the reset is released. No RD goes to a bank whose
row is unknown.

The tracker registers the event and the transfer that it applied at each edge,
and the entries apply these change records at the next edge, the event first.
An entry's view of its bank in cycle c is thus the tracker's state of cycle
c-1, from which the ready bits of cycle c were computed, so an entry's command
always matches the state that made it ready. A descriptor entering the window
takes the tracker's state of its arrival cycle.

Events and picks
~~~~~~~~~~~~~~~~

An event presented at edge n is registered at edge n and applied at edge n+1.
Picks from cycle n+2 on see it, and the first of them enters the port at edge
n+4, which is the rule of the Dalby-DFS interface, section "Bank events". The
port holds at most four commands, so a command picked before the event is
either transferred by edge n+3 or is one of the first four transferred after
it. Only these can need a fix-up by the controller.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - event applied while a command of its bank is picked, or between pick
       and transfer
     - the command is sent unchanged, the event's state and counters are
       taken, and the bank stays pending until the transfer
   * - event and our transfer on one bank at one edge
     - event first, then our command (an open event and our PRE leave the
       bank closed with rp from the PRE, while rcd, ras and rc run on from
       the event)
   * - refresh-all while banks of the rank are pending
     - each bank closed and busy, pending bits kept
   * - event while the core is in reset
     - ignored
   * - event at the first edge after the reset
     - registered and applied
   * - command of ours fixed up by the controller
     - the fix-up's event overwrites the bank

Recent-row table
~~~~~~~~~~~~~~~~

The table has two ways of 64 sets, one way in each 64 x 28 SRAM. An entry
holds a valid bit, the bank (5 bits), the row (17) and an age (5). The set is
``row[5:0] xor {0, bank}``. Ages count in steps of 2,048 cycles
(``now[15:11]``), and a stored row is recent when
``(now[15:11] - age) mod 32`` is less than RECENT_CYCLES / 2,048 rounded up.
With the reset value of 2,048 cycles an activate is recent only within its own
step. An age more than 65,536 cycles old wraps and can look recent, which
costs at most a skipped best-effort activate.

Every ACT pushed to the port is written a cycle later into the way of its set
that was written longer ago (one bit per set). A descriptor is looked up as it
enters the window, and the answer reaches its entry two cycles later. Until
then the entry counts as not recent. A write takes both SRAMs, so a lookup of
another set in the same cycle is lost and answers "not recent". A lookup of the
set being written sees the old contents. After the core reset both SRAMs are
cleared, one set per cycle for 64 cycles, and lookups in that time are lost.
While ``scan_en`` is high the chip enables are held low.

Command port
~~~~~~~~~~~~

The port has an output register and a skid buffer of three entries.
``mc_cmd_valid`` and ``mc_cmd_data`` come from the output register, and
``mc_cmd_ready`` only decides whether the queue moves up. A command is pushed
two cycles after its pick, always, which keeps the event rule above true. The
pick sees ``mc_cmd_ready`` only through the port's registered fill, so at one
command per cycle three more commands can follow the offered one after the
controller stops. We pick in a cycle only if the pick register, the commands
held in the port and a pick assumed for the current cycle add up to three or
less, which leaves room for the new command even if nothing is transferred
meanwhile.

The port keeps a copy of the offered command for one cycle and reports a
transfer in the next cycle on ``cmd_transfer`` and, for a RD,
``read_transfer``. The same copy tells the pick that the controller refused
the offered command in the cycle before, and the port also reports whether any
command it holds is urgent. ``missed_line`` marks the RD that took its line's
reads left to zero when it was transferred in a cycle whose ``now`` is later
than the line's deadline.

``mc_cmd_valid`` falls at the first ``core_clk`` edge at which the synchronised
core reset is low. A command offered in the cycle in which ``core_rst_n``
falls can still be taken at that edge, and whatever else the port holds is
dropped.

Figures for verification
~~~~~~~~~~~~~~~~~~~~~~~~

Edges are ``core_clk`` rising edges and cycle c runs from edge c to edge c+1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - ring head read in cycle 0 to ``mc_cmd_valid`` high
     - cycle 4
   * - pick to push into the port
     - 2 edges
   * - event presented at edge n, first pick that sees it
     - cycle n+2, pushed at edge n+4
   * - our ACT or PRE transferred at edge t, next pick of its bank
     - cycle t+2
   * - our RD transferred at edge t, next pick of its bank
     - cycle t+1
   * - least spacing of two of our transfers to one bank
     - 4 cycles after a RD, 5 after an ACT or PRE
   * - counter with limit L of 4 or more
     - next transfer at least L+1 cycles after its start
   * - core reset release to the first command of a bank
     - a PRE, at least tRC + 3 cycles
   * - age of the inputs of a line's class
     - at most 21 cycles
   * - recent-row answer after insertion
     - 2 cycles
   * - recent-row clearing after the core reset
     - 64 cycles
   * - lines in the line table
     - 16
   * - commands under way between pick and transfer
     - at most 4
   * - port fill from which lines that are not urgent send only ACT
     - 3 commands

A bank takes one of our commands every four or five cycles at most, so one
command per cycle needs ready work in at least five banks.

Window depth
~~~~~~~~~~~~

The back end grows by about 600 cells an entry, most of them in the order and
priority matrices, which grow with the square of the depth. These are trial
synthesis figures for the back end alone at the slow corner and 1,111 ps
(estimates, before placement and scan).

======= ======== ==========
depth   cells    registers
======= ======== ==========
24      27,056   5,071
32      31,670   5,684
40      36,527   6,354
48      42,318   7,086
======= ======== ==========

The bank tracker accounts for about 7,700 cells of these at every depth, the
command port for about 960 and the recent-row table for about 800.
