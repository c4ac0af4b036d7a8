Runs
====

One line for each run that decided something. Timing is at SS with 5% OCV
and 33 ps of setup uncertainty, in ps, with ideal clocks before the clock
tree. Overflow is that of global routing, a trial one before routing. Area
is that of the standard cells, taps left out.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - grid with M6 straps over the rails
     - floorplan, grid step stopped
     -
     -
     -
     -
     -
     -
     - grid-m6-straps.rst
   * - grid with M7 straps every 10.8 um
     - placement, IR drop estimate 4.64%
     - +6.2
     - 0
     - +31.6
     - 2 edges by 1 track
     - not run
     - 8,108
     - grid-m7-pitch.rst
   * - first placement of the full netlist
     - placement
     - +7.1
     - 0
     - +31.7
     - 4 edges by 1 track
     - not run
     - 8,108
     - place-1.rst
