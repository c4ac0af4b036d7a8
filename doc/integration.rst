Dalby-DFS integration notes
===========================

Dalby-DFS is hardened as one flat block, and the SoC places it twice, once
for each display pipe. Both copies use the same views. These notes give what
the top level has to provide and what it gets. Ports and registers are
defined in the Dalby-DFS interface, and sizes and budgets are derived in the
Dalby-DFS specification.

The tables of pins, supply straps, clock latencies and model accuracy are
measured on the routed layout of release 1.0 unless a release's section
gives its own. The first three are written by ``make integration-tables``
from the hand-off views into include files next to these notes. Section
Figures of a new layout lists every figure that must be taken again from a
new layout.

Outline and pins
----------------

The outline is 198.18 x 123.66 um (1.60:1, 24,507 um2), fixed at RTL
freeze. The LEF abstract blocks M1 to M7 over the whole outline, so the top
level routes no signal across the block. The product stack has no M8 or M9,
and the GDS holds no shape on M8, M9, V7, V8, V9 or Pad.

======== ==================================================================
edge     pins
======== ==================================================================
west     ``dp_*``, ``pix_clk``, ``pix_rst_n``
east     ``mc_cmd_*``, ``mc_evt_*``
north    ``rr_in_*``, ``rr_out_*``, ``ring_clk``, ``ring_rst_n``,
         ``strap_node_id``
south    ``core_clk`` and ``core_rst_n`` in the middle, ``scan_en``,
         ``test_mode``, ``scan_in``, ``scan_out``
======== ==================================================================

Each signal pin is a 24 nm wide rectangle on the outline, 84 nm deep, on M4
at the west and east edges and on M5 at the north and south edges. The pins
of the routed layout are listed below, with the centre of the first and the
last pin of each port along its edge, measured from the block's lower left
corner.

.. include:: integration_pins.rst

The block's standard-cell rows stop four rows (1.08 um) inside the outline,
and its SRAMs keep a 2 um halo inside the block. Nothing of the block's own
placement therefore needs room outside the outline. The outline is the
keep-out on M1 to M7. The top level must leave its own routing free in front
of the pins on M4 and M5, where its nets enter. No DRC run has yet checked
top-level cells or wires that abut the outline.

Clocks and resets
-----------------

============== ========== ============ ========================================
pin            frequency  edge         relation
============== ========== ============ ========================================
``core_clk``   900 MHz    rising       memory controller side
``pix_clk``    594 MHz    rising       display pipe side
``ring_clk``   100 MHz    rising       register ring
============== ========== ============ ========================================

The three clocks are asynchronous to each other, and the block needs no phase
relation between them. No clock is divided or forwarded, so each one is
delivered to its pin as it is. The reset margins of the register handshake
need ``core_clk`` to run 7 to 30 times as fast as ``ring_clk`` (9 at the
frequencies above).

Clock latency
~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the port registers,
so the top level's tree has to allow for the latency inside the block. The
table gives the clock arrival at the port registers of each group, from the
clock pin with a slew of 0, early to late with the block's derates, on the
flat netlist with the corner's parasitics. The last rows give the models'
clock tree delays over every register at the smallest input slew. The table
comes from the hand-off views of the released layout (commit 046d173).

.. include:: integration_latency.rst

Resets
~~~~~~

``core_rst_n``, ``pix_rst_n`` and ``ring_rst_n`` are active low and may be
asserted at any time. Each is synchronised inside the block in both
directions, and the flops behind it use a synchronous reset. The clock must
run during the reset. In the table, edge k is the last rising edge of the
domain's clock before the pin rises.

============== ============ ========================= =========================
pin            clock        flops clear at            domain works from
============== ============ ========================= =========================
``core_rst_n`` ``core_clk`` third edge after the fall edge k + 5
``pix_rst_n``  ``pix_clk``  third edge after the fall edge k + 5
``ring_rst_n`` ``ring_clk`` third edge after the fall edge k + 5
============== ============ ========================= =========================

