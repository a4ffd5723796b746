005 Two lanes
=============

The same RTL with ``LANES`` at 2 was synthesized and placed beside the
four-lane build (``make place LANES=2 BUILD=build/flow_lanes2``), because
the four-lane count of run 001 is above the size that the sign-off command
fits on this machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes (run 004)
     - 2 lanes (run 005)
   * - synthesized cells
     - 152,043
     - 97,831
   * - placed cells (without taps)
     - 159,677
     - 102,874
   * - placed cell area
     - 24,358 um²
     - 15,891 um²
   * - die
     - 290.844 x 207.360 um
     - 254.934 x 181.440 um
   * - utilization
     - 62.3%
     - 62.7%
   * - WNS
     - +28.1 ps
     - +41.0 ps
   * - SLVT share
     - 14.1%
     - 15.0%

Both meet setup at placement, with the row bands of run 004 in both. A
first two-lane placement, before the bands, read +23.4 ps. The first two-lane
synthesis gave 97,751 cells; the figures above are from a later synthesis of
slightly changed RTL. The lane count is fixed in the RTL and the
Makefile (``LANES``), and the flow takes either without change.

``LANES`` is set to 2 from here on, in the RTL's default and in the
Makefile. The specification takes the lane count whose first synthesis
comes nearest the 84,000-cell estimate, and 97,831 cells is nearer than
152,043. Two lanes also keep the design inside the size that the sign-off
command runs on this machine (about 110,000 cells). The latency bound at two
lanes is 31,200 cycles. The four-lane build stays available as
``make place LANES=4 BUILD=build/flow_lanes4`` for the latency comparison.
