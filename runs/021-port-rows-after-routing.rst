021 Port rows after routing
===========================

The routed trial of run 020 left the bus rows up to 12.4 ps late at SS,
against the specification's 10 ps. The rows had met their tolerance after the
clock tree, and the routed tree moved them. The ECO stage's balancing then
stopped at 12.3 ps on one leaf::

  size_port_branches: clk port rows end 12.3 ps from the mean at u_bus.north_row[1]$_DFF_P_/CLK

The rows lie near the clock root, so their clock paths hold little wire and
the balancing had made up the difference with a delay buffer ahead of each
early leaf. Cell delay grows more from FF to SS than wire delay does, so
such a branch is late at SS and early at FF. The leaf of ``north_row[1]``
read +12.3 ps at SS and +0.6 ps at FF, with a BUFx6f delay ahead of a
BUFx12f leaf. The balancing kept a delay buffer chosen on the tree's
estimated wires and only resized the leaf after routing. A leaf with 15 bus
registers (+11.2 ps at SS, -3.1 ps at FF) had no delay buffer, and the
branch sizing above it could not move it without moving others.

Two changes went into the ECO stage's balancing, both run on a copy of the
routed database of run 020. First, a leaf outside the tolerance that has a
delay buffer tries every delay size again, the larger leaf sizes among them,
and then the leaf without its delay buffer. That brought the rows within
10 ps, but the branch sizing upsized or downsized buffers above the rows
that also clock other registers, and the skew at SS rose from 51.1 to
60.5 ps. Second, a branch is now sized for the rows only where every
register below it stays between the clock's earliest and latest arrival at
each corner.

.. list-table::
   :header-rows: 1

   * - Own clock tree check
     - Run 020
     - Delay buffers retried
     - And branch sizing held in the spread
   * - bus rows, SS
     - -0.6 to +12.4 ps
     - -0.4 to +7.7 ps
     - -2.5 to +6.8 ps
   * - bus rows, FF
     - -7.9 to +0.7 ps
     - -7.1 to +0.7 ps
     - -6.0 to +4.8 ps
   * - profile rows, SS and FF
     - +2.4 to +7.7, -6.4 to -1.2 ps
     - -3.0 to +6.5, -6.3 to -4.2 ps
     - +1.6 to +5.3, -7.9 to -3.8 ps
   * - clk skew with the SRAM pins, SS
     - 51.1 ps
     - 60.5 ps
     - 51.3 ps
   * - verdict
     - FAIL (rows)
     - FAIL (skew)
     - PASS

The flow's setup and hold after the ECO stage stayed at +29.1 and +7.7 ps.
