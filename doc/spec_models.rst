Protocol models and reference model
-----------------------------------

The bank tracker keeps its own copy of every bank's state, and the memory
controller, which executes our commands and those of other requesters, keeps
the real one. The two copies meet through two message streams: our commands
on ``mc_cmd_*`` and the controller's bank events on ``mc_evt_*``. We checked
the rules for these streams with two Murphi models before the sequencer RTL
was written, and we keep a Python model of the descriptor stream, the
deadlines and the fetch-ahead credit as the reference for the testbench.

Both Murphi models are run by ``make -C model model`` with rumur (Debian
package ``rumur``), whose generated C is compiled with ``-O2 -mcx16`` and run
on four threads. A model that reports an error or runs past 300 seconds fails
the target. ``make -C model counterexamples`` runs each model once more with
one rule switched back to the form that the model disproved, and passes only
when the verifier stops with the expected error. ``make -C model test`` runs
the Python model's tests.

Message model
~~~~~~~~~~~~~

``model/murphi/dfs_messages.m`` has the tracker with its pending bits, a
command port of two entries, the controller with its bank state and an event
queue of two entries. The block may pick any command that its tracker allows
for a bank with no command pending. The controller executes a command when it
is transferred. Other requesters open, close and refresh banks at any time,
within the bank timing, and each change puts an event in the queue. Events
reach the tracker in order after any delay. Time passes in ticks that count
every bank counter down by one.

A command is *stale* when its bank changed after the tracker state that it
was picked from, either through an event that had not reached the tracker at
the pick or through a change while the command waited in the port. The
controller fixes up a stale command that is illegal, and an illegal command
that is not stale is an error. The model checks:

* every command is legal at execution, or stale,
* the pending bit of a bank is set exactly while a command for it is in the
  port,
* once a bank has no event queued and no command in the port, the tracker's
  state of it equals the controller's, and none of its counters is below the
  controller's,
* from every state, a state with the port and the event queue empty can be
  reached, and no state is a deadlock.

Pick-loop model
~~~~~~~~~~~~~~~

``model/murphi/dfs_pick_loop.m`` fires one rule per core clock edge and keeps
every register of the loop:

* the tracker (open bit, row, tRCD, tRAS, tRP, tRC and refresh counters,
  pending bit), and the ready bits registered one cycle ahead from it,
* the open-row copy that is one cycle later still, from which each window
  entry's hit bit is registered,
* the registered last pick, which masks the ready bits,
* the window, whose entries hold a descriptor's bank, row and next burst,
* the pick register and the command port,
* the event register on ``mc_evt_*``, applied one edge after it is presented.

Each edge chooses freely whether ``mc_cmd_ready`` is high, whether the
controller presents its next event, and whether a descriptor enters the
window. Between edges another requester may change a bank once in a run.
In the main run row hits are picked first, and the choice among the other
ready entries is free. A second run lets the picker take any ready entry, which
covers every order that urgency, credit and age can produce. It checks every
property below except the stall bound, which needs row hits first. A command picked in cycle k is
in the pick register after edge k+1 and in the port after edge k+2, so the
picker picks only while the port and the pick register together leave a slot
free. The port holds four commands, the offered one and three behind it.

The pick-loop model checks the same legality, pending and convergence
properties as the message model, and in addition:

* each burst is read by exactly one RD, in order, and every burst of every
  descriptor has been read when the window, the pick register and the port
  are empty,
* no second command for a bank is picked while one is in flight,
* with ``mc_cmd_ready`` high, no event on its way and work in the window,
  a read is transferred within 16 cycles.

The last property stands in for a liveness check. With the window, the
other requesters' changes and the descriptors all finite, it also shows that every
descriptor completes once ``mc_cmd_ready`` stops being held low.

Sizes and results
~~~~~~~~~~~~~~~~~

Both models use two banks of one rank and two rows, the smallest size at
which two requests can collide on a bank and on a row. Bank timing is scaled
down to a few cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - message model
     - pick loop, row hits first
     - pick loop, any order
   * - banks, rows, window entries
     - 2, 2, none
     - 2, 2, 2
     - 2, 2, 2
   * - descriptors
     - none
     - 3, of 2, 1 and 2 bursts
     - 3, of 2, 1 and 2 bursts
   * - port, event queue
     - 2, 2
     - 4, 2
     - 4, 2
   * - tRCD, tRAS, tRP, tRC, tRFC (ticks or cycles)
     - 2, 2, 2, 3, 2
     - 2, 3, 2, 5, 3
     - 2, 3, 2, 5, 3
   * - changes by other requesters
     - any number
     - one per run
     - one per run
   * - state size
     - 114 bits
     - 268 bits
     - 268 bits
   * - states explored
     - 2,567,572
     - 4,247,986
     - 4,863,682
   * - rules fired
     - 7,635,906
     - 12,651,473
     - 14,290,937
   * - run time, four threads
     - 31 s
     - 62 s
     - 71 s
   * - result
     - no error
     - no error
     - no error