Each reset acts on its own domain only, and the three can be released in
any order. The ring node also sees ``core_rst_n``, and it answers register
requests with an error response during a core reset and until 20 or 21
``ring_clk`` cycles after the pin rises (about 210 ns at 100 MHz). The
register block ignores requests for 128 core cycles after a core reset. A
host should program the block only after both.

At power-up the top level starts the three clocks, asserts the three resets
and holds each low at least until its domain has cleared, three edges of its
clock (30 ns for ``ring_clk``). The four-state reset bench holds each for
eight cycles of its clock. ``ring_rst_n`` must be shared by every node on the
register ring. If this block's ring reset were asserted alone, the node
would empty its outgoing slot and drop slots addressed to other nodes, and a
host waiting for a response would hang.

Register ring
-------------

``rr_out_*`` of one node drives ``rr_in_*`` of the next. A slot passes this
node in one ``ring_clk`` cycle, so the block adds one cycle to the ring's
round trip.

``strap_node_id[3:0]`` selects the block's address range. The node serves
requests whose ``rr_in_addr[15:12]`` equals it, at register byte addresses
0x000 to 0xFFF. Each of the two instances has its four pins tied at the top
level, with tie cells near the north edge, to a number from the SoC's ring
address map. The two instances must get different numbers, and no other node
on the ring may use either. The pins reach only the ring node. They are
constrained as static, bounded to one ``ring_clk`` period
without a hold check, so the ties need no timing of their own.

Memory controller
-----------------

The controller on ``mc_cmd_*`` and ``mc_evt_*`` must keep the contract given
in the Dalby-DFS interface, section "Controller contract". Besides executing
the block's commands in transfer order and fixing up those that are out of
date, it reports as an event the bank state that every such command leaves
when it executes, whether it needed a fix-up or not. It holds
``mc_cmd_ready`` low while it has no room to queue such a report. Without
these reports the block's view of a bank can stay wrong. TIMING0 must hold a
tRCD and a tRAS of at least two cycles.

Port timing
-----------

Every input goes to a flop at the block edge, and every output comes from one.
The only exception is ``mc_cmd_ready``, which steers the command port's own
registers through a select and reaches no other logic. The block assumes
that each input is driven by a BUFx2_ASAP7_75t_L and each output sees 5 fF,
and its port registers lie within 30 ps of their clock's mean arrival. The
budgets below are the time left to the top level, counted from that mean
arrival.

=========================== ============ ========================================
port                        clock        top level's share of the cycle
=========================== ============ ========================================
``mc_evt_*`` in             ``core_clk`` 555 ps from the edge to our pin
``mc_cmd_ready`` in         ``core_clk`` 445 ps from the edge to our pin
``mc_cmd_valid``, data out  ``core_clk`` 445 ps from our pin to the next edge
``dp_*`` in                 ``pix_clk``  760 ps from the edge to our pin
``rr_in_*`` in              ``ring_clk`` 5 ns from the edge to our pin
``rr_out_*`` out            ``ring_clk`` 5 ns from our pin to the next edge
=========================== ============ ========================================

``strap_node_id`` is static. The reset pins are asynchronous.

The top level must meet these budgets with its own drivers, wires and clock
skew, and with the minimum delay at 0 it must also meet hold at our pins.
The Liberty models give the block's side of each arc, and timing the models
at the top level checks both at once. As an example, at SS the model's largest ``mc_evt_*``
setup is -3.2 ps, so a bank event launched at the ``core_clk`` edge at our
pin may take 1111 - 33 + 3.2 = 1081.2 ps to reach it, less the top level's
clock skew. At FF its hold arc asks that the event arrive no earlier than
78.0 ps after the edge at our pin, more than a flop next to our pin gives
without hold buffers.

Timing model accuracy
~~~~~~~~~~~~~~~~~~~~~

``make abstract-check`` compares the model's port arcs with flat timing of
the routed netlist at each corner, as set out in the Dalby-DFS
specification, section "Timing model". The setup and hold arcs agree
within 0.2 ps. The clock-to-output arcs leave out the block's 5% derate, so
as written the maximum comes out about 5% short and the minimum about 5% long
(-24.7 to +23.1 ps at SS on the layout of commit fd4c58a). The worst gap over
the ports of each group, with the instance derated as below, on the released
layout:

