004 Bus row bands
=================

With one region for the whole bus column, the placer pulled the north flop
row toward the tap that reads it. The north row spread over most of the die
height, far from the north pins that it captures from.

.. list-table::
   :header-rows: 1

   * - Row
     - y in run 003 (min, median, max)
     - y in run 004 (min, median, max)
   * - north (``u_bus.north_*``)
     - 80.5, 155.3, 205.5 um
     - 164.4, 166.6, 204.7 um
   * - middle (``u_bus.middle_*``)
     - 15.9, 105.0, 122.6 um
     - 43.2, 100.4, 163.9 um
   * - south (``u_bus.bus_out_*``)
     - 1.1, 4.1, 13.2 um
     - 1.1, 11.1, 27.3 um

The column is now three exclusive regions: the north band level with the
north banks, the south band level with the south banks and the middle band
between them. Each row's flops are found by their RTL names, which the
floorplan settings list, and the floorplan stage stops if a row matches no
cell. Buffers that serve only the bus join the band of the row that drives
them. Setup improved a little, from +26.6 ps to +28.1 ps, with TNS 0 and
62.3% utilization.

The worst paths are all inside the lanes and the intake, with bank and port
paths far from critical::

  u_lane[3].u_fit.g_row[0].g_col[0].u_mult.low_product[30]$_DFF_P_/D  28.1 (MET)
  u_lane[0].u_fit.profile_low[95]$_DFF_P_/D                          29.2 (MET)
  u_intake.u_gate.product_hi[2][22]$_DFF_P_/D                        30.0 (MET)

The middle row still spreads over 120 um of height, since nothing pins it to
mid-height. That matters for the bus latency only through the clock tree,
which is not built yet.

The constraints were read by the sign-off command's early run
(``signoff run ... --early``) on the placed DEF of the run just before this
one, with a scratch design description in ``build/``, since the repository has
none yet. Lock, taps, ``sdc``, ``constrained`` and ``exceptions`` passed in
both modes at all three corners, with one note::

  PASS  constrained  19 of 19 items passed, 320 s
        note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n

Slack, clocks and electrical checks are left to a whole run after the clock
tree, and were not run.
