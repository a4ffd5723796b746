028 Release 2.1 clock tree repair and sign-off
==============================================

Run 027 passed the sign-off command but missed the own clock tree check at
SS: 76.7 ps of ``clk`` skew with the SRAM pins against the specification's
60 ps, and the bus and profile port rows up to +14.0 ps from the mean
against 10 ps. This run reads why, changes the tree and ECO stages, and
measures the change on trial layouts before the whole sign-off.

Diagnosis
---------

Arrivals at every clock pin of run 027's final database were read at SS and
at FF, one corner a session, from the extracted parasitics and without the
derates, as the own check reads them, and grouped by what drives each pin
(mid-way figures, ps from the mean)::

    SS mean 252.6   free 1,505 regs +9.3   group-gated 3,531 -0.2 (min -27.0)
                    lane and solver gated 10,449 -1.6   north row +7.5
    FF mean 158.7   free -1.2   group-gated -4.8   lane and solver gated +1.9
                    north row -4.2

- Early edge. The earliest register (``u_emitter.body[603]``, 218.2 ps
  early) sits behind ``u_word[19].u_cg_word.u_icg``. The tree stage had
  left that gate at ``ICGx3`` with 99.6 ps of slew at SS: the gate sizing
  after the tree skipped an oversized size for its slew but never judged
  the size it started from. The ECO stage then sized it to ``ICGx8DC`` for
  the sign-off command's clock slew limit, which took 29 ps off its delay.
  The estimated and extracted slews of the group gates agreed within 5%
  (median ratio 0.95), so the estimates were not the cause.
- Late edge. The latest register (``u_config.ego_ack``, 294.9 ps late)
  hangs on ``clkbuf_leaf_148``, one of three leaves below
  ``clkbuf_leaf_36``, which also fed seven gate copies over 50 um and saw
  64.5 ps of slew. Leaves that fed group gates reached up to 105 ps of
  slew, since the gates were sized up after the tree was built.
- Port rows. Every row leaf lay later than the mean at SS and earlier at
  FF, by 11.7 ps between the corners on average (5.7 ps on release 2.0).
  The row branches are eight or nine cells deep, against seven on 2.0, and
  their delay grows more from FF to SS than that of the gated trees, which
  hold two thirds of the registers and more wire delay. With rows spread
  over 13 ps, no LVT leaf size met 10 ps at both corners. In the Liberty a
  BUFx12f grows 1.69 times from FF to SS in LVT and 1.62 times in SLVT.

Changes
-------

Commit 0394244 changes the tree and ECO stages (``flow/cts.tcl``,
``flow/clock_arrival.tcl``, ``flow/eco.tcl``, ``flow/settings.tcl``):

- The group gates are balanced before the port rows, so that the rows are
  set against the mean that the gates leave. Each gate takes the size
  closest to the mean of those within the leaf slew limit (45 ps at SS on
  estimated wires), or the size with the least slew where none meets it.
  A gate whose registers still lie more than 4 ps early is fed through a
  delay cell; one that lies more than 8 ps late is fed a level higher, with
  a delay cell if that overshoots. Either is kept only if it comes at least
  1 ps closer. A second pass, after the leaves have changed, may take a
  delay cell out again.
- Tree buffers whose edge is slower than 45 ps at the pins they drive are
  sized up (``repair_tree_slew``), in the tree stage and in each ECO round.
- Leaves that drive no port register and lie more than 12 ps from the mean
  take a larger size where late, a smaller one where early, and are fed a
  level higher where still late (``balance_late_leaves``), after the
  gates and again after the port rows, whose branch sizing moves the other
  leaves below those branches. Tree buffers left driving nothing are
  removed.
- The port leaves and their branches may take the SLVT twin of each leaf
  size (``port_leaf_sizes``), whose delay grows less from FF to SS.
- The ECO stage repairs group gate and tree slew first and then balances
  the port rows and the leaves, so that the rows follow the mean that the
  repairs leave.

Trials
------

Each trial ran the flow from the placed database of commit a905c82 (CI's
clone of that commit) to GDS, and then ``make clock_tree``. Figures are the
own check's, at SS unless FF is named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - ``clk`` skew SS, FF (ps)
     - Port rows SS (ps)
     - Port rows FF (ps)
     - Result
   * - run 027
     - a905c82
     - 76.7, 45.1
     - +0.1 to +14.0
     - -8.9 to +6.9
     - fails skew and rows at SS
   * - K
     - the changes above, without the second pass's delay cell removal,
       the early leaves or the removal of idle buffers; 7 threads
     - 67.0, 43.7
     - -0.9 to +5.0
     - -5.4 to +1.8
     - fails skew at SS: the latest pins were two copies of ``ICGx1`` behind
       a delay cell the second pass could not take out (292.6 ps late), the
       earliest the middle bus row below branches sized up for the port rows
       (225.7 ps early)
   * - L
     - K with LVT port leaves only; 7 threads
     - 67.7, 42.7
     - -18.7 to +16.6 (north)
     - -12.6 to +5.1 (north)
     - fails skew and the north rows at both corners
   * - K2
     - commit 0394244; 8 threads
     - 56.6, 41.0
     - -1.5 to +6.5
     - -5.5 to +2.8
     - passes at SS and FF

