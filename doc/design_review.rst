Dalby-DFS design review
=======================

Before any design work the architecture was reviewed by people who had no part
in it, working from the requirements and the plan alone. Each finding below
came with a concrete failing case, and the plan was fixed before work went on.
No target was eased. Bench runs are named by their ``+test=`` argument, and
the two Murphi models are the message model and the pick-loop model. Any later
change to the architecture gets the same review, which is recorded in the
sections that follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bank timers started at the pick. With ``mc_cmd_ready`` low, or the
       controller's limit of one RD in four cycles, a PRE picked at cycle t
       was transferred at t + 6 and the ACT picked at t + 17 at t + 19. PRE
       to ACT was 13 cycles against a tRP of 17, and tRCD and tRAS shrank the
       same way.
     - serious
     - A picked command holds its bank not ready until it is transferred,
       and the bank's counters start at the transfer.
     - The pick-loop model, with ``mc_cmd_ready`` held low. The
       ``backpressure`` run, whose controller model checks bank timing at
       each transfer.
   * - R2
     - Urgency counted only an entry's own reads, but 32 descriptors share a
       line deadline. From empty line buffers with aligned bases, a line
       turned urgent 160 cycles before a deadline that needed 1,440 reads.
     - serious
     - Urgency per line, from the reads left in that line and in every line
       with an earlier deadline. Within a class the earliest deadline goes
       before the oldest entry.
     - The ``workload`` run from empty buffers (``missed_deadlines`` 0). The
       ``startup`` run with 64 KB-aligned bases.
   * - R3
     - Another requester's ACT ran just before ours to the same bank. Only
       the controller's fix-up PRE was reported, the tracker took the bank as
       closed while it was open on our row, and every later ACT drew another
       fix-up.
     - serious
     - Events carry the bank's resulting state and report the final state of
       every fix-up, and the tracker overwrites its state with the event's.
     - The message model (the tracker converges once events stop). The
       ``conflict`` run.
   * - R4
     - The generator's lines-ahead limit and the rebalancer's credit were
       separate. After one move a plane's extra credit could not be used while
       another plane's reads waited, giving 6.94 cycles per read.
     - serious
     - Each plane's generator is limited by that plane's credit.
       ``cycles_per_read`` counts only cycles that hold a read within credit.
     - The ``workload`` run (``cycles_per_read`` at most 5.0), with fill
       levels that make the rebalancer move credit.
   * - R5
     - ``commands_per_cycle``, measured over the best 64-cycle window, read
       1.0 for a picker that sustained 0.76.
     - serious
     - Commands divided by cycles from cycle 200 of the saturation run until
       the rings first run empty.
     - The ``saturation`` run (``commands_per_cycle`` at least 1.0).
   * - R6
     - After a core reset a PRE could follow an ACT issued before the reset by
       less than tRAS.
     - serious
     - After a core reset every bank is taken as open on an unknown row, gets
       no command for tRC and is precharged before its first ACT.
     - The ``core_reset`` run, a core reset alone in mid-traffic.
   * - R7
     - During a core reset the ring node took a register write, waited
       through the reset, and the write landed after it.
     - serious
     - A synchronised, stretched copy of the core reset reaches the ring node,
       which answers requests for its range with an error response.
     - The ``core_reset`` run, with ring accesses during the reset and in the
       first cycle after it.
   * - R8
     - A ring reset of this block alone dropped a slot addressed to the other
       pipe's block, and the host hung.
     - serious
     - ``ring_rst_n`` is shared by every node on the ring. The interface and
       the integration notes require it.
     - The ``ring_reset`` run, a ring reset alone with an access in the first
       cycle after it.
   * - R9
     - After a pixel reset the generator stayed 1,004 lines ahead and never
       fetched lines 0 to 999. After a long reset, stale deadlines wrapped and
       read as future ones.
     - serious
     - The first snapshot after a pixel reset, or a jump of more than one
       line, restarts every plane. Its epoch toggles, old descriptors are
       dropped, and the generator restarts at the snapshot's line plus one.
     - The ``pixel_reset`` run in mid-traffic and the ``jump`` run.
   * - R10
     - A plane disabled mid-frame showed an empty line buffer, took one line of
       credit every blanking interval, and after 12 lines the enabled planes
       had none.
     - serious
     - Credit moves only between enabled planes, and a disabled plane's credit
       goes to the enabled ones.
     - The ``disable`` run, a plane disabled mid-frame.
   * - R11
     - After a short pixel reset the pixel side could see a stale acknowledge
       and reload the snapshot while the core was sampling it.
     - minor
     - The pixel side waits for the acknowledge to fall before it raises a new
       request.
     - The ``pixel_reset`` run, with a short reset pulse as well as a long
       one.
   * - R12
     - Four 16.72 um SRAMs with 18 um pin channels need 120.9 um, and the
       middle third of the die (62.7 um) could not hold them. The 2 um macro
       halo leaves 14 um rows in a channel.
     - serious
     - Face-to-face pairs, 102.9 um per row, against the west core edge.
     - The floorplan script and the layout check in CI. The tap rule of the
       early sign-off on the placed design, and the placement check of the
       first full sign-off (run records "First placement of the full
       netlist" and "First full sign-off").
   * - R13
     - With the SRAM column in the middle, the east strip (39.6 x 117.6 um)
       held window, picker and tracker at 85% before growth and 115% at depth
       48.
     - serious
     - Generators and register file in the band between the SRAM rows, which
       leaves an east part about 85 um wide.
     - The run records "First placement of the full netlist" and "Placement
       after the RTL fixes", with their utilisation and congestion map.
   * - R14
     - The one-cycle pick loop at depth 32 left about 37 ps at SS, failed at
       depth 48, and failed at 32 once it ended at clock-gate enables (about
       70 ps more).
     - serious
     - Ready bits are computed a cycle ahead and registered, then masked by
       the registered last pick. Tracker counters are not clock gated.
     - The placements at depth 32, at SS with scan flops, clock gates, OCV
       and uncertainty, within 5% of the period (the loop's worst path had
       +70.4 ps and then +45.7 ps, in the run records "First placement of the
       full netlist" and "Placement after the RTL fixes"). Routed timing in
       the run record "First full sign-off" (setup +29.9 ps at SS).

Review of the implementation's changes
--------------------------------------

Building the units changed the architecture in eight places. These changes
went through the same review as the plan, working from the requirements, the
plan, the findings above and the list of changes. Timing in the cases below
uses LPDDR5 at 900 MHz (tRAS 38, tRP 17 and tRCD 17 cycles), and edge numbers
are ``core_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - change
     - reason
   * - C1
     - The command port holds four commands, an output register and three
       skid entries, where the plan had a port register and one skid entry.
     - The pick sees ``mc_cmd_ready`` only through the port's registered
       fill, and a command is pushed two cycles after its pick. Four entries
       let one command per cycle go out, keep ``mc_cmd_ready`` out of the
       pick loop, and leave no gap when the controller becomes ready again.
   * - C2
     - A fix-up is legal for a command transferred up to edge n + 3 or among
       the first four transferred after it (event presented at edge n).
     - A command picked before the event reached the picks can wait in the
       port for any number of cycles.
   * - C3
     - The tracker computes the ready bits without a register, and every
       entry selects and registers its own bit a cycle ahead. Counters load
       their limit less four.
     - The broadcast and the select by bank leave the pick loop (R14).
   * - C4
     - A line table of 16 slots holds each line's reads left and is freed by
       the line's last RD.
     - Urgency per line (R2) needs the reads left of every line in flight.
   * - C5
     - The ring node has its own synchronised and stretched copy of the core
       reset. The register block ignores requests for 128 cycles after its
       reset, and the node holds a done response for two ring cycles.
     - The node must see every core reset (R7), even one shorter than a ring
       cycle, and a request raised just before a short reset must not reach
       a register block that is already out of it.
   * - C6
     - A snapshot is stamped with its arrival cycle less 6.
     - The crossing then never makes a deadline late.
   * - C7
     - A plane disabled in the middle of a line still writes the rest of it.
     - Its line start has already given the sequencer the burst count, so
       the line's slot is freed as usual.
   * - C8
     - A restart waits until no descriptor of the epoch that it toggles to
       is left in the rings.
     - The epoch is one bit, so two restarts close together could make the
       oldest descriptors current again.

The review found four faults. Each has been fixed, either in the contract or
in the RTL as built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - C2 with the plan's event contract. Another requester's ACT Z to bank B
       executes at edge 100, and we pick ACT R for B at 101, seen closed. The
       open event is applied at 103 and our ACT R, transferred at 104, over
       it. The controller keeps our ACT behind the other requester's PRE at
       138, reported as a close, and executes it as issued at 155. The tracker
       is left with B closed while it is open on R, and the next ACT R, some
       15 transfers after the event and outside every fix-up window, reaches
       an open bank.
     - serious
     - The contract now has the controller report the state that every one of
       our possibly stale commands leaves when it executes, whether it needed
       a fix-up or not, and hold ``mc_cmd_ready`` low while it has no room to
       queue such a report. The message model found the same hole.
     - The message model, in which an event can reach the tracker after our
       later commands have executed. The ``conflict`` run checks every command
       after the controller's events and fix-ups. In the ``late_events`` run
       the controller presents another requester's events after the change,
       with our commands executed in between, and builds this very order five
       times. Without the report of the state after our ACT the run fails on
       the next ACT of the bank.
   * - R16
     - C4 with C7 and C8. A pixel reset in mid-traffic restarts every plane
       while 8 lines (two a plane at the reset credit) hold slots with 240
       reads left each. If the restart does not free them, a second restart
       leaves all 16 slots taken, no line can start and every later deadline
       is missed. Freeing them at once instead lets up to four old RDs
       between pick and port count against a new line with the same plane
       and line number.
     - serious
     - None needed beyond the RTL as built. A restart frees every slot of the
       plane's old epoch at the next edge, except one whose command is in the
       pick register, which is freed when that command moves on. Entries
       carry their slot, descriptors are matched by plane, line and epoch,
       and a read is counted as it leaves the pick register, so no old RD
       reaches a new slot.
     - The ``pixel_reset`` run, with two pixel resets in mid-traffic, and
       the ``jump`` run, with three jumps. Lines must start and meet their
       deadlines after every restart.
   * - R17
     - C5. A core reset ends at 0 ns, and the register block ignores requests
       until about 144 ns. The node's copy of the reset is released by 20 ns,
       and a request raised at 30 ns waits. A ring reset at 140 ns clears the
       request and its word at one edge, and the register block then serves a
       word that changed 0.9 ns earlier, an access that the host never made.
     - minor
     - The node's in-reset flag now falls 20 or 21 ring cycles after the pin
       rises, after the quiet time, so no request waits at the register
       block. The request word has no reset and keeps its value through a
       ring reset, so a request that the register block still sees is served
       with the word the host sent.
     - The ``core_reset`` run (error responses during the stretch, normal
       answers after it), the ``ring_reset`` run (the held request is lost,
       the registers keep their values), the ``registers`` run (every
       access lands with its own word) and the ``ring_reset_sweep`` run,
       which sweeps a ring reset across a write's handshake and puts one
       about when the quiet time after a core reset ends, with the waiting
       write served whole or not at all.
   * - R18
     - C6. A core reset alone lasts 2 us (1,800 cycles) while the pixel side
       runs. The snapshot request waits through the reset, and the core takes
       it just after the release and stamps it arrival - 6, though it is
       about 1,806 cycles old. The next snapshot is within a line of the
       extrapolation, so nothing restarts, and lines begun in between keep
       deadlines about 1,794 cycles late.
     - minor
     - After a core reset the first snapshot is acknowledged and dropped. The
       next one, 12 or 13 cycles later, is the first used.
     - The ``core_reset`` run, and the ``long_core_reset`` run, which checks
       deadlines after a 3 us core reset. The reset also clears CTRL, so no
       plane begins a line until the host enables it again, and that hides
       the case at the ports.

The other changes were found sound, each against a worked case:

* C1: With the controller always ready, the port holds one command and one
  command per cycle goes out. With ``mc_cmd_ready`` low for ten cycles the
  port fills to four and never to five, and when it returns the four queued
  commands cover the two cycles the refill takes.
* C2, the count alone: with ``mc_cmd_ready`` low for 100 cycles after an
  event, every command picked before the event reached the picks falls within
  the window.
* C3: An ACT transferred at edge t lets the next RD of its row be transferred
  at t + tRCD + 1 at the earliest. Of two entries of one bank the second cannot
  be picked in the next cycle, because the pick register masks the bank, and
  after that the bank is pending. This needs the entries' ready flops outside
  their clock gates and a new entry's bit from the insertion bus, as built.
* C4, apart from R16: with a CREDIT total of 15 at most 15 lines are in
  flight, briefly 19 after a disable, against 16 slots. The generator then
  waits, which only delays prefetch.
* C5, the response hold and the quiet time: after a 0.5 ns core reset the node
  drops the old request within 10 ns, and the register block sees it low
  within about 12 core cycles, well inside 128.
* C6 in normal running: a deadline is at most a cycle early, and its total
  jitter of two to three cycles is far below GUARD.
* C7: A plane disabled after 3 of the 8 descriptors of a line writes the
  other 5, its reads left reach zero and the slot is freed.
* C8: Of two restarts 13 cycles apart, the second waits until the first's old
  descriptors have left the rings, so no descriptor of the oldest epoch
  remains.

Second review of the plan
-------------------------

A second review read the plan and the requirements again, without running
anything, and raised four cases. Each now has a bench run or a unit test,
which was run on the RTL of the time. Three were already handled by the
design as built, and one (R21) failed and was fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - The plan has no frame height. At 4K60 (2,160 active lines of 2,250)
       scanout goes from line 2,249 to 0, the deadline generator expects line
       2,250, and the snapshot, more than a line away, restarts every plane
       at line 1. Line 0 of every frame is never fetched, and lines from
       2,160 on are read past the plane.
     - serious
     - None needed beyond the design as built. The FRAME register holds the
       active and total line counts. ``scan_line``, deadline distances and
       the planes' lines wrap at the total, so the wrap is no restart, lines
       from the active count on are skipped without a line start, and the
       line offset returns to 0 after the last line.
     - The ``frame_wrap`` run, which runs past the end of a frame and checks
       the addresses of lines 0 to 3, the skipped blanking lines and every
       RD's deadline against the display's timing, counted over the wrap.
   * - R20
     - The epoch is one bit. A pixel reset arrives just after a snapshot
       request rises, the core takes a cleared snapshot (line 0) and restarts
       every plane, and the first real snapshot restarts them again about 40
       cycles later. Up to 150 descriptors of the first epoch are still in
       the rings and become current again.
     - serious
     - None needed beyond the design as built (C8). A restart waits until no
       descriptor of the epoch it toggles to is left in the rings, and the
       window drops every line of the old epoch at the next edge.
     - The ``double_restart`` run, with full rings and a second restart 12
       to 55 cycles after the first. Its scoreboard fails any RD of an
       earlier restart once one of a later restart has gone, and it catches
       the rings' per-epoch count switched off.
   * - R21
     - Each reset synchroniser's output fell asynchronously into flops that
       use it as a synchronous reset. A core reset pin that falls just before
       an edge, with ``mc_cmd_ready`` high, reaches some port flops before
       the edge and others after it, and the controller accepts a command
       with a wrong kind, bank or row. RTL simulation and timing analysis
       both pass it.
     - serious
     - Two more flops in every ``dfs_reset_sync``, so that the domain reset
       falls and rises at clock edges and its nets are timed from a clocked
       flop. A domain now clears at the third edge after the pin falls and
       runs from the fifth after it rises. The ring node's copy drops its
       own synchroniser stage, which the new flops replace with the same
       timing.
     - The unit test of the synchroniser (``make reset-sync``), which failed
       on the old one and fails on it still (``make reset-sync-cases``), and
       the setup and hold of the reset nets at sign-off.
   * - R22
     - A core reset from 1 to 6.6 ns while the ring node's write to CTRL is
       raised. The core comes out of reset at about 9 ns and could perform
       the write at 12 ns, while the node sees the reset only at about 20 ns
       and answers with an error.
     - serious
     - None needed beyond the design as built (C5). The register block
       ignores ``reg_req`` for 128 core cycles after its reset ends, which
       outlasts the four ring cycles the node takes to withdraw the request.
     - The ``short_core_reset`` run: 108 CTRL writes with reset pulses of
       0.5 to 60 ns at phases across the whole access. Every write answered
       with an error left CTRL at its reset value.

The long core reset of R18 now has the ``long_core_reset`` run, which checks
every line's deadline after a 3 us core reset. It cannot show the R18 fix
itself, because the reset clears CTRL and the stale snapshot is long
replaced by the time the host enables the planes again.

Review of line order and the urgency margin
-------------------------------------------

The workload run missed plane 3's line 0 by a whole 32-burst descriptor with
about one seed in forty of the controller's traffic. The descriptor had waited
in its ring behind later lines of the other planes. The fix wrote the rings in
line order and raised the reset urgency margin from 256 to 384 cycles after
the end-of-line worst case was worked out (specification, sections Descriptor
generation and Throughput). That change to the microarchitecture was reviewed
as the plan was: a reviewer with no part in it read the requirements and the
changed specification, worked cases through them, and built the failing ones
in a scratch copy of the bench. Every finding below has a fix or a stated
limit, and a run that covers it where the bench can build the case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - CREDIT 12, planes 0 to 2 at four lines of credit each, plane 3
       enabled at line 104. The credit splits to three a plane, so the
       entries of line 108 lose their credit with their banks open and get
       no command at all, while they hold ring 4's window quota. Plane 3's
       line 105 is written behind them and misses its deadline with 208 of
       240 bursts read (95 of 240 at CREDIT 15). The RTL before line order
       missed the same way.
     - serious
     - Urgency counts, for each line, the reads of every line that began
       before it, and a line is in credit while a later-begun line with a
       deadline not later is urgent (section Classes). The line table keeps
       one bit a pair of slots for which line began first. Passing urgency
       instead of credit was tried first: the earlier lines then competed
       with the tail of the ``tail_bank`` run, which missed.
     - The ``late_enable`` run, which meets every deadline and failed as
       above on the RTL before the fix. CREDIT 8 to 15 and enables 0 and 0.3
       lines after the line start passed in the review's scratch bench.
   * - R24
     - The same line can have deadlines a cycle apart on two planes: in the
       workload run line 0 has 8,162 on planes 0 and 1 and 8,161 on planes 2
       and 3, because a snapshot correction fell between their line starts.
       Plane 3's line 0 then counted only half of the 960 reads queued
       ahead of it and turned urgent 2,784 cycles before its deadline
       instead of 5,184.
     - serious
     - The rule of R23: lines 0 of planes 0 and 1 began first, so planes 2
       and 3 count them.
     - The ``workload`` run and its seed sweep, whose line 0 has both
       deadlines. The urgent-bit check of every run judges the count
       (verification plan, section Urgent bit).
   * - R25
     - The margin table allows one row change and one all-bank refresh in a
       line's last stretch. A further change of the tail's bank by another
       requester needs 75 cycles more: a tail of 32 with an open event at
       the crossing, a refresh after its first RD and a second row change
       needs 570 cycles against 544.
     - serious
     - A stated limit. The specification lists what the reset margin covers
       and what each further change costs, and the interface states it
       under SCHED, whose margin reaches 65,535 cycles.
     - The model's tests of the end-of-line case, the ``tail_bank`` run
       (a 32-burst tail in one bank under a full port, RDs 4 cycles apart),
       and the ``second_row_change`` run, which builds this case. Our PRE,
       picked to close the other row, closes the row that the controller's
       fix-up of our RD has just opened, so a further change costs 139
       cycles on the RDs and not 75. With SCHED at 523 (384 + 139) the run
       passes: the last RD comes 620 cycles after the crossing against 683,
       61 cycles before the deadline less GUARD, and MISSED reads 0. With
       the reset margin the case needs 620 cycles against 544. With the 459
       of the 1.0 documents the last RD is 3 cycles after the deadline less
       GUARD and 63 cycles before the display's deadline
       (``make second-row-change-margins``).
   * - R26
     - Several rows of one bank among the last reads: two planes with bases
       16 MB apart, each line ending with a one-burst descriptor on the same
       bank, need 428 cycles against 394. Each further row costs 57 cycles
       against five a read.
     - minor
     - A stated limit, as R25.
     - None. The case passed 60 seeds of the workload traffic in the
       review's scratch bench, because urgency rarely engages there.
   * - R27
     - A plane enabled again begins a stale line in the enable cycle:
       ``plane_hold`` is registered and still low then. Plane 1, disabled at
       line 401 and enabled at 405, began line 404, whose deadline had
       passed, and wrote four descriptors with the current epoch before the
       restart 19 cycles later.
     - minor
     - ``plane_hold`` includes the enable's rising edge.
     - The ``reenable`` run checks every RD of the plane after the enable.
       It passes with the fix and without it, because the stale line's RDs
       never reach the port, so the fix itself is not shown at the ports.
   * - R28
     - A plane that gains credit at a blanking interval while it is behind
       begins its line behind later lines of the others, and the donor's
       furthest line drops out of credit until the next scan advance.
     - minor
     - The rule of R23.
     - The ``rebalance_behind`` run. Plane 3, one line of credit against
       three, gains a line at a blanking while 144 bursts of the others'
       later line are unread, and reads its new line 398 cycles later,
       before the scan line advances. The run checks the credit sum and each
       plane's lead bound, and it fails when the receiver does not get the
       line or the move goes the wrong way (``make rebalance-behind-cases``).
   * - R29
     - No run tested the margin: the workload makes no urgent command in
       109 of 120 seeds, and passes with margins of 22, 256 and 384 alike.
     - minor
     - A directed run at the end of a line.
     - The ``tail_bank`` run, which misses its deadline with the hold rule
       taken out (``make tail-bank-cases``). It does not set the margin to
       the limit of the table.
   * - R30
     - Arithmetic of Throughput: the reset margin leaves R + 17 cycles (18
       and 49, not 17 and 48), a non-urgent RD slipping into the port costs
       up to 16 cycles, not four, and the rings' fill bound left out the
       descriptors of an old epoch (160 at most).
     - editorial
     - Corrected in the specification.
     - Reading.
   * - R31
     - The bench's lead check applied a new, smaller credit to a line begun
       legally under the larger one (CREDIT 8, plane 0 alone, planes 1 to 3
       enabled at line 104) and raised a false alarm.
     - minor
     - The check allows the lines begun under the earlier credit.
     - The ``credit_cut`` run, which raised the false alarm before and
       passes now, and still fails a plane that keeps its full credit at
       the split.

Review of the underrun ECO, release 1.1
---------------------------------------

Release 1.1 adds the UNDERRUN register and raises the ID version, made as an
ECO on the routed database of release 1.0 (run record "Underrun ECO, release
1.1"). A reviewer with no part in the change read the requirements, the
changed interface and the ECO plan with its scripts, drove the patched
register block in a scratch testbench and traced a trial ECO layout. The
register behaviour held in every case tried: reads and clears in each cycle
around a count, writes of 0 and of the upper bits, the quiet time after a
core reset, saturated MISSED, two planes late in consecutive cycles, and the
list of changed registers. The findings were these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R32
     - The plan named a bench patch that did not exist yet. The release 1.0
       bench stops on the 1.1 RTL at its first ID read (0x0DF5_0002 read,
       0x0DF5_0001 expected) and expects an error at 0x014, and no run
       drives UNDERRUN, so mutants of the new logic would survive.
     - serious
     - The bench patch of release 1.1: the registers run expects the new ID
       and checks the old error answer at another unmapped address, and the
       new ``underrun`` run checks the flags.
     - The ``underrun`` run of release 1.1, with its planted fault, and the
       ECO's sign-off (bench, coverage and mutants on the patched bench).
   * - R33
     - The trial ECO set every cell whose start status was not placed to
       placed after legalization, so all 3,252 tap cells lost their fixed
       status and one moved by a site beside a repair buffer. Fillers were
       removed over the whole die. The frozen check did not see the tap.
     - minor
     - Every cell of the release takes back its own status, stays locked
       through timing repair as well (a repair had also shifted one
       inverter by a site), and fillers come out only in the tiles around
       the new cells. The ECO stage compares every cell of the release
       with its start after placement, repair and routing, and stops if one
       moved or changed.
     - The stage's own check (no cell of the release moved or changed after
       any step), and the frozen placement check of the ECO's sign-off.
   * - R34
     - The copied cones reached the ports ``core_rst_n`` and ``test_mode``
       directly, beside their input buffers, so the ports gained a load.
       The cone matching also never took the size off cells such as
       NAND2xp5, so it missed gates of the release.
     - minor
     - A port that feeds one input buffer is taken at the buffer's output,
       and the matching strips every drive size. The two gates of the reset
       gating of the new registers remain copies, because the release's
       gating was rebuilt at layout and no structure of it matches.
     - The equivalence check of the ECO's sign-off. Every input pin of the
       1.1 timing model has release 1.0's capacitance.
   * - R35
     - The new registers make one core chain ten flops longer (647 to 657 in
       the trial), and the integration notes gave the 1.0 lengths only. The
       plan said the flags take their clock beside a register, but the
       nearest sink on their leaf was a clock gate.
     - minor
     - The integration notes give the chain lengths of both releases, and the
       plan says the new registers join a leaf of the ungated core clock.
     - The scan shift simulation through every chain of the ECO's routed
       netlist, with the chain table traced from its final DEF.
   * - R36
     - The register after which the new registers join a chain could have
       been a synchroniser's first stage, which must feed only its second
       stage, or a chain's last register, which stopped the script.
     - minor
     - Synchroniser stages and registers without a scan successor are not
       taken.
     - The layout check's scan items on the ECO's final DEF, which fail a
       chain through a synchroniser's first stage.
   * - R37
     - The interface timed a flag by the edge at which a read is served,
       which the ports do not show. "Clears exactly the flags it has read"
       hid a case: a second late line between the read and the clearing
       write is cleared with the first. Disable, restart, pixel and ring
       resets were not covered.
     - minor
     - The interface gives the edge (the third after the transfer of the
       line's last RD), lists the two meetings in the table of requests
       that meet, says to read MISSED before and after a clear, and covers
       disable, restart and the other resets.
     - The ``underrun`` run finds the counting edge against the release of
       the late RD and a ring access, and checks reads on both sides of it,
       the write that meets a count, and the core reset.
   * - R38
     - The estimate of added cells was called a bound, but repair also
       buffers nets of the release whose pins changed.
     - editorial
     - The plan calls it an estimate with an allowance for repair.
     - The goal on added cells in the ECO's sign-off.

Review of the 1 GHz grade, release 1.2
--------------------------------------

Release 1.2 lays out release 1.1's logic afresh with ``core_clk`` at
1,000 ps in release 1.1's slot (run record "1 GHz grade, release 1.1 timed
at 1,000 ps and the first attempt"). A reviewer with no part in the grade
read the requirements, the grade's constraints, sign-off configuration,
settings and plan, recomputed every port share, crossing bound and scan
budget, ran the bench of release 1.1 at 1 ns, and read the layout logs as
they came. The port shares, crossing bounds, scan budgets (both modes),
hold at FF, the SLVT share, the layout-only bound on the test inputs and the
sign-off configuration held. The findings were these. One more came from
the bench at the grade's period (R46), and one from the grade's first full
sign-off (R47).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R39
     - Every limit that the block counts in core cycles was a 900 MHz value.
       With release 1.1's PIXEL reset value (6,666 cycles a line, 388/256
       cycles a pixel clock) at 1 GHz, the next line's deadline comes up to
       741 cycles early, and the bench stops at the first RD of the
       ``workload`` run (-735 cycles from the line's deadline less GUARD).
       TIMING0 and TIMING1 time LPDDR5 10% short in ns.
     - serious
     - The grade's patch resets PIXEL, TIMING0, TIMING1 and the urgency
       margin to 1 GHz values, never shorter in ns than release 1.1's, and
       raises ID to 0x0DF5_0003 (interface, register table).
     - Every bench entry at 1 ns, with the grade's bench patch, whose
       register table holds the grade's reset values (R48 to R57). The
       sign-off faults ``grade_sched_reset``, ``grade_id``, ``grade_pixel``
       and ``grade_timing0`` plant release 1.1's values and fail it.
   * - R40
     - tRFCab (280 ns) needs 280 cycles at 1 GHz, but TIMING1[15:8] and the
       tracker's refresh counters had eight bits (at most 255 cycles), so an
       ACT could follow an all-bank refresh 25 ns early whatever the driver
       wrote.
     - serious
     - The grade widens tRFCab to TIMING1[16:8] and the refresh counters to
       nine bits.
     - The refresh runs (``conflict``, ``refresh_reopen``, ``late_events``)
       pass with 280 cycles. The grade's bench reads tRFCab as nine bits, and
       a tracker that counts it in eight fails ``workload`` at 1 ns; the
       sign-off fault ``grade_trfcab_eight_bits`` fails ``registers``.
   * - R41
     - With 1 GHz bank timing the worst case at the end of a line is
       406 + 4R cycles, and a margin of 384 leaves R - 22: a line with one
       read left ends 21 cycles late before GUARD.
     - serious
     - The grade's reset margin is 423 cycles, which leaves R + 17 as 384
       does at 900 MHz (specification, The 1 GHz grade).
     - The margin table of the specification. As at 900 MHz no run builds
       the worst case.
   * - R42
     - The sign-off's power and IR use the specification's macro powers of
       one read per cycle at 900 MHz (2.5 and 0.6 mW). At 1 GHz they are
       2.78 and 0.67 mW, 2.4 mW more in all. The block's own drop was
       already over its 1% share at 900 MHz (VSS 1.17%), and scales to
       about 1.3% at 1 GHz.
     - moderate
     - The grade's run record gives the sign-off figures and what 1 GHz
       adds to them, and the integration notes give the top level's share
       that is left for the grade.
     - The grade's sign-off (power and IR) and its run record.
   * - R43
     - The views and hand-off targets copied the 900 MHz functional
       constraints into the grade's hand-off folder.
     - moderate
     - Both take the functional constraints that the build is given.
     - ``make grade-handoff``, whose SDC check compares every port with the
       grade's sign-off constraints.
   * - R44
     - The documents that ship with the grade gave 900 MHz, its power and
       drop, and 1.0 and 1.1 chain lengths only. The functional scan budget
       on ``core_clk`` moves from 555 to 500 ps, so that port is not a pure
       swap of views.
     - moderate
     - The integration notes gain a section on the grade, with its scan
       budgets, register values, chain lengths, power and drop.
     - The grade's hand-off folder carries the notes.
   * - R45
     - The plan said the Vt count stops the build on the placed netlist as
       well, but the grade's targets counted release 1.0's placed netlist.
     - minor
     - The grade's placement target counts its own placed netlist.
     - ``make grade-place``.
   * - R46
     - At 1 ns the ``double_restart`` run read line 1413's bursts for line
       1015. A plane restarted in the cycle in which the idle offset
       multiplier picked it: the multiplier loaded the old next line, and
       only a plane already in the multiplier dropped its result on a
       restart. The epoch checks passed the descriptors because they carried
       the new epoch. The fault does not depend on the clock: a sweep of the
       run over 116 periods from 1.000 to 1.198 ns failed 13 times, every
       time with the race (at 1.106 ns on the grade's values and at about
       1.17 ns on release 1.1's), and passed at 1.111 ns only because the
       race missed by one cycle.
     - serious
     - The grade's patch holds a plane out of the multiplier's pick in its
       restart cycle. Releases 1.0 and 1.1 keep the fault, listed as open.
     - The ``double_restart`` run at 1 ns, and the sweep, whose 116 runs
       pass with the fix.
   * - R47
     - Synthesized at 1,000 ps, the test bypass of each reset synchroniser
       (``assert_sync | (test_mode & arst_n)``) was folded into the logic
       behind it. ``core_rst_n`` then reached 5,800 flops and clock gates
       through gates that ``test_mode`` does not control, where a change of
       the pin can glitch with ``test_mode`` low.
     - serious
     - The grade's patch gives the AND term a net of its own
       (``test_release``), which the grade's synthesis keeps, so each reset
       pin reaches only its synchroniser and one AND gate with
       ``test_mode``. Release 1.0's netlist is unchanged.
     - The crossing check of the grade's sign-off.

Review of the grade's bench patch
---------------------------------

The grade's bench is release 1.1's bench with a patch of its own for the
grade's clock (``eco/1ghz/bench.patch``, listed hunk by hunk in the
Dalby-DFS verification plan). A reviewer with no part in the patch compared
it hunk by hunk with release 1.1's bench and the specification's table of
the grade's reset values, searched the rest of the bench for figures set for
900 MHz, ran every entry at 1 ns on the grade and at 1.111 ns on release 1.1,
and ran the patched bench with release 1.1's register table on release
1.1's RTL at 1.111 ns, whose output equalled release 1.1's in every entry.
The register table, the nine-bit tRFCab, the margin of ``second_row_change``
(580 cycles against 523 at 900 MHz, 580 ns against 581 ns) and the shift of
``ring_reset_sweep``'s second part held, as did leaving that run's first part
in steps of 1.111 ns, since ring edges alone decide its outcomes (a step of
1 ns put the end of a 0.6 ns reset pulse on a ring edge, where the bench's
edge count and the synchroniser can disagree). R57 came from the grade's
mutant run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R48
     - ``backpressure`` writes TIMING0 as 0x3D13_2A14, every limit above
       release 1.1's reset value. In the grade tRP equals its reset value
       and tRAS and tRC are below it, so no entry checks that the tracker
       counts tRAS, tRP and tRC as written: a tracker with the grade's reset
       values as constants passed all twelve entries at 1 ns.
     - serious
     - The run writes the 900 MHz limits in ns, rounded up to whole cycles
       (0x4416_2F17 in the grade), every one above its reset value. A first
       fix raised the reset values by 3, 4, 2 and 6 cycles, which left tRCD
       and tRP 0.2 and 0.1 ns shorter than at 900 MHz (R58).
     - ``backpressure`` at 1 ns, and the sign-off fault
       ``grade_timing_written`` (tRP and tRC from constants), which fails it.
   * - R49
     - At 1,000 ps ``ring_clk`` is exactly ten core periods, so every
       crossing between the ring and the core is run at one phase; at
       1.111 ns the phase moves through the whole core period in a run.
     - moderate
     - The ring period is the specification's and stays. ``make
       grade-period-sweep`` runs ``ring_reset_sweep`` at 201 periods from
       1.000 to 1.200 ns.
     - ``make grade-period-sweep``.
   * - R50
     - The bench's deadline-field rule said the block's estimate is less
       than a cycle late for every line ahead. Against the bench's 1.683 ns
       pixel clock it is 1.8 cycles a line in the grade (0.6 at 900 MHz),
       and ``frame_wrap`` read fields 0 to 26 cycles off, with the
       tolerance at 32.
     - moderate
     - The comment gives both figures. The tolerance stays, which is
       stricter in ns (32 ns against 35.5 ns). The headroom is stated in
       the verification plan.
     - ``jump:frame_wrap`` at 1 ns.
   * - R51
     - ``rebalance_behind`` ends its stall 3,300 pixel clocks into line 102.
       With 11% more cycles a line the other planes' unread bursts of line
       105 fell from 144 to 44 at the blanking.
     - minor
     - The stall ends as many core cycles before the blanking as at
       900 MHz (3,354 pixel clocks in the grade), and 121 bursts are left.
     - ``rebalance_behind`` at 1 ns, and the faults
       ``grade_credit_gain_lost`` and ``grade_credit_move_swapped``.
   * - R52
     - In ``double_restart`` at 900 MHz two attempts put a RD of the first
       restart on the port before the second restart, which the restart
       order check needs. At 1 ns none does, with the pixel-clock gaps of
       the run or with gaps scaled to core cycles.
     - moderate
     - None in the bench, whose gaps stay as they are. The period sweep
       builds that pair at most periods.
     - ``make grade-period-sweep`` (double_restart at 201 periods).
   * - R53
     - The urgency runs' margins of 12,000, 5,000 and 6,000 cycles cover
       1.8, 0.75 and 0.9 of a line at 900 MHz, and 10% less at 1 GHz, so
       fewer commands had to be urgent.
     - minor
     - The margins are the same share of the line period as PIXEL holds
       (13,334, 5,556 and 6,667 cycles in the grade). That brings back
       part of the gap (R59).
     - ``urgency:late_enable:urgency_steady:table_full`` at 1 ns.
   * - R54
     - The verification plan still described release 1.1's bench as the
       grade's and listed no hunk, and the interface gave only 900 MHz
       costs of a further row change.
     - minor
     - The plan's grade section lists the hunks, faults and runs, and the
       interface gives the grade's costs.
     - This document set.
   * - R55
     - Two hunks named no row of the specification's table, and comments
       still gave 900 MHz figures (139 cycles, 3,600 cycles, steps of a
       core cycle).
     - minor
     - Every hunk names its row, and the comments give both figures or
       ns.
     - The patch as committed.
   * - R56
     - The cost of a further change was written twice, once on the reset
       values for the margin and once on the programmed limits for the
       check.
     - minor
     - One function on the limits as programmed serves both.
     - ``second_row_change`` at 1 ns (84, 299 and 157 cycles against 84,
       305 and 157 allowed).
   * - R57
     - The sign-off's mutant 1 (ring 7's head never counts as earlier than
       ring 2's, so the lowest ready ring is popped) failed ``startup`` at
       900 MHz on a missed deadline, but at 1 GHz a line has 741 cycles
       more and the run passes, so only 25 of 30 mutants were caught.
     - serious
     - A phase at the end of ``credit_cut`` holds three line starts'
       descriptors in their rings with a window quota of zero, with one
       plane's head due a line before every other, and checks that its
       command is the first after the quota returns (specification, the
       cycle table of Units and pipeline, and Window entries).
     - ``credit_cut`` at 1 ns, the sign-off fault ``grade_pop_order`` and
       the grade's mutant run.
   * - R58
     - A second reviewer, with no part in the patch either, read the hunks
       added after the first review. ``conflict`` writes TIMING1 as
       0x0000_E670 (tRFCpb 112, tRFCab 230 cycles), 124.4 and 255.5 ns at
       900 MHz but 112 and 230 ns in the grade, so the bank model's refresh
       bounds were up to 25 ns shorter. The first fix of R48 had the same
       fault in tRCD and tRP.
     - minor
     - Both runs write their 900 MHz limits in ns rounded up to whole
       cycles (0x0001_007D and 0x4416_2F17 in the grade), which gives the
       old values at 1.111 ns.
     - ``conflict`` and ``backpressure`` at 1 ns, and the fault
       ``grade_timing_written``.
   * - R59
     - With R53's margins the urgency runs still judge 15 to 24% fewer
       commands that had to be urgent (2,909, 2,016, 2,920 against 3,440,
       2,641, 3,579), and the plan did not say so.
     - minor
     - None in the bench: the rest comes from the read interval and the RD
       limit, which the specification keeps in cycles. The verification
       plan lists it.
     - The verification plan, grade section.

Review of the restart ECO, release 1.3
--------------------------------------

Release 1.3 takes the fix of R46 into release 1.1 as an ECO on its routed
database and raises ID to 0x0DF5_0004 (run record "Restart race ECO,
release 1.3"). A reviewer with no part in the change read the ECO script,
the cone list, the frozen table's exceptions and the bench patch against
release 1.1's bench and the specification. The reviewer compared release
1.1's and 1.3's final DEF files cell by cell and net by net, derived the
registers that the patch changes from the RTL, checked every cell function
that the cone matcher equates in the slow libraries, and swept
``restart_sweep`` with a probe of the multiplier's picks from 0.70 to 3.0
ns. R60 and R61 came from the ECO's own runs before the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R60
     - The first cone list named the multiplier's registers, its clock
       gate and ``reg_rdata[2:1]`` only. The pick also loads the copy of
       STRIDE in planes 1 to 3, whose next state changes when a lower plane
       restarts, and the sign-off's equivalence check failed 54 registers.
     - serious
     - The 54 ``stride_seen`` registers are on the list (120 in all).
       Plane 0's keeps its next state, because its own restart already wins
       over the load.
     - The sign-off's equivalence check (every register of the final
       netlist against the patched synthesis).
   * - R61
     - The script's seed placement stopped on six copied ``BUFx24`` cells
       whose every net had more than 40 pins.
     - minor
     - The cones leave synthesis buffers out, and a cell without a start
       point takes the mean of all its pins.
     - The ECO stage as run (one cell placed that way).
   * - R62
     - The router rewired 96 nets of release 1.1 whose pins did not change,
       four clock nets among them (``clknet_leaf_31_core_clk``,
       ``clknet_0__009872_``, ``clknet_leaf_1__010002_``,
       ``clknet_leaf_2__009981_``). The frozen table and the script's own
       check look at cells only, and the sign-off counted 1,384 nets
       rerouted against 1,288 whose pins changed or that are new. Release
       1.1's ECO had rewired 17 nets of release 1.0 the same way.
     - moderate
     - Release 1.3's ECO holds every net whose pins did not change as
       special wires while the router runs, moves new cells that are in the
       way, repairs the new cones on the routed wires, and stops if a net of
       the release was rewired. Release 1.1 stays as signed off, listed as
       open.
     - The ECO stage's wiring check and ``make eco2-wiring`` (0 of 59,803
       nets rewired), which fails release 1.1 against release 1.0 (17).
   * - R63
     - ``restart_sweep`` stopped in the simulator on a negative delay at
       core periods of 0.855 ns and below, where the hold outlasts the
       planned release.
     - minor
     - The run fails with that cause. Both release periods lie well above.
     - A run at 0.850 ns.
   * - R64
     - The comment on the first step's distance said eight cycles after the
       pick, and the probe measured nine at 1.111 ns.
     - editorial
     - The comment gives seven to nine, so the pick falls on step 7, 8 or
       9.
     - The patch as committed.
   * - R65
     - ``restart_sweep`` does not itself confirm that a step lands on the
       pick.
     - minor
     - None in the run. A probe put exactly one step (7, 8 or 9) on the
       pick at every period from 0.70 to 3.0 ns, and the run fails without
       the fix at all 151 periods of the sweep.
     - The fault ``restart_fix_reversed`` and
       ``make eco2-period-sweep-cases``.
   * - R66
     - The run holds ``core_clk`` low for up to 15 periods, which the
       specification does not describe, and the register handshake counts
       on ``core_clk`` being 7 to 30 times faster than ``ring_clk``.
     - minor
     - The hold is a stretched low phase, the pixel side is in reset, and
       the hold now fails if a ring access is open. The verification plan
       says so.
     - A run with a write forked just before a hold fails.

Review of the tape-out base, release 1.4
----------------------------------------

The plan's power grid was revised after release 1.3, because the product
stack ends at M7 and the chip can feed the straps only at the outline and at
the rows of its redistribution mesh, while every sign-off up to release 1.3
had fed them along their whole length. G1 to G5 are the findings of the
plan's own review of that revision, with what release 1.4 did about each.
R67 to R86 come from a reviewer with no part in release 1.4, who read the
grid script and its settings, the sign-off's sources, the decap and spare
stages and the spare plan, the trial metal-only change and the frozen table
against the specification and the plan. The reviewer checked every source
against the routed DEF (each on a wire of its net, at a strap end on the
outline or at a stated row, none elsewhere), recounted the track shares by
the spacing table, and traced the worst IR points to their rails. R87 was
found while writing the integration notes, and R88 by the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Fed at the outline only, each ring SRAM hangs on about three VDD
       straps fed from one end, 34 mV at the requirement's count and 69 mV
       at the sign-off's load.
     - serious
     - Feed points at the outline ends and at two rows of mesh vias 41 um
       apart; straps denser over both SRAM rows within the track shares;
       the outline-only drop reported, not judged.
     - ``make feed-ir``: release 1.3 from the points 5.21% and 6.93%,
       release 1.4 1.42% and 1.31%; the sign-off's ir check and goal.
   * - G2
     - The sign-off adds each macro's figure to its Liberty power (46.7 mW
       in the macros), so a grid sized for the requirement's count would be
       sized for half the judged SRAM current.
     - serious
     - The grid is sized for the sign-off's load, and the run record gives
       the drop at both loads. Gating idle SRAM clocks is an RTL change,
       left to a power-recovery release.
     - ``make feed-ir`` at the sign-off's load and with the SRAMs at their
       Liberty power alone (run record "Tape-out base, release 1.4").
   * - G3
     - With the outline as the only feed, the top level must bring 80 mA
       per rail to the strap ends and spends its 7 mV within a few um of
       the outline.
     - serious
     - The mesh's vias carry the feed over the block. The specification
       splits the 3% into 2% for the block and 1% for the top level and
       gives the top level a budget per path; the integration notes give
       the points and their currents.
     - Specification, section IR drop; integration notes, section Release
       1.4; ``make base-feed-currents``.
   * - G4
     - The M7 straps ended 1.07 um inside the outline and the M6 straps 2.3
       to 5.7 um inside, so a source on the outline lay on no wire.
     - moderate
     - Straps that meet the outline extend to it, and the sources sit on
       the strap ends.
     - Layout check ``grid.strap_ends`` (120 of 120 M7 straps);
       ``scripts/feed_points.py`` stops on a strap without an end or a row
       point (``make base-feed``, ``make base-feed-cases``).
   * - G5
     - The locked 3% would let a grid that drops 2.6% pass and leave the
       top level 3 mV.
     - moderate
     - The goal ``ir_drop_pct`` at most 2.0 in release 1.4's configuration;
       the locked 3% stands.
     - The sign-off's goals check.
   * - R67
     - The 1.024 um M7 straps over the small SRAMs are not a width of M7's
       width table (0.032 to 0.544 um). The router does not judge supply
       widths, so routing was clean.
     - serious
     - A grid of legal widths (0.288 and 0.544 um), and a layout check of
       every stripe against its layer's width table.
     - Layout check ``grid.M7_widths`` on release 1.4; its bad case in
       ``tests/cases/layout_bad.def`` (``make layout-check-cases``).
   * - R68
     - The layout check counted a track as taken only within the plain
       32 nm spacing of a strap. With the spacing table's 72 nm beside a
       wide strap the grid took 35.6% of the M7 tracks.
     - moderate
     - The check uses the spacing table; the new grid takes 29.3% of M7 and
       8.6% of M6.
     - Layout check ``grid.M7_share`` and ``grid.M6_share``.
   * - R69
     - The worst IR points were rail ends at macro halos: the logic band's
       first strap lay inside the ring SRAMs' halo, so those rails were fed
       from one side over 4.9 um.
     - moderate
     - Each band runs from a VDD strap at its west edge to a VSS strap at
       its east edge, and the logic bands keep 0.3 um clear of the halos.
     - Grid trial b1 and ``make feed-ir``: the worst point is the upper
       small SRAM again.
   * - R70
     - Two spare clusters were moved to the same free point.
     - moderate
     - A moved point avoids the clusters already placed.
     - Spare stage of release 1.4: 60 clusters, tie cells at least 3.1 um
       apart.
   * - R71
     - The control logic is not served more densely than the rest: per cell
       the east part had fewer clusters than the west.
     - moderate
     - The east grid is 5 x 4; both parts now have about one cluster per
       1,000 cells. A denser east grid is left open.
     - Specification, section Spare cells; README, open items.
   * - R72
     - The frozen table's comment said the check found no change in the
       supply pins, which no run had shown.
     - moderate
     - ``--only frozen`` with VDD and VSS excepted fails ("frozen.except
       names that match no change"); the comment says so.
     - The sign-off's frozen check of release 1.4.
   * - R73
     - The split's derivation divided 7 mV by one point's current, which
       says nothing of the paths that all points share; no run feeds the
       rows alone.
     - moderate
     - The specification gives the top level a budget for the shared path
       and for each point's own path. A rows-only run is not made.
     - Specification, section IR drop; README, open items.
   * - R74
     - Conclusions were written ahead of their runs (placeholders, trials
       without results).
     - moderate
     - Every figure is filled from a named run.
     - Run record "Tape-out base, release 1.4".
   * - R75
     - The "requirement" load has each 64 x 28 SRAM at its Liberty power,
       2.55 mW, four times the requirement's 0.6 mW.
     - minor
     - The documents call it the Liberty load.
     - Run record.
   * - R76
     - The busiest feed point is over a ring SRAM, not over a channel.
     - minor
     - Text corrected.
     - ``make base-feed-currents``.
   * - R77
     - The mesh's V5 bar cuts sit at a 78 nm pitch, which pdngen warns of
       (PDN-9520).
     - minor
     - They are 54 nm apart, more than V5's 34 nm.
     - The sign-off's drc check.
   * - R78
     - The band arithmetic kept a VSS strap inside its band only by chance
       and could short the next band's first strap.
     - minor
     - The grid script stops (FLW 987) when two bands' straps come closer
       than 0.2 um.
     - Release 1.4's floorplan step.
   * - R79
     - The clock zones take nearly all of the decap budget, and the SRAM
       zone covers the ring SRAMs only, not the small ones.
     - minor
     - The specification says what the stage does. A zone for the small
       SRAMs is left open.
     - Specification, section Decoupling cells.
   * - R80
     - The decap figures were the stage's, not the final layout's, and the
       refill after the routed repair placed DECAP cells after routing.
     - minor
     - The final counts are given, with the 234 DECAP cells of the refill.
     - The sign-off's routing and drc checks on the final layout.
   * - R81
     - Spare flops stay free after the clock tree, so a later repair could
       resize them.
     - minor
     - Stated; release 1.4's flow left all 120 as SDFHx1.
     - Spare list (``make base-spares``).
   * - R82
     - The trial's configuration lacks the feed points, goals and GDS.
     - minor
     - It is for the frozen check alone, as its comment says.
     - ``make base-metal-trial``.
   * - R83
     - The spare reach is Manhattan and before legalization; clusters span
       more than two rows; few M6 straps reach the west outline.
     - minor
     - Text corrected.
     - Specification.
   * - R84
     - The feed-point script silently gave no point for a row at a piece's
       end and did not check each strap.
     - minor
     - Rows at a piece's end count, and a strap without an end or a row
       point stops the script.
     - ``make base-feed``.
   * - R85
     - The M6 ends carry almost no current, yet the top level must feed all
       29.
     - minor
     - The integration notes give their current (0.2 mA in all). They stay
       feed points, since the sign-off used them.
     - ``make base-feed-currents``.
   * - R86
     - The documents of release 1.4 were not written.
     - minor
     - Written.
     - README, specification, integration notes, run record.
   * - R87
     - With straps extended to the outline, pdngen makes each supply pin a
       stub where a strap meets the outline, and the abstract blocks M7
       elsewhere, so the LEF has no pin at the row points where the mesh's
       vias land. Release 1.3's pins were the whole straps.
     - moderate
     - The integration notes say that the mesh's vias go at the feed-point
       table's row points from the GDS. Pins along the straps are left open.
     - Integration notes, section Release 1.4; README, open items.
   * - R88
     - The sign-off's DRC of the b1 layout (commit 9e5726f) failed
       V6.S.1-2-3 with 6,103 markers: under the 0.544 um straps pdngen built
       each rail stack's V6 as an array of cuts 34 nm apart, where the deck
       asks for 45 nm. Found by the sign-off, not by the review.
     - serious
     - Every M7 strap is 0.288 um wide, the width for which pdngen gives the
       rail stack the kit's single bar V6, and the stock V6 rule is allowed
       again. Leaving that rule out (commit 8a6e24e) had made pdngen take
       the kit's fixed VIA67 arrays, whose cuts are also 34 nm apart, under
       every strap (17,458 markers).
     - The sign-off's drc check of release 1.4 (run record "Deadline mends,
       releases 1.4 and 1.5"), with no V6 marker.

Review of the deadline mends, releases 1.4 and 1.5
--------------------------------------------------

Releases 1.4 and 1.5 carry three mends of the RTL and one of the
constraints (specification, sections "Release 1.4, the tape-out base" and
"The 1 GHz grade"). R89 to R92 are the four faults as they were found against the Dalby-DFS
interface and the specification, each with its mend. R93 and R94 come from a
reviewer with no part in the mends, who read the RTL patch and the new text
of the interface (sections Deadlines, Fetch-ahead credit and Registers) and
of the specification (sections Deadline range, Deadline estimate,
Descriptor generation and Request rings), worked cases through the mended
RTL, and built the failing ones in a scratch copy of release 1.4's bench
and, for R94, in a bench of the deadline and fetch generators alone. The
mends held in every other case tried: a stall of 360,000 cycles with a jump
in its middle, so that the planes restart while lines of the old epoch are
held and the new lines pass 2^17 cycles late (every late line read within
four lines, MISSED 108 as the bench counts); a stall of 300,000 cycles
across the end of a frame with every line active, so that the held lines
run from line 2248 to line 4; the overload of R91, with no gap over 17
cycles between commands in 1.6 M cycles; and, by reading, the cycles around
``scan_advance``, ``scan_retreat`` and ``start_shift_valid``, a restart in a
tick cycle, the port's aged bit through pops and pushes in every slot,
``held_line`` across restarts, the 16-cycle visit, the horizon of 19 lines
at 4K60, 17 in the grade and six at 720p60, the PRE rule with lines of both
classes (an urgent line's PRE can still close a row that a line in credit
opened, once, by the order of classes), and the SRAM derate, which the
layout and view constraints take from the functional ones. R95 and R96,
the second case of R93 and R94's case at the ports come from a further review of the same releases
against the interface, with the cases built in a copy of their bench. The
findings were these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R89
     - Reset values, four 4K60 planes running. The display shortens its
       lines to 3,000 pixels in mid-line and PIXEL follows with the matching
       period about 90 ns later. Every line begun after that carried a
       deadline 3,600 to 10,800 cycles after the display's, for as long as
       the planes ran, because each plane kept its next deadline as a
       running sum in which the lines already counted ahead kept the old
       period. With a jump as well, two planes' copies of one line differed
       by 2,518 cycles.
     - serious
     - A line's deadline is formed when the line begins, as the scanout
       line's start plus its distance ahead times the current line period,
       less GUARD. A line at or behind the scanout line takes the distance
       0. The running sum and its correction are gone.
     - ``line_period_change``, which fails on releases 1.3 and 1.2.
   * - R90
     - TIMING0 with tRCD 37 and tRAS 2, and two planes of STRIDE 0 and
       WIDTH 1 on two rows of one bank. After each ACT the other row's PRE
       became ready at tRAS, before the RD at tRCD, so the two rows closed
       each other and no RD went in 30 line periods.
     - serious
     - An open bank takes no PRE until tRCD has passed as well as tRAS.
     - ``short_tras``, which fails on releases 1.3 and 1.2.
   * - R91
     - Every deadline comparison is a 19-bit difference, whose sign is
       wrong from 2^18 cycles. Ahead: at 720p60 (a line period of 20,000
       cycles) with CREDIT 14 or 15, lines 280,000 cycles ahead read as
       past, MISSED counted 2 lines (5 in the grade) and 20 to 38% of the
       far RDs were urgent. Behind: after a stall of 290,000 to 320,000
       cycles the old lines read as far ahead and out of credit, and the
       block sent nothing for up to 233,000 cycles. An overload of four
       planes on four rows of one bank, a burst a line of 60 cycles, did
       the same for 60,000 cycles.
     - serious
     - A line begins only while its distance ahead times the line period is
       below 126,976 cycles. A line found 2^17 cycles past its deadline is
       held: it is urgent, comes first in the line order, and its ring heads
       go first in the rings' pick. The command port marks a command aged at
       2^17 cycles past, and MISSED counts an aged last RD.
     - ``far_ahead`` and ``long_stall``, which fail on releases 1.3 and
       1.2. Both pass without the held heads' priority in the rings' pick,
       so that part is not covered.
   * - R92
     - The SRAM macros' setup and hold values took no derate. The
       functional, shift and 1 GHz constraints gave ``-cell_delay`` alone on
       the two SRAM lib cells, so the checks at SS and FF were the typical
       view's, against the 10% that the constraints' comment and the
       specification state.
     - moderate
     - ``set_timing_derate -early 1.10`` and ``-late 1.10`` with
       ``-cell_check`` on the SRAM lib cells of the three constraint files.
       The early factor raises a hold value, because the timer scales a
       hold check by it.
     - ``scripts/sram_checks.py`` (``make base-sram-checks`` and
       ``make grade-sram-checks``), whose cases fail release 1.3's
       constraints (``make sram-checks-cases``).
   * - R93
     - A plane's count of lines ahead stops at its floor of -4,096 while
       scanout goes on, and only a restart puts it right. Once the block has
       caught up by that count, the plane's lines lie far from the scanout
       line for good, every line is read at the wrong time, and MISSED and
       UNDERRUN stay silent, because the deadline fields carry the same
       wrong count. At 4K60 with the reset values, one plane of WIDTH 240
       and a stall of 4,400 lines (29.3 M cycles, 33 ms): the count reaches
       the floor after about 4,110 lines, and after catching up the plane
       reads 271 lines behind the scanout line while its count says 9
       ahead. None of the next 48 lines is read within 12 line periods
       before the display reaches it, and MISSED does not move. With lines
       of 145 cycles, WIDTH 4 and a stall of 5,000 lines the plane reads 856
       lines behind, with 288 of 288 lines late. The overload of R91 gets
       there without a stall: after 1.6 M cycles every plane's count is at
       the floor, and with planes 1 to 3 then disabled plane 0 reads 537
       lines behind the scanout line, with 398 of 398 lines late and MISSED
       unchanged. The count and its floor are release 1.3's, but the
       generator now forms every deadline from the count. Second case: a
       display of 100 x 600 pixels at 594 MHz, one plane of WIDTH 4 and
       STRIDE 4, and a stall of 4,600 to 5,400 line periods after 20 lines.
       From 1,500 line periods after the release every RD was of a line 18 to
       298 lines behind the display's line, or 35 to 244 ahead, by the
       stall's length, on both releases, and MISSED did not move.
     - serious
     - A plane more than half a frame behind the scanout line goes on at the
       line after it, with its epoch unchanged, once it has written its
       current line. Its lines already begun are read and counted, and the
       interface says that the lines skipped are neither read nor counted.
       The count's floor is then never used.
     - ``far_behind``, which fails without the mend on both releases.
   * - R94
     - The deadline generator takes a new line period from PIXEL when it
       accepts the snapshot, and its position nine cycles later. A tick in
       between adds the new period to ``scan_start``, although
       ``next_line_time`` was formed with the old one, so a longer period
       puts ``scan_start`` after ``now``, and a line begun in those cycles
       lies further ahead than the horizon allows. PIXEL ratio 8, lines of
       20,000 cycles, one plane with credit 2: the display's line 2 lasts
       60,000 cycles, and PIXEL's period of 60,000 lands 24 cycles before
       the extrapolated end of line 2 at 20,000 cycles, so that its
       snapshot is accepted 4 cycles before that end. ``scan_start``
       becomes 39,997 cycles later than ``now`` and line 5 begins 159,933
       cycles before its deadline, which is right for the display. A
       snapshot accepted up to seven cycles before the tick does it.
       Section Deadline range bounds a line's deadline at 126,976 cycles
       ahead, which is then exceeded by the increase of the period, up to
       about 190,000 cycles in all. Against a line more than 72,000 cycles
       past and not yet held (a stall), such a line compares with the wrong
       sign in the line order and the rings' pick. Its failure at the ports
       is the early fetch itself: a pixel clock of one eighth
       of the core clock, lines of 2,500 pixels (20,000 cycles), one plane
       with CREDIT 2, the display's line N lasting 60,000 cycles and PIXEL's
       new period taken 15 to 30 cycles before the extrapolated end of line
       N. Line N + 3 sent its first command 159,976 to 159,992 cycles before
       the display showed it, on both releases, in about half of the tries.
     - minor
     - PIXEL and FRAME are taken at the accept and come into use at the
       apply, with the snapshot's line and start, so a tick in between adds
       the period that ``next_line_time`` was formed with.
     - ``period_tick``, which fails without the mend on both releases.
   * - R95
     - The reset margin's count when a row change finds the line's RDs in
       the port leaves out what an all-bank refresh among them costs. One
       plane with CREDIT 1, each line one descriptor of 32 bursts in one
       bank. The controller takes the line's PRE and ACT but holds its RDs
       until the line crosses the urgency limit, another requester opens
       another row of the bank in that cycle, an all-bank refresh follows
       the line's 2nd to 20th RD, and events come 1 to 4 cycles after their
       changes. In 100 runs the last RD went up to 47 cycles after the
       line's deadline less GUARD at 900 MHz, 64 of them beyond the 22 that
       the specification gave, and up to 64 in the grade, at the display's
       deadline within half a cycle, where the grade's count gave 31. The
       fix-up after the refresh is reported as an event, so every RD picked
       before that report reached the picks may be out of date, and each
       report of the state such a RD leaves restarts tRCD. The RDs after the
       refresh came 35 cycles later than one every four cycles (52 in the
       grade), where the specification counted 7.
     - moderate
     - The specification (sections Throughput and The 1 GHz grade) and the
       interface (SCHED) give 35 and 52 cycles for the refresh in that case:
       a tail of 32 ends up to 50 cycles after its deadline less GUARD at
       900 MHz and 76 in the grade, 12 after the display's deadline, and
       the grade needs a margin of 435 to keep it before the display.
     - No run of the project's bench builds the case.
   * - R96
     - The display moves to a mode with more lines before FRAME is written.
       A display of 900 x 402 lines at 594 MHz, one plane with CREDIT 8,
       running for 4 lines. The display jumps in mid-line to line 661 of a
       mode of 1,200 lines, and the driver then writes PIXEL and FRAME for
       it, the second write completing about 380 ns after the jump. The
       jump's snapshot restarted the plane at line 0, not 662, because its
       restart line wraps at the old total of 402. After the writes every
       snapshot agreed with the extrapolated line, so nothing restarted the
       plane again, and it read line k while the display showed line
       661 + k. The deadline follows the plane's count and the address its
       line number, so the deadlines looked met and MISSED did not move.
     - serious
     - A snapshot that brings a new total line count restarts every enabled
       plane, at the snapshot's line plus one under the new total.
     - ``mode_jump``, which fails without the mend on both releases.

Findings of the protocol models
-------------------------------

The two Murphi models found four faults in the contract and the pick loop as
first planned. Each is fixed in the specification and the RTL, and
``make -C model counterexamples`` shows each one again with its rule switched
back.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - finding
     - fix
     - covered by
   * - Own command between a change and its event: our command executed as
       issued after a change whose event was still on its way, and the older
       event then overwrote it in the tracker.
     - The controller reports the state after every possibly stale command of
       ours and holds ``mc_cmd_ready`` low while it cannot queue the report
       (as for R15).
     - The message model. The ``late_events`` run (R15).
   * - Fix-up window: a stale command in the port at edge n + 3 was
       transferred at n + 4, outside the three cycles the contract allowed.
     - A fix-up is legal for every command picked before the event reached
       the picks, however long it waits in the port.
     - The pick-loop model. The ``backpressure`` and ``conflict`` runs,
       whose controller model applies the same window.
   * - Mask of the last pick: masking only the picked command let a PRE
       follow an RD to the same bank in the next cycle.
     - The last pick blocks every command to its bank for one cycle.
     - The pick-loop model. Every run checks each command's legality at
       transfer, and the ``saturation`` run spreads its descriptors over all
       32 banks.
   * - Lag of the hit bits: with tRCD or tRAS of one cycle, a stale hit bit
       let an RD reach a replaced row, or an entry precharge its own new row
       for ever.
     - tRCD and tRAS in TIMING0 must be at least two cycles.
     - The pick-loop model. No bench run programs them to two, which is
       left open.
