Dalby-DFS design review
=======================

Before any design work the architecture was reviewed by people who had no part
in it, working from the requirements and the plan alone. Each finding below
came with a concrete failing case, and the plan was fixed before work went on.
No target was eased. Bench runs are named by their ``+test=`` argument, and
the two Murphi models are the message model and the pick-loop model. Any later
change to the architecture gets the same review, and its findings are added to
this table.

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
     - The floorplan script and the floorplan check in CI. The tap rule of
       the early sign-off on the trial placement.
   * - R13
     - With the SRAM column in the middle, the east strip (39.6 x 117.6 um)
       held window, picker and tracker at 85% before growth and 115% at depth
       48.
     - serious
     - Generators and register file in the band between the SRAM rows, which
       leaves an east part about 85 um wide.
     - The trial placement, with its utilisation and congestion map in
       ``runs/``.
   * - R14
     - The one-cycle pick loop at depth 32 left about 37 ps at SS, failed at
       depth 48, and failed at 32 once it ended at clock-gate enables (about
       70 ps more).
     - serious
     - Ready bits are computed a cycle ahead and registered, then masked by
       the registered last pick. Tracker counters are not clock gated.
     - The trial placement at the chosen depth, at SS with scan flops, clock
       gates, OCV and uncertainty, with at least 5% of the period left, and
       the loop's worst path in ``runs/``. Routed timing in the first full
       pass.
