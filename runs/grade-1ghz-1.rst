1 GHz grade, release 1.1 timed at 1,000 ps and the first attempt
================================================================

Release 1.1's routed layout
---------------------------

Before any change we timed release 1.1's final layout, with its own
extracted parasitics and nothing else changed, under the grade's functional
constraints (``core_clk`` at 1,000 ps, the port budgets unchanged in ps, the
crossing bounds at 1,000 ps). The sign-off command's timing groups were run
on it alone (``signoff run signoff/dalby_dfs_1ghz.toml --only timing -D
layout=build/eco1/layout``). Every check passed but setup in functional mode
at SS:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.054816 ns (at least 0), u_sequencer.eval_a_mask[1]$_DFF_P_/QN
         to u_sequencer.eval_b_low[12]$_DFF_P_/D; 77 of 19447 endpoints miss, by 1.516 ns in all

Hold at SS and FF, shift mode, the ports and the crossings all passed.
``make grade-gap`` sorts the failing endpoints by the unit that starts and
the unit that ends each path (scripts/timing_gap.tcl, on the same netlist,
parasitics and constraints). Every failing path is a ``core_clk`` register
to register path:

=============================================== ========= ======== ========
group                                           endpoints worst ps total ps
=============================================== ========= ======== ========
sequencer to sequencer                          10        -54.8    -422.7
fetch address generator to itself               34        -45.5    -577.6
deadline generator to itself                    9         -41.6    -172.5
fetch address generator to request rings        9         -39.1    -172.6
registers to fetch address generator            2         -31.2    -53.9
blank rebalancer to itself                      11        -24.1    -97.0
deadline generator to sequencer                 2         -15.2    -19.2
=============================================== ========= ======== ========

No port path misses. The command port's output (``mc_cmd_data``) keeps
positive slack because its budget counts from the mean clock arrival at the
port registers, and a port register's clock-to-output and buffer take about
120 ps of the 522 ps left to the block.

Causes
------

Each group's worst path is an adder or comparator built as a ripple of full
adders. Synthesis at 1,111 ps chose the cheapest form that met that period:

* sequencer: ``eval_a_mask`` to ``eval_b_low``, the urgency sum of the
  evaluation stage, 28 cells with 7 full adders and an AO332 in series;
* fetch address generator: ``offset[0]`` to ``offset[25]``, the 26-bit
  offset increment through 14 full-adder carries (30 to 60 ps each at SS);
* deadline generator: ``stamp`` to ``fresh_start``, a 17-bit subtraction
  through 17 full-adder carries;
* fetch address generator to the rings: the descriptor's burst count, 11
  full adders;
* registers to fetch address generator: ``base_value`` into ``address``,
  BASE + line x STRIDE, 10 full adders after the product's select;
* blank rebalancer: the credit compare, a chain of and-or gates.

On every path the capture register sees the clock about 37 ps earlier than
the launch register (about 235 ps against 198 ps, after the 5% derates on a
tree of about 220 ps; the common part of the tree gives some of it back as
pessimism removal). The tree itself has 11 to 16 ps of skew.

Plan of the first attempt
-------------------------

All of the following went into one run, judged at placement and global
routing before detailed routing:

* Synthesis at 1,000 ps. The synthesis script is unchanged, and its clock
  comes from the layout constraints, so every adder above is mapped again
  for the shorter period. Its estimate met 1,000 ps with 1 ps to spare, with
  SLVT at 10.1% of cells (6.2% at 900 MHz).
* Vt: the repair may swap to SLVT, as in release 1.0. The specification's
  cap is 28% of instances, and the project's Vt count on the placed and the
  routed netlist stops the build above it.
* Placement and repair: the release's settings (density 0.62, timing and
  routability driven placement, setup repaired to 40 ps and hold to 15 ps,
  40 and 10 ps on routed wires), because at 900 MHz they left 56 ps of setup
  and 11 ps of hold at sign-off with the same outline and macros.
* Clock tree: the release's tree (25 ps skew limit, 55 ps slew aim, SRAM leaf
  buffers). The capture-side derate is a cost of the tree's length, which the
  fixed macro places and pins set, so the tree stays as it is unless the
  paths show skew.
