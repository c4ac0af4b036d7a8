Constraints, technology and synthesis
-------------------------------------

Dalby-DFS runs on three clocks that have no fixed phase to each other, and it
is timed in two modes: functional use and scan shift. The sign-off constraints
are ``constraints/dalby_dfs_func.sdc`` and ``constraints/dalby_dfs_shift.sdc``,
written in ps and fF. Synthesis and the layout flow read
``constraints/dalby_dfs_layout.sdc``, which sources the functional file with
its case analysis left out (below).

Clocks and modes
~~~~~~~~~~~~~~~~

============ ============ ============== =============== ======================
clock        port         ``func``       ``shift``       uncertainty
============ ============ ============== =============== ======================
``core_clk`` ``core_clk`` 1111 ps        10000 ps        setup 33 ps, hold 8 ps
``pix_clk``  ``pix_clk``  1683 ps        10000 ps        setup 33 ps, hold 8 ps
``ring_clk`` ``ring_clk`` 10000 ps       10000 ps        setup 33 ps, hold 8 ps
============ ============ ============== =============== ======================

In ``func`` the sign-off holds ``scan_en`` and ``test_mode`` at 0 by case
analysis. The layout variant reads the functional file with
``set_case_analysis`` turned into a no-operation, so both inputs stay free in
synthesis and layout. We want that on purpose. With ``scan_en`` free the path
from one scan flop's QN to the next scan input is timed at the core period,
and the layout repairs hold on every chain, and with ``test_mode`` free the
reset bypass gets a buffer tree that meets the core period. Everything else
in the two files is the same, so a budget or exception is written once.

In ``shift`` every clock runs at 10 ns, ``scan_en`` and ``test_mode`` are held
at 1, every clock gate is open, the SRAM chip enables are low, and each
domain's flops take their reset straight from its port. No chain crosses a
domain (chains 0 to 13 on ``core_clk``, 14 on ``pix_clk``, 15 on
``ring_clk``), and the three clocks stay unrelated in shift too.

Both modes derate every cell and net by 5% early and late. The two SRAM
macros come with a typical view only, which stands in at the slow and the
fast corner. Their cell delays are derated by 10% instead, and their setup
and hold values are raised by 10% (``-cell_check``, with the early factor
for hold, because the timer scales a hold value by it). Releases 1.0 to 1.3
derate the delays only. Any slack that rests on an SRAM path is
therefore an estimate.

Port budgets
~~~~~~~~~~~~

A budget is the part of the period that the neighbour uses outside the pin.
It counts from the mean clock arrival at the port registers, with a
``BUFx2_ASAP7_75t_L`` driving every input and 5 fF on every output. The
remainder, less the setup uncertainty, is ours: for the bank events that is
1111 - 555 - 33 = 523 ps from the pin to the port register's setup, and for
the command port 1111 - 445 - 33 = 633 ps from the port register's clock to
the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - ports
     - clock
     - ``func`` in
     - ``func`` out
     - ``shift``
   * - ``mc_cmd_ready``
     - ``core_clk``
     - 445 ps
     -
     - as ``func``
   * - ``mc_cmd_valid``, ``mc_cmd_data``
     - ``core_clk``
     -
     - 445 ps
     - as ``func``
   * - ``mc_evt_*``
     - ``core_clk``
     - 555 ps
     -
     - as ``func``
   * - ``dp_*``
     - ``pix_clk``
     - 760 ps
     -
     - as ``func``
   * - ``rr_in_*``, ``rr_out_*``
     - ``ring_clk``
     - 5000 ps
     - 5000 ps
     - as ``func``
   * - ``scan_in``, ``scan_out`` bits 0 to 13
     - ``core_clk``
     - 555 ps
     - 555 ps
     - 5000 ps
   * - ``scan_in``, ``scan_out`` bit 14
     - ``pix_clk``
     - 841 ps
     - 841 ps
     - 5000 ps
   * - ``scan_in``, ``scan_out`` bit 15
     - ``ring_clk``
     - 5000 ps
     - 5000 ps
     - 5000 ps
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 555 ps
     -
     - held at 1

Every minimum delay is 0, which keeps the hold check of each clocked port. The scan
ports take half the period of their chain's clock in both modes. In shift the
functional ports keep their functional budgets, which leaves them ample room
at 10 ns. ``scan_en`` and ``test_mode`` are timed to ``core_clk`` only where
they are free, in synthesis and layout. Sign-off holds them constant in both
modes.

Exceptions
~~~~~~~~~~

There is no false path without a bound. Every asynchronous input and every
crossing keeps a maximum delay that ignores clock latency, and loses only its
hold check, because hold has no meaning between clocks without a fixed
phase.

================================== ============= ============= =====================================
paths                              ``func``      ``shift``     reason
================================== ============= ============= =====================================
``pix_clk`` to ``core_clk``        1111 ps       10000 ps      snapshot request through a
                                                               synchronizer, data held still
``core_clk`` to ``pix_clk``        1111 ps       10000 ps      snapshot acknowledge through a
                                                               synchronizer
``ring_clk`` to ``core_clk``       1111 ps       10000 ps      register request through a
                                                               synchronizer, request word held still
