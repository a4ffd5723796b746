024 Release 2.0 sign-off with the clock skew closed
===================================================

Run 023 passed the sign-off command, but the own clock tree check read 60.4 ps
of ``clk`` skew at SS against the specification's 60 ps. This run finds the
cause, changes the clock tree and the ECO stage, and runs the whole sign-off
again.

Diagnosis
---------

The own check's skew is the spread of all ``clk`` pins with the 18 SRAM clock
pins included. On the routed database of run 023 the earliest pin was not a
register beside a lifted port leaf, as run 023 had read it, but the clock pin
of ``u_bank[10]``, at 220.8 ps at SS, against the latest intake registers at
281.2 ps. The SRAM clock gates of banks 8 to 11 led the registers of their
bank by 43 to 48 ps, past the lead budget of 42 ps that the clock tree script
holds them to (``sram_skew_budget``). The tree script had tried every size of
the gate, and none brought the lead inside the budget.

Changes
-------

* An SRAM clock gate that no size brings inside the lead budget gets a
  delay buffer ahead of its ``CLK`` pin, the size whose lead lies closest to
  the budget from below (``delay_sram_gate`` in ``flow/clock_arrival.tcl``).
* A tree buffer that a lifted port leaf bypasses, and that then drives
  nothing, is removed (``remove_idle_buffers``). Run 023 left 15 of them.
* The ECO stage sizes port leaves only and no longer changes the tree's
  topology (see the attempts below).
* When the worst port row sits on a leaf whose parent also feeds idle
  sibling leaves (leaves without port registers), the ECO stage tries those
  siblings' sizes as well as the leaf's ancestors', since a sibling's input
  load sets its parent's delay. A size is kept only when every pin that the
  buffer drives keeps its slew within the leaf slew limit of 45 ps. In this
  run the ECO stage's first round resized eight tree buffers and its second
  two, and the flow's own reading of the worst port row went from 14.0 to
  9.2 ps at SS.
* The routed floorplan check traces scan chains through clock inverters:
  setup repair had used a ``CKINVDCx16`` as a rebuffer after
  ``u_lane[0].u_fit.weight_single[2]``, and the check's trace of chain 6
  stopped there after 996 flops. With the fix it traces all 16 chains and
  16,949 flops.

Attempts
--------

Each attempt below ran the tree, routing, the ECO stage and the finish on a
copy of run 023's placed and stitched database, and the own clock tree check
on the result. Rows are the bus and profile port rows against the mean clock
arrival, limit 10 ps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``clk`` skew SS, FF
     - Port rows SS
     - Result
   * - SRAM delay buffers and idle buffers removed, ECO with topology changes
     - 53.7, 42.0 ps
     - bus north +10.8, bus south +19.0 ps, FAIL
     - the ECO inserted a delay buffer on a lifted leaf's net and timed the
       new net on the old extracted wires; after each reroute the leaf was
       8 ps off
   * - the same routed database, ECO sizing port leaves only
     - 53.1 ps, FF passed
     - bus south +6.3 ps, bus north +10.9 ps, FAIL
     - the late leaf ``clkbuf_leaf_132_clk_root_net_ports`` (``BUFx12f``,
       29 north bus registers) hangs on ``clkbuf_6_20`` (``BUFx6f``), which
       drives 190 registers; sizing its idle siblings 132 and 133 down from
       ``BUFx12f`` to ``BUFx6f`` by hand moved the leaf about 1.2 ps earlier
       each
   * - this run: all changes above, from synthesis on a fresh build
     - 54.4, 45.6 ps
     - within -5.6 to +8.5 ps, PASS
     - closed

This run
--------

``make layout`` rebuilt the layout of commit 4d665f7 from synthesis on an
empty build folder in 27 minutes with eight threads. Global routing ended
with no overflow, and the router left no markers. The flow's own reading
after the ECO stage was setup +33.4 ps and hold +4.2 ps, with 107,385 cells,
16,222.5 um² of cell area and 64.14% utilization. The tree placed delay
buffers ahead of the clock gates of banks 8, 10, 11, 14 and 15, which brought
their leads from 45.4 to 50.6 ps down to 39.4 to 41.8 ps against the budget
of 42 ps, and removed 15 bypassed buffers.

