Sign-off after the deadline fix, release 1.0
============================================

This is the whole sign-off of the block after the deadline fix, and the
release run on the same layout. The build folder was emptied and filled again
from commit ea53e48 (synthesis, layout, the project's checks and the views,
22 minutes on 8 cores). ``make signoff SIGNOFF_ARGS=--record`` was then run
at commit 046d173, which changed only the bench, so it rebuilt nothing of the
layout, ran the bench, the model and the project's checks again and ended in
the sign-off run: 46 minutes in all, 32 of them in the sign-off command,
ending in SIGNOFF PASS. ``signoff run --release`` followed on the same
layout (section Release run). The layout picture is ``runs/final.png``.

Cause
-----

The workload run missed plane 3's line 0 with 10 of seeds 1 to 400 of the
controller's traffic (42, 46, 127, 242, 270, 291, 296, 350, 380 and 395),
each time by a whole 32-burst descriptor (208 or 225 of 240 bursts read). A
trace of seed 46 showed that descriptor never reached the window. The
generator had written line 1 of planes 0 to 2 into ring 2 ahead of it, in
round robin between planes, and those entries held the ring's window quota
of five. They were neither urgent nor given reads while urgent lines of other
rings went first, so the ring gave out nothing else until past the deadline.
The verification plan had blamed the per-bank rate of a line's tail, which an
earlier bench showed. On this bench the tail was not the cause, and the new
``tail_bank`` run shows the hold rule keeps it at one RD in four cycles.

Fix
---

* The generator begins and writes lines in line order across the planes, so
  each ring holds its descriptors in deadline order (specification, section
  Descriptor generation).
* Where the order still breaks (a plane enabled or restarted while others run
  ahead, a credit rebalance, the same line's deadlines a cycle apart), a
  line's urgency also counts every line that began before it, and those
  earlier lines stay in credit while the later-begun line is urgent
  (section Classes). This came from the review of the change (design review,
  R23 and R24). Passing urgency instead of credit made the ``tail_bank`` run
  miss, and was dropped.
* The reset urgency margin is 384 cycles instead of 256, derived from the end
  of a line with its reads in one bank, a row change and an all-bank refresh
  (section Throughput).
* A plane is held in the cycle in which it is enabled again (R27).

The pick loop did not change, so the pick-loop model stands as it was.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off with retimed resets (ca6c8bd)
     - this run (046d173)
   * - workload seeds 1 to 400 that miss a deadline
     - 10
     - 0
   * - smallest deadline margin over those seeds
     - negative (misses)
     - 304 cycles (seed 6)
   * - cycles per read, workload seed 1 (sign-off)
     - 4.026
     - 4.021
   * - cycles per read, worst of seeds 1 to 400
     - 4.066 (of the 390 that passed)
     - 4.052
   * - commands per cycle, saturation run
     - 1.000
     - 1.000
   * - setup slack, SS (func)
     - +60.6 ps
     - +56.2 ps
   * - hold slack, FF (func)
     - +13.6 ps
     - +11.1 ps
   * - clock skew at SS, port registers from the mean arrival
     - 26.5 ps, 9.8 ps
     - 16.1 ps, 4.8 ps
   * - standard cells: synthesis, routed netlist
     - 50,351, 56,630 placed
     - 51,145, 58,451
   * - SLVT share: synthesis, routed netlist
     - 6.5%, not measured
     - 6.2%, 9.5%
   * - cell area
     - 8,220 um2
     - 8,443 um2
   * - power, workload at TT
     - 55.1 mW
     - 55.8 mW
   * - static IR drop, VDD and VSS
     - 0.96%, 1.17%
     - 1.08%, 1.17%
   * - coverage, lines and branches
     - 99.2%, 97.3%
     - 99.1%, 97.1%
   * - mutants caught, all and control
     - 86.7%, 95.0%
     - 86.7%, 100%

Setup and hold are 4.4 ps and 2.5 ps below the last sign-off. The RTL grew
by 794 cells (the order and start-order bits of the line table and the
generator's order compare), and the worst setup path is the adder of the
urgency evaluation, stage A to B, whose logic is the one that limited the
last sign-off too. The flow now repairs setup to 40 ps on every stage. At its
old 5 ps target the same netlist gave +27.2 ps at sign-off and +68.2 ps at
40 ps (``--only slack,electrical``), and the final netlist +59.4 ps on a
trial build. Hold meets the 10 ps that the repair on routed wires keeps. No
ECO was run to win back the difference, because it would have needed another
whole sign-off.

.. code-block:: text

   PASS  size         2 of 2 items passed      (51039 cells, at most 75000, 50000 planned)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed      (44 of 28690 points rest on 20000 random cycles)
   PASS  crossings    12 of 12 items passed
   PASS  slack        42 of 42 items passed    (+56.2 ps, eval_a_mask[1] to eval_b_low[12])
   PASS  clocks       22 of 22 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed      (52 of 260 windows)
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed      (26 of 30, 20 of 20 control)
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed      (VDD 1.081%, VSS 1.1687%)
   PASS  goals        4 of 4 items passed      (die_area_um2 24507, at most 24507)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalby_dfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draw changed with the RTL. The survivors are 3, 5, 10 and 11 of
the new draw. Two others, an upper line-table slot's reads counted 256 too
high and an upper slot's count reloaded every cycle, survived a first mutant
run after the bench's urgency bound had been widened for the new rule. The
bound was tightened (the RTL passes no urgency to earlier lines) and the runs
``urgency_steady`` and ``table_full`` were added, and this run catches both.

The project's own checks in the same build passed: the layout check of the
final DEF (16 chains of 119 to 648 flops, straps 2.3% of M6 and 11.6% of M7
tracks), the routed netlist's Vt count, the scan shift simulation, the
four-state reset check on the RTL and both netlists, the views check and the
timing model check (every arc within 0.8 ps at SS). ``make handoff`` passed
after it (14 minutes on 4 threads): the hand-off SDC files gave every port
the sign-off constraints' slack with a largest difference of 0.000 ps at all
six mode and corner pairs.

Release run
-----------

``signoff run signoff/dalby_dfs.toml --release`` ran on the same layout and
build right after, in 30 minutes on 8 cores, and ended in SIGNOFF PASS. It
compares the main figures with ``runs/signoff.csv`` as recorded by the run
above.

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS dalby_dfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.0. ``make ci`` on a clean clone of commit fb7cd7e, with an
empty HOME, passed as well (24 minutes).

What was not run
----------------

* The DRC deck ran on the sign-off's draw of 52 of the 260 windows only.
* IR drop is fed over every M7 strap pin, not from the top level's feed
  points, and power and IR drop rest on the SRAMs' typical-only views.
* The workload sweep ran outside the sign-off, on the final RTL and bench
  (400 seeds, no miss, worst margin 304 cycles). Its bad case ran on the
  final RTL with the bench of commit 68720dc (seeds 24, 42 and 46 of 1 to 60
  miss).
* No ECO was run on the routed database. The views have not been read at a
  top level.
