First full sign-off
===================

This is the whole sign-off (``signoff run signoff/dalby_dfs.toml``, every
group, both modes, the SS, TT and FF corners) on the first routed pass,
built from commit 7991ca8 (RTL at window depth 32, 9,162 scan flops in 16
chains). It ran in 31 minutes on 8 cores. Everything passed but two DRC
rules and the record check, which had no recorded figures yet.

.. code-block:: text

   PASS  size         2 of 2 items passed      (49350 of the 100000 cells planned)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed      (45 of 28300 points rest on 20000 random cycles)
   PASS  crossings    12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  electrical   13 of 13 items passed
   PASS  sdc          22 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed      (asap7 has no LVS deck: metal and vias traced to the pins)
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/V1.S.3: 61 of 'Min. corner-to-corner spacing between two V1 instances ...: 30nm'
           fail rule/V6.M6.EN.1: 18 of 'Min. enclosure of V6 by M6 on at least two opposite sides : 11nm'
           note: the deck ran on 52 of the die's 260 windows
   ERROR record       runs/signoff.csv has no row for dalby_dfs
   SIGNOFF FAIL dalby_dfs (not signed off): 27 passed; failed: drc, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func)
     - +29.9 ps
   * - hold slack, FF (func)
     - +12.5 ps
   * - clock skew, latency, slew at TT
     - 27.1 ps, 220.7 ps at SS, 34.4 ps
   * - port registers from their clock's mean arrival
     - 13.4 ps
   * - die, core
     - 198.18 x 123.66 um (24,507 um2), 196.02 x 121.50 um (23,816 um2)
   * - utilisation, cell area
     - 59.2%, 8,210 um2 (56,631 placed cells)
   * - power at TT on the workload
     - 55.2 mW (46.7 mW in the macros)
   * - static IR drop
     - 1.17% (8.2 mV), fed over the M7 straps
   * - wire, vias
     - 367,563 um, 596,481
   * - coverage, lines and branches
     - 99.1%, 96.6%
   * - mutants caught, all and control
     - 86.7%, 95.0%
   * - bench figures
     - 0 missed deadlines, 4.034 cycles per read, 1.000 commands per cycle

Setup slack reads 10 ps less here than the flow's own report of the same
layout (+40.5 ps in the first routed pass), because sign-off extracts afresh
and derates the SRAMs' typical-only view by 10%. The SRAM paths, power and IR
drop rest on that typical view and are estimates.

The DRC markers are of two rules that stock blocks don't break. The deck ran
on a fifth of the die, so the real counts are larger. They go into the
pending list while their cause is traced.

Not judged here: the IR drop with the top level's real feed points (the run
feeds every M7 strap pin), and the shift-mode capture cycle, which no
simulation covers.
