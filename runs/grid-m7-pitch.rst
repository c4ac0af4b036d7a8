Grid: M7 strap pitch and the SRAM channels
==========================================

The first full placement had M7 straps of 0.288 um with a VDD and VSS pair
every 10.8 um. A static IR drop estimate on it (every input toggling at 0.1,
the SRAMs at their Liberty power, 39 mW at 0.63 V, fed along every M7 strap)
gave 4.64% on VDD, against the specification's 3%:

.. code-block:: text

   Worstcase IR drop: 2.92e-02 V
   Percentage drop  : 4.64 %

The drop was low everywhere but in the upper row's first SRAM channel, where
the head buffers and write drivers of two rings sit in 14 um rows. Only one
VDD strap crossed that channel, at 25.55 um, so the VDD rails ran 8.3 um to
the channel's east end fed from one side. The worst pins were at
(33.0, 120.2) um, the densest spot of the channel.

Straps on a finer pitch feed every channel row from both ends. Trial grids on
the same placement:

.. list-table::
   :header-rows: 1

   * - M7 straps
     - VDD drop
     - VSS drop
     - M7 tracks taken
     - trial route usage
   * - 0.288 um, pair every 10.8 um
     - 4.64%
     - 1.95%
     - 5.9%
     - 18.9%
   * - 0.288 um, pair every 5.4 um
     - 1.76%
     - 0.85%
     - 11.6%
     - 20.1%
   * - 0.16 um, pair every 5.4 um
     - 1.92%
     - 1.36%
     - about 9%
     - 19.3%
   * - 0.16 um, pair every 7.2 um
     - 1.67%
     - 2.68%
     - about 7%
     -

The grid now has 0.288 um straps in a pair every 5.4 um. It keeps the most
margin on both nets, for the top level's share of the drop, and the trial
route still has no layer above 26%. On the new placement the estimate is 1.46%
on VDD and 0.82% on VSS.