Findings
~~~~~~~~

The models found four faults in the contract and the loop as first planned.
Each is fixed in the models and in the specification, and each has a bench
test.

**Own command between a change and its event.** The controller reported only
other requesters' changes and fix-ups. An own command that executed as issued
after a change whose event was still on its way was applied by the tracker at
its transfer, and the older event was applied after it. The pick-loop trace:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - controller
     - block
   * - 0
     - refreshes bank 0, queues the refresh event
     -
   * - 1
     -
     - a descriptor for bank 0, row 0 enters the window
   * - 2
     -
     - ACT bank 0 row 0 is picked (bank seen closed)
   * - 3
     - the refresh ends
     - the ACT is in the port register
   * - 4
     - executes the ACT as issued, presents the refresh event
     - tracker: bank 0 open on row 0
   * - 5
     - bank 0 open on row 0
     - the refresh event is applied: bank 0 closed and busy

The tracker stays wrong until another event for the bank arrives, and the
message model goes on to an ACT to the open bank that is not stale. We
decided that the controller reports the bank's resulting state after every
command of ours that may be out of date, whether it needed a fix-up or not.
The last event for a bank then always leaves the tracker in step. A narrower
rule, reporting only commands that execute while an event for their bank is
queued or presented at the edge of the transfer, also passes both models.
Because the reports add events, the controller holds ``mc_cmd_ready`` low
while its event queue has no room (the message model overflowed its queue
without this). Bench test: in the ``conflict`` run,
another requester refreshes or opens a bank one cycle before our ACT to it is
transferred, with an event latency of three cycles. The controller model
checks every later command of ours on that bank.

**Fix-up window.** The contract allowed fix-ups only for commands transferred
within three cycles of the event. A stale command is in the port register by
edge n+3 (n being the edge at which the event was presented), so even with
``mc_cmd_ready`` high it is transferred at n+4:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - what happens
   * - before n
     - another requester opens bank 0 on row 0
   * - n
     - the open event is presented and registered
   * - n+1
     - the event is applied, and a descriptor for bank 0, row 0 enters the
       window
   * - n+2
     - ACT bank 0 row 0 is picked from ready bits registered before the event
   * - n+3
     - the ACT is loaded into the port register
   * - n+4
     - the ACT is transferred to a bank that is already open

With ``mc_cmd_ready`` low the same command can wait any number of cycles. We
decided that a fix-up is legal for every command picked before the event
reached the pick, however long it waits in the port. Every such command is in
the port by edge n+3, so at the port it is one transferred up to edge n+3 or
one of the first four transferred after it. Any other illegal command is an
error of the block.
Bench test: in the ``backpressure`` run, ``mc_cmd_ready`` is held low for 20
cycles with an ACT in the port while an open event for its bank is presented.
The ACT must be transferred unchanged, the controller model fixes it up, and
the bench flags no error.

**Mask of the last pick.** When the registered last pick masked only the
command that was picked, an RD to bank 0 in cycle k was followed in cycle k+1
by a PRE to bank 0 for another entry, because the PRE ready bit had been
registered before the RD's pending bit was set. In the other order an RD
follows a PRE and reaches a closed bank. We decided that the last pick clears
every ready bit of its bank for one cycle (the model has one for each command; the tracker has an RD bit and an ACT-or-PRE bit). Bench test: in the
``saturation`` run, two descriptors of one bank with different rows are
inserted while the first row is open and ready. The controller model checks
that every command is legal.

**Lag of the hit bits.** The hit bits come from a copy of the open row that is
one cycle behind the ready bits. With tRCD of one cycle, an entry's stale hit
bit let an RD go to a row that our own ACT had just replaced. With tRAS of one
cycle, an entry whose hit bit was still clear precharged its own freshly
opened row, and ACT and PRE alternated for ever. Both pass at two cycles. We
decided that tRCD and tRAS in TIMING0 must be at least two cycles (the reset
values are 17 and 38). Bench test: the ``registers`` run programs tRCD and
tRAS to two and runs the ``saturation`` traffic.

The models also show a cost that we accept. An event applied in the cycle
before a pick is not yet in the ready bits, so the picker can precharge a row
that the event has just opened for one of our entries. The stale PRE is legal,
and it costs one PRE and ACT. At the model's timing the longest stretch
without a read, with the controller ready and no event on its way, was 16
cycles (a PRE, an ACT and an RD, each three cycles from pick to transfer).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Bank timing is a few cycles long, and tRFCpb and tRFCab are equal.
* The controller executes a command at its transfer. Its own queue and the
  waits of a fix-up are not modelled, and a fix-up completes at once.
* The pick-loop model allows one change by another requester per run. With
  two, it passed 57 million states without error before we stopped it after
  15 minutes. The message model has no such limit.
