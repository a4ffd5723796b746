Norfork-RPT integration notes
=============================

The SoC places four ``norfork_rpt`` instances in a column, one for each stereo
camera pair. The instances abut north to south, so that the pixel bus and the
register ring pass from each instance's south pins into the north pins of
the one below. Nothing is routed between them at the SoC level.

Column
------

The bus and ring pins lie at identical offsets and on identical layers on the
north and south edges, and the die height is a whole number of M8 grid
pitches, so that the power grid continues across the seam. The instances are
placed in R0, each directly below the previous one. The pixel bus enters the
top instance from the stereo matchers and leaves the bottom instance towards
the obstacle stage. Every instance adds three cycles to the bus, so the bus
leaves the column twelve cycles after it enters.

Each instance must get its own ``PAIR_ID`` over the ring. The ring reaches the
instances in column order, so the instance at position n (0 at the top) is
addressed with hop count n. Responses leave the bottom instance with hop count
0xFF and return to the host from there.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` enter on the west edge of every instance and must be
balanced to all four instances by the SoC's tree. The timing views carry each
instance's clock latency, so that the SoC can balance the macro's clock pins
against its own registers. The seam paths of the bus and ring run from the
south flop row of one instance to the north flop row of the next without
logic, and hold at the fast corner depends on the SoC's tree reaching the
instances within the skew that the seam check assumes.

``rst_n`` and ``ring_rst_n`` are asynchronous and may be driven per instance.
An instance in clk reset forwards no bus beats, so instances below it see a
lost frame end, which they handle as the interface description states. An
instance in ring reset forwards nothing on the ring.

Profile stream
--------------

Each instance sends its profile on ``prof_*`` at the east edge with its own
``prof_ready``. A sink that holds ``prof_ready`` low for longer than a frame
loses profiles, which are counted in the next header.

Power
-----

The block's supply pins are its M9 straps, which run the full height of the
die and continue into the straps of the instances above and below. The SoC
feeds them at its bumps or its own grid, and the block's static IR-drop
budget counts from those straps, so the SoC's own drop adds to it. M8 and M9
carry no signals of the block.
