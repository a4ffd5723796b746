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
placed in R0 at the same x, each directly below the previous one, so that the
origins of neighbouring instances lie 181.440 um apart. Mirrored or
rotated instances do not abut, because the south pins of one would then miss
the north pins of the next. The pixel bus enters the
top instance from the stereo matchers and leaves the bottom instance towards
the obstacle stage. Every instance adds three cycles to the bus, so the bus
leaves the column twelve cycles after it enters.

Each instance must get its own ``PAIR_ID`` over the ring. The ring reaches the
instances in column order, so the instance at position n (0 at the top) is
addressed with hop count n. Responses leave the bottom instance with hop count
0xFF and return to the host from there.

Views and pins
--------------

``make views`` writes the LEF abstract ``norfork_rpt.lef`` and the Liberty
models ``norfork_rpt_ss.lib``, ``norfork_rpt_tt.lib`` and
``norfork_rpt_ff.lib`` into ``build/views`` from the routed database. The
abstract has the frozen outline of 251.964 x 181.440 um and every signal pin
at its routed place. Its supply pins are the M9 straps. M1 to M7 are
obstructed over the whole die, and the M8 and M9 straps are given as
obstructions too. The M8 straps are 1.6 um wide at a pitch of 20.16 um, VSS
at y = 6.88 + 20.16k um and VDD 3.2 um above it. The Liberty area is that of
the die, 45,716.348 um².

The models describe functional mode, with ``scan_en`` at 0. Their constraints
are the block's functional ones without a driving cell on any input, and
their arcs include the block's 5% derates on cells and wires. Each
clock-to-output arc is given twice, with the early times in the group that
carries an ``sdf_cond``, so a timer takes the early group for hold and the
late one for setup. ``scan_out`` is held at 0 in this mode and has no arc.
``rst_n`` and ``ring_rst_n`` have setup arcs only, those of clocked inputs.
Both enter through a two-flop synchronizer, and the block bounds them to one
period without a hold check.

The table summarises the pins of the abstract written from the routed
database of run 017. It was read off the LEF, which remains the reference
for every single offset. Offsets count from the lower left corner of the
die. Every signal pin is a rectangle of 0.024 by 0.084 um that touches its
edge, upright on M5 and lying on M4. Within a group the offset rises with the
bit index unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Offset (um)
   * - ``bus_in_eof``, ``bus_in_sol``, ``bus_in_valid``
     - north
     - M5
     - x = 110.880, 110.976, 111.072
   * - ``bus_in_data[255:0]``
     - north
     - M5
     - x = 111.168 to 137.664, pitch 0.096 with wider steps (0.480 and
       0.528) across the M5 straps
   * - ``bus_in_frame[7:0]``
     - north
     - M5
     - x = 137.760 to 138.432
   * - ``bus_in_pair[1:0]``
     - north
     - M5
     - x = 138.528, 138.624
   * - ``bus_in_row[10:0]``
     - north
     - M5
     - x = 138.720 to 139.680
   * - ``ring_in_last``, ``ring_in_valid``
     - north
     - M5
     - x = 139.776, 139.872
   * - ``ring_in_data[7:0]``
     - north
     - M5
     - x = 139.968 to 140.640
   * - ``bus_out_*``, ``ring_out_*``
     - south
     - M5
     - the x of the ``bus_in_*`` or ``ring_in_*`` pin of the same name
   * - ``prof_valid``, ``prof_ready``, ``prof_last``
     - east
     - M4
     - y = 77.232, 77.424, 77.616
   * - ``prof_data[31:0]``
     - east
     - M4
     - y = 77.808 to 83.760, pitch 0.192
   * - ``scan_out[15:0]``
     - west
     - M4
     - y = 90.144 for bit 0 down to 87.264 for bit 15, pitch 0.192
   * - ``scan_en``, ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``
     - west
     - M4
     - y = 90.336, 90.528, 90.720, 90.912, 91.104
   * - ``scan_in[15:0]``
     - west
     - M4
     - y = 91.296 to 94.176, pitch 0.192
   * - ``VSS``, ``VDD``
     - full height
     - M9
     - 12 straps each, 1.6 um wide, VSS from x = 8.28 + 21.6k and VDD
       from x = 11.48 + 21.6k (k = 0 to 11)

Clocks and resets
-----------------

