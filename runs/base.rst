Tape-out base, release 1.4
==========================

Release 1.4 is release 1.3's function laid out afresh in release 1.3's slot
with three changes to the base layers: a supply grid that is signed off from
the points where the chip can feed it, decoupling cells and spare cells. The
netlist is release 1.3's synthesis of its patched RTL at 1.111 ns (the one
whose cones release 1.3's ECO took), and the flow is release 1.0's with the
settings of ``flow/config_base.mk``. Releases 1.0 to 1.3 and the 1 GHz grade
keep their RTL, scripts and final layouts.

The layout that goes to masks differs from the one described here: every M7
strap is 0.288 um wide, and the function has the deadline mends (run record
"Deadline mends, releases 1.4 and 1.5").

The figures below come from the runs named with them. Release 1.4's come
from commit 8a6e24e, the trials of its grid from 9e5726f, and the first
layouts' from 11d1603. IR figures are from the sign-off's ``ir`` check
with ``power.sources`` at the feed points (``make feed-ir``, each run in its
own folder under ``build/base/feed_ir``). "Sign-off load" is the locked
limits' (each SRAM at its Liberty power plus the requirement's figure).
"Liberty load" has each SRAM at its Liberty power alone, 2.55 mW for a macro
of either size, which is close to the requirement's 2.5 mW for a 256 x 64
macro and four times its 0.6 mW for a 64 x 28 one; its runs are named
``*-requirement`` in that folder. The SRAMs have a typical view only, so all
of these are estimates.

Release 1.3 from its feed points
--------------------------------

Every sign-off up to release 1.3 fed the grid along the whole length of each
M7 strap pin and found 1.08% and 1.17%. From the feed points that the chip
can build, the same layout drops far more:

============================== ============== ============== ==============
release 1.3                    VDD            VSS            worst point
============================== ============== ============== ==============
rows and ends, sign-off load   5.21% (36.5)   6.93% (48.5)   upper 64 x 28
rows and ends, Liberty load    4.24% (29.7)   5.63% (39.4)   upper 64 x 28
ends alone, sign-off load      10.88% (76.1)  12.81% (89.7)  upper 64 x 28
ends alone, Liberty load       9.07% (63.5)   10.61% (74.2)  upper 64 x 28
============================== ============== ============== ==============

Drops in mV in parentheses. Release 1.3's straps stop 1.07 um short of the
outline, so its ends were taken 1.2 um from it (``signoff/feed/release_*.toml``,
``scripts/feed_points.py --end-margin 1.2``). The drop map
(``ir/VSS.voltage.csv``) has its worst point at the upper 64 x 28 macro
(133.7, 65.7 um), which draws 4.5 mA at the sign-off's load through the three
0.288 um straps that cross it and sits 13 um from the row at 82.44 um. The
ring SRAMs dropped 6.5 mV and the logic west of them 7.7 mV, both from the
strap pitch of 5.5 um. The grid had to become denser over both SRAM rows.

Releases 1.0 and 1.1 and the 1 GHz grade have the same grid and nearly the
same placement, and drop as much from the same points at the sign-off's
load (``release-rows``, ``eco1-rows`` and ``1ghz-rows`` in ``make
feed-ir``):

==================== ============== ==============
release              VDD            VSS
==================== ============== ==============
1.0                  5.21% (36.5)   6.92% (48.5)
1.1                  5.21% (36.5)   6.93% (48.5)
1.2, the 1 GHz grade 5.66% (39.6)   7.51% (52.6)
1.3                  5.21% (36.5)   6.93% (48.5)
==================== ============== ==============

They keep their grid and their sign-off; the README lists these figures
among the open items.

Grid trials
-----------

``make grid-trials`` takes release 1.3's grid off its routed layout, builds a
trial grid with ``flow/pdn_base.tcl`` over the same placement
(``scripts/grid_trial.tcl``), and runs the ``ir`` check from that grid's feed
points at the sign-off's load. The signal wiring stays, so the loads are
release 1.3's. The first five trials ran at commit 2f15a50, whose grid
script put every band's first strap a quarter pitch in from the band's edge,
and whose layout check counted a track as taken only within the plain
32 nm spacing of a strap (see below). Widths and pitches in um; the recent
band reaches 3 or 1 um past the small SRAMs, and the rest of the core keeps
0.288 um every 5.504 um.