Trial K also ran the sign-off command's parasitics, electrical, slack,
corners, power and clocks checks, which passed (setup +7.6 ps, hold +7.6 ps,
56.9 mW). The tree stage took 20.5 minutes on trial K2 against 12.5 on
commit a905c82, since each group gate and leaf is timed again for every
size it tries.

Sign-off run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
0394244 with an empty build folder, at eight threads (4,189 s, layout
included). Its layout was the same as trial K2's (``eco: ends at setup
6.2 ps, hold 8.6 ps``, the same port rows)::

    finish: 110494 cells, cell area 16537.9 um2, RVT 84.5% and SLVT 4.2% of cells, utilization 64.84% of a core of 44784.9 um2
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: ... power_mw=56.936 period_ns=0.75757 setup_slack_ns=0.007676 hold_slack_ns=0.008849 ...
    SIGNOFF PASS norfork_rpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_tree: ss clk: 16102 pins (18 SRAM), insertion min 230.0 mean 252.5 max 286.6 ps, skew 56.6 ps, PASS against 380 and 60 ps
    clock_tree: ss clk bus north: 280 registers from -1.5 to +6.5 ps of the mean, PASS against 10 ps
    clock_tree: ff clk: 16102 pins (18 SRAM), insertion min 139.7 mean 159.1 max 180.7 ps, skew 41.0 ps, PASS against 380 and 60 ps
    handoff: 12 files in build/handoff, listed in norfork_rpt.md5

Every own check of the run passed: the equivalence of the routed netlist
through the synthesized one, bus flops, the threshold shares (SLVT 8.06%
placed, 4.16% routed), scan shift and capture on the 16 chains, the clock
tree at SS and FF, the routed floorplan check, the four-state reset check
on the RTL and the routed netlist, the bench on both, every checker's bad
inputs, the compare's unit bench and its mutant, the views (within 3.91 ps
of the macro at every corner), the seam (``clk`` hold +87.8 ps at FF with 8
ps of skew), the LEF pins against the 1.0 record, the mutant proofs and the
hand-off. ``runs/signoff.csv`` is this run's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024 (2.0)
     - Run 027 (2.1)
     - Run 028 (2.1)
   * - setup SS, TT, FF (ps)
     - +42.5, +124.3, +160.8
     - +2.9, +111.2, +158.7
     - +7.7, +108.0, +157.0
   * - hold FF, TT, SS (ps)
     - +4.2, +9.0, +15.7
     - +7.0, +14.7, +24.2
     - +8.8, +14.8, +23.4
   * - ``clk`` skew SS, FF, own check (ps)
     - 54.4, 45.6
     - 76.7, 45.1
     - 56.6, 41.0
   * - port rows SS, FF (ps)
     - -5.6 to +8.5, -9.1 to +2.7
     - +0.1 to +14.0, -8.9 to +6.9
     - -1.5 to +6.5, -5.5 to +2.8
   * - power (mW)
     - 63.3
     - 56.5
     - 56.9
   * - static drop VDD, VSS
     - 1.73%, 1.87%
     - 1.42%, 1.61%
     - 1.90%, 1.76%
   * - routed cells, utilization
     - 107,385, 64.14%
     - 110,754, 64.89%
     - 110,494, 64.84%

The static drop rose to 1.90% on VDD, at the delay cells of the bus port
leaves (``clkbuf_leaf_70_clk_root_net_delay``), whose SLVT twins draw more
current there; it stays within the specification's 3%. Power rose 0.46 mW
over run 027, 0.47 mW of it in the clock tree, which now has 124 delay
cells ahead of group gates and larger leaves.

CI
--

``.ci/run`` passed in a fresh clone of commit 0394244 with an empty HOME, at
eight threads beside the sign-off run above (also eight threads), in 3,107
s: the layout 2,161 s from the start (the function checks and benches,
572 s, beside it), the early check 192 s, and the layout checks 749 s with
the equivalence (44 s) beside them. That is over the 30-minute aim; the
layout sets most of it, and the tree stage took 20.5 minutes of it.

Release run
-----------

``signoff run signoff/norfork_rpt.toml --release -j 8`` ran on run 028's
build (the fresh clone, with the record that the run wrote), in 1,986 s::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS norfork_rpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.1 is signed off at commit 0394244. The release run's equivalence
check notes that it is not a full proof: 1,012 of 52,539 compare points
rest on 20,000 random cycles (``u_intake.u_backproj.s2_dvb_hi`` and others);
the own equivalence check (``make equiv``) proved the routed netlist through
the synthesized one.
