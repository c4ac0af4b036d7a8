Placement after the RTL fixes
=============================

This placement was made from the netlist after the last RTL changes of the
trial (handshake data kept through resets, the dropped first snapshot, and
the holds that keep urgent lines moving), at window depth 32, with the SRAMs
nudged onto the M4 tracks. It is the placement on which the first routed
pass was built. Timing is at SS with ideal clocks, wires estimated from the
placement, 5% OCV and 33 ps of setup uncertainty. The SRAMs are timed by
their typical view with a 10% derate, so every path through them is an
estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this placement
   * - cells (no taps), area
     - 60,671 with 9,160 ties, 8,108 um2
     - 53,081, 7,811 um2
   * - utilisation, cells and macros over the core
     - 58.8%
     - 57.1%
   * - setup WNS / TNS, core_clk
     - +7.1 ps / 0
     - +11.6 ps / 0
   * - pick loop, worst path
     - +70.4 ps
     - +45.7 ps
   * - trial global route
     - 20.1% of tracks, 4 edges over by one
     - 21.1% of tracks, 1 edge over by one

The first placement's cell count includes one tie cell for every scan input,
which the chain stitching after global placement now removes.

The worst path is now inside the line-urgency sum of the sequencer:

.. code-block:: text

   Startpoint: u_sequencer.slot_left[8][1]$_SDFFE_PP0P_
   Endpoint: u_sequencer.eval_b_high[11]$_SDFF_PP0_
                                 11.6   slack (MET)

The pick loop's worst path runs from the tracker's record of the last
transfer to an entry's registered ready bit. It lost 25 ps against the first
placement, because the last sent row now fans out to every entry through
three inverter stages that the placer's repair built:

.. code-block:: text

   Startpoint: u_sequencer.u_tracker.chg_sent_row[3]$_SDFF_PP0_
   Endpoint: u_sequencer.entry_ready[24]$_SDFF_PP0_
       18   10.0  114.2   68.5  201.2 ^ rebuffer9984/Y (INVx1_ASAP7_75t_SL)
       16   10.3  106.5   63.6  264.8 v rebuffer9986/Y (INVx1_ASAP7_75t_SL)
       16    8.9  147.9  106.7  371.5 ^ rebuffer9987/Y (INVx1_ASAP7_75t_R)
                                 45.7   slack (MET)

Global routing usage by layer was M2 17.4%, M3 26.3%, M4 26.4%, M5 16.3%,
M6 24.1% and M7 15.5%, with the tightest spot at (163.0, 71.8) um at 88% of
what detailed routing can fill, in the east part beside an M6 strap. The
congestion map of the first placement (place_congestion.png) still shows the
picture: the SRAM channels and the band stay below the east part.

Not checked at this stage: hold (ideal clocks), DRC and LVS, power and IR
drop at the workload's activity.
