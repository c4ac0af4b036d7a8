Underrun ECO, release 1.1
=========================

Release 1.1 adds the UNDERRUN register (one flag per plane, set when MISSED
counts a line of that plane, write 1 to clear) and raises the ID version to
0x0002. It is made as a functional ECO on the routed database of release 1.0,
so that the released placement, clock tree and wiring stay as they were
signed off. Release 1.0's RTL and scripts are unchanged, and ``make signoff``
still builds and signs off 1.0.

Plan
----

The RTL change is the patch ``eco/underrun/rtl.patch`` and the bench change
``eco/underrun/bench.patch``. ``make eco-src`` applies both to a copy of the
release's RTL and bench in ``build/eco1/src``, with a design file that names
the copy.

Registers. The patch adds ten registers and changes the next state of five.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - register
     - kind
     - why
   * - ``u_sequencer.u_cmd_port.offered_plane[1:0]``
     - new
     - plane of the offered command, beside the other offered fields
   * - ``u_sequencer.missed_plane[1:0]``
     - new
     - plane of the line counted by ``missed_line``
   * - ``u_regs.missed_event_plane[1:0]``
     - new
     - the same, one cycle later, beside ``missed_event``
   * - ``u_regs.underrun[3:0]``
     - new
     - the flags
   * - ``u_regs.reg_rdata[3:0]``
     - changed
     - ID bits 1 and 0 change, and 0x014 reads the flags
   * - ``u_regs.reg_error``
     - changed
     - 0x014 is in the map and writable

Every other register keeps its next-state function. ``reg_rdata[31:4]`` read
0 at 0x014 before and after the change, and no other address changes.
``missed_line``, MISSED and the register groups keep their logic. The
sign-off's equivalence check holds the list to account: it compares the
final netlist with the synthesized patched RTL register by register, so a
register left off the list fails it.

Netlist patch. Synthesis of the patched copy, by the release's script, gives
the ECO's reference netlist (``build/eco1/synth``, 51,318 cells).
``scripts/eco_cones.py`` walks the data input of each changed and new
register back to registers, ports and SRAM outputs. A gate of the cone whose
structure the release's routed netlist already has (the same function on the
same inputs, buffers seen through, drive sizes ignored) is taken from the
release, and every other gate is copied. The two gates that gate the new
registers' synchronous reset are copies, because the release's reset gating
was rebuilt at layout and none of its structure matches. The list goes to the
layout script in ``build/eco1/cones.tsv``.

Layout. ``flow/eco_underrun.tcl`` (since release 1.3 ``flow/eco_cones.tcl``)
runs on release 1.0's ``6_final.odb``:

#. Global routes of the released wiring, then an incremental session.
#. The copied gates and the new registers go in. The new registers are SDFH
   scan flops from the start, like every register of the release. A port
   that feeds one input buffer is taken at the buffer's output, so no port
   gains a load.
#. The changed registers' data pins move to the new cones, and the gates of
   the old cones that drive nothing are removed, from those pins backwards.
#. Each new cell starts at the mean of the cells it connects to. The fillers
   in the tiles of 12 um by four rows around the new cells come out, every
   cell of the release is locked, and detailed placement legalizes the new
   cells alone.
#. Each new register takes its clock and scan enable from the nearest
   register (not clock gate) of its module on the ungated core clock, so it
   is a new sink of an existing leaf of the tree. The new registers join the
   scan chain after the register of the register block nearest to them that
   is neither a synchroniser stage nor a chain's last register, in the order
   of a short path, and the chain's next register follows the last of them.
#. Timing repair with every cell and net of the release marked don't-touch
   and every cell of the release locked, so that only the new cells are sized
   and moved. Repair also buffers nets of the release whose pins changed.
#. The wires of every net whose pins changed are removed, and detailed
   routing wires those nets around the released wiring. Antenna repair, fill
   in the emptied tiles, then the flow's own final stage, GDS and views as for
   release 1.0.

After placement, repair and routing the script compares every cell of the
release with its start (place, orientation and master) and stops if one
moved or changed.

Estimate. The cones give 151 copied gates, 19 gates taken from the release,
and ten new registers. With an allowance of two repair buffers for each of
the 15 changed or new registers, the ECO adds about 191 cells, the goal of
the ECO's sign-off. The sweep removes the gates of the old cones of
``reg_rdata[3:0]`` and ``reg_error`` that nothing else reads.

What stays. Pins, pin order and outline, every placed cell of the release
with its status, the clock tree's cells and places, the power grid and the
wiring of every net whose pins did not change. The ECO's sign-off
configuration (``signoff/dalby_dfs_eco1.toml``) holds the layout to this
with a frozen table against release 1.0's final DEF, and lists each removed
cell and each new clock sink as an exception.

Scan. The new registers make chain 1 ten flops longer (647 to 657, the
polarity unchanged). The chain table of the hand-off views is traced again
from the ECO's final DEF, and the scan shift simulation runs through every
chain of the ECO's routed netlist.

Runs
----