``clk`` and ``ring_clk`` enter on the west edge of every instance and must be
balanced to all four instances by the SoC's tree. Every register arc of the
Liberty models counts from the clock pin and so contains the block's clock
latency. The models also give the latency itself, as the least and greatest
clock tree path of each clock pin, so that the SoC can balance the macro's
clock pins against its own registers. The figures below are the rising edge
from an ideal edge at the pin with the least input slew of the tables, read
from the views of release 2.1 (run 028), 2.0 (run 024), 1.1 (run 019) and
1.0 (run 017) with the derates that the views contain. The least ``clk`` latency is that of
an SRAM clock pin, which release 1.1 clocks 6 to 7 ps later than release 1.0.
Release 2.0's tree is new, and its greatest ``clk`` latency is 3 to 8 ps
above that of release 1.1. Release 2.1's greatest ``clk`` latency lies 1 ps below to 4 ps
above that of 2.0, and its ``ring_clk`` latency 17 to 28 ps above it; the
cause of the later ring tree has not been read.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, 2.1 (ps)
     - ``clk``, 2.0 (ps)
     - ``clk``, 1.1 (ps)
     - ``clk``, 1.0 (ps)
     - ``ring_clk``, 2.1 (ps)
     - ``ring_clk``, 2.0 (ps)
     - ``ring_clk``, 1.0 and 1.1 (ps)
   * - SS
     - 221.2 to 276.3
     - 219.5 to 272.3
     - 219.7 to 266.9
     - 213.4 to 264.8
     - 185.8 to 198.0
     - 159.1 to 170.2
     - 164.0 to 175.9
   * - TT
     - 166.3 to 208.8
     - 162.9 to 210.1
     - 168.6 to 202.1
     - 162.3 to 202.1
     - 145.7 to 155.3
     - 125.8 to 134.6
     - 129.5 to 138.8
   * - FF
     - 135.7 to 176.1
     - 130.6 to 175.7
     - 139.9 to 172.4
     - 133.1 to 172.4
     - 122.9 to 131.3
     - 106.7 to 114.3
     - 109.1 to 117.9

Seam skew
~~~~~~~~~

The seam paths of the bus and ring run from the south flop row of one
instance to the north flop row of the next without logic. The SoC's tree must
bring each clock to the clock pins of two abutted instances within 8 ps of
each other, at every corner. This is the skew that the seam check assumes.
It adds the skew to the clock uncertainty for setup and for hold, so it
counts whichever instance is clocked later. On the views of release 2.1
(run 028) the tightest seam path is hold of ``clk`` at FF, with +87.8 ps of
slack at this skew (+67.8 ps on those of release 2.0, run 024, and +66.8 ps
on those of release 1.1, run 019). That margin belongs to the check's result and does not widen the 8 ps
that the SoC must meet.

``rst_n`` and ``ring_rst_n`` are asynchronous and may be driven per instance.
At power-up, ``rst_n`` may rise only after ``ring_rst_n`` has been low for
three rising ``ring_clk`` edges, because the clk domain would otherwise take
the ring domain's unreset request and committed set as a configuration.
From the second cycle of its internal clk reset, an instance forwards no bus
beats, so instances below it see a lost frame end, which they handle as the
interface description states. From the second cycle of its internal ring
reset, it forwards nothing on the ring.

Profile stream
--------------

Each instance sends its profile on ``prof_*`` at the east edge with its own
``prof_ready``. A sink that holds ``prof_ready`` low for longer than a frame
loses profiles, which are counted in the next header.

Scan
----

Every flop of the block is a rising-edge mux-D scan flop without an
asynchronous reset, and the flops are stitched into 16 chains by their place
in the layout. Chain 0 holds the ``ring_clk`` flops and chains 1 to 15 the
``clk`` flops, so no chain crosses between the clocks. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``, and all scan pins and ``scan_en`` lie on
the west edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Cells
   * - 0
     - ``ring_clk``
     - 865
   * - 1 to 15
     - ``clk``
     - 1,054 or 1,055 each

The chains shift while ``scan_en`` is high, which also opens the clock gates.
The shift constraints time both clocks at a period of 10 ns. With
``scan_en`` low the flops take their functional inputs, and a flop behind a
clock gate captures only when the gate's enable is high. The scan flops have
an inverted output alone, so every cell inverts the bit that it shifts, and a
captured cell holds the complement of its ``D``. A bit therefore leaves a
chain of odd length inverted. Each ``scan_out`` is the AND of the chain's last
cell and ``scan_en``, so it is 0 in functional operation and during capture.