* At two banks the pending bits allow at most two commands in flight, so the
  third and fourth port entries are not used.
* Urgency, credit, deadlines, groups and the recent-row table are not
  modelled. The any-order run covers every priority, and the table can only
  drop an ACT.
* Resets, epochs, the rings and the insertion bus are left out. A descriptor
  arrives in the window at any edge.
* Rumur's liveness check took more than five minutes on the pick-loop model,
  so the stall bound takes its place there.

Python reference model
~~~~~~~~~~~~~~~~~~~~~~

``model/dfs_model.py`` computes, for a plane and line, the burst addresses
(BASE + L x STRIDE + k) x 64 modulo 2^33, the descriptors they split into at
2 KB rows, the deadline estimate from a snapshot, and the credit of each plane
through enable changes and rebalancing. Two choices are made here that the
RTL must share. The product of ``dp_hpos`` and the 8.8 PIXEL ratio is
truncated to whole cycles, and the first snapshot after a reset never moves
credit. ``python3 model/dfs_model.py examples`` prints the examples below, and
``python3 model/dfs_model.py line`` prints the descriptors of any line.

The model also writes several planes' lines into the rings in the generator's
order and finds every descriptor that lands in a ring behind one of a later
line. With the workload's four planes (BASE 0x40000 x p + 85 x p, STRIDE and
WIDTH 240) the old round robin puts line 1 of plane 0 into ring 3 ahead of
line 0 of plane 3, and line order leaves every ring in deadline order, as it
does for 200 random sets of planes. The end-of-line case of section
Throughput is computed there as well, and its tests check the 367 + 4R cycles
and that the reset margin of 384 covers it for every R where 256 does not.

A 4K60 plane at BASE 0x40000 (byte address 0x100_0000), STRIDE 240 and WIDTH
240 reads 240 bursts a line. Line 0 falls into eight descriptors on rings 0 to
3, and line 1 starts in the middle of the row where line 0 ends:

.. list-table::
   :header-rows: 1

   * - line
     - ring
     - bank
     - row
     - column
     - count
   * - 0
     - 0, 1, 2, 3, 0, 1, 2, 3
     - 0, 4, 8, 12, 1, 5, 9, 13
     - 0x100
     - 0
     - 32 (seven times), 16
   * - 1
     - 3, 0, 1, 2, 3, 0, 1, 2
     - 13, 2, 6, 10, 14, 3, 7, 11
     - 0x100
     - 16, then 0
     - 16, 32 (seven times)

With four planes at 64 KB-aligned bases (byte addresses 0x100_0000 x (p+1)),
every plane's line 0 visits banks 0, 4, 8, 12, 1, 5, 9 and 13 in the same
order, on rows 0x100, 0x200, 0x300 and 0x400. Each of these eight banks then
holds four rows at once, which is the start-up case of the ``startup`` run.

Deadlines from a snapshot taken at cycle 100,000 on line 100 at ``dp_hpos``
1000, with the reset values (1000 pixels at 388/256 cycles give 1,515
cycles):

.. list-table::
   :header-rows: 1

   * - line
     - deadline (cycles modulo 2^19)
   * - 100
     - 98,421
   * - 101
     - 105,087
   * - 102
     - 111,753
   * - 140
     - 365,061
   * - 170
     - 40,753 (wrapped)

Credit split of the reset total of eight lines:

.. list-table::
   :header-rows: 1

   * - enabled planes
     - credit of planes 0 to 3
   * - 0, 1, 2, 3
     - 2, 2, 2, 2
   * - 0, 1, 2
     - 3, 3, 2, 0
   * - 0, 2
     - 4, 0, 4, 0
   * - 1, 2, 3
     - 0, 3, 3, 2

Rebalancing with all four planes enabled, starting from 2, 2, 2, 2. Fill
levels are in sixteenths of a line, and the threshold is 16:

.. list-table::
   :header-rows: 1

   * - hblank edge
     - fill of planes 0 to 3
     - move
     - credit after
   * - rising
     - 200, 100, 150, 120
     - plane 0 to plane 1
     - 1, 3, 2, 2
   * - still high
     - 200, 100, 150, 120
     - none (no new edge)
     - 1, 3, 2, 2
   * - rising
     - 200, 100, 150, 120
     - none (plane 0 holds one line)
     - 1, 3, 2, 2
   * - rising
     - 120, 100, 200, 150
     - plane 2 to plane 1
     - 1, 4, 1, 2
   * - rising
     - 180, 170, 175, 170
     - none (difference 10)
     - 1, 4, 1, 2

The split needs at least one line for each enabled plane, and the model
rejects a CREDIT total smaller than the number of enabled planes. The tests in
``model/test_dfs_model.py`` run in under a second. We saw each of them fail
against a model with one rule changed: the remainder of the split given to the
highest planes, rows split at 1 KB, the hpos product rounded up, a donor
allowed to give its last line, and a move at every snapshot with hblank set.
