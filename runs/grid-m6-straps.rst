Grid: M6 straps and the rails' via stacks
=========================================

The first grid had M6 straps 0.288 um wide, each centred on a rail of its
own net, beside the M7 straps (0.288 um, a VDD and VSS pair every 10.8 um)
with a via stack from M7 down to every M1 rail they cross. The grid step
stopped on it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 49.1310) - (209.8440, 50.4990) on M1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (19.8180, 5.9310) - (33.8580, 7.2990) on M1 for nets: VDD, VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

Every row under an M6 strap had lost its via stacks to M7 along the whole
core width, for both nets. Trial grids on the floorplan of a stand-in netlist
showed two causes. A stack through a strap of its own net is dropped where
the strap's own M6 to M7 via already stands. A stack of the other net is
dropped within about 0.55 um of a strap of 0.16 um or more, because the stack
takes an M6 pad of a width from the layer's width table. M6 only allows 0.032,
0.16, 0.288, 0.416 and 0.544 um, so no strap between those can be tried.
Adding an M1 to M6 connection made the tool lay via arrays along the full
length of each rail under a strap, which fills M2 to M5 there, so that was
dropped too.

.. list-table::
   :header-rows: 1

   * - M6 strap
     - place
     - channels left
     - cells cut off the grid
   * - 0.288 um
     - over a rail of its net
     - 30, both nets
     - step stopped
   * - 0.16 um
     - over a rail of its net
     - 30, one net
     - step stopped
   * - 0.544 um
     - over a rail of its net
     - 30, both nets
     - step stopped
   * - 0.032 um
     - over a rail of its net
     - 30, one net
     - step stopped
   * - 0.288 um, with an M1 to M6 connection
     - over two rails
     - none
     - none, but full-length via arrays on M2 to M5
   * - 0.032 um
     - midway between two rails
     - none
     - none

The grid now has 0.032 um M6 straps midway between two rails, a VDD and a
VSS strap every 10.8 um, joined to every M7 strap they cross. They carry
little current, since the block is fed along every M7 strap, but they tie the
M7 straps together and hold no rail's stack back. On the placed design the
check ``check_power_grid`` finds every shape of both nets joined, the SRAM
pins included, and the M6 straps take 2.3% of the M6 tracks. The M7 pitch was
changed afterwards for IR drop (run record "Grid: M7 strap pitch and the SRAM channels").

Not checked yet: the DRC deck on the grid's vias. The tool spaces the V6 cuts
of the M6 to M7 vias and of the stacks 0.322 by 0.078 um, which gives one cut
where an M6 strap or a rail crosses an M7 strap.
