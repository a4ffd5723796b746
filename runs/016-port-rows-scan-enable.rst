016 Port rows and scan enable
=============================

Run 015 left the clk port rows from -2.6 to +13.1 ps of the mean clock
arrival at SS and -6.4 to +1.8 ps at FF, against the specification's 10 ps,
and failed the sign-off electrical check on the scan enable::

  fail slew/func/SS: 4099 pins over; worst u_ring.shadow[180]$_DFFE_PP_/SE 0.4796 ns (at most 0.32)

The late rows (``u_bus.north_row``, ``u_bus.north_data``) sit below
``clkbuf_3_3_0``, a BUFx6f with seven loads spread over 45 um, and
``clkbuf_5_9__f``, a BUFx12f with 16 leaves. Their stage delays are large
mostly at SS, where the input slew counts most, so the rows were late at SS
and early at FF and no leaf size could mend both corners. After the leaf
passes, the flow now sizes the buffers up to three levels above the worst
row's leaf, keeping a size where it lowers the rows' squared excess beyond
5 ps. In the run, ``clkbuf_5_1__f`` went from BUFx12f to BUFx16f in the first
ECO round. The scan enable leaves now drive at most 32 flops each (679
leaves, was 316).

The flow was rebuilt from the stitching (35 minutes on six threads). The
sign-off command ran the layout and timing checks on it, not the function
checks, coverage or mutants, whose inputs did not change (``--only`` with
21 checks, eight jobs)::

  PASS  electrical   13 of 13 items passed, 2000 s
  PASS  ir           2 of 2 items passed, 2622 s
  FAIL  slack        30 of 36 items passed, 2012 s
        fail hold/func/FF: -0.003278 ns (at least 0), bus_in_data[201] to u_bus.north_data[201]$_DFF_P_/D; 3 of 34573 endpoints miss, by 0.003556 ns in all
  SIGNOFF FAIL norfork_rpt (not signed off): 20 passed; failed: slack; not run: design, bench, coverage, mutants, rtl, frozen, antenna, power, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 016
   * - clk port rows, SS (own clock tree check)
     - -2.6 to +13.1 ps
     - -1.3 to +9.1 ps
   * - clk port rows, FF
     - -6.4 to +1.8 ps
     - -6.2 to +0.6 ps
   * - SE slew, SS
     - 480 ps, 4,099 pins over
     - pass
   * - clk skew with the SRAM pins, SS
     - 60.3 ps
     - 61.8 ps
   * - hold, sign-off, FF
     - pass
     - -3.3 ps on one input
   * - setup, hold in the flow
     - +31.5, +7.3 ps
     - +31.7, +6.3 ps
   * - drop VDD, VSS, SS
     - 1.42%, 1.39%
     - 1.36%, 1.38%
   * - routed cell area
     - 15,850 um²
     - 15,960 um²

The port rows now meet the specification's 10 ps at both corners. The hold
miss is on a single pixel bus input, by 1 to 3 ps, and the flow's own
reading of the same layout gave +6.3 ps. The SRAM clock pins lead by up to
34.9 ps at SS, so the own clock tree check, which counts them, reads 61.8 ps
of skew against 60 ps. Both stay in ``signoff/pending``.
