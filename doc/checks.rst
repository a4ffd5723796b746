Norfork-RPT design checks
=========================

Besides the sign-off command, ``norfork_rpt`` is held to seven checks of its
own. They cover what the command does not measure: the equivalence of each
netlist of the flow with the RTL, the structure of the pixel bus pipeline,
the threshold mix of the placed cells, the absence of unknown control
outputs after reset, the scan chains in shift and the insertion delay and
skew of both clock trees. Each check is a make target, exits with a non-zero code
when a rule is broken, and also fails when it cannot run to the end (a missing
input, a line it cannot parse, a tool error, or a proof without an answer).
Work files go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Holds the design to
     - Reads
   * - ``make equiv``
     - the netlist computes the same outputs as the RTL from every reachable
       state, with ``scan_en`` at 0
     - RTL, synthesized netlist or the netlist of a layout stage
   * - ``make bus_flops``
     - each of the 280 pixel bus bits passes exactly three flops from
       ``bus_in_*`` to ``bus_out_*``, with only buffers, delay cells and
       inverters between them
     - synthesized netlist and placed netlist
   * - ``make slvt``
     - the SLVT cells are at most the specification's limit of 32% of the
       placed standard cells
     - placed DEF
   * - ``make check``, ``make check_route``
     - utilization and aspect ratio, the grid repeating across the seam, the
       bus column and its keep-out, macro orientation R0 or MY, pin sides and
       identical north and south offsets and layers, signal layers M1 to M7,
       M8 and M9 for the grid alone, scan flops and chains, and on the routed
       database no unrouted net and no router marker
     - placed or routed database (``scripts/check_floorplan.tcl``)
   * - ``make reset_x``
     - no control output is unknown from 8 cycles after each reset is
       released
     - RTL, and the synthesized netlist or the netlist of a layout stage
   * - ``make scan_shift``
     - each of the 16 chains returns a shifted pattern at ``scan_out`` after
       exactly its stitched length
     - netlist written from the final database, and the stitching log
   * - ``make clock_tree``
     - insertion delay at most 380 ps and skew at most 60 ps on ``clk`` and
       ``ring_clk``, at the SS and FF corners
     - final database and its SPEF

The tools and options behind each target are listed in ``tools/``.

Equivalence
-----------

``make equiv`` proves the synthesized netlist. ``make equiv EQUIV_STAGE=place``
proves the netlist written from the placed database instead, and any other
layout stage of the Makefile can be named the same way. The reference is
written from the RTL at the built lane count.

The proof is made under the following conditions, which the result must be
read with:

- Registers are matched freely, not one to one, and the netlist must behave
  like the RTL from every power-up state.
- ``scan_en`` is held at 0, so the scan flops are proved in functional mode
  only. The scan path is not proved.
- ``scan_out`` is removed from both sides, because it is tied low in the RTL
  and carries the chains after stitching.
- Both clocks are listed, and pulses on clocks and resets are not judged, so
  the proof says nothing about glitches or clock domain crossings.
- The 18 SRAMs are compared at their pins.
- An unknown value in the RTL must be matched by the netlist for every value
  it can take.

A netlist of a layout stage is written without taps and fill, which have no
function. Until the chains are stitched, each scan input of the placed netlist
takes its own flop's output.

Pixel bus flops
---------------

``make bus_flops`` traces every bit of ``bus_out_*`` back through the netlist
and fails unless it reaches the ``bus_in_*`` bit of the same name and index
after exactly three flops. Each of these flops must be clocked from ``clk``
through buffers only. Apart from the flops, only buffers, delay cells and
inverters may lie on the path, and the inversions must cancel. The valid bit is
cleared by the internal clk reset, so its path may in addition pass one gate
per flop whose other inputs come from the clk reset synchronizer
(``u_rst_clk``) alone. Its polarity is not checked, because the gate's function
is not evaluated. Cells are classified by the function in the slow Liberty
files.

SLVT share
----------

``make slvt`` counts the cells of the placed DEF by threshold voltage. Taps,
fill cells, decaps and the SRAMs are left out of the count. The script also
reads a gate netlist, where it counts the same cells.

Reset simulation
----------------

``make reset_x`` runs the reset testbench (``tb/norfork_reset_tb.sv``) on the
RTL and on the synthesized netlist, in four states and from unknown register
contents. ``make reset_x RESET_X_STAGE=route`` runs it on the netlist of a
layout stage instead. The netlist runs with cell models derived from the slow Liberty
files and without timing. The SRAMs and the clock gate cell use the models in
``macros/`` and ``tb/cells/``.

Both resets are held for 100 ``clk`` cycles from power-up and released, the
clk reset first. From 8 cycles of its own clock after each release, the
testbench samples the control outputs on every falling edge of that clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Outputs sampled
   * - ``clk``
     - ``bus_out_valid``, ``prof_valid``, ``prof_last``, ``scan_out``
   * - ``ring_clk``
     - ``ring_out_valid``, ``ring_out_last``

