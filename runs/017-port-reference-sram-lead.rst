017 Port reference and SRAM clock lead
======================================

Run 016 left two misses. Sign-off read hold on one pixel bus input at
-1.0 ps (SS), -0.7 ps (TT) and -3.3 ps (FF), where the flow had read +6.3 ps
on the same layout::

  fail hold/func/FF: -0.003278 ns (at least 0), bus_in_data[201] to u_bus.north_data[201]$_DFF_P_/D; 3 of 34573 endpoints miss

The own clock tree check read 61.8 ps of ``clk`` skew at SS with the SRAM
clock pins, against the specification's 60 ps.

The input's hold path was timed in the flow's ECO session with both corners
loaded, first as the flow had read it and then with the FF corner alone. The
SDC counts the port budgets from a reference register near the mean clock
arrival, which it picks from the arrivals as they are timed when the SDC is
read. The ECO read the SDC before the extracted parasitics, so it took
``u_lane[1].u_fit.g_moment[12].u_acc.acc[34]``, whose clock arrived at
158.2 ps at FF once the wires were extracted, against 150.3 ps for the
register that a session with the extracted wires picked. The input data
therefore started 7.8 ps late in the flow. Read after the parasitics, the
same path gave -2.5 ps at FF, close to sign-off's -3.3 ps. Each stage now
reads the SDC again once its parasitics are in. With both corners loaded the
flow still picks one register for both corners, where sign-off picks one a
corner, so the flow also moves every port budget by that register's offset
from each corner's mean (0.3 ps at most in this run) and by 2 ps more, in
the stricter direction.

The skew came from the SRAM leaves, which are clocked one level above their
register twins so that the SRAMs' 50 ps of input hold is paid by the clock.
Two of them led the latest register by 46 and 49 ps (midway between early
and late arrival). The clock tree and ECO stages now size an SRAM leaf down
until it leads by at most 42 ps: ``clkbuf_sram_u_bank_11__u_sram_u_macro``
went from BUFx12f to BUFx8, and the LDLT store's leaf from BUFx12f (SLVT) to
BUFx16f (LVT).

The layout was rebuilt from placement with eight threads in 15 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 017
   * - hold, sign-off, worst of SS, TT, FF
     - -3.3 ps (FF)
     - +6.1 ps (FF)
   * - setup, sign-off, SS
     - +39.6 ps
     - +38.6 ps
   * - clk skew with the SRAM pins, SS (own check)
     - 61.8 ps
     - 53.0 ps
   * - clk skew, FF (own check)
     - 44.0 ps
     - 39.9 ps
   * - clk port rows, SS
     - -1.3 to +9.1 ps
     - -1.3 to +7.5 ps
   * - clk port rows, FF
     - -6.2 to +0.6 ps
     - -6.6 to +0.8 ps
   * - setup, hold in the flow
     - +31.7, +6.3 ps
     - +33.1, +6.8 ps
   * - routed cells, cell area
     - 105,125, 15,960 um²
     - 105,283, 15,987 um²

The whole ``make signoff`` then ran from a clean checkout of commit 3636e93,
with the layout rebuilt, in about an hour (the sign-off command with four jobs
took 45 of them)::

  PASS  slack        36 of 36 items passed, 780 s
  PASS  ir           2 of 2 items passed, 2105 s
  PASS  drc          3 of 3 items passed, 2602 s
  PASS  mutants      2 of 2 items passed, 2724 s
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS norfork_rpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The drop was 1.23% on VDD and 1.40% on VSS. Every own check of the same run
passed: equivalence of the routed netlist, bus flops, SLVT share (14.07%),
scan shift and capture on 16 chains, the clock tree at SS and FF, the reset
check on the routed netlist, the views at every corner (largest difference
1.64 ps) and the seam (``clk`` hold +64.8 ps at FF with 8 ps of skew). The
hand-off wrote 12 files. The two mutants that survive the design's own bench
(``tag_valid[2]`` and ``asm_port``) are unchanged.

``signoff run --release`` on the same build then passed too (29 checks, 43
minutes with four jobs), with coverage and mutants judged on the design's own
bench alone.

The same two runs on a clean checkout of commit 8b55fa2, which adds the
documents and the mutant proofs, rebuilt a routed netlist identical to the
first (same checksum) and passed with the same figures. ``make signoff`` there
also ran ``make mutant_proofs``, which passed.