===== ============= ================= ===== ======== ============= =============
trial ring band     recent band       mesh  M7 share VDD           VSS
===== ============= ================= ===== ======== ============= =============
g1    0.416 / 2.816 0.416 / 2.816, 3  no    24.8%    2.56% (17.9)  2.46% (17.2)
g2    0.416 / 2.816 1.024 / 2.816, 1  no    28.1%    1.86% (13.0)  1.96% (13.7)
g3    0.288 / 5.504 1.024 / 2.816, 1  no    17.4%    1.86% (13.0)  1.96% (13.7)
g4    0.416 / 2.816 1.024 / 2.816, 1  yes   28.1%    1.52% (10.7)  1.54% (10.8)
g5    0.416 / 2.816 1.280 / 2.816, 1  yes   29.7%    1.18% (8.2)   1.30% (9.1)
===== ============= ================= ===== ======== ============= =============

g5 ran before commit 11d1603 with the same script but for the mesh's M6
offset (0.2 um) and uncapped rail stacks, and its worst points were logic
cells. In g1 to g4 the worst point stays at the upper 64 x 28 macro. Widening
its band (g1 to g2) took the drop along M7 down, but about 7 mV stayed below
M7, because the macro's current enters its M4 pins only where the few straps
cross them. The M5 and M6 mesh over each small macro (g4) spreads that
current over every pin and took 3 mV more off. g3 shows that the ring band
needs its own pitch: with the ring SRAMs back at 5.5 um the worst point is
the same, but the ring SRAMs drop 7.1 mV where g2 has 3.5 mV.

First layouts
-------------

Layout runs of the whole flow, with the decap and spare stages, on the g4
grid (command-line settings, then commit 11d1603):

================================== ============= ======== ====== ======
run                                GRT overflow  setup    hold   router
================================== ============= ======== ====== ======
g4, rail stacks as wide as straps  1,331 tracks  +40.8    +11.3  1
g5, rail stacks as wide as straps  GRT-0116      not run
g4, rail stacks of eight columns   20 tracks     +52.1    +14.3  1
the same, mesh M6 0.1 um up        12 tracks     +57.7    +14.0  0
================================== ============= ======== ====== ======

Setup and hold in ps are the flow's final report (release 1.3's layout reads
+45.0 and +10.7 there, against +56.2 and +11.1 at sign-off). The overflow is
global routing's count of tracks over the adjusted capacity after repair.

The first run routed, but global routing found 1,331 tracks over capacity on
1,154 gcell edges, all within x = 120 to 140 um, the band over the small
SRAMs, and most of them south of the macros (449 of the edges between
y = 20 and 40 um). The cause was the rails' via stacks. pdngen sizes each
stack to the strap above it, so every rail under a 1.024 um strap had a
stack with M3 and M5 pieces 0.99 um wide, every 0.54 um for each net, over
the whole height. That closes the M3 and M5 tracks under the strap. The g5
grid, with 1.28 um straps, stopped in global routing (7,066 tracks over,
GRT-0116). The rails draw only microamperes at each stack, so the stacks now
keep to eight cut columns (``add_pdn_connect -max_columns``, about 0.3 um of
M3 and 0.45 um of M5), which took the overflow to 20 tracks.

That run left one router marker, a VDD spacing on M6 at (125.5, 68.65 um):
the top M6 strap of the upper macro's mesh, at 68.504 um, ran 51 nm from the
core's 32 nm M6 strap at 68.715 um over the 0.8 um where both reach past the
macro's west edge. The mesh's M6 straps now start 0.1 um above the macro's
edge instead of 0.2 um, which leaves 151 nm. The next run routed with no
marker. Fed at the points it dropped 1.37% on VDD and 1.52% on VSS, and
its sign-off, in a clean clone at commit 11d1603, had passed the 22 checks
that had reported (timing, routing, frozen, power and ir among them) when it
was stopped after the review below, with DRC, mutants and the gate-level
runs still running.

The review's findings on that layout
------------------------------------

The design review of the base (design review, G1 to G5 and R67 onwards)
found two faults in that grid, and the layout was not taken.