============ ================================ ============================
corner       setup and hold, ``mc_evt_*``,    clock to output,
             ``mc_cmd_ready``, ``dp_*``       ``mc_cmd_*``
============ ================================ ============================
slow         0.2 ps                           0.8 ps
typical      0.1 ps                           0.6 ps
fast         0.1 ps                           0.3 ps
============ ================================ ============================

Until the views are written with derated output arcs, the top level must
derate the delay arcs of each instance as the block's own cells, and leave
its checks alone:

.. code-block:: tcl

   set dfs [get_cells -hierarchical -filter "ref_name == dalby_dfs"]
   set_timing_derate -early 0.95 -cell_delay $dfs
   set_timing_derate -late 1.05 -cell_delay $dfs

With that on the models, as ``make abstract-check`` times them, every
clock-to-output arc comes within
0.8 ps of flat timing (last column). The setup and hold arcs
already hold the derates, and a top-level derate of ``-cell_check`` would
count them twice. The models' clock tree delays hold the derates as well
(they match the flat latencies in the table under Clock latency). The check
runs the models with propagated clocks, and the top level should too. With
ideal clocks, sta takes the edge to be at the registers inside and moves the
model's clock pin earlier by its clock tree delay.

``make abstract-check-cases``, which ``make abstract-check`` runs first,
gives the check a typical model with the ``mc_evt_valid`` setup arc 20 ps
larger and the ``dp_hblank`` hold arc removed. It passes only if it finds
exactly the faults listed in ``tests/cases/abstract_bad.expected``:

.. code-block:: text

   FAIL typical.mc_evt_valid.setup: model 0.6 ps, flat -19.4 ps, widest gap +20.0 ps at mc_evt_valid
   FAIL typical.dp_hblank.hold: no arc for dp_hblank in the model

Power
-----

This section describes the grid of releases 1.0 to 1.3. Release 1.4's grid,
its feed points and the split of the IR limit are in section Release 1.4,
the tape-out base, below.

The supply nets are VDD and VSS. Their pins are the block's vertical M7
straps, over nearly the full height, in VDD and VSS pairs across the width.
The table gives the straps of the routed layout.

.. include:: integration_supply.rst

Inside the block every M7 strap has a via stack down to each M1 rail it
crosses, and V6 arrays to the M6 straps. The V6 arrays use a cut pitch of
0.078 um, because the stock arrays put cuts 34 nm apart where the DRC deck
asks for 45 nm. A top-level grid that joins M6 to M7 around the block should
use the same cut pitch for the same reason. The kit's copy without M8 and M9
has no V7, so no via can land on the straps from above.

