010 SRAM clock lead
===================

Hold repair put about 4,500 buffers and delay cells into the design between
the clock tree and the ECO stage. The 2,386 hold cells of the clock tree
stage of run 010 drive these pins:

.. list-table::
   :header-rows: 1

   * - Pin
     - Hold cells
   * - scan input ``SI`` of the next flop of a chain
     - 1,397
   * - data input ``D`` of a flop
     - 343
   * - another hold cell or an inverter
     - 131
   * - SRAM inputs
     - the rest, about one on every write-data bit of every bank

The SRAMs' inputs need about 50 ps of hold. Each SRAM's own leaf buffer is
now driven one level above the register leaf that it copies
(``sram_clock_lead``), so that the SRAM is clocked before its registers. The
SRAM's read path starts earlier and loses that time, and its write path
gains it, and both had hundreds of picoseconds to spare.

.. list-table::
   :header-rows: 1

   * - Figure (extracted)
     - Run 009
     - Run 010
   * - SRAM clock pins against the mean arrival, SS
     - +6.8 to +20.6 ps
     - -23.7 to -6.4 ps
   * - hold cells inserted
     - 4,517
     - 4,129
   * - cells
     - 106,098
     - 105,635
   * - SLVT share of cells
     - 13.4%
     - 10.0%
   * - setup WNS, SS
     - +21.0 ps
     - +10.1 ps
   * - hold WNS, FF
     - +5.4 ps
     - +5.9 ps

The lead saved 388 hold cells. The loss of setup slack is not the SRAMs':
the worst path of run 010 runs inside the intake's gate
(``u_intake.u_gate.u_basis.out_b0[11]``), and the repair on global routes
resized 6,722 cells in run 010, most of them to a slower threshold, against
1,179 in run 009. That repair gives away slack above zero for area and
leakage, so the result depends on where it starts. Run 011 gives the
repairs after the tree a setup margin.

The scan chain hold cells stay. The chains are stitched by location after
placement, before the tree, and a flop and the next one on its chain often
hang on different leaves.
