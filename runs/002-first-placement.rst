002 First placement
===================

The first placement of the full design met setup at the slow corner with
21.3 ps to spare and left no negative slack, with 62.4% utilization. The
worst path was a lane multiplier::

  Startpoint: u_lane[3].u_fit.height_pipe[163]$_DFF_P_
  Endpoint: u_lane[3].u_fit.g_height[1].u_mult.low_product[29]$_DFF_P_
  757.7   data arrival time
   21.3   slack (MET)

The floorplan check then failed on the bus column. The placer had put 26
repair buffers of other logic into the column, and every one of the 560
buffers at the bus ports lay outside it, about 20 um west of its pin (for
example ``input10228`` on ``bus_in_data[0]`` at x 111.4 um, against a column
from 130.7 um to 160.7 um). New buffers belong to no group, so the exclusive
region neither held them in nor kept them out.

The placement stage now runs a fence step before each legalization. A buffer
or inverter whose every connection is a bus pipeline cell or a bus port joins
the bus group, and a port buffer is first moved to its pin. Any other cell in
the column is moved to the column's nearer side. Run 003 shows the first
attempt at this.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
   * - WNS
     - +21.3 ps
   * - TNS
     - 0
   * - placed cells
     - 160,762 (24,430 um²)
   * - SLVT share
     - 9.7%
   * - cells of other logic in the bus column
     - 26
   * - bus port buffers outside the column
     - 560 of 560

The placed area over the synthesized area, 24,430 / 21,888 = 1.116, is the
growth that the floorplan stage now assumes (``placed_growth`` of 1.12).
