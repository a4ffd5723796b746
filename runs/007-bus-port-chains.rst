007 Bus port chains
===================

Of the 1,446 cells that touch a bus or ring port in the placed database,
1,167 stood outside the bus column. Each south row flop drives its port
through an inverter (SDFH has QN alone) and a port buffer. Neither cell
joined the south band, because each saw only the other ungrouped cell on
one side, so the placer left both about 20 um west of the column::

  bus_out_data[5] back: output8111 BUFx2_ASAP7_75t_L x 90.45 y 2.43
  bus_out_data[5] back: _119264_ INVx1_ASAP7_75t_L x 92.826 y 9.99
  bus_out_data[5] back: u_bus.bus_out_data\[5\]$_DFF_P_ x 112.428 y 9.99 bus_south

The scan stitch stage now walks each bus port's chain of buffers, inverters
and delay cells to its flop row and puts the whole chain into that row's
group, at the flop, before legalization. 560 cells joined the south band.
Ring ports are not fenced and were left as they are.

With the chains in the band, the bottom edge cleared. The remaining
overflow was on M6, whose capacity the grid's horizontal straps already
reduce. The global route adjustment went from 0.25 on every layer to 0.1 on
M2 to M5 and none on M6 and M7. The route stage now reads the total of the
router's final congestion table and stops before detailed routing on any
overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - global route overflow
     - 71
     - 0
   * - setup WNS, SS, extracted
     - +9.2 ps
     - +14.0 ps
   * - hold WNS, FF, extracted
     - +0.3 ps
     - +7.4 ps
   * - port registers against the mean arrival, FF
     - not read
     - -11.7 to 0.0 ps
   * - router markers
     - 0
     - 0

The same fault is in the placement stage, whose own fence pass has the same
blind spot, so the placement picture still shows the chains outside the
column. Cell area was not read.
