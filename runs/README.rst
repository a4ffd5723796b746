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

From run 006 on, the design is routed. Setup is then read at SS and hold at
FF, on extracted wires with the clock trees built. Overflow is the total of
the global router's final congestion table, and the DRC count is the number
of markers that the router's checker leaves on the final database. Area is
then the routed standard-cell area, without taps, fill and macros.

The pictures ``norfork_rpt_placed.png`` and ``norfork_rpt_routed.png`` are
drawn by ``make image`` and ``make route_image`` (``flow/image.tcl``) from the
placed layout of run 012 and the routed layout of run 017, and
``norfork_rpt_routed_1_1.png`` by the make target of release 1.1 from its
layout of run 019, ``norfork_rpt_routed_2_0.png`` by ``make route_image``
from the release 2.0 layout of run 024, and ``norfork_rpt_routed_2_1.png``
the same way from the release 2.1 layout of run 028, each scaled to 540
pixels wide.

Runs 018 and 019 are the release 1.1 ECO on the routed database of run 017,
read the same way. Area then includes the gates and the hold buffers of the
ECO. From run 020 on, the rows are release 2.0 and 2.1 at 757.57 ps, read as
from run 006 on, with the flow's setup and hold after the ECO stage.

``release_1_0.md5`` holds the checksum of the routed netlist of release 1.0
(run 017), and ``release_1_0_pins.json`` the pins of its abstract, which
``make lef_pins`` compares with the abstract of a build.
The sign-off command's figures of its whole runs are kept in
``runs/signoff.csv`` (written by ``signoff run --record``).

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
   * - 006 first route
     - 2
     - GDS
     - +9.2
     - 0
     - +0.3
     - 71
     - 0
     - not read
   * - 007 bus port chains
     - 2
     - GDS
     - +14.0
     - 0
     - +7.4
     - 0
     - 0
     - not read
   * - 008 port register balance
     - 2
     - GDS
     - +19.7
     - 0
     - +3.7
     - 0
     - 0
     - 16,010
   * - 009 port tolerance of 2 ps
     - 2
     - GDS
     - +21.0
     - 0
     - +5.4
     - 0
     - 0
     - 15,996
   * - 010 SRAM clock lead
     - 2
     - GDS
     - +10.1
     - 0
     - +5.9
     - 0
     - 0
     - 15,995
   * - 011 setup margin
     - 2
     - GDS
     - +33.4
     - 0
     - +6.3
     - 0
     - 0
     - 16,043
   * - 012 scan port registers
     - 2
     - GDS
     - +38.8
     - 0
     - +5.7
     - 0
     - 0
     - 16,016
   * - 013 RTL freeze
     - 2
     - GDS (layout of 012)
     - +38.8
     - 0
     - +5.7
     - 0
     - 0
     - 16,016
   * - 015 power grid
     - 2
     - GDS
     - +31.5
     - 0
     - +7.3
     - 0
     - 0
     - 15,850
   * - 016 port rows and scan enable
     - 2
     - GDS
     - +31.7
     - 0
     - +6.3
     - 0
     - 0
     - 15,960
   * - 017 port reference and SRAM clock lead
     - 2
     - GDS
     - +33.1
     - 0
     - +6.8
     - 0
     - 0
     - 15,987
   * - 018 SRAM clock gates
     - 2
     - GDS (ECO on 017)
     - +33.1
     - 0
     - +6.9
     - 0
     - 0
     - 16,013
   * - 019 release 1.1 sign-off
     - 2
     - GDS (ECO on 017, rebuilt)
     - +33.1
     - 0
     - +6.9
     - 0
     - 0
     - 16,013
   * - 020 trial at 1.32 GHz
     - 2
     - GDS
     - +27.8
     - 0
     - +7.6
     - not kept
     - 0
     - 16,322
   * - 023 release 2.0 sign-off
     - 2
     - GDS
     - +25.5
     - 0
     - +7.2
     - 0
     - 0
     - 16,202
   * - 024 release 2.0 sign-off, clock skew closed
     - 2
     - GDS
     - +33.4
     - 0
     - +4.2
     - 0
     - 0
     - 16,222
   * - 025 trial A, three threshold voltages on the 2.0 RTL
     - 2
     - GDS
     - +1.1
     - 0
     - +7.7
     - not kept
     - 0
     - 16,540
   * - 026 trial C, group clock gates on a tree of their own
     - 2
     - GDS
     - -22.6
     - -461.8
     - +8.7
     - 0
     - 0
     - 16,611
   * - 027 release 2.1 sign-off
     - 2
     - GDS
     - +0.6
     - 0
     - +8.2
     - 0
     - 0
     - 16,559
   * - 028 release 2.1 clock tree repair and sign-off
     - 2
     - GDS
     - +6.2
     - 0
     - +8.6
     - 0
     - 0
     - 16,538
   * - 029 armed-start bench, CI on commit cbe9af0 (layout of release 2.1
       rebuilt)
     - 2
     - GDS
     - +6.2
     - 0
     - +8.6
     - 0
     - 0
     - 16,538
