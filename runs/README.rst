Runs
====

Each row is one run of the flow on the full design. Runs that decided
something have a record of their own, named by their number. Timing is at the
SS corner with the functional constraints, scan flops and clock gates in
place, 5% derates and the clock uncertainty, on wires estimated from the
placement and with ideal clocks, since no clock tree is built yet. Hold is
read the same way and means little before the tree. Overflow and DRC count
stay empty until the design is routed. Area is the placed standard-cell area,
without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um²)
   * - 001 first synthesis
     - 4
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 21,888 (synthesis)
   * - 002 first placement
     - 4
     - placement
     - +21.3
     - 0
     - +22.7
     - not routed
     - not routed
     - 24,430
   * - 003 bus fence regression
     - 4
     - placement
     - -337.0
     - -2,972.8
     - not read
     - not routed
     - not routed
     - not read
   * - 004 bus row bands
     - 4
     - placement
     - +28.1
     - 0
     - +12.6
     - not routed
     - not routed
     - 24,358
   * - 005 two lanes
     - 2
     - placement
     - +41.0
     - 0
     - +18.7
     - not routed
     - not routed
     - 15,891
