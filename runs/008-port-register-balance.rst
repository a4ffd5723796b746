008 Port register balance
=========================

The port registers (the north and south bus rows, the ring output
registers, the profile outputs and the registers that ``prof_ready``
reaches) lay up to 12.9 ps before the mean clock arrival at FF after
routing. The design review holds the port rows to 10 ps of the mean arrival
(Design review, R11). The tree builder balances all sinks
alike, and the lane trees behind their gate, which hold half of the clk
registers, scale differently from the free tree between SS and FF, so the
free tree's registers sit early at FF.

Two stages now size the leaf buffers that drive port registers: the clock
tree stage on placement estimates and the ECO stage on extracted wires.
Each such leaf takes the size, from BUFx2 to BUFx16f, that brings its port
registers nearest the mean at SS and FF together, without a clock slew over
45 ps at SS. A leaf that is still early at its smallest size gets a BUFx2
ahead of it, which stays only if it helps. The ECO stage then legalizes the
changed cells with all others locked and routes their nets again. The
smallest leaves gave the trouble: a two-register leaf on the south row was
8.6 ps early at SS and 12.9 ps early at FF already at BUFx2.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - Run 007
     - Run 008
   * - clk port registers against the mean, SS
     - -9.0 to +4.8 ps
     - -9.2 to +11.1 ps
   * - clk port registers against the mean, FF
     - -11.7 to 0.0 ps
     - -10.7 to 0.0 ps
   * - ring_clk port registers against the mean, SS and FF
     - -4.3 to +1.4 ps
     - -5.3 to +1.5 ps
   * - clk insertion, mean and max at SS
     - 259.6 and 270.5 ps
     - 259.8 and 271.5 ps
   * - clk skew, SS and FF
     - 25.4 and 28.9 ps
     - 26.2 and 29.0 ps
   * - setup WNS, SS
     - +14.0 ps
     - +19.7 ps
   * - hold WNS, FF
     - +7.4 ps
     - +3.7 ps

Before the last reroute of the ECO stage, the port registers read -9.9 to
+10.1 ps. The reroute of 70 nets moved the worst of them by about 1 ps, so
the figure just misses the 10 ps budget on both sides (``u_bus.bus_out_data[5]``
at +11.1 ps at SS, ``u_bus.north_frame[1]`` at -10.7 ps at FF).

The sign-off command was run on this database with ``--only
placement,macros,grid,routing,antenna,parasitics,slack,clocks,electrical,drc,lvs``.
Every check passed, and antenna is N/A, since the kit has no antenna rules::

  PASS  lvs          7 of 7 items passed, 392 s
  PASS  drc          3 of 3 items passed, 550 s
        note: the deck ran on 99 of the die's 494 windows; --seed draws others
        note: 41283 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  slack        36 of 36 items passed, 617 s
  PASS  routing      6 of 6 items passed, 820 s

  PASS  clocks       16 of 16 items passed, 1259 s
  figures: ... setup_slack_ns=0.024235 hold_slack_ns=0.003751

Its own extraction reads the figures a little apart from the flow's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (finish stage)
     - Sign-off
   * - setup slack, func, SS
     - +19.7 ps
     - +24.2 ps
   * - hold slack, func, FF
     - +3.7 ps
     - +3.8 ps
   * - hold slack, shift, FF
     - +3.7 ps
     - +3.8 ps
   * - clk mean insertion, SS
     - 259.8 ps
     - 265.7 ps
   * - ring_clk mean insertion, SS
     - 179.5 ps
     - 186.9 ps
   * - clock skew
     - 29.0 ps (clk, FF)
     - 28.4 ps
   * - port registers against the mean
     - 11.1 ps
     - 14.7 ps (``port_skew_ns``)
   * - wire length
     - 662,592 um
     - 661,530 um

The sign-off command holds the port registers to 30 ps on ASAP7, which
passes. The 10 ps of R11 is missed by 4.7 ps on the sign-off command's
figure. The DRC deck ran on a fifth of the die, as it
does on a die of this size. Power, IR drop, the logic checks and the
function checks were not run.

The floorplan check now also reads the routed database (``make
check_route``): signal wires on M8 and M9, nets without wires, the router's
markers and the scan chains, walked from each ``scan_in`` port to its
``scan_out`` port. It was run on a copy of the routed database with the
``SI`` pin of one flop cut off and the wire of ``clk_trunk`` removed, and
failed as it should::

  FAIL routed_nets: 1 signal nets with two pins or more have no wire, such as clk_trunk
  FAIL router_markers: no marker report /tmp/bad/reports/final_drc.rpt
  FAIL scan_chains: 16 chains, 15630 flops: chain 13 broken after 961 flops, 15630 of 16684 scan flops on chains

The GDS merge stopped in the same way when the SLVT cells' GDS was left out
(``no layout for 81 cells``). The checks for a signal wire on M8 or M9 and
for a chain that ends on a synchronizer's first stage were not tried on a
bad input.