The static IR limit is 3% of 0.7 V at the typical corner, 21 mV on each rail,
from the top-level supply to the cells. Drops of the two levels add, so the
limit is split. The specification gives the block 1% (7 mV) from its M7 pins
to the cells and the top level 2% (14 mV) up to and along those pins. The
sign-off of release 1.0 (run record "Sign-off after the deadline fix,
release 1.0") fed the grid over every M7 strap pin and found 1.08% on VDD and
1.17% on VSS (7.6 and 8.2 mV), so both rails are a little over the block's
own share. The block's 3% therefore assumes that the top level keeps its own
drop, along the straps included, within 1.92% on VDD and 1.83% on VSS (13.4
and 12.8 mV).

Along a strap the drop depends on where the top level feeds it. Fed every
39 um or closer, our straps drop about 6 mV under the SRAM rows. Fed only at
the north and south ends they would drop about 31 mV, more than the whole
limit. With the product stack ending at M7, the straps can be reached only
at their ends on M7, so how the top level feeds them within 12.8 mV is still
open.

By estimate the block draws 36 mW at the typical corner (52 mA), of which
21.2 mW is the ten SRAM macros at one read per cycle. The sign-off's power
check on the workload run gave 55.1 mW, 46.7 mW of it in the macros.

The SRAMs have a typical view only. The power figures, the IR drop, and
every slack and model figure on a path through an SRAM rest on it, with the
SRAMs' delays and checks derated by 10% instead of 5% at every corner. The
port arcs do not, because every port register is a flop.

Scan and test
-------------

============= ===== ===================================================
pin           width use
============= ===== ===================================================
``scan_en``   1     0 in functional use, 1 to shift
``test_mode`` 1     0 in functional use, 1 in test: each reset pin then
                    drives its domain's flops directly
``scan_in``   16    chain inputs
``scan_out``  16    chain outputs
============= ===== ===================================================

Chains 0 to 13 are clocked by ``core_clk``, chain 14 by ``pix_clk`` and chain
15 by ``ring_clk``. No chain crosses a clock domain, so the block has no
lockup latches. A top level that joins chains of different clocks must add
its own. Each chain inverts once per flop, so its polarity at ``scan_out``
depends on its length. The lengths and polarities of the stitched chains come
with the hand-off views (641 to 648 flops on ``core_clk``, 123 on ``pix_clk``
and 119 on ``ring_clk`` in release 1.0). In releases 1.1 and 1.3 chain 1
holds the ten registers of the UNDERRUN change as well, 657 flops with the
same polarity, and every other chain is as in release 1.0. The eight flops
with an asynchronous reset, two in each of the four reset synchronisers, are
the only flops outside the chains.

The top level ties ``scan_en`` and ``test_mode`` low in functional use.
For shift it drives both high and runs every clock at up to 100 MHz. The
clock gates are then open and the SRAMs idle. The shift constraints time
every clock at 10 ns, give each ``scan_in`` and ``scan_out`` half the period
(5 ns) from the mean arrival of its chain's clock, and keep the functional
budgets on the other ports. The tester changes the resets only while the
clocks stand still, because in test mode each reset pin drives its domain's
flops directly.

Technology setup
----------------

The block was built on a copy of the kit's ASAP7 platform without M8, M9,
their vias and the Pad layer, and the top level must use the same copy.
``flow/setup_platform.py`` makes it, and is shipped with the views as
``setup_platform.py``::

    python3 setup_platform.py --kit $FLOW_HOME/platforms/asap7 --out build/platform/asap7

``--kit`` defaults to the platform under ``$FLOW_HOME`` (``/opt/orfs/flow``
if unset), and ``--openroad`` names the OpenROAD binary. Inside this
repository ``make platform`` runs it. The script only removes from the copy,
stops with an error if anything to remove is not where it expects it, and
ends by reading the reduced technology in OpenROAD and requiring M7 to be
the top routing layer. What it removes is listed in the Dalby-DFS
specification, section "Technology setup".

Hand-off views
--------------

``make views`` writes the views from the routed database into
``build/layout/views`` (``$(LAYOUT_DIR)/views``) and checks them before it
ends. On four threads it takes about two minutes. ``make handoff`` collects
the views into one folder with a manifest, together with the stand-alone SDC
files of each mode.

================================= ==============================================
file                              content
================================= ==============================================
``dalby_dfs.gds``                 the routed block, merged with the cell and
                                  SRAM layouts
``dalby_dfs.lef``                 abstract of 198.18 x 123.66 um with the
                                  signal pins on M4 and M5 at the edges, VDD and
                                  VSS on the M7 straps, and M1 to M7 blocked
                                  over the whole outline
``dalby_dfs_slow.lib``            timing model at SS, 0.63 V, 100 C
``dalby_dfs_typical.lib``         timing model at TT, 0.70 V, 25 C
``dalby_dfs_fast.lib``            timing model at FF, 0.77 V, 0 C
``dalby_dfs_slow.spef`` and so on parasitics that the model of the same
                                  corner was timed with
``dalby_dfs.v``                   final netlist with the scan chains, without
                                  taps and fillers
``dalby_dfs_pg.v``                the same with VDD and VSS, and with every
                                  instance, taps and fillers included
``dalby_dfs_func_slow.sdc`` and   stand-alone constraints of the functional
so on                             mode, one file a corner
``dalby_dfs_shift_slow.sdc`` and  stand-alone constraints of scan shift, one
so on                             file a corner
``dalby_dfs_scan_chains.tsv``     length, clock and polarity of each chain,
                                  traced from the final layout
``setup_platform.py``             the script that removes M8, M9, their vias
                                  and the Pad layer from the installed kit
``setup_platform.txt``            how to run it
``README.rst``                    these notes
``MANIFEST.tsv``                  size and SHA-256 of every file (hand-off
                                  folder only)
================================= ==============================================

Each corner is written in a session of its own, with only that corner's cell
libraries loaded. With the slow and fast libraries loaded together, the fast
model took the slow corner's minimum period (1069 ps instead of 622 ps on
``core_clk``), and such a mix can also hide hold misses at the top level. The
SRAMs have a typical view only, which serves at all three corners.

