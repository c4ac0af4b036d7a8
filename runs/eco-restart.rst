Restart race ECO, release 1.3
=============================

Release 1.3 brings the fix of the restart race (design review, R46) into the
900 MHz block. A plane restarted in the cycle in which the idle offset
multiplier picked it loaded its old next line, and its descriptors then
carried the new epoch with another line's addresses. Only the 1 GHz grade had
the fix. Release 1.3 takes the same one-line change, and ID reads
0x0DF5_0004. It is made as a functional ECO on release 1.1's routed
database, as release 1.1 was made on release 1.0's, so release 1.1's
placement, clock tree and wiring stay as signed off. Releases 1.0, 1.1 and
1.2 keep their RTL, scripts and final layouts.

Plan
----

``eco/restart/rtl.patch`` holds the fix (``address_wait`` of a plane is low
in its restart cycle) and the new ID. ``eco/restart/bench.patch`` changes
the bench's expected ID and adds the ``restart_sweep`` run (below).
``make eco2-src`` applies release 1.1's patches and then these to a copy in
``build/eco2/src``.

Registers. ``address_wait`` feeds only the multiplier's start and pick. The
start enables the multiplier's clock gate and loads all its registers, and
the pick chooses the plane whose line and stride they take. The pick also
loads the plane's copy of STRIDE (``stride_seen``). The ID reaches only the
read data register.

=============================================== ===== =========================================
registers                                       count why the next state changes
=============================================== ===== =========================================
``u_fetch_addr_gen.multiply_*``                 63    start and pick follow the masked requests
``u_fetch_addr_gen.u_multiply_gate.u_icg`` ENA  1     the clock gate's enable holds the start
``u_fetch_addr_gen.g_plane[1:3].stride_seen``   54    a lower plane's restart no longer holds
                                                      the pick away from them
``u_regs.reg_rdata[2:1]``                       2     ID 0x0002 becomes 0x0004
=============================================== ===== =========================================

