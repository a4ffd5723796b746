023 Release 2.0 sign-off
========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
b12dff1 with eight threads, beside a run of ``.ci/run`` in another fresh
clone. It rebuilt the layout from the RTL in 52 minutes and ran the sign-off
command with eight jobs::

  PASS  slack        36 of 36 items passed, 654 s
  PASS  power        4 of 4 items passed, 963 s
  PASS  ir           2 of 2 items passed, 1583 s
  PASS  drc          3 of 3 items passed, 1619 s
  PASS  mutants      2 of 2 items passed, 1757 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=63.434 period_ns=0.75757 setup_slack_ns=0.031166 hold_slack_ns=0.007467 ...
  SIGNOFF PASS norfork_rpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the figures to ``runs/signoff.csv`` (``--record``)
and so compared nothing. The mutant check reports a new survivor by the
design's own bench, in the balanced binary32 compare of run 022
(``rtl/norfork_fp_ge.sv``, ``~b_zero`` inverted), beside the two control
survivors of release 1.1. ``signoff run --release`` was not run.

Port rows on the final RTL
--------------------------

The flow of run 021 met the port rows on the routed trial, but not on the
final RTL, where the tree left three bus registers on a leaf beyond the
SRAMs that flank the column, 30 um from them. They were 23 ps late at SS
after the tree, and 19 ps after routing. Three changes were tried, each on
the whole layout from the tree on:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Rows after the tree, SS
     - Result
   * - flow of run 021
     - -0.4 to +22.4 ps
     - 19.0 ps after the ECO stage's first round; stopped
   * - each port leaf moved among its registers, a leaf driving one bus
       row alone joining that row in the column, shared late leaves split
     - -3.1 to +25.1 ps
     - worse: the moved leaves' feed wires grew; stopped
   * - as above, and a late leaf fed one or two levels higher up its branch
     - -7.7 to +8.4 ps
     - this run

The own clock tree check of this run, run by hand on its routed database
with the script of commit f4e9c69 (see below), then read:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clk insertion, min to max
     - 220.8 to 281.2 ps
     - 131.5 to 181.1 ps
   * - clk skew with the SRAM pins (limit 60 ps)
     - 60.4 ps, FAIL
     - 49.5 ps
   * - bus rows north, south (limit 10 ps)
     - -1.1 to +6.8, -1.8 to +9.7 ps
     - -8.0 to +3.3, -7.3 to +6.8 ps
   * - profile rows
     - -3.4 to +0.4 ps
     - -4.6 to -3.3 ps
   * - ring_clk insertion max, skew
     - 181.3 ps, 12.7 ps
     - 119.3 ps, 8.1 ps

The rows are within 10 ps at both corners, but the ``clk`` skew at SS is
0.4 ps over the specification's 60 ps, against 48.8 ps in release 1.1. The
lifted leaves clock their registers earlier, and the earliest pin of the
clock came down from about 231 to 220.8 ps. The lift also leaves the buffer
it bypasses driving nothing: 15 such ``clkbuf_7_*`` buffers stand in the
layout with empty output nets. The clock tree check in the checkout of
b12dff1 stopped on the first of those nets, which have no parasitics, so
``make signoff`` stopped there, after equivalence, bus flops, SLVT, scan
shift and scan capture had passed. The check now notes such a net and goes
on (commit f4e9c69); the steps after it were run by hand on the same build.
The fix that the flow needs, removing a bypassed buffer and holding the
lift to the clock's earliest arrival, was not made in this session and is
listed among the README's open points. It first stood in
``signoff/pending``, which the sign-off command refuses for a check of the
project's own (CI stopped there on commit 28c6542).

Own checks and views
--------------------

Equivalence of the routed netlist with the RTL (35 s), bus flops, SLVT,
scan shift (16 chains, 1,137 shifts) and scan capture (16,949 cells) passed
inside ``make signoff``. Run by hand on the same build afterwards, in this
order: views, their check and the seam, the pin comparison with the release
1.0 record, reset_x on the RTL and the routed netlist, the bench on the
routed netlist (``workload``, ``clk_reset``, ``bus``, ``backpressure``), the
SRAM clock checker's eight bad inputs, the mutant proofs (three proofs pass,
their three broken copies fail), the routed floorplan check and the
hand-off. All passed except the clock tree check above. The bench on the
RTL with all three checkers, ``make solver_check_bad`` and ``make
latency4`` ran on the same commit in the working tree. ``.ci/run`` in a
fresh clone of b12dff1 with an empty HOME passed in 4,404 s beside this
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 019)
     - Release 2.0 (run 023)
   * - setup, hold (sign-off)
     - +38.6, +6.7 ps
     - +31.2, +7.5 ps
   * - power on the workload, SS
     - 61.6 mW
     - 63.4 mW
   * - clock, sequential, combinational
     - 5.5, 11.1, 6.7 mW
     - 6.0, 12.2, 6.9 mW
   * - leakage of cells and SRAMs
     - 4.5 mW
     - 4.5 mW
   * - static drop VDD, VSS
     - 1.19%, 1.26%
     - 1.72%, 1.87%
   * - SLVT share, routed
     - 12.91%
     - 12.11%
   * - utilization, routed
     - 63.67%
     - 64.09%
   * - routed cells, cell area
     - 105,706, 16,013 um²
     - 107,211, 16,202 um²
   * - views against the macro, worst
     - 1.64 ps
     - 3.73 ps
   * - seam clk hold at FF, 8 ps of skew
     - +66.8 ps
     - +61.1 ps
   * - solve, profile latency at two and four lanes
     - 1,443, 22,691, 14,611 cycles
     - 1,456, 22,742, 14,662 cycles