* Pins: every signal pin at its place in release 1.1's final DEF
  (flow/pins_frozen.tcl in place of the pin placer), so the top level can
  swap the views alone.

Two faults came up on the way to global routing, and both were fixed in the
same attempt:

* With ``scan_en`` and ``test_mode`` free in the layout constraints, the
  test inputs reached 61 ``ring_clk`` registers of the ring node under the
  one-period bound from ``core_clk``, counted from their 500 ps input delay:
  -43.6 ps at global routing, and the repair stopped short of the ``core_clk``
  paths because of them. They are constant in functional mode and move with
  the shift clock in shift mode, so the grade's layout constraints now bound
  them by the shift period. The sign-off modes do not change.
* The netlist synthesized with that fix drives the core reset through one
  more level of buffers, and the scan stitch, which looks 8 gates back from
  a chain end's D input for the reset synchroniser, found no end for chains 0
  to 13 (FLW-0932). The grade looks 10 gates back (SCAN_RESET_LEVELS in the
  grade's settings). Release 1.0 keeps 8.

The attempt
-----------

``make grade-gds`` ran the whole flow from synthesis to the GDS in about four
minutes on eight threads. Timing is at SS with 5% OCV and 33 ps of setup
uncertainty, from the flow's own reports up to routing and from the sign-off
command after it.

=================================== ========== ======= ========= ===========
stage                               setup WNS  TNS     hold      SLVT share
=================================== ========== ======= ========= ===========
synthesis (estimate of the layout)  +5         0                 10.4%
placement, before timing repair     -62.3      -1,900  +0.4      10.8%
clock tree, after repair            +42.8      0       +15.0
global routing, after repair        +52.1      0       +15.0
routed (flow, extracted)            +59.1      0       +15.0     14.3%
=================================== ========== ======= ========= ===========

Global routing left 2 tracks of overflow on 2 gcell edges, as the releases
did, and detailed routing ended clean with no antenna violation. The core
tree has 226 to 240 ps of latency with 13.7 ps of skew. The routed netlist
has 59,522 cells (51,742 after synthesis).

Every group of the table above now meets 1,000 ps. The worst path at
sign-off is still the fetch address generator's offset increment, from
``g_plane[1].stride_seen[0]`` to ``g_plane[1].offset[25]`` (+72.8 ps). Synthesis
at the new period put a carry-lookahead section (AO21, AOI21 and OAI22) into
the middle of its ripple, so it has nine full-adder carries where release
1.1's had fourteen, and repair after the tree put nearly every cell of it
into SLVT. Over the block, Vt swaps and sizing took SLVT from 10.8% to 14.3%
of instances, against the specification's 28%. No RTL change was needed for
timing, and no second attempt was made.

Function at 1 GHz
-----------------

The bench of release 1.1, run at 1 ns (``+period_ns=1.0`` on every entry),
stopped at the first RD of the workload, because the reset values count in
900 MHz cycles (design review, R39 to R41). The grade's patch
``eco/1ghz/rtl.patch`` resets PIXEL, TIMING0, TIMING1 and the urgency margin
to 1 GHz values, widens tRFCab to nine bits and raises ID to 0x0DF5_0003.
With it, the ``double_restart`` run then read another line's bursts: a race
between a restart and the offset multiplier's pick that does not depend on
the clock and that release 1.1 misses at 1.111 ns by one cycle (R46).
``eco/1ghz/restart_race.patch`` fixes it. Eight of the twelve bench entries
then pass at 1 ns, with the throughput figures below. The other four stop
on the bench's own 900 MHz values: ID and the reset values of SCHED and
PIXEL in its register table, and a bound of 75 cycles on a row change, which
takes 84 at the grade's bank timing. Run one by one at 1 ns, ``underrun``,
``short_core_reset``, ``long_core_reset``, ``pixel_reset``, ``startup``,
``tail_bank`` and ``credit_cut`` pass. ``ring_reset_sweep`` stops at its
first ID read.

.. code-block:: text

   FIGURE missed_deadlines 0
   FIGURE cycles_per_read 4.032
   FIGURE deadline_margin 2156
   FIGURE tail_read_spacing 4.00
   FIGURE commands_per_cycle 1.000

The first full sign-off of the layout found one more fault: synthesized at
1,000 ps, the test bypass of each reset synchroniser
(``assert_sync | (test_mode & arst_n)``) was folded into the logic behind
it, so that ``core_rst_n`` reached 5,800 flops and clock gates through gates
that ``test_mode`` does not control. ``eco/1ghz/reset_bypass.patch`` names
the AND term (``test_release``), and the synthesis keeps that net for the
grade, so each reset pin reaches only its synchroniser and one AND gate
with ``test_mode``. Release 1.0's synthesis is unchanged by this (the same
netlist, byte for byte).

