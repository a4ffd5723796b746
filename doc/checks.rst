Norfork-RPT design checks
=========================

Besides the sign-off command, ``norfork_rpt`` is held to four checks of its
own. They cover what the command does not measure: the equivalence of each
netlist of the flow with the RTL, the structure of the pixel bus pipeline,
the threshold mix of the placed cells and the absence of unknown control
outputs after reset. Each check is a make target, exits with a non-zero code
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
   * - ``make reset_x``
     - no control output is unknown from 8 cycles after each reset is
       released
     - RTL, and the synthesized netlist or the netlist of a layout stage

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