``core_clk`` to ``ring_clk``       1111 ps       10000 ps      acknowledge and response word, and
                                                               the core reset seen by the ring node
``core_rst_n``                     1111 ps       10000 ps      clears the synchronizer's first
                                                               two flops only
``pix_rst_n``                      1683 ps       10000 ps      as above
``ring_rst_n``                     10000 ps      10000 ps      as above
``strap_node_id``                  10000 ps      10000 ps      tied at the top level
================================== ============= ============= =====================================

Each crossing is bounded to one period of ``core_clk``, the faster clock of
every pair. The bound is what keeps a handshake honest: the core copies the
pixel snapshot two to three core cycles after the request was launched, and
the snapshot data must have settled by then. One core period leaves more
than a cycle of margin.

The ``test_mode`` and scan paths into the ``pix_clk`` and ``ring_clk``
registers fall under the ``core_clk`` pairs in the flow, because both inputs
are timed to ``core_clk`` there.

Crossings
~~~~~~~~~

``signoff/dalby_dfs.crossings.toml`` lists every crossing and asynchronous
input for the sign-off's crossing check. The synchronizer on each request and
acknowledge is ``dfs_sync_bit`` (two flops), and each data word crosses as a
qualified word: it stands still while the request or acknowledge that
enables its capture is high.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - source
     - scheme
     - captured in
   * - ``u_pix_capture.req``
     - synchronizer
     - ``core_clk``
   * - ``u_pix_capture.ack_n``
     - synchronizer
     - ``pix_clk``
   * - ``u_pix_capture.held``
     - qualified
     - ``core_clk``
   * - ``u_ring_node.reg_req``
     - synchronizer
     - ``core_clk``
   * - ``u_regs.reg_ack``
     - synchronizer
     - ``ring_clk``
   * - ``u_ring_node.reg_write``, ``word_addr``, ``word_data``
     - qualified
     - ``core_clk``
   * - ``u_regs.reg_error``, ``reg_rdata``
     - qualified
     - ``ring_clk``
   * - ``core_rst_n``, ``pix_rst_n``, ``ring_rst_n``
     - reset
     - own domain (``core_rst_n`` also in ``ring_clk``)
   * - ``strap_node_id``
     - static
     - ``ring_clk``

The reset entry holds in ``func`` only. In ``shift`` the bypass of
``test_mode`` takes each reset port straight to its domain's flops, and a
separate entry records that the tester changes the resets only while the
clocks stand still.

The check traces the raw reset through logic, with ``test_mode`` at 0. The
bypass in ``dfs_reset_sync`` is therefore written as
``assert_sync | (test_mode & arst_n)``. In test mode the pin then releases
the domain at once, and the output falls after the second edge after the pin
falls, when the retiming flops have taken the cleared value, so the domain
clears at the third edge, as in functional mode. A multiplexer was built by
synthesis with its
consensus term (to keep the output free of glitches from the asynchronous
inputs), and through that term the raw reset still reached all 7,333 flops
and clock-gate enables of the core domain with ``test_mode`` at 0.

Technology setup
~~~~~~~~~~~~~~~~

The product's stack ends at M7. ``flow/setup_platform.py`` copies the kit's
ASAP7 platform to ``build/platform/asap7`` and only removes from the copy.
What it removes is listed below, and the script stops with an error if any
of these is not where it expects it. A changed kit cannot pass silently.

================================= ==========================================
file                              removed
================================= ==========================================
technology LEF                    layers M8, M9, Pad and cuts V7, V8, V9,
                                  vias VIA78, VIA89, VIA9Pad, via rules
                                  M8_M7, M9_M8, Pad_M9
``openRoad/make_tracks.tcl``      tracks of M8, M9 and Pad
``setRC.tcl``                     resistance of V7 and V8
================================= ==========================================

The reduced technology LEF is written as ``lef/asap7_tech_7m.lef``, the kit's
own file is deleted from the copy, and ``config.mk`` and the KLayout
technology point at the new name. The routing settings already end at M7
(``MAX_ROUTING_LAYER``), the global router's adjustments follow the layer
range, and no power grid script of the copy names a removed layer. The
script checks all three. It then reads the reduced LEF, the cell LEFs and
the two SRAM LEFs in OpenROAD, builds a small floorplan, sources the tracks
and RC settings, and requires M7 to be the top routing layer. The kit's DRC
and LVS decks are used unchanged.

Synthesis
~~~~~~~~~

The design is synthesized flat for the slow corner (SS, 0.63 V, 100 C) from
the LVT, RVT and SLVT libraries, with the SRAM macros' typical views read
last. The functional constraints set the clock and the port budgets.

Some cells are barred. DFFHQx4 and DFFLQx4 have no scan twin, and the layout
swaps each DFFHQN for the SDFH of the same drive. These two must not
appear. Latches, negative-edge flops and scan flops are barred as well, and
so are the sub-x1 cells, which crowd M1 pin access. The only flops with an
asynchronous reset are the DFFASRHQNx1 cells of the reset synchronizers,
which stay out of the chains.

