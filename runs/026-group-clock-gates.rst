026 Register group clock gates and the clock tree
================================================

The 2.1 RTL puts 73 register groups of the intake, the bank writers, the
configuration and the emitter behind clock gates of their own. This record
covers the trial layouts that chose how the clock tree reaches those gates.
Each trial ran the tree stage (``flow/cts.tcl``) on the same stitched
database (trials B1 and B2 on one with the intake's 18 gates only), and
trial C ran on to a routed layout and the power check.

Trials
------

Figures are the tree stage's own reading at SS after the tree and its
repair (``clock clk scene ss`` in the stage log), and the hold buffers that
its hold repair added. Release 2.0's trial A read 262.9 ps of mean
insertion and 48.9 ps of skew at the same point.

.. list-table::
   :header-rows: 1

   * - Trial
     - How the gates are clocked
     - Insertion mean, skew (ps)
     - Result
   * - B1 (intake)
     - one gate per group beside its registers, each with a tree of its
       own, fed from the free tree as many levels above the nearest leaf as
       its tree is deep
     - 285.6, 65.1
     - sixteen gates hung on one upper tree net, whose load made the bus
       rows below it 36.9 ps late
   * - B2 (intake)
     - gates copied to 32 registers each and fed from the nearest leaf's
       feed
     - 285.9, 99.6
     - the free tree had few leaves left near the intake, so each gate's
       feed ran 10 to 25 um and one leaf feed carried 20 gates
   * - B3 (intake)
     - copies as sinks of one tree of their own, whose root is hung on the
       free tree by arrival
     - 273.0, 37.9
     - 3,585 hold buffers, and setup at -44.5 ps after the repair
   * - C (all gates)
     - as B3, with the root a sink of the free tree while that was built
     - 313.4, 78.5
     - the tree builder delayed every free branch to the gates' tree, which
       took five levels for 143 gates; 4,073 hold buffers; routed and
       measured (below)
   * - C2
     - as C, with the root kept off the free tree while it is built and
       hung on it by arrival
     - 289.6, 73.3
     - the gates' tree was 15 ps late even from the clock trunk, which it
       then loaded
   * - C3
     - copies as sinks of the free tree, each lifted from its leaf to the
       leaf's feed
     - 288.1, 134.0 (before balancing)
     - the feeds carried up to twelve gates each; stopped
   * - C4
     - one tree for each unit's gates, hung by arrival
     - 378.4, 110.3 (before balancing)
     - the tree builder built three to six levels for five to fifty gates;
       stopped
   * - C5
     - gates in clusters of twelve, each cluster with a buffer hung two
       levels above the nearest leaf
     - 281.9, 211.4 (before balancing)
     - stopped
   * - C6
     - one tree for all gates, its root beside the clk root and fed from
       the clock trunk
     - 301.6, 50.2
     - 4,769 hold buffers, setup at -51.4 ps, utilization 64.7% after the
       tree
   * - C7 (kept)
     - copies as sinks of the free tree, no tree of their own
     - 282.5, 54.5
     - 2,904 hold buffers, setup at -42.5 ps, utilization 64.3% after the
       tree

With a tree of their own, the gates' registers and their free neighbours
share no clock path below the root, so paths between them, the scan paths
of chains that pass both among them, need hold buffers, and those cost the
area that the routed utilization budget of 65% no longer has. With the gate
copies as sinks of the free tree (C7), a gate stands where a leaf's load
would be and its registers arrive one gate delay after their neighbours,
which the tree stage then trims by the gate's size (``balance_group_gates``).
The flow keeps C7.

Trial C, routed
---------------

Trial C ran through routing, power recovery, the ECO stage and the finish.
It ended at setup -22.6 ps, hold +8.7 ps and 65.01% utilization, and the
routed floorplan check stopped chain 12 after 989 flops, where setup repair
had rebuffered a flop's output through nine inverters and the trace followed
eight; the trace now follows 32. Its power check (``signoff run --only
power``):

.. list-table::
   :header-rows: 1

   * - Kind
     - 2.0 (mW)
     - Trial C (mW)
     - Leakage 2.0, C (mW)
   * - registers
     - 12.165
     - 7.354
     - 0.467, 0.102
   * - clock tree
     - 5.992
     - 4.766
     - 0.303, 0.264
   * - clock gates
     - 0.021
     - 0.382
     - 0.001, 0.006
   * - combinational
     - 6.837
     - 5.320
     - 1.317, 0.501
   * - SRAMs (Liberty)
     - 3.083
     - 3.083
     - 2.320, 2.320
   * - all
     - 28.097
     - 20.905
     - 4.408, 3.193
   * - ``power_mw``
     - 63.297
     - 56.105
     -

By unit the bank writers fell from 1.81 to 0.37 mW, the emitter from 0.92 to
0.08 mW, the configuration from 0.58 to 0.02 mW, the intake's gate from 1.20
to 0.73 mW, its back-projection from 0.86 to 0.49 mW and its tap from 0.27 to
0.21 mW. The intake stages are open in 41 to 63% of the workload's cycles,
the bank writers' segment state in 1.3 to 3.2% and the other groups in a few
cycles only (the clock gate checker's open shares in ``make bench``).
