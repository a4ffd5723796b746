Norfork-RPT design checks
=========================

Besides the sign-off command, ``norfork_rpt`` is held to eight checks of its
own. They cover what the command does not measure: the equivalence of each
netlist of the flow with the RTL, the structure of the pixel bus pipeline,
the threshold mix of the placed cells, the absence of unknown control
outputs after reset, the scan chains in shift and in capture and the
insertion delay and skew of both clock trees. Each check is a make target,
exits with a non-zero code when a rule is broken, and also fails when it
cannot run to the end (a missing input, a line it cannot parse, a tool error,
or a proof without an answer).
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
       standard cells, placed and routed, and the share of each threshold
       voltage is printed
     - placed and routed DEF
   * - ``make check``, ``make check_route``
     - utilization and aspect ratio, the grid repeating across the seam, the
       bus column and its keep-out, macro orientation R0 or MY, pin sides and
       identical north and south offsets and layers, signal layers M1 to M7,
       M8 and M9 for the grid alone, scan flops and chains (no chain ending on
       a synchronizer's first stage), and on the routed
       database no unrouted net and no router marker
     - placed or routed database (``scripts/check_floorplan.tcl``)
   * - ``make reset_x``
     - no control output is unknown from 8 cycles after each reset is
       released
     - RTL, and the synthesized netlist or the netlist of a layout stage
   * - ``make scan_shift``
     - each of the 16 chains returns a shifted pattern at ``scan_out`` after
       exactly its stitched length, and ``scan_out`` is 0 once ``scan_en``
       falls
     - netlist written from the final database, and the stitching log
   * - ``make scan_capture``
     - every scan cell holds its loaded bit by instance name, captures its own
       ``D`` and leaves at its place in the chain file, and ``scan_out`` is 0
       while ``scan_en`` is low
     - netlist written from the final database, and the chain file
   * - ``make clock_tree``
     - insertion delay at most 380 ps and skew at most 60 ps on ``clk`` and
       ``ring_clk``, at the SS and FF corners
     - final database and its SPEF
   * - ``make mutant_proofs``
     - the two control mutants that survive the sign-off mutant check
       (``tag_valid[2]``, ``asm_port``) cannot change what the solver uses,
       by k-induction, and each proof fails on a broken copy
     - RTL of the solver (``formal/``)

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

``make slvt`` counts the cells of the placed and the routed DEF by threshold
voltage (RVT, LVT and SLVT) and prints the share of each. Taps, fill cells,
decaps and the SRAMs are left out of the count. The script also reads a gate
netlist, where it counts the same cells.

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

After the last shift ``scan_en`` falls, and every ``scan_out`` bit must be 0
within 1 ns. Only the chains whose last flop then holds a 1 test the output
gate here.

The check sees each chain as a shift register. It finds a chain that is
broken, of another length or polarity, or joined to another chain's output,
but not two flops that change places inside one chain, since the length and
polarity are then the same. The order inside a chain and the capture are
checked by ``make scan_capture``.

Scan capture
------------

``make scan_capture`` simulates the same netlist with the same cell models,
with the testbench ``tb/norfork_capture_tb.sv``. ``scripts/scan_cells.py``
reads the chain file that the stitching writes (``SCAN_CHAIN_FILE``, by
default ``scan_chains.txt`` in the build folder) and writes the bench's
include, which holds each chain's length and inversions and reads the state
(``QN``), ``D`` and ``CLK`` of every cell by its instance name. The script
stops on a line that it cannot parse, a chain that is missing or given twice,
a cell out of order or listed twice, or a count of cells that differs from
the chain's length. A name that the netlist lacks stops the simulation.

Both clocks run in phase at 100 MHz, ``rst_n`` and ``ring_rst_n`` are held
high and the other inputs take random values for each pattern. Each of 12
patterns is shifted in over 1,055 shifts (the longest chain), while the
previous capture is shifted out. Patterns 0 to 10 give the cell at position
``p`` of chain ``n`` bit ``k`` of ``p``, inverted on odd chains, so that any
two cells of a chain differ in at least one pattern. Pattern 11 is random.
For each pattern the testbench then

#. compares the state of every cell with the bit it should hold,
#. lowers ``scan_en``, checks that ``scan_out`` is 0, reads every ``D`` and
   lets one rising edge of both clocks pass,
#. compares each cell with its ``D`` inverted, or with its loaded bit where
   the cell's ``CLK`` stayed low behind a closed clock gate,
#. raises ``scan_en`` and compares ``scan_out`` of each chain, shift by shift,
   with the captured bits in the order of the chain file.

A cell whose ``CLK`` is unknown at the capture edge fails the check. A
captured value that is unknown (from the SRAM outputs, whose contents are
never written) is compared as unknown, so such a cell is only checked for
its place in the chain.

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

Bound assertions
----------------

``tb/norfork_assertions.sv`` binds checkers into the RTL for three rules that
the ports do not show: the lane and solver clock gates stay closed while
samples collect (the solver's except in the two cycles after its done
pulse) and open only around a pass or a solve, no SRAM is written
while its logic is in reset, and the assembly's moment sum changes only on an
edge that takes read data. They run in the second bench of the sign-off
configuration, which repeats the ten runs of the testbench, so the sign-off
coverage and mutant checks fail on a failed assertion. The mutant check
simulates a flattened netlist, where only the checkers bound to the top's
ports, the SRAM macros and the clock gate cells take part. The checkers and
what each was seen to catch are listed in the testbench's own document.

The register groups that release 2.1 gates (``norfork_group_gate``) take a
checker of their own, ``tb/norfork_clock_gate_checks.sv``, in every RTL run
of ``make bench``: each gate's enable is high in every cycle in which its
group's clear is, and known from the first cycle after its clear or the clk
reset ends. It fails on the five bad inputs of ``make
clock_gate_check_bad``. It does not run in the sign-off command's benches,
since the mutant check's flattened netlist holds no wrapper to bind to, nor
on gate netlists, for the same reason. Its end-of-run line gives each
gate's share of open cycles, from which the power estimates of run 026 were
read.

Power by unit and kind
----------------------

``scripts/power_table.py`` sums the power check's instance table
(``power/instances.tsv`` of a whole sign-off run) by the top's units and by
cell kind (registers, clock tree, clock gates, combinational cells, SRAMs),
with leakage shown within each figure, for one run or two side by side. The
kinds follow the check's own grouping (``power/clocks.log``). It fails on a
missing file, an unknown group or an unparsed row. The instance table holds
the block's cells and the SRAMs' Liberty power, and the check's total adds
the specification's fixed SRAM figures, which the script prints from the
run's report.

Views
-----

``make views`` writes the LEF abstract and the Liberty models at SS, TT and
FF into ``build/views`` (``VIEWS``) from the final database, its SPEF and its
netlist (``VIEWS_DB``, ``VIEWS_SPEF`` and ``VIEWS_NETLIST`` name others).
Each corner is written by a run of its own with only that corner's
libraries, because with several corners loaded the model takes the slow
corner's clock-to-output. The constraints are the functional ones without
``set_driving_cell`` (``constraints/norfork_rpt_views.sdc``), because the
timing model counts a port's driving cell into every arc from that port,
about 25 ps on the clocks. M8 and M9 get the resistance of the extraction
rules (8.4e-3 and 8.9e-3), which the platform leaves at zero. The model gives
the area of the cells inside, and the die's area is written in its place.

``make views_check`` holds the views under check (``VIEWS_CHECKED``, by
default the folder of ``make views``) to the routed macro, one corner a
run. The macro is timed flat from the database and the SPEF. The view is
timed as one instance in a wrapper with the netlist's ports. Both sides read
the same libraries and constraints. Their port delays count from the clock
edge at the clock port, so their slacks differ by the error of the view
alone. The bound on the reset inputs ignores the clock latency, which no arc
of a view can carry, so both sides time the resets as clocked inputs.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``liberty_pins``, ``lef_pins``
     - the pins and directions of the Liberty and the LEF are the ports of the
       netlist, no more and no fewer
   * - ``lef_supplies``, ``supply_layers``
     - the LEF has VDD as power and VSS as ground, with shapes on M9 only
   * - ``outline``
     - the LEF and the database are 251.964 x 181.440 um
   * - ``lef_shapes``
     - every pin shape of the LEF, by layer and rectangle, is a shape of the
       same pin in the database, and the reverse
   * - ``obstructions``
     - M1 to M7 are obstructed over the core, and M8 and M9 are obstructed
   * - ``area``
     - the Liberty area is the die area within 0.01 um²
   * - ``input_capacitance``, ``output_capacitance``
     - each pin's capacitance in the view is within 1% (at least 0.001 fF) of
       the load on the port's net in the macro, its wire and pins
   * - ``arcs_present``
     - the view and the macro give the same set of port figures
   * - one line for each condition, port class, figure and clock
     - the worst setup and hold slack from each input and the earliest and
       latest arrival at each output, by clock, are within 5 ps
       (``VIEWS_TOLERANCE``) of the macro's

The timing figures are read under two conditions. Under ``bare`` the inputs
are undriven and the outputs carry the constraints' loads (3 fF, and 10 fF on
``prof_*``). Under ``driven`` every data input is driven by the port buffer
of the constraints and every output carries 10 fF, so that the view's tables
are read away from their first points.