A session extracts the routed block with the platform's rules, writes the
SPEF, reads it back and then reads the constraints. The rules hold a single
model, so the three SPEF files carry the same parasitics and the corners
differ in the cells alone. Each session reports its worst slack in its log.

The models are written from ``constraints/dalby_dfs_views.sdc``, which reads
the layout constraints (``scan_en`` and ``test_mode`` free, so the scan arcs
stay in the model) with ``set_driving_cell`` turned off. A driving cell on a
clock port can be counted into every arc of a model, about 25 ps, and hold at
the top level then looks better than flat timing shows. The top level times
its own drivers.

The project's own constraints count the port budgets from the mean clock
arrival of the port registers through a helper of the sign-off tool. The
hand-off SDC files stand alone instead: ``make handoff`` writes them with
``scripts/write_handoff_sdc.py`` from the delivered netlist and each corner's
SPEF and Liberty, with every budget given against the port register clock
pin whose arrival is the mean (``-reference_pin``). That pin differs by
corner and mode, so there are six files. Each reads in OpenSTA with the
delivered netlist, SPEF and Liberty without a warning, and gives every port
the slack of the sign-off constraints within 1 ps
(``scripts/check_handoff_sdc.py``, described in the Dalby-DFS specification,
section "Hand-off constraints").

The check at the end of ``make views`` (``scripts/check_views.py``) fails
when a view is missing or empty. It also requires the following:

* Every Liberty file reads back in OpenSTA as the one cell ``dalby_dfs``,
  with a pin in the same direction for each port bit of the netlist. The
  three clock pins must be clocks, and the nominal supply must be the
  corner's.
* The LEF has a pin for each port bit, and VDD and VSS as supply pins. Pins
  and obstructions lie on M1 to M7 only, and each of M1 to M7 is blocked.
* The netlist with supply pins has VDD and VSS beyond the plain one, and
  nothing else.
* Each SPEF names the design and lists every port, and each SDC file creates
  a clock on every clock port.
* The GDS has one top cell, ``dalby_dfs``.

``make views-check-cases``, which ``make views`` runs first, gives the check a
set of bad views from ``tests/cases/views_bad`` and passes only if it finds
exactly the faults listed in ``tests/cases/views_bad.expected``.

Figures of a new layout
-----------------------

