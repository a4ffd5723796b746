001 First synthesis
===================

The first synthesis of the complete RTL, with ``LANES`` at 4, gave far more
cells than planned. Synthesis reported::

  Note: [FLOW-040] 152823 cells, 25089 of them registers, area 33927.1; the
  clock of 842 ps is met with 0 ps to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run 001
   * - cells
     - about 98,000 (84,000 in the requirements)
     - 152,823
   * - registers
     -
     - 25,089
   * - standard-cell area
     - about 11,800 um²
     - 21,888 um²
   * - area per cell
     - 0.12 um²
     - 0.143 um²

The floorplan stage sizes the core from this area, so the outline grew from
the planned 233 um by 166 um to about 291 um by 207 um. Because the count is
above the size at which the sign-off command fits this machine (about 110,000
cells on ASAP7), the RTL was also synthesized with ``LANES`` at 2, which gave
97,751 cells (run 005). Two lanes come nearer the estimate of 84,000 that
chooses the lane count.

Synthesis times its own netlist against the constraints without the layout
estimate as well, and that report read -210 ps (a lane multiplier, from
``u_lane[3].u_fit.basis_pipe`` to ``u_lane[3].u_fit.g_row[3].g_col[0].u_mult.low_product``).
Placement met that path (run 002), so the figure that counts is the placed one.

An earlier trial in which the solver was not yet written, and stood in as a
stub, gave 157,033 cells. It is not a run of the design and is not counted.
