012 Scan port registers
=======================

The sign-off command counts 629 port registers on clk, the flow's balance
599. The difference is the first and last flop of each chain, whose paths
start at ``scan_in`` or end at ``scan_out``. The worst of them in run 011
was the last flop of chain 15, 14.7 ps early at FF::

  0.0147 ns (at most 0.042087), u_intake.u_gate.line_z[4][2]$_DFF_P_/CLK at 0.1539, mean 0.1686

The balance now takes the scan ports' registers too. The clock tree stage
onwards was run again from the placement of run 011, and sign-off was run
with ``--only slack,clocks,electrical,routing``, all of which passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - port registers against the mean, sign-off
     - 14.7 ps
     - 12.8 ps
   * - port registers against the mean, flow, SS
     - -4.4 to +12.8 ps
     - -6.3 to +10.6 ps
   * - port registers against the mean, flow, FF
     - -9.9 to +5.4 ps
     - -10.5 to +12.7 ps
   * - setup slack, func, SS (flow, sign-off)
     - +33.4, +41.6 ps
     - +38.8, +44.7 ps
   * - hold slack, func, FF (flow, sign-off)
     - +6.3, +6.5 ps
     - +5.7, +5.3 ps
   * - clk mean insertion, SS (flow, sign-off)
     - 261.4, 265.6 ps
     - 261.1, 265.2 ps
   * - clk skew (flow at SS, sign-off)
     - 30.1, 31.5 ps
     - 27.0, 29.9 ps
   * - ring_clk mean insertion and skew at SS (flow)
     - 177.8 and 5.4 ps
     - 178.9 and 5.3 ps
   * - cells
     - 106,075
     - 105,904
   * - cell area
     - 16,043 um²
     - 16,016 um²
   * - SLVT share of cells
     - 13.4%
     - 14.5%
   * - wire length (sign-off)
     - 673,409 um
     - 672,802 um
   * - overflow, router markers
     - 0, 0
     - 0, 0

The sign-off figure is now set by ``u_bus.north_row[7]`` at +12.8 ps at SS
and by the first flop of chain 1 at +12.4 ps at FF, so the 10 ps of the
design review's R11 is still missed by 2.8 ps. The ECO stage sizes the
leaves on one extraction and routes again, and the reroute moves the
registers by a few picoseconds. Each leaf also serves both corners with one
size, and the lane trees behind their gate scale differently from the free
tree between SS and FF.

DRC and LVS were not run again on this GDS. The GDS merge is unchanged
since run 011, where both passed.
