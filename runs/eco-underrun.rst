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

Layout. ``flow/eco_underrun.tcl`` runs on release 1.0's ``6_final.odb``:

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