Chain file
~~~~~~~~~~

The stitching step writes the chains to ``scan_chains.txt`` in the build
folder, for the SoC's test insertion. The order follows the placement and
changes with every layout, so the file must be taken from the build of the
delivered layout. It is a text file of lines of fields separated by spaces.
The lines of each chain follow its chain line, with the cells in order from
``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``# ...``
     - comment
   * - ``chain N scan_in PORT scan_out PORT clock CLOCK edge rising scan_en PORT length L``
     - chain ``N``, its ports, its clock and active edge, the port that
       selects the scan inputs (active high) and its number of cells
   * - ``cell N P NAME INVERSION``
     - the cell at position ``P`` of chain ``N``, counted from 0 at
       ``scan_in``, by its instance name in the netlist; ``INVERSION`` is
       ``inverting`` where the cell's scan output is the complement of the bit
       that it takes, and ``direct`` otherwise

Instance names are given as the Verilog netlist spells them without the
escape, for example ``u_ring.committed_cfg[253]$_DFFE_PP_``.

Power
-----

The block's supply pins are its M9 straps, which run the full height of the
die and continue into the straps of the instances above and below. The SoC
feeds them at its bumps or its own grid, and the block's static IR-drop
budget counts from those straps, so the SoC's own drop adds to it. M8 and M9
carry no signals of the block.

With ideal supplies on the 36 M9 pin shapes of each rail, the block's static
drop at SS was 1.23% on VDD and 1.40% on VSS in run 017 (release 1.0), at
116.2 mW. Release 2.0 draws 63.3 mW on the same workload at 1.32 GHz and
drops 1.73% on VDD and 1.87% on VSS (run 024). Release 2.1 draws 56.9 mW
and drops 1.90% on VDD and 1.76% on VSS (run 028). The SoC's grid and bumps may still drop at most 1.1% of the supply
up to the M9 straps on either rail, to keep the specification's 3% in all
with release 1.0 too.

Hand-off
--------

``make handoff`` collects the views of release 2.1, built from its final
database, in ``build/handoff``, with the checksums of every file in
``norfork_rpt.md5``. They are built from the checkout and none is
committed. The pins, outline and grid are those of release 1.0 (``make
lef_pins``), so an SoC floorplan made with an earlier abstract holds. The
clock latency table above gives the release 2.1 views' figures beside those
of the earlier releases.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``norfork_rpt.gds``
     - layout of the final stage, with the SRAMs as black boxes
   * - ``norfork_rpt.lef``
     - abstract view of the macro
   * - ``norfork_rpt_ss.lib``, ``norfork_rpt_tt.lib``, ``norfork_rpt_ff.lib``
     - timing views at SS, TT and FF
   * - ``norfork_rpt.v``
     - netlist without supply pins, as proved equal to the RTL by the
       equivalence check
   * - ``norfork_rpt.spef``
     - parasitics of the routed layout
   * - ``norfork_rpt_func.sdc``, ``norfork_rpt_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``norfork_rpt_scan_chains.txt``
     - scan chains, in the format of the chain file above
   * - ``norfork_rpt_registers.json``, ``norfork_rpt_registers.h``
     - ring register map, as a JSON document and as C definitions

The netlist is the one written from the ECO stage, which the equivalence
check proves against the RTL. The final stage adds only filler cells, which its netlist
leaves out, and tap cells, which have no pins, so the final netlist less its
tap cells must equal the delivered one line for line, and the hand-off stops
otherwise.

The kit gives one set of extraction rules, so there is one SPEF, and it
serves all three corners. No minimum or maximum RC parasitics exist.

Each SDC is the mode's constraints as the timer reads them on the routed
layout, with propagated clocks and every budget as a number. The port delays
count from a reference pin, the clock pin of the register nearest the mean
clock arrival with SS, TT and FF loaded together. The file sources nothing
and names no file, but the driving cell, the derates of the SRAMs and the
reference pins need the kit's and the SRAMs' Liberty and the block's own
netlist. Before it is copied, each file is read back in a session of its own
and must give the same commands.

The register map is generated from the same source as the register table of
the interface description (section Register map), and the two are checked
against the RTL and the reference model by ``make registers``.
