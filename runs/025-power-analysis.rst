025 Power of release 2.0, and three threshold voltages
=====================================================

Release 2.1 brings the power of the 2.0 macro down at the same period. This
record splits the 2.0 power of run 024 by unit and cell kind, and measures
the first lever, RVT cells with a recovery stage after routing, on a trial
layout of the 2.0 RTL.

Release 2.0
-----------

The table is summed by ``scripts/power_table.py`` from the power check's
instance table of run 024 (SS, the bench's workload, 757.57 ps). Units are
the top's instances by register name. Synthesis keeps only register names,
so most combinational cells and the whole clock tree count under flat
names. Leakage is shown within each figure. The check's total of 63.3 mW
adds the specification's fixed SRAM figures (35.2 mW) to the 28.1 mW below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Power (mW)
     - Leakage (mW)
   * - registers
     - 12.165
     - 0.467
   * - clock tree
     - 5.992
     - 0.303
   * - clock gates (20)
     - 0.021
     - 0.001
   * - combinational
     - 6.837
     - 1.317
   * - SRAMs (Liberty)
     - 3.083
     - 2.320
   * - all
     - 28.097
     - 4.408

By unit, the registers that load in every cycle cost most: the intake's
bank writers 1.81 mW on 1,345 flops, its gate 1.20 mW on 706, its
back-projection 0.86 mW on 528 and its tap 0.27 mW on 178 (4.15 mW on
2,778 flops with the frame control), the bus rows 1.88 mW on 840, the emitter
0.92 mW on 688 and the configuration 0.58 mW on 419, against 2.38 mW on
7,828 flops for the gated lanes. The architecture's plan estimates the
levers at 1.4 mW in the intake, 0.8 mW in the emitter, 0.5 mW in the
configuration, 0.6 mW in the bank writers, 1.5 mW in the clock tree and
1.0 mW of leakage.

Threshold voltages (trial A)
----------------------------

RVT joins LVT and SLVT in synthesis and in every repair. Synthesis then
maps 64% of the cells to RVT (64,150 of 100,811) and 12.4% to SLVT. The
kit holds a second RVT FF library of simple gates (dated 250407) beside the
one that the platform reads, which the first finish step loaded as well
(``STA-9719``), and RVT has filler cells of its own (``DPL-0050 No fillers
found for RVTN``). The flow now takes each library group's first version
and places the RVT fillers.

The layout tool's ``repair_timing -recover_power 100``, with or without a
setup margin, changed no cell on the routed database of this trial (its
table ends at 0 resized, 0 buffers). The recovery stage (``flow/recover.tcl``)
therefore moves cells itself: each pass takes every cell whose output keeps
the repair margin of 15 ps, from the most slack down, one threshold up, and
times the move at once; a move that takes the cell's output or, since the
input load differs a little between thresholds, its drivers below the margin
is taken back. A threshold keeps the cell's footprint and pins, so no wire
changes. Clock cells are held.

::

    recover: starts at setup 20.4 ps, hold 6.3 ps
    recover: before 111876 cells, RVT 60.49%, LVT 30.46%, SLVT 9.05%
    recover: 28943 of 43468 cells with slack moved one threshold up
    recover: 1679 of 19544 cells with slack moved one threshold up
    recover: ends at setup 9.7 ps, hold 7.7 ps
    recover: after 111913 cells, RVT 83.20%, LVT 12.42%, SLVT 4.38%

That trial checked only each moved cell's output, so the worst endpoint fell
from +20.4 to +9.7 ps, and the ECO stage ended at +1.1 ps. The check of the
drivers was added after it. The power check (``signoff run --only power``)
on trial A's final layout:

.. list-table::
   :header-rows: 1

   * - Kind
     - 2.0 (mW)
     - Trial A (mW)
     - Leakage 2.0, A (mW)
   * - registers
     - 12.165
     - 10.997
     - 0.467, 0.108
   * - clock tree
     - 5.992
     - 5.215
     - 0.303, 0.153
   * - combinational
     - 6.837
     - 5.827
     - 1.317, 0.496
   * - SRAMs (Liberty)
     - 3.083
     - 3.081
     - 2.320, 2.320
   * - all, with gates
     - 28.097
     - 25.141
     - 4.408, 3.078
   * - ``power_mw``
     - 63.297
     - 60.341
     -

Cell leakage fell from 2.09 to 0.76 mW, and the RVT cells' lower internal
power took another 1.6 mW, 2.96 mW in all against the plan's 1.0 mW of
leakage. Trial A routed at 64.85% utilization, against 64.14% for run 024,
since the RVT synthesis is a little larger. Trial A was not signed off: it
had no clock gates, and was built only to measure this lever.
