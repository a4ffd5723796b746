006 First route
===============

The placed design of run 005 was taken through the new layout stages: scan
stitching, clock trees, global and detailed routing, the ECO stage, fill and
the GDS merge (``make layout``). It reached a GDS on the first complete pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, SS, extracted
     - +9.2 ps
   * - hold WNS, FF, extracted
     - +0.3 ps
   * - global route overflow
     - 71
   * - router markers after detailed routing
     - 0

The first tree builds put the two gated trees (lanes and solver) on their own
roots, each about 225 ps deep below a gate that hung at the end of the free
tree. The gated registers arrived up to 555 ps after the clock edge against
143 ps for the free ones, and setup repair left -156 ps. The gates now sit
beside the clk root, the gated trees are built first and the free tree is
built after them, so that it is balanced against the latency behind each
gate. The placement estimate then read 33 ps of skew on clk.

The SRAMs were first hung on the nearest register leaf. The extra pin and
wire made that leaf 40 ps late at SS. Each SRAM now gets a leaf buffer of
its own, driven from the same branch as its nearest register leaf. Hold
repair at FF put 7,692 buffers on the SRAM inputs with buffers alone and
3,194 once the delay cells were allowed for hold repair.

The overflow sat on M6 (61 of 71) and along the south die edge west of the
bus column, where the ``bus_out_*`` nets ran from their port buffers to
their pins (from ``congestion.rpt``)::

  srcs: ... net:bus_out_data[15] net:bus_out_data[30] ... net:bus_out_data[99]
  comment: capacity:28 usage:28 congestion:1
  bbox = (93.4800, 0.0000) - (94.0500, 0.5700)

Run 007 follows that up. The RTL changed between this run and the next
(15,819 clk registers in place of 16,844), so the two are not compared
figure by figure. Cell area was not read.
