027 Release 2.1 sign-off run
============================

This run built release 2.1 from an empty build folder and ran the whole
sign-off with the goals of 0.75758 ns and 58 mW. It passed the sign-off
command but not the own clock tree check, so release 2.1 is not signed off.

Runs
----

``make layout`` ran in a fresh clone of commit eabb82b with an empty build
folder (29.5 minutes at eight threads). Its layout met setup by +8.4 ps and
hold by +9.5 ps in the flow's reading, at 64.79% utilization, and the routed
floorplan check passed. The first ``make signoff SIGNOFF_FLAGS=--record`` on
it failed one check of the sign-off command::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 70.217 ps (at most 60), u_emitter.body[312]$_DFF_P_/CLK; 192 of 16949 pins over

The tree stage sizes each group gate for the mean arrival of its registers
on estimated wires, and had left 88 gates at their RTL size (``ICGx3``),
some driving 32 registers over up to 30 um. The ECO stage now sizes up any
group gate whose registers see a clock edge slower than the leaf slew limit
of 45 ps at SS (commit a905c82). The clone was moved to that commit and
``make signoff SIGNOFF_FLAGS=--record`` ran again: by the content stamps it
ran the ECO stage, the finish, the GDS, the picture and the routed check
again from the routed database of the first build, and then the whole
sign-off. The ECO's first round made 85 repairs, which cost setup
(``eco: round 2 starts at setup -29.9 ps``), and its second round closed it::

    repair_group_gate_slew: 85 group gates resized against 45.0 ps
    eco: round 1 adds 293 cells and routes 1234 nets again
    eco: round 2 starts at setup -29.9 ps, hold 4.7 ps
    eco: ends at setup 0.6 ps, hold 8.2 ps
    finish: 110754 cells, cell area 16558.6 um2, RVT 84.6% and SLVT 4.1% of cells, utilization 64.89% of a core of 44784.9 um2

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed
    figures: ... power_mw=56.476 period_ns=0.75757 setup_slack_ns=0.002905 hold_slack_ns=0.007041 ...
    SIGNOFF PASS norfork_rpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record (``--record``), with the stale rows
of the 1.1 ECO configuration taken out. ``signoff run --release`` was not run,
since the own checks failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024 (2.0)
     - Run 027 (2.1)
   * - setup SS, TT, FF (ps)
     - +42.5, +124.3, +160.8
     - +2.9, +111.2, +158.7
   * - hold FF, TT, SS (ps)
     - +4.2, +9.0, +15.7
     - +7.0, +14.7, +24.2
   * - power (mW)
     - 63.3
     - 56.5
   * - cells synthesized, routed
     - 97,150, 107,385
     - 99,141, 110,754
   * - cell area, utilization
     - 16,222.5 um², 64.14%
     - 16,558.6 um², 64.89%
   * - routed threshold voltages
     - LVT 89.4%, SLVT 10.6%
     - RVT 84.6%, LVT 11.3%, SLVT 4.1%
   * - static drop VDD, VSS
     - 1.73%, 1.87%
     - 1.42%, 1.61%
   * - mutants, all and control
     - 90.0%, 85.0%
     - 100%, 90.0%

The worst setup path runs from the intake's frame control
(``u_frame_ctrl.state[2]``) to the enable of bank 4's SRAM clock gate, the
worst hold path at FF is a scan path of the bank writer. The negative pivot
case, now a run of the design's bench, kills the binary32 compare mutant in
the sign-off's own draw: 30 of 30 mutants caught over all modules.

Own checks
----------

``make signoff`` stopped at the own clock tree check, and the checks after
it were run one by one on the same build. These passed: the equivalence
(RTL against the synthesized netlist 30 s, that against the ECO netlist
register by register 5 s), bus flops, threshold shares (SLVT 8.1% placed,
4.1% routed), scan shift and capture on 16 chains and 16,949 cells, the
routed floorplan check, the four-state reset check on the ECO netlist, the
eleven bench runs on the RTL and four on the routed netlist, the bad inputs
of both gate checkers and of the compare's unit bench, the views (within
3.71 ps of the macro at every corner), the seam (clk hold +78.3 ps at FF
with 8 ps of skew), the LEF pins against the 1.0 record, the negative pivot
case and the mutant proofs, and the hand-off (12 files). The hand-off's own
equivalence step had still compared the RTL with the ECO netlist directly,
which the copies of the group gates leave undecided; it now goes through the
synthesized netlist as ``make equiv`` does. The clock tree check::

    clock_tree: ss clk: 16102 pins (18 SRAM), insertion min 218.2 mean 252.6 max 294.9 ps, skew 76.7 ps, FAIL against 380 and 60 ps
    clock_tree: ss clk bus north: 280 registers from +0.1 to +13.2 ps of the mean, FAIL against 10 ps
    clock_tree: ss clk prof: 39 registers from +1.4 to +14.0 ps of the mean, FAIL against 10 ps
    clock_tree: ff clk: 16102 pins (18 SRAM), insertion min 134.8 mean 158.7 max 179.9 ps, skew 45.1 ps, PASS against 380 and 60 ps

The ECO's slew repair made gated registers earlier by up to a stronger
gate's delay, which pulled the earliest pin to 218.2 ps and the mean with
it, so the port rows, held by their leaves near the old mean, now lie late.
The first build of this run, before that repair, had not been measured by
the own check; trial E (run 026's tree, before the gate copies were held to
30 um) read 65.5 ps. Sizing the group gates for slew in the tree stage, before the port rows and
the SRAM leads are balanced (35 ps at SS on estimated wires), was tried on a
fresh build of the same RTL: the tree stage resized 115 gates and read
69.4 ps of skew at SS (earliest gated register 238.5 ps, port rows to
+16.3 ps) against 46.6 ps without it, so the change was reverted before
routing. The stronger gates make their registers early, and no gate size
both meets the slew and keeps the arrival; the gates need a slower path
ahead of them, or the free leaves near them a faster one.

Power
-----

The table by unit and cell kind is in the README. The block's own power
fell from 28.1 to 21.3 mW, the registers from 12.2 to 7.4 mW and the clock
tree from 6.0 to 5.0 mW, against 0.6 mW for the 263 clock gates. Leakage of
the cells fell from 2.09 to 0.84 mW.

CI
--

``.ci/run`` passed in a fresh clone of commit a905c82 with an empty HOME,
beside this sign-off run, in 2,495 s. The ``ci:`` lines give the layout
1,660 s from the start (the function checks and benches, 600 s, ran beside
it), the early check 180 s, and the sign-off command's layout checks 650 s
with the equivalence (38 s) beside them. The power check and the goals no
longer run in CI. The time is over the 30-minute aim, and the layout sets
most of it.