Pixel bus beats of another pair then run for 1,500 cycles. The clk reset is
asserted alone for 100 cycles and released, and then the ring reset alone for
25 ``ring_clk`` cycles. Sampling goes on through both of these resets. No ring
packet is sent, so the configuration stays invalid, the intake stays in
``INIT`` and the lanes, the solver and the emitter are only seen idle.

The plusargs ``+unknown_valid`` (``bus_in_valid`` and ``ring_in_valid``
unknown for 8 cycles) and ``+unknown_reset`` (``rst_n`` unknown for 8 cycles)
give the testbench a bad input. The RTL passes under ``+unknown_reset``,
because an unknown condition of an ``if`` takes the else branch in simulation
of the RTL. The netlist fails under it, as it must.

Scan shift
----------

``make scan_shift`` simulates the netlist written from the final database, in
four states and without timing, with the same cell models as the reset
simulation. The testbench is ``tb/norfork_scan_tb.sv``. Both clocks run at
100 MHz, ``scan_en`` is held at 1 and every other input is held low. The
length of each chain is taken from the lines of the stitching log that give
each chain's flop count.

Each chain is fed 16 alternating bits and then 48 zeros with a single one at
bit ``16 + 2n`` for chain ``n``. The flops start unknown, so ``scan_out[n]``
must still be unknown after one shift fewer than the chain's length, and must
then return the pattern bit by bit. The SDFH flops have only ``QN``, so the
pattern comes back inverted on a chain of odd length. Inputs change and
outputs are sampled on the falling clock edge.

The check sees each chain as a shift register. It finds a chain that is
broken, of another length or polarity, or joined to another chain's output,
but not two flops that change places inside one chain, since the length and
polarity are then the same. The stitching log names only the first and last
flop of each chain, so the order inside a chain is not checked. Capture
(``scan_en`` at 0 between shifts) is not simulated either.

Clock tree
----------

``make clock_tree`` runs ``scripts/check_clock_tree.tcl`` on the final
database with the SPEF of the finish stage, once at the SS corner and once at
FF, with one corner loaded a session. ``CLOCK_TREE_DB`` and
``CLOCK_TREE_SPEF`` name other inputs, and ``CLOCK_INSERTION_LIMIT`` and
``CLOCK_SKEW_LIMIT`` (ps) replace the specification's limits.

For every register and SRAM clock pin, the script reads the early and late
arrival of the rising clock edge from the clock port. The insertion delay
reported is the least early arrival, the mean of the midpoints and the
greatest late arrival. The skew is the greatest late arrival less the least
early one. A clock fails when its greatest late arrival exceeds 380 ps or its
skew exceeds 60 ps.

The derates of the functional constraints (5% on cells and nets, 10% on the
SRAMs) are taken off before the figures are read, because they stand for
variation between launch and capture paths, which the timing checks apply.
The spread with the derates is printed as well but not judged.

The port registers are those that the ports of each interface reach, or are
reached from, with ``scan_en`` at 0. Their midpoints are reported against the
mean of their clock by interface (bus north row, bus south row, ring in, ring
out and profile stream). These offsets are not judged here, because sign-off
judges the port budgets.

The check stops with an error when a clock has no register, when a pin has no
arrival, when an interface has no port register, or when a net of a clock has
no parasitics in the SPEF. Tie cells and unused SRAM outputs have none, and
are passed over.

Results
-------

The results below are from runs on the synthesized netlist and the placement
built on 22 December 2026 from the working tree after commit 50713a5.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Run time
   * - ``equiv``
     - synthesized netlist
     - equivalent
     - 37 s for the proof
   * - ``equiv``
     - placed netlist
     - equivalent
     - 34 s for the proof
   * - ``bus_flops``
     - synthesized netlist
     - 280 bits, 840 flops, 3 reset gates, pass
     - 5 s
   * - ``bus_flops``
     - placed netlist
     - 280 bits, 840 flops, 3 reset gates, pass
     - 5 s
   * - ``slvt``
     - placed DEF
     - 15,445 of 102,874 cells (15.01%), pass
     - under 1 s
   * - ``reset_x``
     - RTL
     - 4,788 ``clk`` and 800 ``ring_clk`` samples, none unknown
     - under 1 s
   * - ``reset_x``
     - synthesized netlist
     - 4,788 ``clk`` and 800 ``ring_clk`` samples, none unknown
     - 1 s

The same checks were run by hand on netlists written from the stitched and
routed databases of the same build.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``equiv``
     - netlist after scan stitching
     - equivalent, 33 s
   * - ``equiv``
     - routed netlist
     - equivalent, 30 s
   * - ``bus_flops``
     - routed netlist
     - pass
   * - ``slvt``
     - routed netlist
     - 14.27% of 108,785 cells, pass
   * - ``reset_x``
     - routed netlist
     - fail: ``scan_out[15:1]`` unknown in every ``clk`` sample