The check stops with an error on a missing file, a pin list that cannot be
read from the netlist, a port without a net, or a line of its own work files
that it cannot parse.

The view and the macro are timed by the same timer on the same SPEF. An error
that both share, in the extraction or in the delay calculation, is therefore
not seen, and the sign-off command's own extraction has read port figures a
few picoseconds apart from the flow's. Each table is compared at two points
only. Shift-mode timing is not in the views and is not checked, since
``scan_en`` is held at 0. The obstruction rule does not look at the pins'
access through the obstructions, which is untested until an SoC is routed
against the abstract.

Seam
----

``make seam_check`` reads the views alone (``VIEWS_CHECKED``). Its
geometry part stands an upper instance of the LEF directly on a lower one,
both in R0.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``signal_pins``
     - each ``bus_out_*`` and ``ring_out_*`` pin of the upper instance lies on
       the south edge, and the ``bus_in_*`` or ``ring_in_*`` pin of the same
       name lies on the north edge of the lower, on the same layer, at the
       same x and with the same width; there are as many north as south pins
   * - ``m9_VDD``, ``m9_VSS``
     - the M9 strap spans that leave the north edge are those that leave the
       south edge, and at least one strap runs the full height
   * - ``m8_bands``
     - the M8 straps keep one width and one pitch across the seam, from the
       last band of the lower instance to the first band of the upper

