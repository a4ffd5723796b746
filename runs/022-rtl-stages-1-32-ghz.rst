022 RTL for 1.32 GHz
====================

Run 020 met the period only by turning a quarter of the cells to SLVT. The
RTL was therefore reworked where the trial's paths pointed, unit by unit,
each change judged by synthesis and placement at 757.57 ps (a minute a
trial) and named in its commit by the path it answers. Paths were closed by
moving register boundaries and restructuring arithmetic before adding a
stage, because the outline leaves 1.94 points of utilization (S2). No unit
changed its write latency or its place in the cycle count except the
reciprocal, whose added cycles the solver program hides behind the next
row. Every arithmetic change was compared bit for bit with the unit it
replaces, on every input where that was possible (the basis unit, 256
values) and on 200,000 to 3 million random and corner operands otherwise,
and the ten bench runs passed after each change.

.. list-table::
   :header-rows: 1

   * - Change
     - Path it answers (placed slack in run 020)
     - Scan flops
   * - multiplier: two 24 x 12 partial products in carry-save form, prefix
       adder written out, rounding in the last stage
     - ``u_solver.opb[14]`` to ``u_mul.s1_part2[29]`` (+25.9 ps)
     - +23
   * - solver program: next row and step held in registers
     - ``u_solver.pos_row[0]`` to ``op_src_a[1]`` (+43.7 ps)
     - +5
   * - binary32 compare as a balanced tree
     - ``u_solver.opa`` to ``conv_ok`` (+48.8 ps)
     - 0
   * - adder: operand inverted a stage early, sum and leading zeros as trees
     - ``u_add.s2_sub`` to ``s3_lead[0]`` (+41.7 ps)
     - +1
   * - reciprocal: one quotient bit a cycle (26 cycles for 13)
     - ``u_recip.divisor[0]`` to ``remainder[16]`` (+50.5 ps)
     - -25
   * - basis unit: no division by 3, three stages for four
     - ``u_lane[1].u_fit.u_basis.s2_u3[11]`` to ``s3_n2[26]`` (+17.7 ps)
     - -263
   * - accumulators: holding word loaded from the sum register, first-slot
       flag local
     - ``first_pipe[15]`` to ``u_acc.hold`` (+35.6 ps)
     - +30
   * - moment multipliers: radix-4 Booth rows into a registered carry-save
       pair
     - ``basis_pipe[377]`` to ``g_row[2].g_col[1].u_mult.low_product[30]``
       (+19.6 ps)
     - +440
   * - bank writer: stored total kept as a count of stores
     - ``fill[31]`` to ``quarter_sum[0][10]`` (+20.3 ps)
     - -44
   * - lane weight registered as Booth digits
     - ``basis_pipe[301]`` to ``weighted[22]`` (+21.5 ps)
     - +10
   * - Tukey product as a carry-save pair of base-4 rows
     - ``tukey_inv_q[2]`` to ``tukey_low[18]`` (+25.4 ps)
     - +88

The solve takes 1,456 cycles for 1,443, because the reciprocal's last
result before the closing row arrives 13 cycles later. The lanes' fill stays
17 cycles, since the basis lost a stage and the holding set loads one cycle
later, and the intake's drain is one cycle shorter. The workload's profile
latency is 22,742 cycles at two lanes and 14,662 at four (``make
latency4``), against 22,691 and 14,611 in release 1.1.

Placement of the final RTL (commit b12dff1, the layout of run 024) against
run 020:

.. list-table::
   :header-rows: 1

   * - Figure after placement and its repair
     - Run 020
     - Final RTL
   * - worst slack, SS
     - +17.7 ps
     - +35.8 ps
   * - endpoints of the lanes and intake within 60 ps
     - 1,943
     - 506 (lanes' last trial)
   * - SLVT share
     - 15.1%
     - 12.3%
   * - cells, scan flops
     - 104,605, 16,684
     - 102,089, 16,949
   * - utilization
     - 63.06%
     - 62.93%

A routed layout of commit 65db678, before the last three lane changes and
with the flow of run 021, passed the
sign-off command's slack, power and goals checks at +40.5 ps of setup, +7.1
ps of hold and 63.4 mW, at 11.5% SLVT and 64.35% utilization, against
+24.8 ps, 65.2 mW, 24.95% and 64.36% in run 020.

Not reached: the plan asked that the moment accumulators keep only the
48-bit addition in their loop. The first-slot clear is still one AND gate
in the loop, because taking it out needs a 48-bit start register for each
moment, or a sum without reset that stays unknown in the four-state bench;
the loop sits at +53.6 ps after placement. The synthesis estimate of the
slack moves by up to 20 ps between trials that differ elsewhere, since
synthesis and the placement repair only make a path as fast as the period
needs, so single figures above carry that spread. Other ideas were tried
and dropped: six 24 x 4 partial products in the multiplier, three copies of
the program decoder, a tree leading-zero count in the integer conversion,
one carry-save tree for the whole profile sum, AND-array multiplier trees,
Booth digits of the profile coefficients and of the back-projection's range.
