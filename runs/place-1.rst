First placement of the full netlist
===================================

This run took the synthesized netlist of the full RTL (window depth 32)
through the floorplan, the scan swap, the grid and placement. It sets the
outline until the RTL is frozen. Timing is at SS with ideal clocks and wires
estimated from the placement. The SRAMs are timed by their typical view with
a 10% derate, so every path through them is an estimate.

Floorplan
---------

The outline comes from the netlist's own area. The scan swap is counted in
before the core is sized, since each SDFH is 0.073 um2 larger than the
DFFHQN it replaces:

.. code-block:: text

   Floorplan: 9160 flops to become scan flops, cells 7453.4 um2 after the swap, macros 5793.5 um2
   Floorplan: core 195.102 x 121.230 um (449 rows), die 197.262 x 123.390 um (1.599:1), utilisation 56.0%
   Macros: SRAM channel 18.110 um, column 103.140 um wide, band 37.110 um high

The plan's estimate was 188 x 118 um. The netlist has 9,160 flops against the
plan's 8,500, so the die is about 4% larger each way. The SRAM channel is
18.11 um rather than 18 um, because the row between the two 2 um halos must
still be 14 um long after both its ends are cut to the site grid. The band
between the SRAM rows is 37.1 um high.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after repair (with 9,160 scan-input ties)
     - 60,671, 8,108.3 um2
   * - utilisation, cells and macros over the core
     - 58.8% (56.0% at the floorplan)
   * - cells over the core less the macros
     - 45.4%
   * - setup WNS / TNS, core_clk
     - +7.1 ps / 0 ps
   * - hold, worst (ideal clocks)
     - +31.7 ps
   * - pick loop, worst path
     - +70.4 ps
   * - trial global route
     - 20.1% of the tracks, 4 edges over by one track
   * - M6 / M7 strap share of tracks
     - 2.3% / 11.6%
   * - static IR drop estimate, VDD / VSS
     - 1.46% / 0.82%

The worst ends are in the fetch address generator, where a plane's stride
register feeds the address and line-ahead adders:

.. code-block:: text

   u_fetch_addr_gen.g_plane[2].ahead[12]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1038.25 1031.19    7.05 (MET)
   u_fetch_addr_gen.g_plane[2].address[24]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1042.56 1035.22    7.34 (MET)
   u_fetch_addr_gen.g_plane[3].next_deadline[18]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1035.84 1027.95    7.89 (MET)
   u_fetch_addr_gen.g_plane[0].next_deadline[17]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1036.44 1022.74   13.70 (MET)

The worst path starts at ``u_regs.g_plane[3].stride_value[15]`` and spends
80 ps in one AO221x2 that drives 26 pins, then runs through two full-adder
carries to ``ahead[12]``. No timing repair ran after placement, so this
fan-out is still as synthesis left it.

The pick loop is timed from the tracker's registers, which hold the banks'
ready bits and the record of the last change, to the window entries, and
from the window back into the tracker. Its worst path runs from
``u_sequencer.u_tracker.chg_evt_row[7]`` to ``u_sequencer.entry_ready[8]``
with 70.4 ps to spare. The way back, from ``u_evt_port.evt_kind[0]`` to the
tracker's refresh counter, has 152 ps.

The trial global route (not kept) ended with four gcell edges one track over.
Usage by layer: M2 16.9%, M3 24.4%, M4 25.9%, M5 14.9%, M6 23.3%, M7 14.8%.
The tightest spot, (156.2, 46.7) um, is at 82% of what detailed routing can
fill. The placer put head buffers and drivers into the SRAM channels without
crowding their mouths, so no blockage was added there. The congestion map
estimated from the placement is ``place_congestion.png``.

.. image:: place.png
   :width: 640

The IR drop estimate has every input toggling at 0.1 and the SRAMs at their
Liberty power (39 mW in all, 26 mW of it in the SRAMs), at 0.63 V, fed along
every M7 strap. It is no sign-off figure: that comes from the workload's
activity at the typical corner.

Stage times on 8 threads: floorplan 21 s (with the scan swap and the grid),
placement 31 s (global 15 s, repair 6 s, detailed 8 s), at most 0.8 GB.

Checks
------

The layout check passes: outline 1.599:1 and 56.0% at the floorplan, macros
fixed on the site grid in N and FN, face-to-face pairs with their pins to the
channels, no cell or row inside a halo, no row beside a macro under 14 um,
every pin on its interface's edge, 9,160 SDFH flops and the 8 flops of the
four reset synchronisers, every SE from ``scan_en``, and no shape above M7.
The early sign-off run on ``3_place.def`` passed its tap rule for every cell.

Not done in this run: the chains are not stitched (every SI is tied low, and
the ties are counted in the placed utilisation), no timing repair was run
after placement, and no clock tree exists yet, so hold and the clock gates'
enables rest on ideal clocks. The core clock pin sits at the middle of the
south edge, which lies under the lower row's fourth SRAM, so its wire reaches
the band over that SRAM on M5 or above.
