Supply grid against the V1 and V6 rules
=======================================

The first full sign-off failed two DRC rules, V1.S.3 (61 markers in the
sampled windows) and V6.M6.EN.1 (18). Both come from the supply grid, not
from the router. V6 is fixed; V1 is not yet.

V6.M6.EN.1
----------

All 18 markers are the single V6 at the end of an M6 strap. pdngen trims a
strap to the outer edge of its last M7 strap, so that V6 (288 by 32 nm, as
wide as the M7 strap and as tall as the M6 strap) has M6 on one side only.
The grid hook (``flow/floorplan_saved.tcl``) now runs each such strap end
16 nm past the M7 strap. That patched 101 ends, at the core edges and beside
the SRAMs.

.. code-block:: text

   M6 strap ends patched on VDD: 54
   M6 strap ends patched on VSS: 47

V1.S.3
------

Every marker pairs a cut of a rail's via stack (the M1 to M2 via under an M7
strap) with a cell's V1 on the first M2 track above or below the rail. In 50
of them the cell's via is one the router dropped on a pin, and in 11 it is a
V1 inside an SDFHx1. The two cuts stand 27 nm apart in y and 1 to 13 nm
apart in x:

.. code-block:: text

   V1  161.9100 58.6260 161.9280 58.6440  VIA12 (signal)
   V1  161.9290 58.5810 161.9470 58.5990  via1_2_288_18_1_8_36_36 (grid)
   M2  161.9240 58.5810 162.2040 58.5990  grid, 5 nm past the end cut

The deck wants 30 nm between cuts that both lack an M2 end cap, and 27 nm
where one of them has it. The M1 to M2 via rule gives 2 nm of M2 past the
end cuts and the V2 array above gives 5 nm. The deck's sizing step counts
exactly 5 nm as no end cap. Stock blocks don't run into this, because their
M2 rails run the full row.

We tried an M2 patch over each stack, 8 nm past the end cuts. V1.S.3 and
V6.M6.EN.1 were then both clean in the sampled windows. But the routing check
failed with 102 M2 end-of-line keep-out faults. The router leaves 39 nm
between the stack's M2 and the end of a signal wire on the rail's track
beyond the strap, and it measures from the vias, not from the patch. A 6 nm
patch still gave 84 faults, since 38 nm fails too. Any end cap laid along
the rail does the same, so the patch is out of the flow.

The next thing to try keeps the M2 where it is and drops the end cuts: a
stack V1 of 6 cuts under the same VIA23 array gives the end cuts 41 nm of M2.
That needs a via of our own in the hook, or pdngen's ``-max_columns`` on the
M1 to M2 level only.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - V1.S.3
     - V6.M6.EN.1
     - routing check
     - setup (ps)
     - hold (ps)
   * - first full sign-off
     - 61
     - 18
     - pass
     - +29.9
     - +12.5
   * - M2 patch 8 nm past the cuts, M6 ends
     - 0
     - 0
     - 102 M2 EOL keep-out
     - +37.4
     - +14.0
   * - M2 patch 6 nm past the cuts, M6 ends
     - not run
     - not run
     - 84 M2 EOL keep-out
     - not run
     - not run
   * - M6 ends only (the flow now)
     - not read yet
     - not read yet
     - pass
     - +42.4 (flow)
     - +12.5 (flow)

Each grid change reruns the whole flow from the floorplan. The router ended
with no violations each time, and ``check_power_grid`` found both nets whole.
The sign-off slack is that of the slack group at the worse corner. The last
row's figures are the flow's final report, since the sign-off slack group
was not run on it.

Not checked
-----------

The deck ran on the default draw of 52 of the 260 windows, and no other seed
was tried. On the last layout, routing passed and drc was still running when
this was written. The slack, clocks and grid groups passed only on the 8 nm
layout.

Sign-off on the layout with the strap-end fix
---------------------------------------------

``signoff run --only drc,routing,grid,slack`` on the layout that the flow now
builds (commit a37938c) confirms the V6 fix and leaves V1.S.3 as the only
DRC rule beyond a stock block's:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 5 items passed
           fail pending/rule/V6.M6.EN.1: nothing fails under the pending row ...: remove the row
           fail rule/V1.S.3: 62 of 'Min. corner-to-corner spacing between two V1 instances ...: 30nm'
   figures: setup_slack_ns=0.053384 hold_slack_ns=0.012194

The V6 row is gone from the pending list. Setup slack moved from +29.9 ps to
+53.4 ps with the new placement and routing of the rebuilt layout, more than
the 2% of the period that the record check allows, so the recorded figures
must be renewed with the next whole sign-off run.