The figures here come from the released layout and its sign-off. A new
layout needs ``make integration-tables`` (the pin, strap and latency tables
in ``integration_pins.rst``, ``integration_supply.rst`` and
``integration_latency.rst``), ``make abstract-check`` (the accuracy table and
the example under Port timing), and its sign-off run record (IR drop, the
top level's share and the chain lengths). The views of release 1.1 give the
same pin, strap and latency tables as release 1.0's, except that the
smallest clock tree delay of the typical model is 127 ps instead of 126 ps,
and the same IR drop.

The 1 GHz grade (releases 1.2 and 1.5)
--------------------------------------

Release 1.2 runs release 1.1's function with ``core_clk`` at 1 GHz. It takes
release 1.1's slot unchanged: the outline, every pin with its layer and
place, the pin order, the SRAM places and orientations and the power grid
are those of release 1.1's final layout (the sign-off's frozen check and the
project's layout check hold them), so the top level swaps the views of
``build/handoff/dalby_dfs-1.2`` for those of 1.1 and times ``core_clk`` at
1,000 ps. Nothing else about the pins changes.

What the top level changes:

* ``core_clk`` runs at 1 GHz. ``pix_clk``, ``ring_clk`` and scan shift keep
  their frequencies, and ``core_clk`` is then 10 times ``ring_clk``, within
  the 7 to 30 that the register handshake needs.
* The port budgets keep their values in ps (table under Port timing). The
  block's side of each ``core_clk`` port path is 111 ps shorter, which the
  grade's own timing closes. In the example under Port timing, the grade's
  slow model has a largest ``mc_evt_*`` setup of 6.7 ps, so a bank event may
  take 1000 - 33 - 6.7 = 960.3 ps to reach our pin, less the top level's
  clock skew, and its fast model asks for 68.0 ps of hold.
* In functional mode the scan ports of chains 0 to 13 take half the period,
  500 ps, where release 1.1 gave them 555 ps. Shift mode is unchanged.
* The register map is that of release 1.1 with the grade's reset values
  (Dalby-DFS interface, section Registers): ID reads 0x0DF5_0003, PIXEL,
  TIMING0, TIMING1 and SCHED reset to 1 GHz values, and TIMING1 carries
  tRFCab in nine bits [16:8]. A driver that writes these registers must use
  1 GHz values.
* The scan chains are stitched afresh, so their lengths and polarities
  differ from release 1.1's: 649 to 651 flops on ``core_clk``, 123 on
  ``pix_clk`` and 119 on ``ring_clk`` (the chain table in the hand-off
  folder gives each chain's polarity).

The grade's clock tree is its own, so a top level that balances its tree
against the block takes the latency from the grade's views. The pin and
strap tables are release 1.1's.

.. include:: integration_latency_1ghz.rst

Power and IR drop of the grade. The sign-off's power check on the workload at
1 GHz (TT) gave 59.5 mW, against 55.8 mW for release 1.1. The SRAMs count
there at the specification's powers of one read per cycle at 900 MHz (2.5 mW
for each 256 x 64 macro, 0.6 mW for each 64 x 28). At 1 GHz one read per
cycle is 2.78 and 0.67 mW, 2.4 mW more for the ten. The static drop fed over
every M7 strap pin was 1.09% on VDD and 1.27% on VSS (7.6 and 8.9 mV).
Scaled whole by 10/9 for the faster SRAMs, which bounds it from above, it is
at most 8.5 mV (1.21%) on VDD and 9.9 mV (1.41%) on VSS. The 3% limit then
leaves the top level 12.5 mV on VDD and 11.1 mV on VSS for its grid up to
and along the straps, where release 1.1 left 13.4 and 12.8 mV.

Release 1.5 is the grade with release 1.4's deadline mends and its SRAM
check derate, laid out afresh in the same slot (Dalby-DFS specification,
section The 1 GHz grade). ID reads 0x0DF5_0006, and a driver sees the same
five changes in behaviour as in release 1.4 (section Release 1.4 below),
with a fetch horizon of 127 us. Pins, port budgets, reset values and the
grid are release 1.2's. Its views, collected by ``make grade-handoff`` in
``build/handoff/dalby_dfs-1.5``, give their own latency table (``make
grade-tables`` once ``make grade-checks`` has built them); the table above
is release 1.2's. Its sign-off at commit 0c7dc21 passed (setup +60.0 ps,
hold +14.3 ps, 59.6 mW at TT and 1.06% and 1.27% of drop fed over every
strap pin), and release 1.5 is the grade's hand-off in place of release 1.2.
Its timing model's setup arc of ``mc_cmd_ready`` at SS is 3.0 ps
pessimistic against flat timing (144.3 ps against 141.3; 2 ps is the
project's tolerance): for a rising ``mc_cmd_ready`` the model takes the
setup of the endpoint's rising D, 30.7 ps, where the data arrives falling,
whose setup is 18.8 ps. For a rising ``mc_cmd_ready`` the model therefore
asks 11.3 ps more of the cycle than the block needs (144.3 ps against
133.0), and for a falling one 0.6 ps more. Every other arc at every corner
is within 2 ps.

Release 1.3
-----------

Release 1.3 is release 1.1's function with the restart race fixed as in
the grade (the Dalby-DFS design review, R46), made as an ECO on release
1.1's routed database (the Dalby-DFS specification, section Release 1.3).
Releases 1.0 and 1.1 keep the race. Release 1.4 (below) replaces it as the
900 MHz hand-off.

The only change that a top level sees in function is the ID register,
which reads 0x0DF5_0004. Nothing changes at the pins, in the port budgets,
in the scan chains or in the power grid. The views of release 1.3 give the
pin and strap tables of release 1.1 and its latency table but for one
figure: the latest ``core_clk`` arrival at a register in the slow model is
210 ps, against 208 ps (``make integration-tables`` on both releases' views;
the clock tree's cells and wires are release 1.1's). The outline, every pin
with its layer, place and order, the SRAM places and the clock tree are
release 1.1's. No flop is added, so the chains keep release 1.1's lengths
and polarities. The register map and every other reset value are release
1.1's as well, and a driver written for release 1.1 needs only to accept the
new ID.

Cells inside the block did change, so the layout and the timing model are
release 1.3's own. The top level therefore swaps release 1.1's views for
those of ``build/handoff/dalby_dfs-1.3``, which ``make eco2-handoff``
collects, and keeps ``core_clk`` at 1,111 ps. The sign-off figures of
release 1.3 (``make eco2-signoff`` in a clean clone at commit 35f8fa2) are
these:

=============================== ============== =====================
figure                          release 1.1    release 1.3
=============================== ============== =====================
setup, hold (ps)                +56.2, +11.1   +56.2, +11.1
power at TT, workload (mW)      55.8           55.8
IR drop VDD, VSS                1.08%, 1.17%   1.08%, 1.17%
top level's share left (mV)     13.4, 12.8     13.4, 12.8
=============================== ============== =====================

Release 1.4, the tape-out base
------------------------------

Release 1.4 is the 900 MHz block for masks. It is release 1.3's function with
the deadline mends (ID 0x0DF5_0005; the Dalby-DFS specification, section
Release 1.4) in release 1.3's slot, laid out afresh with a supply grid signed
off from its real feed points, decoupling cells and spare cells (sections
Power grid and IR drop, Decoupling cells and Spare cells). The outline,
every signal pin with its layer, place and order, and the SRAM places and
orientations are release 1.3's (the sign-off's frozen check and the
project's layout check hold them). The register map, port budgets and clocks
are release 1.3's. A driver sees five changes in behaviour (Dalby-DFS
interface, sections Deadlines, Fetch-ahead credit and Snapshots and
restarts):