* The 1.024 um straps are not a width of M7's width table (0.032, 0.16,
  0.288, 0.416 and 0.544 um). The router does not judge supply widths, so
  routing was clean. The layout check now holds every stripe to its layer's
  width table (``grid.M7_widths``), and fails on that layout.
* The layout check counted a track as taken only within the plain 32 nm
  spacing of a strap, but a 32 nm wire needs 72 nm beside a strap wider than
  33 nm (M7's spacing table), which the specification's strap table had
  said. Counted that way the grid took 1,090 of 3,063 M7 tracks (35.6%,
  limit 30%) and the 1.3 grid 497 (16.2%). The check now uses the spacing
  table.
* The worst points (9.6 mV VDD at a leaf buffer, 10.7 mV VSS at the small
  SRAMs' clock buffer) were rail ends at macro halos: the first strap of the
  logic band lay inside the ring SRAMs' halo and crossed no rail beside
  them, so those rails were fed from one side over 4.9 um.
* Two spare clusters had been moved to the same free point.

The grid within the width table
-------------------------------

The legal widths leave 0.544 um for the small SRAMs' band, and the share
leaves no room for 0.416 um over the ring SRAMs, so the ring band went to
0.288 um at the same pitch and the small SRAMs' band to 0.544 um. The grid
script now fits each band from a VDD strap at its west edge to a VSS strap
at its east edge, at the nominal pitch or a little less, and the logic bands
keep 0.3 um clear of the macro halos. Two trials on release 1.3's placement
(``make grid-trials`` at commit 837af04), then each as a layout run:

===== ============= ============= ======== ============= ============= ========= ======
trial ring band     recent band   M7 share VDD           VSS           GRT       setup
===== ============= ============= ======== ============= ============= ========= ======
b1    0.288 / 2.816 0.544 / 2.176 29.3%    1.42% (9.9)   1.31% (9.2)   49 tracks +45.8
b2    0.288 / 3.072 0.544 / 1.408 29.6%    1.06% (7.4)   0.95% (6.7)   736       +46.2
===== ============= ============= ======== ============= ============= ========= ======

Both have the mesh and logic bands of 0.288 um at 5.504 um nominal, a recent
band over the macros alone, and the worst point back at the upper small
macro, since the logic rails are now fed from both sides. b2's 0.544 um
straps every 1.408 um leave few tracks over the small SRAMs: global routing
ended 736 tracks over, though detailed routing then closed with no marker
and +46.2 ps of setup in the flow's report. b1 meets the 2% goal with 4 mV
to spare at a nearly clean global route, so it is release 1.4's grid, and b2
is the way to more margin if a later load needs it. Its layout, with the
spare fix below, routed with no marker at global routing 49 tracks over,
+45.8 ps setup and +15.0 ps hold in the flow's report, and ``make base-gds``
rebuilt it from commit 9e5726f to the same final DEF (MD5 8cb0477a…) in the
working tree and in a clean clone.

The sign-off of that layout in the clean clone (``make base-signoff``,
``-j 12``) passed every check that reported but one, and was stopped after
it: the DRC deck found 6,103 V6 spacing markers in the band over the small
SRAMs::

    FAIL  drc          3 of 4 items passed, 1674 s
            fail rule/V6.S.1-2-3: 6103 of 'Min. spacing between V6 : 45nm' at (133.90, 36.18) in dalby_dfs, ...

Under a 0.288 um strap pdngen builds each rail stack's V6 as the kit's single
0.288 um bar cut (rule M7_M6widePWR1p152), but under the 0.544 um straps it
chose the stock array rule (M7_M6), whose cuts stand 34 nm apart. Commit
8a6e24e left that rule out of the M1 to M7 connect (``-dont_use_vias``),
expecting the bar cut everywhere. pdngen instead took the kit's fixed
VIA67 arrays (VIA67_1_8_66_66 under the 0.544 um straps, VIA67_1_4_66_66
under the 0.288 um ones), whose cuts are also 34 nm apart, so the markers
grew (below). This was seen only at the sign-off, because the grid trial
that tried the change read the via names of the M7_M6 rules alone.

The 8a6e24e layout is the one signed off below. Global routing ended 42
tracks over and routing with no marker, with +47.2 ps setup and +11.9 ps
hold in the flow's report. The stages after the grid placed the cells
afresh, so its counts differ a little from the 9e5726f layout's.

Release 1.4's grid
------------------

=================================== ============= ============= =============
release 1.4                         VDD           VSS           worst point
=================================== ============= ============= =============
rows and ends, sign-off load        1.42% (9.93)  1.31% (9.18)  upper 64 x 28
rows and ends, Liberty load         1.15% (8.08)  1.07% (7.47)  upper 64 x 28
ends alone, sign-off load           4.10% (28.7)  3.96% (27.7)  upper 64 x 28
ends alone, Liberty load            3.43% (24.0)  3.33% (23.3)  upper 64 x 28
=================================== ============= ============= =============

These are the 8a6e24e layout's (``make feed-ir``; the first row is also the
sign-off's own ir check). Fed at the points, the worst point is the upper small macro, 13 um from the
nearest row. The ring SRAMs drop 4.0 mV and no logic cell more than 7.2 mV
(a row end at the upper small macro's halo); with the logic bands clear of
the halos no rail is fed from one side any more. The goal of 2.0% holds
with 4.1 mV to spare. Fed at the ends alone, both rails are over the 3%
limit, which this feed is not judged by; the small SRAMs' band of 0.544 um
straps carries less along its length than the 1.024 um band did.

The current at each point (``scripts/feed_currents.py`` on the sign-off's
IR run, as ``make base-handoff`` does, from the solver's currents at each
source box): 79.4 mA per rail, 53 mA of it through the two
rows (0.44 mA a point on average, at most 1.37 mA at (61.3, 41.2 um), over a
ring SRAM), 26 mA through the M7 ends (at most 0.75 mA) and 0.2 mA through
the M6 ends.

Shares on the routed layout (layout check): M7 896 of 3,063 tracks
(29.3%), M6 163 of 1,899 (8.6%), every stripe in its layer's width table,
and every one of the 120 M7 straps reaches both the south and the north
outline. The SRAM places and orientations are release 1.3's.

Decoupling and spare cells
--------------------------

On release 1.4's layout the decap stage (``flow/decap.tcl``, after global
routing and its repair) placed 23,410 DECAP cells of 4,023 um2 (275,894
sites), 49.9% of the free sites. Of the free sites within 5 um of the 724
clock-tree cells, 64.1% took decap, and of those within 4 um of the ring
SRAMs' pin edges and channels, 55.6%. The rest of the core got none, because
the clock zones hold most of the free sites and the stage stops at half of
all free sites. Routing then closed with no marker, so the decap took no
site that the router needed. The routed hold repair took some DECAP cells
out for its buffers, and the refill after it put 277 DECAP cells back (named
``FILLER_*``), so the final DEF has 23,413 (DECAPx10 6,537, x6 3,760, x4
2,424, x2 5,465, x1 5,227). Those 277 went in after routing; the sign-off's
routing and DRC checks ran on the final layout with them. The kit's DECAP
cells have no Liberty power, so the power check counts none of their
leakage, and no dynamic drop analysis was run.

The spare stage placed 60 clusters of 16 cells, 960 cells (17 clusters moved
off macros or off a cluster already placed), and locked them; the closest
two tie cells are 3.1 um apart. Every point of the core is within 23.6 um of
a cluster point (Manhattan, before legalization), the farthest at the
north-east corner. The 120 spare flops hang on ``core_clk``'s tree and stay
out of the scan chains (the layout check's scan items). The east part (x
above 106 um) has 40 clusters for 37,919 cells, the west 20 for 19,670.

=================================== ============ ============ =============
count, final netlist                cells        SLVT         target
=================================== ============ ============ =============
standard cells, no spares or decap  57,589       11.8%        judged here
with the 960 spare cells            58,549       11.6%        reported
with the 23,413 DECAP cells too     81,962                    reported
=================================== ============ ============ =============

Standard-cell area, taps and fill left out: 8,385.8 um2, 8,498.7 um2 with
the spare cells (release 1.3: 8,472.4 um2).

Trial metal-only change
-----------------------

``make base-metal-trial`` copies release 1.4's routed ``6_final.odb`` and
runs ``flow/spare_trial.tcl`` on it, a scratch variant and not a release. The
spare ``spare_c30_or2_1`` (OR2x2) takes over the nearest logic input,
``_076769_/A1`` on net ``net12421``, 0.9 um away, with its second input left
on the cluster's tie-low net, so the function is unchanged. Every other
net's wiring is made special while the router runs, so only the three nets
whose pins changed are routed (``net12421``, ``spare_c30_lo`` and the new
net). The script found 0 other nets rewired and 0 cells moved, added or
changed, and the router left no marker. The first attempt, on the first
layout, stopped on ODB-0370, because the spare and its tie net are
dont_touch. The script now lifts the flag for the reconnection and sets it
again before writing.

The sign-off's frozen check against release 1.4 with ``keep =
["base_layers"]`` (``signoff/dalby_dfs_base_metal.toml``, ``--only frozen``,
``build/signoff/base-metal-trial``)::

    PASS  frozen       1 of 1 items passed, 243 s
            pass base_layers: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

A spare flop would take more. Its clock pin is already on a leaf of
``core_clk``'s tree, so no clock branch is needed, but its D, SI and SE pins
sit on the tie-low net. A new register needs D from the new logic and, to be
tested, SI from a chain flop's output and SE from ``scan_en``, with the next
flop's SI moved to its output, so a chain grows by one in metal. Its hold
margin rests on the tree leaf it happens to sit on, so a real fix would need
the sign-off's slack check too; the trial ran the frozen check alone.

Sign-off
--------

``make base-signoff SIGNOFF_ARGS="--record -j 12"`` in the working tree at
commit 8a6e24e (the final DEF, MD5 b858f2f0…, is the one that a clean clone
at the same commit built from an empty build folder)::

    FAIL  drc          3 of 4 items passed, 1632 s
            fail rule/V6.S.1-2-3: 17458 of 'Min. spacing between V6 : 45nm' at (133.90, 36.18) in dalby_dfs, ...
    PASS  ir           2 of 2 items passed, 1881 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL dalby_dfs_base (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, record

Every other check passed: frozen (pins, pin order and outline as release
1.3's), equivalence, bench, gate-level runs, coverage 99.3% and 97.4%,
mutants 86.7% and 100% (survivors 3, 5, 10 and 11, as in release 1.3), both
planted faults, crossings, timing in both modes at SS, TT and FF (setup
+97.9 ps, hold +10.3 ps), clocks (skew 23.6 ps, port registers within
7.1 ps of the mean), routing, LVS, power 55.56 mW and IR from the feed
points 1.42% on VDD and 1.31% on VSS (9.93 and 9.18 mV, at the upper small
SRAM). The goals hold: ``ir_drop_pct`` 1.419 (at most 2.0),
``setup_slack_ns`` 0.0979 (at least 0.0462) and ``hold_slack_ns`` 0.0103. The
run wrote the ``dalby_dfs_base`` rows of ``runs/signoff.csv``. The DRC
failure stands in ``signoff/pending``, and ``--release`` was not run.

The fix for the next layout is to keep every M7 strap at 0.288 um, the one
width that gets the bar cut, with the M7_M6 rule allowed again: over the
small SRAMs 0.288 um straps every 1.28 um carry 0.225 um of metal per um,
against 0.266 for 0.544 um every 2.048 um, at about the same share. A
scratch layout with that grid, made with command-line settings
(``PDN_RECENT_WIDTH=0.288 PDN_RECENT_PITCH=1.28``) and the M7_M6 rule allowed,
routed with no marker at global routing 91 tracks over (+45.8 ps setup,
+15.1 ps hold in the flow's report), took 910 of 3,063 M7 tracks (29.7%),
and had only bar cuts in its rail stacks. The sign-off's drc check alone on
it (``--only drc``, ``build/signoff/base-fix2-drc``) found no V6 marker; its
one failure was the pending row, under which nothing failed any more. Its IR
drop was not run, and no layout with that grid has been signed off yet.

Not run or not judged
---------------------

* No dynamic (vectorless or vector-based) drop analysis; DECAP cells have no
  Liberty power.
* The grid trials keep release 1.3's signal wiring under the new straps, which
  a real layout would have to move; only their IR and shares were read.
* The trial metal-only change ran the frozen check alone, not timing or DRC
  of its own.
* Current density is not judged (ASAP7 has no limits in its LEF).
