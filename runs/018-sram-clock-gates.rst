018 SRAM clock gates
====================

Release 1.1 gates each SRAM clock with the macro's enable, as a functional ECO
on the routed database of release 1.0 (run 017). The power check of run 017,
repeated on the same database before the change, reads 116.2 mW at SS on the
sign-off workload, 92.5 mW of it in the 18 SRAMs. The instance table of that
run gives the choice on the wrappers' read-data registers: the 914 of them
that synthesis kept draw 1.03 mW together, 0.9% of the total, mostly on their
clock pins. A second gate for them was not worth another branch in a routed
tree, so they stay on the free clock.

The ECO stage (``flow/gate_eco.tcl``) puts an ICG in the place of each SRAM's
leaf buffer. Ten runs of the stage on 23 December, each from the 1.0
database, settled how the gates are sized. The figures below are the flow's,
at SS on extracted wires unless a corner is named.

The first run sized each gate alone, for its SRAM pin's 1.0 arrival, and took
the largest gates (ICGx6p67DC and ICGx8DC). Their clock pins load the feed
net five times as much as a leaf buffer (5.75 fF against 1.16 fF). Four of
them on ``clknet_4_6_0_clk_root_net`` raised that net from 28.1 to 44.2 fF
and its slew from 38.7 to 58.1 ps, so that the branch below it, the profile
port row among it, came 13.8 ps later::

  clock clk scene ss: 15819 registers, insertion mean 258.1 min 245.0 max 281.0 ps, skew 36.0 ps,
    614 port registers from -2.7 to +19.5 ps of the mean, worst u_emitter.prof_data[22]$_DFFE_PP_/CLK

The gates on one feed are now sized together, and the arrivals at the feed's
other loads count against their 1.0 values. Gates of ICGx4 or smaller drive
the SRAM clock pin with more than 60 ps of slew at SS, so ICGx5 (2.13 fF) is
the lightest that serves. It leaves the SRAM pin 8 to 14 ps later than the
leaf buffer did, which costs hold buffers on that SRAM's inputs alone. When
the SRAM's miss counted half as much as a shift of the feed's other loads,
some feeds still took the large gates, and the 1.0 port balancing then
chased the shift up the tree (port rows +12.1, +13.9, then +14.7 ps over
three rounds). At a quarter, every bank and the moment store take ICGx5, and
the LDLT store, alone on its feed, ICGx6p67DC. The port balancing of 1.0
then brings the rows back within 9 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Release 1.0 (run 017)
     - First ECO run
     - Final ECO run
   * - setup, SS
     - +33.1 ps
     - +33.1 ps
     - +33.1 ps
   * - hold, FF
     - +6.8 ps
     - +2.9 ps
     - +6.9 ps
   * - clk insertion max, SS
     - 267.7 ps
     - 281.0 ps
     - 269.8 ps
   * - clk port rows, SS
     - -1.3 to +7.4 ps
     - -2.7 to +19.5 ps
     - -1.2 to +8.9 ps
   * - clk port rows, FF
     - -6.7 to +1.6 ps
     - -6.9 to +12.8 ps
     - -6.3 to +2.5 ps
   * - SRAM clock pins from the mean, SS
     - -28.0 to -10.5 ps
     - -25.2 to +2.9 ps
     - -21.6 to +3.2 ps
   * - hold buffers added
     - none
     - 364
     - 423
   * - routed cells, cell area
     - 105,283, 15,987 um²
     - not finished
     - 105,706, 16,013 um²

The final stage took 20 minutes with eight threads, most of it in the port
balancing of three rounds. Detailed routing of the touched nets ended with no
violation in each round.

The whole sign-off run of the ECO configuration on that layout (four jobs, 55
minutes) passed 28 checks and failed two::

  PASS  slack        36 of 36 items passed, 1016 s
  PASS  power        4 of 4 items passed, 2261 s
  PASS  ir           2 of 2 items passed, 2868 s
  PASS  drc          3 of 3 items passed, 3137 s
  PASS  goals        3 of 3 items passed, 0 s
  ERROR frozen       0 of 1 items passed, 264 s
          error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for norfork_rpt-eco: run once with --record, and commit it
  figures: ... power_mw=61.614 ... setup_slack_ns=0.038573 hold_slack_ns=0.006737 ...

The frozen check cannot read the layout tool's database, so it now starts
from the DEF of the 1.0 routed database, and then passed on the same layout
(ports, pins, pin order, outline, and M8, V8 and M9 unchanged). The record
check had no row for the new configuration, which the whole run of run 019
writes.

The own equivalence proof of the ECO netlist against the patched RTL first
took its guidance from the 1.0 synthesis and gave no answer::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
  diagnosis: 472 registers have no partner
  equiv: exit 2 after 938 s

With the guidance of the synthesis of the patched RTL, the same proof ended
EQUIVALENT after 34 s, and ``make eco_equiv`` now uses it. The scan checks
and the bench on the ECO netlist first stopped on the ICG sizes that the
project had no simulation model for, and on the tap cells of the final
netlist. Models of every ICG size are now made from the model of the size in
the RTL, and the bench reads the netlist written without taps.