* a PIXEL value written while the planes run applies to every line begun
  after the next snapshot,
* a plane fetches no line more than 126,976 cycles (141 us) before its
  deadline as the block estimates it,
* a line left far behind by a stall of ``mc_cmd_ready`` is still read and
  counted,
* a plane that such a stall leaves more than half a frame behind goes on at
  the line after the display's, and the lines between are neither read nor
  counted, and
* a snapshot that brings a new total line count from FRAME restarts every
  enabled plane, as a jump does.

Its sign-off at commit 0c7dc21 passed, and release 1.4 is the 900 MHz
hand-off: the top level swaps release 1.3's views for those of
``build/handoff/dalby_dfs-1.4``, which ``make base-handoff`` collects.

Feed points. The block's grid is signed off with its supply entering at the
feed points alone, so the top level must feed every one of them:

* each M7 strap end at the north and south outline (130 per net),
* each M6 strap end at the west and east outline (15 on VDD, 14 on VSS),
* each M7 strap at y = 41.22 um and y = 82.44 um, where the vias of the
  chip's redistribution mesh must land (130 per net).

The hand-off table ``dalby_dfs_feed_points.tsv`` gives every point (net,
layer, kind, x, y in um). At the sign-off's load the block draws about
80 mA per rail. With every point held at the supply, the rows take 54 mA
(0.41 mA a point on average, at most 1.38 mA at (96.2, 41.2) um over a ring
SRAM), the M7 ends 26 mA (0.20 mA a point) and the M6 ends 0.3 mA in all;
the hand-off folder's ``dalby_dfs_feed_currents.tsv`` gives each point's
current. The static IR limit of 3% is split: the
block takes at most 2% (14 mV) from these points to its cells, and the top
level must keep its own drop from the chip's supply to every point within 1%
(7 mV) on each rail. The specification's budget for that is about
0.05 ohm per rail for the paths that all points share (bumps and mesh) and
2.5 ohm for each point's own path (section IR drop). Release 1.4's own drop
is 1.50% (10.5 mV) on VDD and 1.41% (9.9 mV) on VSS, worst at the upper
64 x 28 SRAM. Fed at the outline ends alone, it would be 4.31% and 4.19%,
over the whole limit, so the top level needs the mesh's rows.

