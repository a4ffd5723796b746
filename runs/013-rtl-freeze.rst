013 RTL freeze
==============

The RTL is frozen at commit 75c0af7, the last commit that changed ``rtl/``.
It has passed every bench run, coverage and the mutant bars, equivalence of
the synthesized and routed netlists, and a routed layout that meets setup and
hold (runs 011 and 012). Later RTL changes need a reason from a report, a
review or a failing test.

The outline is frozen with it. ``flow/settings.tcl`` now sizes the core from
a fixed cell area of 15,466.9 um² (the synthesized 13,809.7 um² of run 011
grown by 12%) instead of the synthesized area of each run, so that the die
stays the same while the layout changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cell area (placement stage, run 012 flow)
     - 15,890.8 um² in 102,874 cells
   * - macro area
     - 12,299.2 um²
   * - core
     - 249.804 x 179.280 um (44,784.9 um²)
   * - die
     - 251.964 x 181.440 um (45,716.3 um²), 1.389 to 1
   * - utilization at placement
     - 62.7%
   * - utilization after the tree, repair and ECO (sign-off, run 011)
     - 63.7%

The height is the multiple of 2.16 um nearest to 1.4 to 1, so the aspect
ratio is 1.389. Clock-tree buffers and hold cells raise the utilization by one
point after placement. The frozen outline reproduces the die of runs 011 and
012 exactly.