The scan and clock checks were run on copies of the final database, its SPEF
and netlist and the stitching log, built on 22 December 2026 from the working
tree after commit 256261e. The run times include reading the database.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Run time
   * - ``scan_shift``
     - final netlist
     - 16 chains (lengths below), 1,119 shifts, no mismatch, pass
     - 2 s
   * - ``clock_tree``
     - final database and SPEF, SS and FF
     - pass at both corners (figures below)
     - 7 s

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output polarity
   * - 0
     - ``ring_clk``
     - 865
     - inverted
   * - 1, 3, 6, 8, 11, 13
     - ``clk``
     - 1,054
     - not inverted
   * - 2, 4, 5, 7, 9, 10, 12, 14, 15
     - ``clk``
     - 1,055
     - inverted

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Pins
     - Insertion min, mean, max (ps)
     - Skew (ps)
     - Spread with derates (ps)
   * - SS
     - ``clk``
     - 15,819 registers and 18 SRAMs
     - 238.1, 259.4, 287.5
     - 49.5
     - 75.7
   * - SS
     - ``ring_clk``
     - 865 registers
     - 170.5, 179.2, 186.0
     - 15.5
     - 33.3
   * - FF
     - ``clk``
     - 15,819 registers and 18 SRAMs
     - 145.1, 164.0, 181.6
     - 36.5
     - 52.9
   * - FF
     - ``ring_clk``
     - 865 registers
     - 112.8, 117.2, 121.1
     - 8.3
     - 20.0

.. list-table::
   :header-rows: 1

   * - Port registers
     - Clock
     - Count
     - SS offset from the mean (ps)
     - FF offset from the mean (ps)
   * - bus north row
     - ``clk``
     - 280
     - -9.2 to +7.6
     - -10.7 to -2.0
   * - bus south row
     - ``clk``
     - 280
     - -4.0 to +11.1
     - -9.4 to -1.9
   * - profile stream
     - ``clk``
     - 39
     - -3.0 to +8.8
     - -10.5 to -4.4
   * - ring in
     - ``ring_clk``
     - 850
     - -5.2 to +1.5
     - -2.2 to +1.2
   * - ring out
     - ``ring_clk``
     - 10
     - -5.2 to -2.7
     - -2.2 to -1.7

The latest ``clk`` pin at both corners is the clock pin of an SRAM. The skew
of ``clk`` with the constraints' derates left on is 75.7 ps at SS, above the
60 ps limit, and is not judged for the reason given under Clock tree.

The routed netlist fails ``reset_x`` because each stitched chain ends on
``scan_out``, and the last flop of chains 1 to 15 has no reset, so it holds an
unknown value until the first shift. This miss stands until the chains end on
flops with a reset or ``scan_out`` is held low outside ``shift`` mode.

Each check was also run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``equiv``
     - synthesized netlist with the north flop of ``bus_in_data[5]`` reading
       ``bus_in_data[6]``
     - not equivalent at ``bus_out_data[5]``, exit 1
   * - ``equiv``
     - the synthesized netlist with a wall budget of 3 s
     - no answer, exit 2
   * - ``bus_flops``
     - the same edited netlist
     - ``bus_out_data[5]`` reaches the port ``bus_in_data[6]``
   * - ``bus_flops``
     - south flop of ``bus_out_data[9]`` reading the north row
     - ``bus_out_data[9]`` passes 2 flops
   * - ``bus_flops``
     - an inverter on the ``bus_out_data[9]`` path made an AND gate with
       ``bus_in_sol``
     - ``bus_out_data[9]`` passes the AND gate
   * - ``slvt``
     - placed DEF with 20,000 LVT cells renamed to their SLVT twins
     - 34.45%, fail
   * - ``slvt``
     - DEF that declares more components than it lists
     - unparsed, exit 2
   * - ``reset_x``
     - ``+unknown_valid``, RTL and netlist
     - ``bus_out_valid`` and ``ring_out_valid`` unknown, fail
   * - ``reset_x``
     - ``+unknown_reset``, netlist
     - ``prof_valid``, ``prof_last`` and ``bus_out_valid`` unknown, fail
   * - ``scan_shift``
     - final netlist with the ``SI`` of the 500th flop of chain 5 tied low
     - chain 5 known one shift early, 56 mismatches, fail
   * - ``scan_shift``
     - final netlist with chains 3 and 4 exchanging their tails at the 301st
       flop
     - 2 mismatches on each chain, fail
   * - ``scan_shift``
     - final netlist with the 202nd and 203rd flops of chain 7 in each other's
       places
     - pass, a listed miss of the check
   * - ``clock_tree``
     - final database with ``CLOCK_SKEW_LIMIT=40``
     - ``clk`` skew 49.5 ps at SS, fail
   * - ``clock_tree``
     - final database with the leaf buffer ``clkbuf_leaf_188_clk_root_net``
       (21 pins) made an ``HB4xp67`` delay cell
     - ``clk`` insertion 388.4 ps and skew 150.3 ps at SS, and skew 79.6 ps
       at FF, fail
   * - ``clock_tree``
     - the same database with a delay cell added ahead of one register, whose
       new net is missing from the SPEF
     - stops on the clock net without parasitics, fail
   * - ``check``
     - placed database with bank 5 at R180, ``bus_out_data[7]`` moved by
       0.48 um and an intake flop inside the bus column
     - three checks fail, exit 1
   * - ``check_route``
     - routed database with a special signal net on M8 and a signal net
       routed on M8
     - ``routing_layers`` and ``grid_layers`` fail, exit 1