What the top level changes from release 1.3:

* Supply pins. The M7 straps now run from the south outline to the north,
  and the supply pins are their ends at the north and south outline (a
  32 nm stub of the strap's width at each end, 65 straps of each net) and
  the ends of the M6 straps at the west and east outline (32 x 32 nm). In
  release 1.3 the pins were the M7 straps over nearly the whole height. The
  abstract blocks M7 over the whole block, so the vias of the
  redistribution mesh must be placed at the row points of the feed-point
  table, on the straps' bodies, from the GDS and that table; the LEF gives
  no pin there. A top-level grid that joins its M6 or M7 to ours at the
  outline should use V6 arrays with a cut pitch of 78 nm, as ours do.
* The hand-off has three files more: the feed-point table, the current at
  each point and the spare-cell
  list ``dalby_dfs_spare_cells.tsv`` (name, function, master, place), for a
  metal-only fix after masks. The spare cells are in the netlists, tied
  off, and the spare flops hang on ``core_clk``'s tree.
* The clock tree is new, so the latency table below replaces release 1.3's.
* The scan chains are stitched afresh: 646 to 648 flops on ``core_clk`` (641 to
  657 in release 1.3), 123 on ``pix_clk`` and 119 on ``ring_clk``, and the 120
  spare flops are outside the chains (the chain table in the hand-off
  folder gives each chain's polarity).

The straps of release 1.4 (x of their centres):

========== ===== ========== ========== ================== ================================
net, layer count width (um) pitch (um) x (um)             band
========== ===== ========== ========== ================== ================================
VDD, M7    38    0.288      2.688      2.128 to 101.584   ring SRAMs and the band between
VDD, M7    4     0.288      4.864      106.640 to 121.232 logic between the SRAM columns
VDD, M7    12    0.288      1.152      126.928 to 139.600 64 x 28 SRAMs
VDD, M7    11    0.288      4.992      143.824 to 193.744 logic east of the small SRAMs
VSS, M7    38    0.288      2.688      3.472 to 102.928   ring SRAMs and the band between
VSS, M7    4     0.288      4.864      109.072 to 123.664 logic between the SRAM columns
VSS, M7    12    0.288      1.152      127.504 to 140.176 64 x 28 SRAMs
VSS, M7    11    0.288      4.992      146.320 to 196.240 logic east of the small SRAMs
VDD, M6    11    0.032      10.8       whole width        every 40 rows, from y = 3.915 um
VSS, M6    11    0.032      10.8       whole width        every 40 rows, from y = 9.315 um
========== ===== ========== ========== ================== ================================

.. include:: integration_latency_base.rst

The sign-off figures of release 1.4 (run record "Deadline mends, releases
1.4 and 1.5") against release 1.3's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - setup, hold (ps)
     - +56.2, +11.1
     - +52.6, +12.3
   * - power at TT, workload (mW)
     - 55.8
     - 56.1
   * - IR drop from the feed points, VDD and VSS
     - 5.21%, 6.93%
     - 1.50%, 1.41%
   * - top level's share of the 3% (mV)
     - none left
     - 7.0 on each rail
