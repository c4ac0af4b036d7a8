Trial synthesis and the window depth
====================================

The plan sizes the block at about 50,000 standard cells with a window of 32
entries and accepts 24 to 48 entries in steps of eight. We synthesized the
full RTL at each depth (``make synth-depths``) and took the depth whose
instance count, macros included, came nearest 50,000.

.. list-table::
   :header-rows: 1

   * - depth
     - first full synthesis
     - end of the trial netlist
     - flops
     - cell area (um2)
   * - 24
     - 41,895
     - 43,161
     - 8,557
     - 5,984
   * - 32
     - 46,961
     - 49,462
     - 9,170
     - 6,738
   * - 40
     - 52,482
     - 54,416
     - 9,840
     - 7,442
   * - 48
     - 57,905
     - 60,766
     - 10,572
     - 8,259

At the first full synthesis depth 40 was nearest (52,482 against 46,961 at
depth 32, 2,482 and 3,039 away). The RTL then grew by about 1,000 to 2,500
instances a depth: the bench found the sequencer's port and urgency faults,
and the review of the implementation's changes asked for the handshake and
snapshot fixes. At the end of the trial netlist depth 32 is nearest (49,462,
538 away, against 4,416 at depth 40), so ``WINDOW_DEPTH`` stays at the
plan's 32. The counts of the last column come from the RTL of the commit
that keeps urgent lines moving.

The sign-off size check reads 49,350 cells in the synthesized netlist that
the layout uses (buffers and ties aside), against the planned 50,000.
SLVT is 6.0% of instances at depth 32, against the specification's 28%.
