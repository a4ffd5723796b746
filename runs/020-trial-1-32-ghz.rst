020 Trial at 1.32 GHz
=====================

The first run of release 2.0 took the release 1.1 function, with the SRAM
clock gates now in the RTL, through the whole flow at a ``clk`` period of
757.57 ps (commit e610c89). Nothing else changed: the outline, pins, macro
places, grid, settings and repair margins are those of release 1.1. The
clock tree stage now feeds each SRAM's own gate from a register leaf's feed
instead of adding a leaf buffer, and the lead limit sizes the gates.

Synthesis estimated the clock missed by 8 ps, its worst path in the lanes'
moment multipliers::

  Note: [FLOW-040] 100202 cells, 16684 of them registers, area 26164.6; the clock of 758 ps is missed by 8 ps
  Endpoint u_lane[1].u_fit.g_row[1].g_col[0].u_mult.high_product[29]$_DFF_P_/D, slack -105.0015, from u_lane[1].u_fit.basis_pipe[369]$_DFF_P_/CLK

Placement with its repair met the period at SS with 17.7 ps to spare, at
15.1% SLVT and 63.06% utilization. The endpoints that lie within 80 ps of
failing, grouped by the units of their start and end registers, show where
the cycle is short.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst slack (ps)
   * - lane basis
     - lane basis
     - 177
     - +17.7
   * - gate basis
     - gate basis
     - 87
     - +17.8
   * - lane fit stages
     - lane moment multipliers (``g_row``, ``g_col``)
     - 584
     - +19.6
   * - bank writer
     - bank writer
     - 15
     - +20.3
   * - lane basis
     - lane fit stages
     - 60
     - +21.4
   * - lane fit stages
     - lane fit stages
     - 218
     - +21.5
   * - gate basis
     - gate
     - 58
     - +22.5
   * - lane fit stages
     - lane height multipliers (``g_height``)
     - 254
     - +24.9
   * - solver issue registers
     - binary32 multiplier
     - 49
     - +25.9
   * - back-projection
     - back-projection
     - 90
     - +26.9
   * - lane fit stages
     - moment accumulators
     - 346
     - +35.6
   * - binary32 adder
     - binary32 adder
     - 5
     - +41.7
   * - solver
     - solver
     - 22
     - +43.7
   * - reciprocal
     - reciprocal
     - 22
     - +50.5

After the clock tree and before its repair the layout read -51.5 ps. The
repairs after the tree resized 40,420 cells, 29,895 of them to another
threshold voltage, and added 2,583 hold buffers; routing added 1,277 more.
The routed layout then passed the sign-off command's layout checks (run with
``--only slack,routing,placement,macros,grid,power,goals,design,bench``)::

  PASS  slack        36 of 36 items passed, 478 s
  PASS  power        4 of 4 items passed, 592 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=65.174 period_ns=0.75757 setup_slack_ns=0.024834 hold_slack_ns=0.007156 ...

The period is therefore met without a new stage, but at a cost that the
plan does not allow. A quarter of the cells are SLVT, twice the share of
release 1.1, and leakage rose with them. Utilization stands 0.64 points
under the area budget, most of it in hold buffers and upsized cells. The
own clock tree check, which now judges the port rows, failed at SS, because
the bus rows could not be brought within 10 ps of the mean while the FF
corner held them early::

  clock_tree: ss clk bus north: 280 registers from -0.6 to +12.4 ps of the mean, FAIL against 10 ps
  clock_tree: ss clk bus south: 280 registers from +0.4 to +10.6 ps of the mean, FAIL against 10 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 019, 841.75 ps)
     - Run 020 (757.57 ps)
   * - setup, hold (sign-off)
     - +38.6, +6.7 ps
     - +24.8, +7.2 ps
   * - power on the workload, SS
     - 61.6 mW
     - 65.2 mW
   * - clock, sequential, combinational
     - 5.5, 11.1, 6.7 mW
     - 6.1, 12.3, 8.5 mW
   * - leakage of the cells and SRAMs
     - 4.5 mW
     - 5.2 mW
   * - SLVT share, routed
     - 12.91%
     - 24.95%
   * - utilization, routed
     - 63.67%
     - 64.36%
   * - routed cells, cell area
     - 105,706, 16,013 um²
     - 110,254, 16,322 um²
   * - clk skew with the SRAM pins, SS (own check)
     - 48.8 ps
     - 51.1 ps
   * - clk port rows, SS (own check)
     - -1.3 to +8.9 ps
     - -0.6 to +12.4 ps

The stages that follow are therefore placed where the table points, to buy
back the threshold voltage and the repair area, and each is named in its
own run.