The first ECO copied every gate of the cones (176 gates, 194 cells added
with repair) and passed the frozen, equivalence, timing, layout and deck
checks of the ECO's sign-off, short of the bench. Taking gates of the release
that have the same structure cut the copies to 162 and then, with the drive
sizes ignored, to 151. The review of the change (design review, R33 to R36)
then found that every tap cell had lost its fixed status and that fillers had
been taken out over the whole die, and the trial run's timing model showed
its clock tree delays starting at 129 ps instead of 171 ps at SS. The four
flags had taken their clock from the net of a clock gate's input, higher in
the tree than the leaves, and the clock skew read 60.3 ps against 16.1 ps.
With the fixes of the plan above:

.. list-table::
   :header-rows: 1

   * - run
     - added
     - removed
     - setup (ps)
     - hold (ps)
     - clock skew (ps)
     - what decided it
   * - release 1.0
     -
     -
     - +56.2
     - +11.1
     - 16.1
     - sign-off of release 1.0
   * - all gates copied
     - 194
     - 73
     - not run
     - not run
     - not run
     - frozen check only: removed cells to list
   * - gates of the release taken where they match
     - 183
     - 73
     - +56.2
     - +11.2
     - 60.3
     - flags clocked from a clock gate's net
   * - review fixes (status, fillers, ports, anchor)
     - 169
     - 73
     - not run
     - not run
     - not run
     - the stage's own check: repair had moved one inverter of the release
       by a site; the release's cells are now locked through repair
   * - clock from a register of the module
     - 169
     - 73
     - +56.2
     - +11.1
     - 15.9
     - ``make eco-signoff``: SIGNOFF PASS

The ECO stage itself takes about half a minute on eight threads: global
routes of the whole block in 1.4 s, legalization in under a second, repair
in 18 s and detailed routing of the 368 changed nets in 3 s. The final
stage, GDS and views then take as long as for release 1.0.

Sign-off
--------

``make eco-signoff SIGNOFF_ARGS="--record -j 8"`` at commit 3486452, with
release 1.0's database as built from the same tree::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 73 changes
            note: clock_tree: frozen.except allows 10 changes
    PASS  equiv        6 of 6 items passed
    PASS  goals        10 of 10 items passed
    figures: synth_cells=51318 die_area_um2=24507 cell_area_um2=8454.1
      power_mw=55.811 setup_slack_ns=0.056184 hold_slack_ns=0.011117
    SIGNOFF PASS dalby_dfs_eco1: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record

``signoff run signoff/dalby_dfs_eco1.toml --release`` on the same layout::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dalby_dfs_eco1: 30 passed; not applicable: antenna, rebuilt,
      levels, faults

A clean clone at commit 8c67848 rebuilt release 1.0 and then the ECO with
``make eco-gds`` in 6 minutes. Its final DEF files of both releases, the
patched netlist and the cone file are byte for byte the ones signed off
(the GDS files differ in their time stamps). ``make eco-signoff`` in that
clone then ended in SIGNOFF PASS (30 passed, record 20 of 20) in 49
minutes.

The goals: no cell moved, 169 cells added against the estimate of 191, setup
+56.18 ps and hold +11.12 ps against release 1.0's +56.18 and +11.15 ps.
``runs/signoff.csv`` holds the recorded figures under ``dalby_dfs_eco1``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells (synthesis, routed)
     - 51,145, 58,451
     - 51,318, 58,547
   * - cell area (um2)
     - 8,442.9
     - 8,454.1
   * - wire length (um)
     - 381,618
     - 383,717
   * - setup, hold (ps)
     - +56.2, +11.1
     - +56.2, +11.1
   * - clock skew, port registers from the mean (ps)
     - 16.1, 4.8
     - 15.9, 4.8
   * - IR drop VDD, VSS
     - 1.08%, 1.17%
     - 1.08%, 1.17%
   * - power at TT (mW)
     - 55.8
     - 55.8
   * - coverage, lines and branches
     - 99.1%, 97.1%
     - 99.3%, 97.4%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - chain 1 (flops)
     - 647
     - 657

The project's own checks on the ECO's layout passed in the same run: layout
check, Vt counts, scan shift through all 16 chains of the routed netlist,
four-state reset on the RTL and both netlists, the views check, and the
timing model against flat timing at SS, TT and FF. The ``underrun`` run
passed on the patched copy and failed on ``tests/cases/underrun_bad.patch``.

Not run: the DRC deck on the whole die (the sign-off draws 52 of 260
windows, as for release 1.0), a flag that sets while MISSED is saturated,
and the views at a top level.

Release 1.0 with the new bench runs
-----------------------------------

The main bench gained ``refresh_reopen``, ``rebalance_behind`` and
``second_row_change`` for both releases. On release 1.0's layout,
``signoff run signoff/dalby_dfs.toml --only
lock,design,bench,coverage,mutants,gatesim,power,ir,goals,record`` at commit
3486452 passed every check it ran but goals, which could not read the die
area because placement was not among the checks (a partial run, not a
miss)::

    PASS  bench        17 of 17 items passed
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       7 of 7 items passed

Coverage stays at 99.1% of lines and 97.1% of branches, mutants at 26 of 30
and 20 of 20, power at 55.8 mW and IR drop at 1.17%. Release 1.0's layout
was not rebuilt, since none of its inputs changed.

``make eco-handoff`` collected release 1.1's hand-off folder
(``build/handoff/dalby_dfs-1.1``): the stand-alone SDC files matched the
sign-off constraints at every port with a largest difference of 0.000 ps.