Every register of the RTL keeps its name and polarity in the netlist, also a
constant one or a twin of another. This costs a few percent of cells, and it
is what lets the sign-off's comparison with the RTL and the scan swap find
every register. Clock gates are never inferred, and every gate that the RTL
instantiates is kept, also one whose enable is constant.

The instance counts of trial syntheses at the four window depths are below.
Instances include the ten macros, and the area is that of the standard cells
alone, before scan. The counts come from the RTL at the end of the trial
netlist (the trial synthesis record in the runs gives the first full
synthesis as well, about 1,000 instances fewer at each depth). They rank the
depths rather than fix the final size.

============ =========== ========= ============ ========= ==========
depth        instances   flops     clock gates  SLVT      area
============ =========== ========= ============ ========= ==========
24           43,161      8,557     154          6.0%      5,984 um2
32           49,462      9,170     170          6.0%      6,738 um2
40           54,416      9,840     186          4.9%      7,442 um2
48           60,766      10,572    202          4.6%      8,259 um2
============ =========== ========= ============ ========= ==========

Depth 32 comes nearest the planned 50,000 instances. Each step of eight
entries adds about 5,600 instances and 650 flops. SLVT stays well under its
limit of 28% of instances, which ``scripts/vt_mix.py`` checks on every
netlist that synthesis writes. At depth 32 the standard cells take
6,738 um2, close to the plan's first estimate of 6,600 um2.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The sign-off constraints can't be given to the top level as they are. They
source ``/opt/signoff/sdc.tcl`` and take the reference of every port budget
from its ``at_mean_arrival``, which names the register clock pin nearest the
clock's mean arrival once the tree is built. The top level has neither. We
therefore deliver stand-alone files, one for each mode and corner
(``dalby_dfs_func_slow.sdc``, ``dalby_dfs_shift_fast.sdc`` and so on).
``make views`` writes them with ``scripts/write_handoff_sdc.py``, and
``make handoff`` copies them with the other views into
``build/handoff/dalby_dfs``.

The generator runs in OpenROAD on the delivered netlist and the SPEF and
Liberty files of one corner, with the cell and SRAM LEFs read so that the SRAM
clock pins stay out of the mean, as they do in sign-off. It runs the sign-off
file statement by statement. Comments and constraints are copied, Tcl
variables are written out as the ports and pins they hold, and the sourced
file becomes a plain ``set_propagated_clock [all_clocks]``. Every budget keeps
its ``-reference_pin``, now naming the pin itself, for example
``-reference_pin [get_pins {u_pix_capture.port_line[8]$_DFF_P_/CLK}]``, with
the mean arrival in a comment above it. The pin nearest the mean is often a
different one at each corner and in each mode, and it changes with every
layout. This is why there is one file for each mode and corner, and why the
files are regenerated for a new layout and never edited. Note that sign-off
extracts the layout again and can pick other registers near the mean than the
delivered SPEF gives. The files follow the delivered SPEF. The first lines of
each file name the generator, the constraints and the routed DEF with their
SHA-256, and the SPEF of the corner.

``scripts/check_handoff_sdc.py``, which ``make handoff`` runs, checks each
file in two steps. It reads the file alone in OpenSTA with the delivered
netlist, SPEF and Liberty, and fails on any warning or error while reading.
Only STA 1212, which the ASAP7 libraries give for a timing group on an output
pin, is left out. It then times the same netlist and SPEF once with the
hand-off file and once with the files that sign-off reads for the mode (from
``signoff/dalby_dfs.toml``), with a built tree and propagated clocks, and it
compares the worst setup and hold slack of every port, which is that of the
worst path starting at an input or ending at an output. A clock port, and a
port that case analysis holds constant, has no such path. Both runs have
recovery, removal and clock-gating checks on, and each writes a table of port
slacks beside its log.

============================== ==============================================
result                         the check fails when
============================== ==============================================
file                           the file is missing
standalone                     the header is missing, or the file sources a
                               file, names an arrival procedure or reads the
                               environment
read                           OpenSTA warns or stops while reading
signoff                        the sign-off constraints can't be timed
setup, hold                    a port's slacks differ by more than 1 ps, or
                               a port has a slack in one run only
============================== ==============================================

Both runs time with OpenSTA, so a correct file matches to the last digit.
The 1 ps tolerance only leaves room for rounding, while a lost budget,
exception or case analysis moves some port by far more. The bad case
(``make handoff-check-cases``) applies ``tests/cases/handoff_sdc_bad.sed`` to
the functional file of the slow corner. It adds a stray ``source`` of the
arrival procedures and moves the setup budget of ``mc_cmd_ready`` from 445 ps
to 450 ps, and the check must fail exactly ``standalone`` and ``setup``, as
listed in ``tests/cases/handoff_sdc_bad.expected``. The views check also
requires every hand-off file to be present, to begin with the generated
header, to source nothing and to name no arrival procedure or environment
variable.

The hand-off files keep the block's own boundary, a ``BUFx2_ASAP7_75t_L`` on
every input and 5 fF on every output, so that they reproduce the slacks of
sign-off. They belong to the netlist and SPEF of the same layout.