``make clock_tree`` on it passed at both corners before the sign-off was
started. Then ``make signoff SIGNOFF_FLAGS=--record`` ran in the same
checkout, on the layout just built, in 37 minutes, beside a run of
``.ci/run`` in a fresh clone of the same commit::

  PASS  slack        36 of 36 items passed, 866 s
  PASS  power        4 of 4 items passed, 885 s
  PASS  ir           2 of 2 items passed, 1605 s
  PASS  drc          3 of 3 items passed, 1774 s
  PASS  mutants      2 of 2 items passed, 1863 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=63.297 period_ns=0.75757 setup_slack_ns=0.042489 hold_slack_ns=0.004186 ...
  SIGNOFF PASS norfork_rpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the figures to ``runs/signoff.csv`` and so compared
nothing. The mutant check counts the same three survivors as run 023. Every
own check in ``make signoff`` passed: equivalence of the routed netlist with
the RTL (36 s), bus flops, SLVT, scan shift (16 chains, 1,137 shifts), scan
capture (16,949 cells), the clock trees, the routed floorplan, reset_x on the
RTL and on the routed netlist, the bench on the RTL and the routed netlist,
the SRAM clock checker's eight bad inputs, the binary32 compare's unit bench
and its mutant, the views and the seam, the pin comparison with the release
1.0 record, the mutant proofs and the hand-off (12 files). ``make latency4``
gave 14,662 cycles at four lanes, as in run 023. ``.ci/run`` passed in
3,131 s beside the sign-off, and in a fresh clone of commit 3297f2e (this
record's first version), alone on the machine, in 2,855 s.

``signoff run signoff/norfork_rpt.toml --release -j 8 --out
build/signoff/release`` then ran on the same build with the record committed
(commit f2d3b1d), in 1,690 s::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS norfork_rpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 is signed off with this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024
   * - clk insertion at SS, min to max (own check)
     - 220.8 to 281.2 ps
     - 228.2 to 282.6 ps
   * - clk skew with the SRAM pins, SS and FF (limit 60 ps)
     - 60.4 ps, FAIL; 49.5 ps
     - 54.4 ps; 45.6 ps
   * - bus and profile rows at SS, FF (limit 10 ps)
     - -3.4 to +9.7 ps; -8.0 to +6.8 ps
     - -5.6 to +8.5 ps; -9.1 to +2.7 ps
   * - ring_clk insertion max, skew at SS
     - 181.3 ps, 12.7 ps
     - 180.4 ps, 12.6 ps
   * - setup at SS, TT, FF (sign-off)
     - +31.2, +106.8, +149.0 ps
     - +42.5, +124.3, +160.8 ps
   * - hold at FF, TT, SS (sign-off)
     - +7.5, +10.2, +16.1 ps
     - +4.2, +9.0, +15.7 ps
   * - power on the workload at SS; clock, sequential, combinational
     - 63.4 mW; 6.0, 12.2, 6.9 mW
     - 63.3 mW; 6.0, 12.2, 6.8 mW
   * - static drop VDD, VSS
     - 1.72%, 1.87%
     - 1.73%, 1.87%
   * - SLVT share, placed and routed
     - 12.3%, 12.11%
     - 12.30%, 10.63%
   * - utilization routed; routed cells; cell area
     - 64.09%; 107,211; 16,202 um²
     - 64.14%; 107,385; 16,222 um²
   * - views against the macro, worst
     - 3.73 ps
     - 2.98 ps (``ring_in_data[2]`` setup at SS)
   * - seam clk hold at FF, 8 ps of skew
     - +61.1 ps
     - +67.8 ps

Hold at FF is the narrowest margin, +4.2 ps on the scan path from
``u_bus.north_data[175]`` to ``u_bus.north_data[180]``, after the 8 ps of
hold uncertainty; run 023 had +7.5 ps. The routed SLVT share fell from
12.11% to 10.63% with the placed share unchanged (12,556 SLVT cells placed,
11,415 routed); which stage after placement traded them was not read.