Plane 0's ``stride_seen`` keeps its next state: its own restart already wins
over the load at the pick. The first list had only the multiplier, its clock
gate and ``reg_rdata``. On that layout the sign-off's equivalence check
failed on the 54 ``stride_seen`` registers of planes 1 to 3 ("54 of 9310
registers' next states differ from the synthesised netlist"), and they were
added. The check compares every register of the final netlist with the
synthesized patched RTL, so a register left off the list cannot pass it.

Estimate. The cones of the 120 registers in the synthesis of the patched
copy give 362 copied gates and take 206 gates from release 1.1's routed
netlist where the structure matches. The product adder and the line and
stride selection are copied because synthesis built them differently this
time. Buffers of the synthesized netlist are left out
(``--through-buffers``), and repair buffers the new nets, as the flow does
after its own removal of synthesis buffers. With the allowance that release
1.1 used, two repair buffers for each changed register, the ECO adds at most
362 + 240 = 602 cells, the goal of the sign-off. No register is new, so no
clock sink and no scan flop is added.

Layout. ``flow/eco_cones.tcl`` (release 1.1's script, made general) runs on
release 1.1's ``6_final.odb`` with the steps of release 1.1's ECO: the copied
gates go in, the targets move to the new cones, the old cones' dead gates are
swept, new cells are legalized with every release cell locked, and repair
runs with every release cell and unchanged net don't-touch. The script
compares every cell of release 1.1 with its start after placement, repair and
routing, and stops if one moved or changed. For release 1.3 it also holds the
released wiring while the router runs (below) and stops if a net of the
release whose pins did not change was rewired.

Runs
----

The first run stopped in the script's own seed placement: six copied
``BUFx24`` cells sat between two nets of more than 40 pins, which the seed
skips, so they had no start point. The buffers are now left out of the
cones, and a cell that still has no start point takes the mean of all its
pins.

The second run (66 registers) routed with 391 cells added and 210 removed,
and setup and hold as release 1.1's, but failed equivalence as above. The
third run, with the 54 stride registers added, passed equivalence, frozen and
timing (setup +56.2 ps, hold +11.1 ps, 463 cells added). The review then
compared the final DEF files net by net: the router had rewired 96 nets of
release 1.1 whose pins did not change, four clock nets among them
(``clknet_leaf_31_core_clk``, ``clknet_0__009872_``,
``clknet_leaf_1__010002_``, ``clknet_leaf_2__009981_``), and the sign-off
counted 1,384 nets rerouted against 1,288 whose pins changed or that were
new. The same comparison finds 17 such nets in release 1.1 against release
1.0. Wire type FIXED and don't-touch do not stop the router from moving
neighbours, but it never moves a special net.

The fourth run, the release, holds the wiring. Every net that keeps its wire
is copied into special wires for the route and takes its own wire back after.
The router routes the nets without wires in trials of 12 iterations. In the
first trial the held M2 wires shut in the pins of one copied gate (DRT-0073),
and later trials stalled at 116, 47, 21 and 17 violations around copied
adder and AOI cells. Each time the new cells at the violations were moved by
the legalizer, with a copy of their master on the old site, 60 cells in all,
and the last route ended clean. The detours cost the new cones timing, which
three rounds of repair on the extracted wires brought back:

=============================== ================ ================
step                            worst setup (ps) nets routed
=============================== ================ ================
global routes, after repair     +13.5            1,011 to route
held route                      -60.9            1,009
repair round 1, route again     +18.3            42
repair round 2, route again     +45.0            112
=============================== ================ ================

These are the flow's own figures, which read release 1.1's worst path 11 ps
lower than the sign-off does. The ECO stage took 4 minutes, against 1 minute
with the plain route.

================================= ==================== ====================
figure                            release 1.1          release 1.3
================================= ==================== ====================
changed registers                 15 (10 new)          120 (none new)
gates copied, taken from release  151, 19              362, 206
cells added, removed              169, 73              501, 279
cells moved or resized            0                    0
nets rerouted (sign-off)          456                  1,326
release nets rewired, pins same   17 of 60,250         0 of 59,803
setup, hold (SS/FF, ps)           +56.2, +11.1         +56.2, +11.1
================================= ==================== ====================

The 1,326 nets rerouted are exactly the 534 whose pins changed, 279 removed
and 513 added. Of the 501 added cells, the rest beyond the copied gates are
repair's buffers. 31 of the 279 removed cells were release 1.1's own ECO
gates on ``reg_rdata``. Before repair the estimate on global routes read
-236.6 ps on paths through the new cells, which sit at the mean place of
their pins. The routed sign-off gives release 1.1's worst path unchanged
(``u_sequencer.eval_a_mask[1]`` to ``eval_b_low[12]``, +56.2 ps), and none
of the 20 worst setup paths of the slow corner's report runs through an
added cell.

The bench
---------

``restart_sweep`` (in the entry ``pixel_reset:double_restart:restart_sweep``)
restarts all four planes with a first pixel reset and a second one 48 core
periods later, rounded to pixel clocks. The multiplier takes plane 3 last,
40 cycles after the first restart. At each of 16 steps the core clock is held
low for one more period while the pixel side is in reset, so the second
restart reaches the core one cycle earlier each step. Both restarts pass the
same synchronisers, so the window does not depend on their latency. Offsets
of the second restart against plane 3's pick, from a probe copy of the RTL:

======== ================ =============
period   offsets (cycles) offset 0 at
======== ================ =============
1.000 ns +9 to -6         step 9
1.050 ns +8 to -7         step 8
1.111 ns +9 to -6         step 9
1.200 ns +8 to -7         step 8
======== ================ =============

Every RD of plane 3 after each second restart is checked for the new epoch,
one of the lines that the restart begins and that line's addresses, and the
run fails unless 1,024 were checked. On release 1.1's RTL it fails at step 9:

.. code-block:: text

   restart_sweep: step 9: RD of plane 3 line 201 epoch 1 at burst address
   0x0396460, which is in line 601, not in line 201 (0x0332460 to 0x033247f)

Period sweep (``make eco2-period-sweep``, 151 periods from 1.050 to 1.200
ns, at commit 35f8fa2):

==================== ============ ===============================
run                  release 1.3  without the fix (cases target)
==================== ============ ===============================
``double_restart``   151 pass     race at 14 periods, 1.111 ns too
``restart_sweep``    151 pass     race at all 151
``ring_reset_sweep`` 151 pass     not run
==================== ============ ===============================

With the sweep's harness writing PIXEL for each period, ``double_restart``
also meets the race at 1.111 ns without the fix. At PIXEL's reset value it
misses it by one cycle there, which is why release 1.1 passed.

Sign-off
--------

``make eco2-signoff SIGNOFF_ARGS=--record`` in a clean clone at commit
35f8fa2, from an empty build folder, rebuilt releases 1.0 and 1.1 and then
release 1.3 (96 minutes in all); ``make grade-gds`` in the same clone rebuilt
the grade. The final DEF files:

======= ==================================
release final DEF, MD5
======= ==================================
1.0     065773a17a7f3feac5ea6c8f457b47f7
1.1     36df051682cd46b44aa0cefd91026982
1.2     3c244ce72992c4ca158258e1dc68f7d6
1.3     651f56d42ca653eff7f77cd949e89169
======= ==================================

The first three are those of their sign-offs. Release 1.3's is the one built
in the working tree, on which the record's figures were written
(``signoff run --record`` on the checks that give them, commit f2afcb1); the
clean clone's record equals it. The sign-off ended in SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 860 s
   PASS  slack        42 of 42 items passed, 970 s
   PASS  bench        17 of 17 items passed, 1735 s
   PASS  coverage     3 of 3 items passed, 2010 s
   PASS  ir           2 of 2 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 2895 s
   PASS  gatesim      24 of 24 items passed, 2939 s
   PASS  mutants      2 of 2 items passed, 3474 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 473 s
   SIGNOFF PASS dalby_dfs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

``signoff run signoff/dalby_dfs_eco2.toml --release`` on the same layout in
the working tree ended in SIGNOFF PASS (31 passed, record 20 of 20). Other
figures of the clean clone's run: clock skew 15.5 ps and port registers 5.1
ps from the mean (1.1: 15.9 and 4.8), IR drop 1.08% on VDD and 1.17% on VSS
over every M7 strap pin, power 55.8 mW on the workload at TT, coverage
99.3% of lines and 97.4% of branches, mutants 26 of 30 and 20 of 20 (the
survivors 3, 5, 10 and 11 of release 1.1), faults 2 of 2, DRC clean on 52
of 260 windows. The bench's entries took 42 s together.

The project's own checks on the layout passed in the same run: the wiring
check (0 of 59,803 nets rewired) and its bad case, the layout check, Vt
counts, scan shift through all 16 chains, four-state reset on the RTL and
both netlists, views, and the timing model against flat timing (0.2, 0.1 and
0.1 ps at SS, FF and TT). ``make eco2-handoff`` in the working tree built
``build/handoff/dalby_dfs-1.3``, whose SDC files match the sign-off
constraints at 0.000 ps on every port in both modes at all three corners.
The views give release 1.1's pin and strap tables and its latency table but
for the slow model's latest ``core_clk`` arrival at a register, 210 ps
against 208 ps.

Continuous integration's command, run on a clean clone at 35f8fa2 with an
empty home, passed in 1,832 s, with two sign-offs running beside it.

Not run or not checked
----------------------

* ``restart_sweep`` restarts planes by a pixel reset only. A jump or a
  re-enable restart goes through the same logic and is not run this way.
* Holding ``core_clk`` low is a stimulus that no other run uses.
* The bench's twelve entries take about 48 s together at 1.111 ns, over the
  verification plan's 40 s guideline, as for release 1.1.
* DRC runs on the sign-off's sampled windows, as for every release.
