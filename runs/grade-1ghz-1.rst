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
