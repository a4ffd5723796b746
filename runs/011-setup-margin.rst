011 Setup margin
================

The setup repairs after the clock tree and on global routes now aim at
+15 ps (``setup_margin``) instead of zero. Without a margin the repair on
global routes gave every picosecond above zero back for area and leakage,
and the final slack wandered between +10 and +21 ps from one run to the
next with the same placement.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - Run 010
     - Run 011
   * - setup WNS, SS
     - +10.1 ps
     - +33.4 ps
   * - hold WNS, FF
     - +5.9 ps
     - +6.3 ps
   * - cells
     - 105,635
     - 106,075
   * - cell area
     - 15,995 um²
     - 16,043 um²
   * - SLVT share of cells
     - 10.0%
     - 13.4%
   * - utilization
     - 63.63%
     - 63.74%
   * - clk insertion, mean and max at SS
     - 261.4 and 272.8 ps
     - 261.4 and 275.9 ps
   * - clk skew, SS and FF
     - 27.2 and 28.7 ps
     - 30.1 and 29.2 ps
   * - ring_clk insertion and skew at SS
     - 180.1 and 5.3 ps
     - 177.8 and 5.4 ps
   * - port registers against the mean, SS
     - -4.8 to +11.4 ps
     - -4.4 to +12.8 ps
   * - port registers against the mean, FF
     - -10.0 to +2.4 ps
     - -9.9 to +5.4 ps
   * - wire length
     - not read
     - 674,479 um
   * - router markers, overflow
     - 0, 0
     - 0, 0

The worst setup paths are now spread over the intake's gate and the lanes'
basis and multipliers::

  u_intake.u_gate.u_basis.s3_n1[25]$_DFF_P_/D                       33.4 (MET)
  u_lane[0].u_fit.u_basis.s3_n2[25]$_DFF_P_/D                       35.7 (MET)
  u_lane[0].u_fit.g_row[2].g_col[2].u_mult.high_product[14]$_DFF_P_/D 36.4 (MET)

The margin cost 48 um² of cells and 3.4 points of SLVT share, which stays
well under the specification's 32%. The port registers still miss the
10 ps of the design review's R11 by up to 2.8 ps in the flow's own
extraction (``u_bus.north_row[7]`` at +12.8 ps at SS). The ECO stage sizes
their leaves on one extraction and then routes again, and the reroute moves
them by a few picoseconds.

The sign-off command was run on this database with the same checks as in
run 008 (placement, macros, grid, routing, antenna, parasitics, slack,
clocks, electrical, drc and lvs). All passed, and antenna is N/A::

  PASS  drc          3 of 3 items passed, 453 s
        note: 42032 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  slack        36 of 36 items passed, 519 s
  PASS  clocks       16 of 16 items passed, 1122 s
  figures: ... cell_area_um2=16043 wire_length_um=6.7341e+05 ... setup_slack_ns=0.041551 hold_slack_ns=0.006545

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (finish stage)
     - Sign-off
   * - setup slack, func, SS
     - +33.4 ps
     - +41.6 ps
   * - hold slack, func and shift, FF
     - +6.3 ps
     - +6.5 ps
   * - clk mean insertion, SS and FF
     - 261.4 and 165.1 ps
     - 265.6 and 168.6 ps
   * - ring_clk mean insertion, SS
     - 177.8 ps
     - 186.7 ps
   * - clock skew
     - 30.1 ps (clk, SS)
     - 31.5 ps
   * - port registers against the mean
     - 12.8 ps
     - 14.7 ps (``port_skew_ns``)
   * - clock slew at the registers
     - not read
     - 31.3 ps

Power, IR drop, the logic checks and the function checks were not run.