Its timing part wires the south pins of one instance of the view to the
north pins of another, both clocked from one port, and times every seam bit
at each corner. The clock uncertainty is that of the block (setup 25.25 ps,
3% of the ``clk`` period, and 150 ps on ``ring_clk``, hold 8 ps), and the
skew between the two instances' clock pins (``SEAM_SKEW``, 8 ps, as the
integration notes allow) is added to it for setup and for hold. No derate is
added, because the views carry the block's 5% on cells and wires already.
Each bit must be launched from the upper instance's pin of the same name by
the clock of its interface (``clk`` for the bus, ``ring_clk`` for the ring)
and captured by the same clock, or it counts as not checked and fails. For
hold the check also prints the largest skew that the worst bit would still
allow.

The port registers lie up to about 13 ps from their clock's mean arrival
(the design review asks for 10 ps under R11). Their offsets are inside the views' arcs,
so the seam check judges their effect on the seam directly. It does not
measure the offsets themselves. The M9 rule compares one abstract with
itself, so it finds a strap that stops short of an edge, not a strap moved
whole, which ``lef_shapes`` of the views check finds against the database.
The SoC's clock tree enters only as the skew figure.

Views and seam results
~~~~~~~~~~~~~~~~~~~~~~

``make views_check seam_check`` ran on the final database, SPEF and netlist
of run 017 (commit 3636e93). Every item passed at every corner. The bad
inputs further below were tried on the views of run 015.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, view against macro
     - Pin capacitance
   * - SS
     - -1.43 ps (``driven``, scan input setup, ``scan_in[0]``)
     - within 0.0001 fF on 312 inputs and 340 outputs
   * - TT
     - +1.64 ps (``driven``, scan input hold, ``scan_in[0]``)
     - within 0.0001 fF
   * - FF
     - +1.60 ps (the same item and port)
     - within 0.0001 fF

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` setup
     - ``clk`` hold
     - ``ring_clk`` setup
     - ``ring_clk`` hold
   * - SS
     - +428.0 ps (``bus_in_data[211]``)
     - +143.8 ps (``bus_in_data[216]``)
     - +3,720.2 ps
     - +198.4 ps
   * - TT
     - +551.9 ps
     - +98.4 ps (``bus_in_data[156]``)
     - +4,048.6 ps
     - +139.6 ps
   * - FF
     - +618.6 ps
     - +64.8 ps (``bus_in_data[62]``)
     - +4,236.5 ps
     - +105.4 ps

The seam slacks include the 8 ps of skew, so hold at FF would still be met at
72.8 ps of skew on ``clk``. The geometry part passed with 290 seam pins, 12
full-height M9 straps on each net and 9 M8 bands at a pitch of 20.16 um,
20.16 um apart across the seam.

Each bad input below is a copy of the views with one change, checked with
``VIEWS_CHECKED`` pointing at it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``views_check``
     - SS model with 250 ps, about the clock latency, taken out of both
       clock-to-output arcs of ``bus_out_data[5]``
     - ``bus out early`` -237.52 ps and ``bus out late`` -262.27 ps at
       ``bus_out_data[5]``, under both conditions, fail
   * - ``views_check``
     - FF model with the setup arcs of ``bus_in_data[9]`` 6 ps larger
     - ``bus in setup`` -6.00 ps at ``bus_in_data[9]``, fail
   * - ``views_check``
     - LEF with ``bus_out_data[7]`` moved 0.096 um east
     - ``lef_shapes`` fails at all three corners
   * - ``seam_check``
     - the same LEF
     - ``signal_pins``: ``bus_out_data[7]`` at 111.936 um on
       ``bus_in_data[7]`` at 111.840 um, fail
   * - ``seam_check``
     - LEF with the topmost M8 band 0.96 um higher
     - ``m8_bands``: pitch broken, 19.2 um across the seam, fail
   * - ``seam_check``
     - FF model with the clock-to-output arcs of every ``bus_out_*`` pin
       70 ps earlier, as if the south row were clocked that much earlier
     - ``clk`` hold -13.3 ps at ``bus_in_data[186]``, fail

Release 2.0
-----------

Release 2.0 is held to the same checks on its own layout, with these
additions and changes. Release 1.1's targets of its ECO database (``eco_*``)
stay in the history of commit a0c6804.

.. list-table::
   :header-rows: 1

   * - Target
     - Holds the design to
   * - ``make clock_tree``
     - also every bus, ring and profile port row within 10 ps of its clock's
       mean arrival at SS and FF (``CLOCK_PORT_ROW_LIMIT``), midway between
       early and late arrival
   * - ``make check``, ``make check_route``
     - utilization at most 65% of the core, placed and routed, the area
       budget of release 2.0
   * - ``make bench``
     - every bench run of the design description at 757.57 ps with the
       assertion, SRAM clock and solver checkers bound; a run passes only
       with exit status 0, ``BENCH PASS``, no ``ERROR`` or ``FATAL`` line and
       each checker's summary line, so a checker's end-of-run error fails it
       whatever the exit status
   * - ``make bench_gates``
     - the runs ``workload``, ``clk_reset``, ``bus`` and ``backpressure`` on
       the routed netlist with the SRAM clock checker, by the same rule
   * - ``make arm_bench``
     - the cases ``small`` and ``banks`` at two and four lanes, with the first
       own beat of every frame from the third on put on ``bus_in`` in the
       cycle of ``fit_done``, so that the frame starts in the first armed
       cycle while the solver gate is still open; every packet equal to the
       model's with the assertion checkers bound, by the pass rule of ``make
       bench``
   * - ``make arm_check_bad``
     - the same run of ``small`` fails with the collect check that forbids
       an open solver gate in every ``COLLECT`` cycle
   * - ``make gate_check_bad``
     - the SRAM clock checker fails on eight bad inputs: five one-line RTL
       edits, the ungated macro clock of release 1.0, a checker bound to 17
       macros and a checker that judges no cycle; for the last two the pass
       rule of ``make bench`` is shown to reject the log with the exit
       status taken as 0
   * - ``make solver_check_bad``
     - the solver checker fails on a reciprocal written without waiting for
       a free cycle, on a multiplier one cycle early, and on a solve limit
       of 1,000 cycles
   * - ``make lef_pins``
     - the abstract's pins equal the pin record of release 1.0
       (``runs/release_1_0_pins.json``, written by ``scripts/compare_lef_pins.py
       --write-record`` from the release 1.0 abstract that run 019 rebuilt),
       and a copy with one pin shape moved fails

The results of release 2.0 are those of run 024 (``make signoff`` on a
clean checkout of commit 4d665f7), given in the README and in
``runs/024-clock-skew-signoff.rst``. Run 023 (commit b12dff1) had missed the
``clk`` skew at SS by 0.4 ps; ``runs/023-release-2-0-signoff.rst`` gives it.

Binary32 compare
----------------

The solver compares binary32 values in one module, ``norfork_fp_ge``, which
is instantiated twice. The reciprocal unit compares the pivot t with
``PIVOT_FLOOR`` (register 0x13), and the convergence test compares a
difference with bit 31 cleared against ``CONV_THRESH``. ``ge`` is 1 when a is
at least b as an ordered number, and ``lt`` is its complement, except that
both are 0 when either operand is a NaN. Subnormal operands compare as zero,
and zeros of either sign are equal.

The unit testbench ``tb/norfork_fp_ge_tb.sv`` applies every vector of
``tests/units/fp_ge_vectors.hex`` to the module and compares ``ge`` and ``lt``
with the reference model's ``fge`` and ``flt``, which
``model/gen_fp_ge_vectors.py`` writes into the file. It also checks ``lt``
against the rule above from the module's own ``ge``. The run prints one
summary line and ends with ``FP_GE PASS``, or with ``FP_GE FAIL`` and a
``$fatal``. A file without a vector count, a vector that is cut short or whose
expected bits are not 0 or 1, and words after the last counted vector stop
the run with a ``$fatal`` before the summary. Work files go to
``build/units``, and ``FP_GE_VECTORS`` names another vector file.

.. list-table::
   :header-rows: 1

   * - Target
     - Holds the design to
   * - ``make fp_ge_vectors``
     - the committed vector file equals what the generator writes from the
       model
   * - ``make fp_ge_check``
     - the bench on ``rtl/norfork_fp_ge.sv`` exits with status 0 and prints
       ``FP_GE PASS``, a summary with 0 mismatches and no ``ERROR`` or
       ``FATAL`` line
   * - ``make fp_ge_check_bad``
     - the bench on a copy of the module with ``~b_zero`` taken as ``b_zero``
       in ``mag_le`` (line 47) exits with a nonzero status and prints
       ``FP_GE FAIL`` and a summary with a nonzero count of mismatches

The mutant of ``fp_ge_check_bad`` survives the sign-off mutant check with the
design's own bench. It differs from the RTL only when both operands are
negative and nonzero, where it makes ``ge`` 0 although ``|a|`` is at most
``|b|``. The convergence test never has a negative a, and no case writes a
negative ``PIVOT_FLOOR``, so only a test of the module itself reaches it.

The vectors are drawn in the groups below, with a fixed seed (20) for the
random parts.

.. list-table::
   :header-rows: 1

   * - Group
     - Vectors
   * - every pair of 32 operands: zero, three subnormals, the least normal
       and its neighbour, 1.0 and its neighbours, 1.5, 2.0, the greatest
       normal, infinity and three NaNs, each of both signs
     - 1,024
   * - equal magnitudes, in all four sign pairs
     - 400
   * - one unit in the last place apart, across exponent steps too, in all
       four sign pairs
     - 360
   * - the same fraction with exponents one or more apart, in all four sign
       pairs
     - 320
   * - equal above one bit and apart at it, for each of bits 0 to 30, so that
       every level of the comparator tree decides some pairs
     - 744
   * - both negative and nonzero with ``|a|`` below, equal to and above
       ``|b|``, at random and near 1e-3, the reset ``PIVOT_FLOOR`` (1e-6),
       1.0 and the ends of the normal range
     - 645
   * - random words, and random pairs within 4,096 units in the last place
     - 1,500

Results
~~~~~~~

The figures are from runs on 23 December 2026 on the working tree after
commit ee174ad. Each target took under 1 s. Of the 4,993 vectors, 1,538 have
both operands negative, nonzero and not NaN (603 with ``|a|`` below ``|b|``,
314 equal and 621 above), and 360 have a NaN operand.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``fp_ge_vectors``
     - committed vector file
     - equal to the generator's, pass
   * - ``fp_ge_check``
     - RTL
     - 4,993 vectors, 0 mismatches, pass
   * - ``fp_ge_check_bad``
     - the mutant
     - 917 mismatches (603 below and 314 equal), exit 1, fails as it must,
       the first at vector 660 (0x80800000 against itself)
   * - ``fp_ge_check``
     - a copy of the file with the expected ``ge`` of vector 661 (0x80800000
       against 0x80800001) set to 0
     - 1 mismatch, fail
   * - ``fp_ge_vectors``
     - the same copy
     - differs from the generator from line 664, fail
   * - ``fp_ge_check``
     - a copy cut after 3,000 vectors, and one whose count is one low
     - ``$fatal`` on the cut vector, and on the words after the last counted
       vector, fail
   * - ``fp_ge_check_bad``
     - a copy with ``b_neg`` set from bit 31 alone, which the bench cannot
       tell from the RTL
     - ``mutant was not caught``, fail

The mutant was also seen at the block level, with the model alone. The model
was run on the case ``small`` with ``MEAS_PREC`` at -1e-4 (0xB8D1B717) and
``PIVOT_FLOOR`` at -1e30 (0xF149F2CA), once with its own ``fge`` and once with
the mutant's rule. 112 of the 209 pivots of the first run are negative and
smaller in magnitude than the floor. The first packet differs in word 0
(0xC5FF7C00 against 0xC5FF8C00), which is three passes and converged against
four passes and not converged. A negative pivot fails the state check in both
models, so every fit is rejected, the coefficients are the prior's and only
the header shows the difference. This probe is not a case of the bench,
because the cases are locked.

Limits
~~~~~~

The sign-off mutant check runs the design's own bench, so it still counts
this mutant as a survivor. The unit bench checks the module against the
model's compare. It does not check which output each instance uses or what
it is connected to, which the design's bench covers only for the operands
that its cases reach.

In a sweep by hand of 27 one-line edits of the module, on the same tree, the
bench caught 23. The other four equal the RTL for every input, by reasoning,
so no vector can catch them: ``b_neg`` from bit 31 alone, ``mag_le`` without ``a_zero`` or
without ``~b_zero``, and ``bits_le`` with ``equal[0]`` added. ``mag_le`` is
used only when both operands are negative and nonzero, and a negative zero
in b gives the same order through either branch.

Results
-------

The results in this section are those of release 1.0. The results below are
from runs on the synthesized netlist and the placement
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
unknown value until the first shift. The stitching now drives each
``scan_out`` through an AND gate with ``scan_en``. The checks below were run
on that change, from the working tree after commit 0fcce8c, with the scan
stitching repeated on a copy of the placed database of the build above and the
netlist written from the result (the stitched netlist). The final database is
a copy of the one above, stitched before the change. A routed netlist with the
gates has not been checked yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Run time
   * - ``check``
     - stitched database
     - 13 checks pass, among them ``scan_chains`` with 16 chains and 16,684
       flops, and the utilization and routed checks are skipped
     - under 1 s
   * - ``equiv``
     - stitched netlist
     - equivalent
     - 29 s
   * - ``reset_x``
     - stitched netlist
     - 4,788 ``clk`` and 800 ``ring_clk`` samples, none unknown
     - 1 s for RTL and netlist
   * - ``scan_shift``
     - stitched netlist
     - 16 chains, 1,119 shifts, no mismatch, pass
     - under 1 s
   * - ``scan_capture``
     - stitched netlist
     - 16 chains, 16,684 cells, 12 patterns, 13,715 shifts, no mismatch,
       pass; 27,518 captures held by a closed clock gate and 434 unknown
     - 18 s
   * - ``scan_capture``
     - final netlist, without the gates
     - no load, capture or unload mismatch; ``scan_out`` not 0 with
       ``scan_en`` low in all 12 patterns, fail
     - 16 s

The chain file of the repeated stitching lists the same lengths and end flops
as the stitching log of the final database, and no load, capture or unload
mismatch shows on the final netlist, so the order of the file is that of the
final netlist.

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
   * - ``scan_shift``
     - final netlist, without the output gates
     - 10 chains not 0 after ``scan_en`` falls, fail
   * - ``scan_capture``
     - stitched netlist with the 202nd and 203rd flops of chain 7 in each
       other's places
     - 4 load and 6 unload mismatches at positions 201 and 202 of chain 7,
       fail
   * - ``scan_capture``
     - chain file with the names at positions 201 and 202 of chain 7
       exchanged, on the stitched netlist
     - 4 load and 6 unload mismatches, fail
   * - ``scan_capture``
     - chain file with a cell line cut short, and one cut off after chain 4
     - unparsed line, and chains 5 to 15 missing, exit 2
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
   * - ``check``
     - stitched database with ``u_rst_ring.stage1`` moved behind the last
       flop of chain 0
     - ``scan_chains`` fails with chain 0 ending on ``u_rst_ring.stage1``,
       exit 1
   * - ``check``
     - stitched database with the output gate of chain 5 enabled from
       ``rst_n``
     - ``scan_chains`` fails with chain 5 broken, exit 1
