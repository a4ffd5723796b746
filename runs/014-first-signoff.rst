014 First sign-off
==================

The sign-off command ran whole on the routed layout of run 012
(``signoff run signoff/norfork_rpt.toml -j 4 --record``, 47 minutes). It
gave 26 checks passed, one failed and one open::

  FAIL  sdc          19 of 21 items passed, 1772 s
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
  OPEN  ir           0 of 2 items passed, 1940 s
        fail drop/VDD: 3.2824 % (at most 3), 20.7 mV at _123230_ (111.213, 139.59)
        fail drop/VSS: 3.7192 % (at most 3), 23.4 mV at _115422_ (111.213, 139.32)
  SIGNOFF FAIL norfork_rpt (not signed off): 26 passed; failed: sdc; open: ir

The functional constraints gave the scan ports a budget of zero in func mode,
which the constraint check does not take. They now get 100 ps, with a
matching port entry in the sign-off configuration, and the timing checks
(sdc, constrained, exceptions, slack, clocks) were run again on the same
layout with the new constraints. All five passed, and the recorded figures
in ``runs/signoff.csv`` did not move::

  PASS  slack        36 of 36 items passed, 600 s
  PASS  sdc          21 of 21 items passed, 1336 s

The layout itself was not rebuilt for that change, since it touches only the
scan ports' func-mode delays. The next rebuild of the flow takes it in.

The static drop peaks on the west edge of the bus column, where the logic
is densest and the M2 rails reach an M5 strap only every 10.8 um. It stands
in ``signoff/pending`` as the first attempt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +44.7 ps
   * - hold slack, FF
     - +5.3 ps
   * - clock latency and skew (clk, SS)
     - 265.2 ps and 29.9 ps
   * - power on the workload
     - 115.9 mW
   * - synthesized cells
     - 95,961
   * - cell area, die
     - 16,016 um², 45,716 um²
   * - DRC, LVS
     - pass (DRC on 36 windows, no class beyond the stock blocks')
   * - gate-level runs, equivalence, RTL match
     - pass

Not checked by this run: the LEF and Liberty views and the seam of two
abutted instances, which are not built yet.
