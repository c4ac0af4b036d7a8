First routed pass
=================

This run took the full netlist (window depth 32, 9,161 flops) from the
floorplan through scan stitching, the clock tree, global and detailed
routing and fill to a DEF and a GDS. It is the first layout that the
sign-off command could read as a whole. The SRAMs are timed by their typical
view at every corner, so every path through them is an estimate. The RTL
changed during the run (fixes in the register block, the ring node and the
pixel capture). Each new netlist went through the whole flow again by
itself, because every stage tracks the contents of its inputs. The figures
below are those of the last netlist unless a column says otherwise.

Scan chains
-----------

The chains are stitched by location after the first global placement. The
flops of each clock are found by tracing their clock pins back through the
clock gates to a port. The 8,923 core_clk flops are cut into 14 strips of
equal count from west to east, and each chain runs up one half of its strip
and down the other, so that both of its ends come back to the scan pins on
the south edge. A synchroniser's two stages go into a chain one after the
other, so that its first stage feeds nothing but its second stage.

.. code-block:: text

   Scan chain 14: pix_clk,  121 flops, from u_pix_capture.held\[48\]$_DFF_P_ to u_pix_capture.held\[53\]$_DFF_P_
   Scan chain 15: ring_clk,  117 flops, from u_ring_node.stretch\[1\]$_SDFFE_PP0P_ to u_ring_node.stretch\[3\]$_SDFFE_PP0P_
   Scan chains: 16 stitched, 9177 tie cells removed

The 14 core chains hold 637 or 638 flops. Each scan port has a buffer at its
pin. The layout check traces the chains on the final DEF and writes their
lengths and polarities to ``build/layout/scan_chains.tsv`` for the shift
simulation. A chain of even length reaches ``scan_out`` in the polarity that
it had at ``scan_in``.

Clock tree
----------

The tree is built on the registers and clock gates with clock wires priced as
M5, a skew limit of 25 ps and a slew aim of 55 ps at the slow corner. The
SRAM clock pins are taken off the clock net while it is built. Afterwards
each SRAM gets a leaf buffer of its own, of the same cell as the nearest leaf
of the register tree and driven from the same net, so it is clocked with the
head buffers in its channel. The constraints are then read again, which puts
the port budgets on the mean arrival at the port registers, and setup and
hold are repaired at both corners (hold with 15 ps in hand).

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - latency (ps)
     - skew (ps)
     - worst slew at a register (ps)
     - clock wire (um)
   * - core_clk
     - 8,925
     - 266.4 to 279.2
     - 12.8
     - 53.2
     - 22,347
   * - pix_clk
     - 123
     - 109.8 to 110.5
     - 0.7
     - 18.9
     - 144
   * - ring_clk
     - 121
     - 112.4 to 117.1
     - 4.7
     - 31.5
     - 285

These are the tree builder's figures at the slow corner on estimated wires,
clock gates and the reset synchronisers' flops counted as sinks. After
routing, port registers lie within 7.0 ps of their clock's mean arrival at
every corner.

SRAM clock pins
---------------

At first each SRAM clock pin joined the nearest register leaf. The sign-off
clock check failed on that layout:

.. code-block:: text

   fail slew/func/TT: 68.127 ps (at most 60), u_request_ring.g_ring[0].write_pointer[6]$_SDFFE_PP0P_/CLK; 49 of 9168 pins over

All the slow edges were on the eight leaves that carried an SRAM. The SRAM
clock pin is 25 fF, as much as a whole leaf of registers, and two SRAMs
shared one leaf. With a leaf buffer for each SRAM the worst register clock
slew at the slow corner fell from 91 ps to under 50 ps on the routed design.

Hold on routed wires
--------------------

With that fix, hold into the SRAM write data at the fast corner came out at
+0.4 ps on extracted wires, against +15 ps on the global routes. The SRAM's
own buffer clocks it later than the registers that drive it. A timing repair
on the extracted wires after detailed routing, with 10 ps of hold in hand,
now adds about 500 hold buffers (601 on the last netlist) and routes the
changed nets again without a violation. In all, the clock tree step adds
1,523 hold buffers, global routing 690 and the routed repair 601. The worst
hold ends before each repair were scan inputs after the tree and SRAM write
data after global routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs on register leaves (earlier netlist)
     - final
   * - setup WNS, SS (sign-off)
     - +39.0 ps
     - +40.5 ps
   * - hold WNS, FF (sign-off)
     - +10.7 ps
     - +14.1 ps
   * - worst register clock slew, TT (sign-off)
     - 68.1 ps
     - 32.7 ps
   * - clock skew (sign-off)
     - 38.0 ps
     - 21.9 ps
   * - port register skew to the mean (sign-off)
     - 11.6 ps
     - 7.0 ps
   * - global routing overflow
     - 2 edges over the derated capacity
     - 2 edges over the derated capacity
   * - router violations, routed design
     - 0
     - 0
   * - standard cells (no taps or fill)
     - 8,105 um2
     - 8,162 um2
   * - wire, vias
     - 364,583 um, 596,404
     - 360,224 um, 594,387

Global routing ends with two to four gcell edges one track over the capacity
that the router keeps for detailed routing (25% held back on every layer),
near (159, 80) um beside an M6 strap in the window logic, and reports free
tracks on each. Detailed routing closed in six rounds, and the router's own
check of the final design has no marker.

Sign-off on the final DEF and GDS (``--only
slack,electrical,clocks,placement,routing,antenna,grid``):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed

The GDS has no shape on M8, M9, V7, V8, V9 or on any layer outside the map.
The layout check passes on the final DEF, chains included.

Run times on 8 threads, with other jobs on the machine: floorplan 11 s,
placement 29 s, clock tree and repair 39 s, global routing and repair 21 s,
detailed routing with the repair on extracted wires 23 s, fill 2 s, final
report 7 s, and about a minute to stream the GDS. With the flow's own
start-up for each step, ``make gds`` from the netlist takes about 5 minutes.
Peak memory was 1.7 GB. The sign-off run took 27 minutes, 21 of them in the
clock check.

Not checked in this run: DRC and LVS, power and IR drop at the workload's
activity, the crossings, and the equivalence proof of the routed netlist.
The flow's own IR estimate on the routed grid, at the slow corner, was 1.10%
on VDD and 1.24% on VSS.

.. image:: final.png
   :width: 640
