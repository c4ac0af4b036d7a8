1 GHz grade signed off with its own bench patch
===============================================

The grade's layout of the first attempt was left as it was (run record
"1 GHz grade, release 1.1 timed at 1,000 ps and the first attempt"). What
held it open was the bench: release 1.1's bench holds the 900 MHz reset
values in its register table and figures in 900 MHz cycles, so four of its
twelve entries stopped on a correct 1 GHz block, and gate-level runs,
coverage and mutants could not be judged.

The bench patch
---------------

``eco/1ghz/bench.patch`` is applied after release 1.1's bench patch to the
grade's copy. It holds the grade's register table (ID 0x0DF5_0003, TIMING0
0x3E13_2B13, TIMING1 0x0001_188C with a nine-bit tRFCab, SCHED 0x0055_01A7,
PIXEL 0x1CEF_01AF) and derives every figure that the bench had in 900 MHz
cycles from the registers or the period, so that it gives the old figure at
1.111 ns. The verification plan lists the hunks. With the register table
alone all twelve entries passed at 1 ns (signoff run ``--only bench``,
17 of 21 items, the other four being pending rows to remove).

Two reviewers with no part in the patch read it against release 1.1's bench
and the specification (design review R48 to R59). The first found that
``backpressure`` no longer wrote any limit above the grade's reset values,
so a tracker that ignored the written tRAS, tRP and tRC passed every entry,
and five smaller figures set for 900 MHz. The second found ``conflict``'s
TIMING1 and the first fix of ``backpressure`` shorter in ns than at 900 MHz.
All were fixed in the patch, except the ring's phase to the core at exactly
1 ns and the missing restart pair in ``double_restart`` at 1 ns, which the
period sweep covers.

The mutant run of the first patch caught 25 of 30 (85% needed):

.. code-block:: text

   FAIL  mutants      1 of 3 items passed, 1150 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivor 1 (all): dfs_request_ring.sv:154: u_request_ring.earlier[58] stuck at 0
               in 'earlier[i] | ~ready', in the logic of u_request_ring.winner

At 900 MHz ``startup`` missed a deadline with that mutant; at 1 GHz a line
has 741 cycles more and the run passes. A directed phase at the end of
``credit_cut`` now holds three line starts' descriptors in their rings with
a window quota of zero and checks that the head due first gives the first
command (R57). It fails on the mutant at both clocks (fault
``grade_pop_order``).

Sign-off
--------

``make grade-signoff SIGNOFF_ARGS=--record`` in a clean clone at commit
1b85244, from an empty build folder, rebuilt releases 1.0 and 1.1 and the
grade to final DEF files identical to those of the last sign-offs:

======= ==================================
release final DEF, MD5
======= ==================================
1.0     065773a17a7f3feac5ea6c8f457b47f7
1.1     36df051682cd46b44aa0cefd91026982
1.2     3c244ce72992c4ca158258e1dc68f7d6
======= ==================================

The sign-off ended in SIGNOFF PASS:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 2244 s
   PASS  coverage     3 of 3 items passed, 2379 s
   PASS  gatesim      24 of 24 items passed, 3032 s
   PASS  mutants      2 of 2 items passed, 3514 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1224 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalby_dfs_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record

The layout is the first attempt's, so its figures are unchanged; the bench
figures moved with the patch:

========================================= ============ ============
figure                                    attempt 1    this run
========================================= ============ ============
verdict                                   SIGNOFF OPEN SIGNOFF PASS
bench entries passing at 1 ns             8 of 12      12 of 12
gate-level runs passing                   20 of 24     24 of 24
coverage, lines and branches              not measured 99.4%, 97.6%
mutants, all and control                  not measured 26 of 30,
                                                       20 of 20
cycles per read, deadline margin          4.032, 2,156 4.021, 1,940
setup and hold slack                      +72.8, +14.5 +72.8, +14.5
                                          ps           ps
power, workload at TT; IR drop            59.5 mW;     59.5 mW;
                                          1.27%        1.27%
========================================= ============ ============

The surviving mutants are 3, 5, 10 and 11, as in releases 1.0 and 1.1
(verification plan). Eleven faults of the grade's configuration each failed
their bench item or command: release 1.1's SCHED, ID, PIXEL and TIMING0
reset values, an eight-bit tRFCab, a quiet time of 120 cycles, a RD held to
tRC, tRP and tRC from constants, the two rebalancer faults and the pop-order
mutant.

``signoff run --release`` on the same layout, in the same clone after the
record was written, ended in SIGNOFF PASS:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 1248 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dalby_dfs_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

The period sweep ran outside the sign-off on the same commit's grade
(``make grade-period-sweep``): ``double_restart`` and ``ring_reset_sweep``
passed at all 201 periods from 1.000 to 1.200 ns (155 s and 57 s), and
``double_restart`` put a RD of the first restart before the second at 118
of them. With the restart race fix reversed
(``make grade-period-sweep-cases``) 37 periods failed, each with the race
(a RD of plane 3 with the addresses of the line 398 lines on). The sweep
ran on the bench of commit ba071ab; the later commit changed only the
written limits of ``backpressure`` and ``conflict``, which neither swept
run uses.

Continuous integration's command, run on a clean clone at 1b85244 with an
empty home, passed in 1,507 s. It does not run the grade.

What was not run or not met:

* DRC ran on 52 of the 260 windows, as for the releases.
* The ring's phase to the core at exactly 1 ns, the missing restart pair
  in ``double_restart`` at 1 ns, the headroom of the deadline field and the
  urgent-bit counts are listed in the verification plan (R49, R50, R52,
  R59).
* The bench's twelve runs took 46 s in the sign-off, over the 40 s
  guideline.
