Runs
====

One line for each run that decided something. Timing is at SS with 5% OCV
and 33 ps of setup uncertainty, in ps, with ideal clocks before the clock
tree. From the tree on, hold is the worse of SS and FF, and routed figures
are those of the sign-off command on extracted wires. Overflow is that of
global routing, a trial one before routing. DRC counts the router's markers
on the routed design. Area is that of the standard cells, taps and fill left
out.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis at four window depths
     - synthesis, depth 32 chosen
     -
     -
     -
     -
     -
     - 6,738
     - synth-1.rst
   * - grid with M6 straps over the rails
     - floorplan, grid step stopped
     -
     -
     -
     -
     -
     -
     - grid-m6-straps.rst
   * - grid with M7 straps every 10.8 um
     - placement, IR drop estimate 4.64%
     - +6.2
     - 0
     - +31.6
     - 2 edges by 1 track
     - not run
     - 8,108
     - grid-m7-pitch.rst
   * - first placement of the full netlist
     - placement
     - +7.1
     - 0
     - +31.7
     - 4 edges by 1 track
     - not run
     - 8,108
     - place-1.rst
   * - placement after the RTL fixes
     - placement
     - +11.6
     - 0
     - not judged (ideal clocks)
     - 1 edge by 1 track
     - not run
     - 7,811
     - place-2.rst
   * - SRAMs with pins off the M4 tracks, pairs 20 nm apart
     - detailed routing, 2 violations left
     - +33.3
     - 0
     - +15.0
     - 0
     - 442
     - not taken
     - grt-sram-pins.rst
   * - first routed pass, SRAMs on register leaves
     - GDS, sign-off clock slew failed
     - +39.0
     - 0
     - +10.7
     - 2 edges by 1 track
     - 0
     - 8,105
     - route-1.rst
   * - first routed pass, SRAM leaf buffers, repair on routed wires
     - GDS
     - +40.5
     - 0
     - +14.1
     - 2 edges by 1 track
     - 0
     - 8,162
     - route-1.rst
   * - first full sign-off on the first routed pass
     - sign-off: drc and record failed
     - +29.9
     - 0
     - +12.5
     - 3 edges by 1 track
     - 79 (sampled windows)
     - 8,210
     - signoff-1.rst
   * - supply grid against V1.S.3 and V6.M6.EN.1, M6 strap ends
     - GDS, sign-off drc: V1.S.3 still open
     - +53.4
     - 0
     - +12.2
     - not read
     - 62 (sampled windows)
     - not read
     - drc-1.rst
   * - supply grid without the V1 end cuts, chains ending on reset flops, fixed outline
     - GDS, sign-off drc, routing, grid, slack and crossings passed
     - +46.8
     - 0
     - +10.8
     - 1 edge by 1 track
     - 0 (sampled windows, two draws)
     - 8,106
     - drc-2.rst
   * - sign-off with retimed resets
     - whole sign-off: SIGNOFF PASS
     - +60.6
     - 0
     - +13.6
     - 1 edge by 1 track
     - 0 (sampled windows)
     - 8,220
     - signoff-2.rst
   * - line order and a reset margin of 384, setup repaired to 5 ps
     - GDS, sign-off slack and electrical only
     - +27.2
     - 0
     - +11.1
     - 1 edge by 1 track
     - not run
     - not read
     - signoff-3.rst
   * - the same netlist with setup repaired to 40 ps
     - GDS, sign-off slack and electrical only
     - +68.2
     - 0
     - +14.4
     - 4 edges by 1 track
     - not run
     - not read
     - signoff-3.rst
   * - earlier-begun lines counted in urgency, urgency passed on to them
     - GDS, sign-off slack and electrical only
     - +59.4
     - 0
     - +14.2
     - 4 edges by 1 track
     - not run
     - not read
     - signoff-3.rst
   * - sign-off after the deadline fix (credit passed on instead)
     - whole sign-off: SIGNOFF PASS
     - +56.2
     - 0
     - +11.1
     - 6 edges by 1 track
     - 0 (sampled windows)
     - 8,443
     - signoff-3.rst
   * - release run on the same layout
     - release bars: SIGNOFF PASS, record 20 of 20
     - +56.2
     - 0
     - +11.1
     - 6 edges by 1 track
     - 0 (sampled windows)
     - 8,443
     - signoff-3.rst
   * - underrun ECO, all cone gates copied (release 1.1)
     - ECO on release 1.0's database, sign-off frozen check only
     - not run
     - not run
     - not run
     - not read
     - 0 (router)
     - not read
     - eco-underrun.rst
   * - underrun ECO, gates of the release taken where they match
     - ECO, sign-off without the bench: clock skew 60.3 ps
     - +56.2
     - 0
     - +11.2
     - not read
     - 0 (sampled windows)
     - 8,454.6
     - eco-underrun.rst
   * - underrun ECO, fixes of the review, clock from a register
     - whole sign-off of release 1.1: SIGNOFF PASS
     - +56.2
     - 0
     - +11.1
     - not read
     - 0 (sampled windows)
     - 8,454.1
     - eco-underrun.rst
   * - release run of release 1.1 on the same layout
     - release bars: SIGNOFF PASS, record 20 of 20
     - +56.2
     - 0
     - +11.1
     - not read
     - 0 (sampled windows)
     - 8,454.1
     - eco-underrun.rst
   * - release 1.1's layout timed at 1,000 ps (1 GHz grade)
     - sign-off timing only: setup failed, 77 endpoints
     - -54.8
     - -1,516
     - passed
     -
     -
     -
     - grade-1ghz-1.rst
   * - 1 GHz grade, first attempt: synthesis at 1,000 ps, release settings, pins of release 1.1
     - GDS, sign-off slack and electrical only
     - +56.5
     - 0
     - passed
     - 1 edge by 1 track
     - not run
     - not read
     - grade-1ghz-1.rst
   * - the same with the grade's reset values and the restart race fixed
     - whole sign-off: bench, crossings and what needs the bench failed
     - +68.9
     - 0
     - +13.2
     - 2 edges by 1 track
     - 0 (sampled windows)
     - 8,594.5
     - grade-1ghz-1.rst
   * - the same with the reset bypass kept (release 1.2), clean clone at 269a6f3
     - whole sign-off: SIGNOFF OPEN, bench, gatesim, coverage and mutants on the pending list
     - +72.8
     - 0
     - +14.5
     - 2 edges by 1 track
     - 0 (sampled windows)
     - 8,520.7
     - grade-1ghz-1.rst
   * - release run of release 1.2 on the same layout
     - release bars: SIGNOFF FAIL on the open items, 26 passed, record 19 of 19
     - +72.8
     - 0
     - +14.5
     - 2 edges by 1 track
     - 0 (sampled windows)
     - 8,520.7
     - grade-1ghz-1.rst
   * - release 1.2 with the grade's bench patch, clean clone at 1b85244
     - whole sign-off: SIGNOFF PASS, 30 passed, record written
     - +72.8
     - 0
     - +14.5
     - 2 edges by 1 track
     - 0 (sampled windows)
     - 8,520.7
     - grade-1ghz-2.rst
   * - release run of release 1.2 on the same layout
     - release bars: SIGNOFF PASS, 31 passed, record 20 of 20
     - +72.8
     - 0
     - +14.5
     - 2 edges by 1 track
     - 0 (sampled windows)
     - 8,520.7
     - grade-1ghz-2.rst
   * - restart ECO, first run
     - ECO stage: seed placement stopped on copied buffers
     -
     -
     -
     -
     -
     -
     - eco-restart.rst
   * - restart ECO, 66 registers
     - ECO, sign-off equivalence failed (54 registers)
     - +56.2
     - 0
     - +11.1
     - not read
     - 0 (router)
     -
     - eco-restart.rst
   * - restart ECO, 120 registers, plain route
     - ECO, equivalence, frozen and timing passed; 96 release nets rewired
     - +56.2
     - 0
     - +11.1
     - not read
     - 0 (router)
     -
     - eco-restart.rst
   * - restart ECO, released wiring held
     - whole sign-off of release 1.3 in a clean clone: SIGNOFF PASS; release bars: SIGNOFF PASS, record 20 of 20
     - +56.2
     - 0
     - +11.1
     - not read
     - 0 (sampled windows)
     - 8,472.4
     - eco-restart.rst
   * - release 1.3's layout, IR from the feed points
     - ir check alone: 5.21% and 6.93% (rows and ends), 10.88% and 12.81%
       (ends alone)
     -
     -
     -
     -
     -
     -
     - base.rst
   * - grid trials g1 to g5 on release 1.3's placement
     - ir check alone: best 1.18% and 1.30% (g5), g4 1.52% and 1.54%
     -
     -
     -
     -
     -
     -
     - base.rst
   * - base, g4 grid, rail stacks as wide as the straps
     - GDS, 1 router marker
     - +40.8 (flow)
     - 0
     - +11.3 (flow)
     - 1,331 tracks
     - 1 (router)
     - not read
     - base.rst
   * - base, g5 grid (1.28 um straps)
     - global routing stopped (GRT-0116)
     -
     -
     -
     - 7,066 tracks
     -
     -
     - base.rst
   * - base, g4 grid, rail stacks of eight columns
     - GDS, 1 router marker (M6 spacing at the mesh)
     - +52.1 (flow)
     - 0
     - +14.3 (flow)
     - 20 tracks
     - 1 (router)
     - not read
     - base.rst
   * - base, g4 grid, mesh M6 0.1 um up
     - sign-off in a clean clone: 22 checks passed, stopped by the review
       (M7 widths, track share)
     - +57.7 (flow)
     - 0
     - +14.0 (flow)
     - 12 tracks
     - 0 (router)
     - not read
     - base.rst
   * - base, b2 grid (0.544 um every 1.408 um over the small SRAMs)
     - GDS; not taken (global routing 736 tracks over)
     - +46.2 (flow)
     - 0
     - +10.0 (flow)
     - 736 tracks
     - 0 (router)
     - not read
     - base.rst
   * - base, b1 grid (commit 9e5726f)
     - sign-off in a clean clone: drc failed (V6.S.1-2-3 in the rail
       stacks under the 0.544 um straps), the other reported checks passed
     - +45.8 (flow)
     - 0
     - +15.0 (flow)
     - 49 tracks
     - 6,103 (sampled windows)
     - 8,363.9 (8,476.8 with the spare cells)
     - base.rst
   * - base, b1 grid, V6 bar cuts in the rail stacks: release 1.4
     - sign-off in the working tree: 29 checks passed, drc failed
       (V6.S.1-2-3 in the rail stacks, now VIA67 arrays), goals met
     - +97.9
     - 0
     - +10.3
     - 42 tracks
     - 17,458 (sampled windows)
     - 8,385.8 (8,498.7 with the spare cells)
     - base.rst
   * - release 1.4 with the deadline mends, every M7 strap 0.288 um
     - sign-off in a clean clone (commit 3cb4101): mutants (83.3%) and four
       faults failed, every other check passed, goals met
     - +54.0
     - 0
     - +14.5
     - 288 tracks
     - 0 (sampled windows)
     - 8,953.1 with the spare cells
     - mend.rst
   * - release 1.5, the 1 GHz grade with the deadline mends
     - sign-off in a clean clone (commit 3cb4101): mutants (83.3%) and four
       faults failed, every other check passed, goals met
     - +70.1
     - 0
     - +14.2
     - 1 track
     - 0 (sampled windows)
     - 9,003.5
     - mend.rst
   * - release 1.4 with the line and count mends, clean clone at c3b79c1
     - whole sign-off: SIGNOFF FAIL, mutants (83.3%) failed, 29 passed, goals met
     - +52.6
     - 0
     - +12.3
     - 138 tracks
     - 0 (sampled windows)
     - 8,930.7 with the spare cells
     - mend.rst
   * - release 1.5 with the line and count mends, same clone
     - sign-off after make grade-signoff stopped at the timing model's check:
       SIGNOFF FAIL, mutants (83.3%) failed, 29 passed
     - +60.0
     - 0
     - +14.3
     - 3 tracks
     - 0 (sampled windows)
     - 9,085.7
     - mend.rst
   * - release 1.4 with the bench's wider line record, clean clone at 0c7dc21
     - whole sign-off: SIGNOFF PASS, 30 passed, mutants 86.7%, record written
     - +52.6
     - 0
     - +12.3
     - 138 tracks
     - 0 (sampled windows)
     - 8,930.7 with the spare cells
     - mend.rst
   * - release 1.5 with the bench's wider line record, same clone
     - sign-off after make grade-signoff stopped at the timing model's check:
       SIGNOFF PASS, 30 passed, mutants 86.7%, record written
     - +60.0
     - 0
     - +14.3
     - 3 tracks
     - 0 (sampled windows)
     - 9,085.7
     - mend.rst