Sign-off
--------

``make grade-signoff`` ran in a clean clone at commit 269a6f3 with
``SIGNOFF_ARGS=--record``, 50 minutes from an empty build folder. It rebuilt
release 1.0 and the ECO on the way, to final DEF files identical to the
signed-off ones, then the grade, its own checks (layout with the comparison
against release 1.1, Vt counts, scan shift through all 16 chains, four-state
reset on the RTL and both netlists, views, timing model, equivalence of the
placed netlist, ring-head latency on the grade's RTL) and the sign-off.
The final DEF files compare as follows (MD5):

.. code-block:: text

   065773a17a7f3feac5ea6c8f457b47f7  release 1.0, tree before the grade and clean clone
   36df051682cd46b44aa0cefd91026982  release 1.1, tree before the grade and clean clone
   3c244ce72992c4ca158258e1dc68f7d6  release 1.2, working tree and clean clone


.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    12 of 12 items passed
   PASS  power        5 of 5 items passed
   PASS  goals        5 of 5 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   SIGNOFF OPEN dalby_dfs_1ghz (not signed off): 25 passed; open: bench, coverage,
     mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

========================================= ============ ============
figure                                    release 1.1  release 1.2
========================================= ============ ============
core_clk period                           1,111 ps     1,000 ps
setup slack at SS                         +56.2 ps     +72.8 ps
hold slack at SS and FF                   +11.1 ps     +14.5 ps
clock skew, port registers from the mean  15.9, 4.8 ps 15.8, 8.4 ps
cells, synthesis and routed               51,318,      51,732,
                                          58,547       59,522
SLVT share of the routed netlist          9.4%         14.3%
power, workload at TT                     55.8 mW      59.5 mW
IR drop, VDD and VSS                      1.08, 1.17%  1.09, 1.27%
timing model against flat, SS, TT, FF     0.8, 0.6,    0.9, 0.5,
                                          0.3 ps       0.4 ps
========================================= ============ ============

``make grade-handoff`` collected ``build/handoff/dalby_dfs-1.2``, whose SDC
files give every port the slack of the sign-off constraints to 0.000 ps in
every mode and corner.

The power and the drop count the SRAMs at the specification's powers for one
read per cycle, which are 900 MHz figures (2.5 mW for each 256 x 64 macro and
0.6 mW for each 64 x 28). At 1 GHz one read per cycle is 2.78 and 0.67 mW,
23.6 mW for the ten against 21.2 mW, so the grade draws about 61.8 mW. The
drop, fed over every M7 strap pin, was 7.6 mV on VDD and 8.9 mV on VSS.
Scaled whole by 10/9, which bounds the faster SRAMs' share from above, it is
at most 8.5 mV (1.21%) and 9.9 mV (1.41%), and 12.5 mV (1.79%) and 11.1 mV
(1.59%) of the 3% limit are left to the top level. The block's own share of
1% was already exceeded at 900 MHz (1.17% on VSS).

``signoff run --release`` on the same layout (in the working tree, from the
same commit's inputs) ended in SIGNOFF FAIL on bench, coverage, mutants and
gatesim, because the release bars allow no open item. Its other 26 checks
passed, the record among them (19 of 19 figures within tolerance).

What was not run or not met:

* The four bench entries that stop on the locked bench's 900 MHz values,
  their gate-level runs, coverage and mutants (``signoff/pending``). The
  tests that those entries would run after the failing one were run alone
  at 1 ns outside the sign-off (above).
* No run checks the grade's bank timing in ns, and none reaches tRFCab above
  255 cycles.
* DRC ran on 52 of the 260 windows, as for the releases.
* Continuous integration does not run the grade's flow.
