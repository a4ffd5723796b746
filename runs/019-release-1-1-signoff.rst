019 Release 1.1 sign-off
========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
08ab24c with eight threads. It rebuilt the 1.0 layout, whose routed netlist
has the checksum of run 017, then the patched RTL, its synthesis and the ECO
stage on the 1.0 database. The ECO stage took 12 minutes and gave the layout
of run 018 again, with the same routed netlist checksum::

  gate_eco: round 1 starts at setup 33.1 ps, hold 1.3 ps
  gate_eco: round 1 adds 397 cells and routes 895 nets again
  gate_eco: overflow 0 after global route
  gate_eco: round 3 adds 10 cells and routes 27 nets again
  gate_eco: overflow 0 after global route
  gate_eco: ends at setup 33.1 ps, hold 6.9 ps

The whole sign-off of both configurations then ran side by side, four jobs
each, and both passed in 47 minutes, with their figures recorded in
``runs/signoff.csv``::

  SIGNOFF PASS norfork_rpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       7 of 7 items passed, 336 s
  PASS  slack        36 of 36 items passed, 1180 s
  PASS  power        4 of 4 items passed, 1466 s
  PASS  ir           2 of 2 items passed, 2055 s
  PASS  drc          3 of 3 items passed, 2675 s
  PASS  mutants      2 of 2 items passed, 2795 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS norfork_rpt-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of both databases passed: equivalence of the routed netlists
with their RTL (29 s and 38 s), bus flops, SLVT share, scan shift and capture
on 16 chains, the clock trees at SS and FF, the reset check on the routed
netlists, the bench with the SRAM clock checker on the patched RTL (ten runs)
and on the ECO netlist (three runs), the six bad inputs of the checker, and
the views and the seam of release 1.1. The run then stopped at the
comparison of the abstracts, because make did not build the 1.0 LEF that it
reads (its name came from an include read later). With that fixed (commit
3284072), the comparison, the mutant proofs and the hand-off of release 1.1
ran by hand on the same build and passed::

  lef_pins: PASS: 654 pins and 724 port shapes of norfork_rpt equal in build/views/norfork_rpt.lef and build/views_eco/norfork_rpt.lef
  eco_lef_pins: a moved pin shape fails as it must

``signoff run signoff/norfork_rpt-eco.toml --release`` on the same build,
with the figures just recorded, then passed in 53 minutes with four jobs, the
record check among its 30 checks::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS norfork_rpt-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives ``"verdict": "PASS"`` and ``"release": true``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 017)
     - Release 1.1 (run 019)
   * - setup, sign-off, SS
     - +38.6 ps
     - +38.6 ps
   * - hold, sign-off, FF
     - +6.1 ps
     - +6.7 ps
   * - power on the workload, SS
     - 116.2 mW
     - 61.6 mW
   * - SRAMs (macro power)
     - 92.5 mW
     - 38.2 mW
   * - clock, sequential, combinational
     - 5.8, 11.1, 6.7 mW
     - 5.5, 11.1, 6.7 mW
   * - static drop VDD, VSS
     - 1.23%, 1.40%
     - 1.19%, 1.26%
   * - clk skew with the SRAM pins, SS and FF (own check)
     - 53.0, 39.9 ps
     - 48.8, 33.1 ps
   * - clk insertion, SS (own check)
     - 255.8 mean, 275.2 max ps
     - 256.3 mean, 277.3 max ps
   * - clk port rows, SS and FF (own check)
     - -1.3 to +7.5, -6.6 to +1.6 ps
     - -1.3 to +8.9, -6.3 to +2.5 ps
   * - views against the macro, worst
     - 1.64 ps
     - 1.64 ps
   * - seam hold, clk, FF
     - +64.8 ps
     - +66.8 ps
   * - routed cells, cell area
     - 105,283, 15,987 um²
     - 105,706, 16,013 um²

The SRAM power figures rest on the abstract, typical-only fakeram models and
are estimates.
