SRAM pins off the M4 tracks
===========================

The first run past the clock tree stopped at global routing. The router found
no way into any of the 1,242 signal pins of the ten SRAMs, the first being
``rd_out[0]`` of ``u_request_ring.g_ring[0].u_sram.u_macro``, and named pins
that lie on no track of their layer as the likely cause.

Every SRAM pin is a 24 nm M4 shape at the macro's west edge, and M4 is
reached only along its tracks, which run every 48 nm from 12 nm. The floorplan
put the lower SRAM row flush with the core at y = 1.080 um and the upper row
at a whole number of rows below the top. The pin centres then sat 24 nm and
30 nm off the tracks. The small SRAMs were off by 18 and 12 nm.

The macro script now moves each SRAM up or down, by less than one track, to
the nearest place at which its pins meet the M4 tracks. The lower row starts
24 nm above the core edge and the upper row ends 18 nm below it, so neither
leaves room for a row. The layout check now holds every macro's M4 signal
pins to the tracks of the DEF, in place of its y on the row grid.

Back-to-back SRAMs
------------------

With the pins on the tracks, detailed routing ended with two M4 spacing
violations that it could not remove, each 42 um long between x = 52.63 and
52.65 um, one in each SRAM row. The router's check of the routed design
listed 442 M4 spacing markers, all along that seam between the two pairs of
a row. 440 of them lay between a VDD or VSS pin of one SRAM and the
obstruction of its neighbour (``g_ring[5]`` against ``g_ring[6]``, and
``g_ring[1]`` against ``g_ring[2]``), for example from (52.582, 1.104) to
(52.650, 1.200) um.

The pairs stood 20 nm apart, the least whole number of sites past the first
pair. The SRAMs' M4 obstructions need 24 nm between them, and their 96 nm
wide M4 supply pins, which stop 48 nm short of the macro edge, need 72 nm to
the neighbour's obstruction. The second pair now starts one site later, 74 nm
from the first, and the column is 103.248 um wide.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - SRAM pins without an access point
     - 1,242
     - 0
   * - router violations left
     - 2
     - 0
   * - markers of the router's check on the routed design
     - 442 (M4 spacing)
     - 0

The filler step then stopped at ``No fillers found for RVTN``: the fillers
must come in the Vt of the cells beside each gap, so all three Vt flavours of
the filler cells are listed.
