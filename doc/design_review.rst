Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was worked through the plan later. The plan of
release 1.1 (the architecture, section Release 1.1) was reviewed in one more
round, which gave G1 and G2, the plan of release 2.0 (the architecture,
section Release 2.0) in another, which gave S1 to S4, and the plan of
release 2.1 (the architecture, section Release 2.1) in a last one, which
gave P1 to P6. Each finding below names the failing case, its
severity, the fix that the specification now carries, and the testbench run
or flow check that covers it. Bench runs
are named as in the testbench description (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A beat passes three flop rows, so it leaves in cycle n+3, not n+2 as
       first stated.
     - serious
     - Three cycles port to port for every bit, two edges from the north
       row's capture to the south row's launch.
     - bench run ``bus`` (every bit, every cycle); the netlist count of
       three flops on every bus bit (``make bus_flops``)
   * - R2
     - A band that ends above the last row is seen to end only at the next
       row, 1,120 cycles of blanking later, which breaks the latency bound.
     - serious
     - The intake closes on the ``BEATS_PER_ROW``-th own beat of row
       ``BAND_LAST``, on ``bus_in_eof`` or on a row past the band.
     - bench runs ``workload`` (latency figure with 1080p-like blanking) and
       ``intake``
   * - R3
     - All lanes reach a segment end together and their 14 words stall on the
       single-port moment store.
     - serious
     - A holding set a lane drains during the next segment; the pass
       overhead counts the fill and the last flush.
     - bench run ``workload`` at two lanes (the built count); the four-lane
       build's workload run (``make latency4``)
   * - R4
     - Keeping the first 512 candidates fills a near bank from its far edge,
       and its moment block is nearly rank one.
     - serious
     - Every k-th candidate with k from the previous frame's count.
     - model assertion on the stored spread and bench run ``stride``
   * - R5
     - Closed clock gates in the reset state keep synchronous resets from
       reaching gated flops.
     - serious
     - The internal reset forces every gate enable on and lasts four cycles
       past the synchronizer.
     - bench run ``clk_reset``; the four-state reset simulation
       (``make reset_x``)
   * - R6
     - The Kalman state in SRAM is undefined after reset, and a zero pivot
       spreads NaN into the state.
     - serious
     - Initialization of all 19 state words after every clk reset, a pivot
       floor, and a state check that keeps the prior and flags the packet.
     - bench runs ``sparse`` (rank-deficient segment) and ``clk_reset``;
       gate-level runs from random memory contents in sign-off
   * - R7
     - With ``prof_ready`` low the prediction either waits or overwrites
       unsent words, and a reset leaves a packet without its last word.
     - serious
     - An own 21-word buffer in the emitter, drops counted in the next
       header, a start code in word 0.
     - bench runs ``backpressure`` and ``clk_reset``
   * - R8
     - A ring reset in mid-packet makes a node read a data byte as a hop
       count.
     - serious
     - Discard up to the end of the broken packet, gap-free packets, writes
       into shadows only.
     - bench run ``ring_reset``
   * - R9
     - One register copy mixes old and new configuration, and loses a
       commit made during a clk reset.
     - serious
     - Active copy in the clk domain, loaded at frame boundaries by
       handshake; ego motion latched at the close; reload after a clk reset;
       commit refused during a clk reset.
     - bench runs ``ring`` and ``clk_reset``
   * - R10
     - A reset released in mid-band gives a profile from the near rows only,
       sent as a normal one.
     - minor
     - Collection starts only at a new frame; the first profile after a
       reset is flagged.
     - bench run ``clk_reset``
   * - R11
     - At the seam the two instances' trees split at the SoC pins, so hold
       fails at FF.
     - serious
     - Port rows balanced within 10 ps of the mean arrival and equal delay
       cells on every input bit.
     - seam check of two abutted instances from the views
       (``make seam_check``)
   * - R12
     - The lane's arithmetic needs 16,000 to 18,500 cells, so the block is
       near 100,000 cells.
     - serious (estimate)
     - Cell count at the first synthesis decides ``LANES``.
     - first synthesis record in runs/
   * - R13
     - The ``prof_*`` budget of 420 ps looked unmeetable with 380 ps of
       insertion.
     - none
     - Not a fault: port budgets count from the mean clock arrival.
     - sign-off port budgets
   * - S1
     - Segment 0 full and segment 1 with 6 samples: the lane copies
       segment 1's sums over segment 0's before they have drained.
     - serious
     - Every segment occupies its lane for at least 14 x ``LANES`` slots,
       padded with weight 0, and the holding sets drain round robin.
     - bench run ``sparse``, compared word for word with the model
   * - S2
     - After a fit the intake reopens in the same frame, closes at once on a
       row past the band and fits empty banks again.
     - serious
     - Collection starts only at an own beat whose frame number differs
       from the one that closed; closing conditions count only in a
       collection; k is at least 1.
     - bench run ``intake`` (exactly one profile a frame)
   * - S3
     - A load copies half of a committed set and half of the next one that
       the host is writing.
     - serious
     - A commit copies the shadows into a committed set that stays frozen
       until the clk domain acknowledges it; loads and reloads read only that
       set; a commit while one is pending is refused.
     - bench runs ``ring`` and ``clk_reset``
   * - S4
     - Nodes leaving reset with the ring idle each discard the next good
       packet.
     - serious
     - The discard ends at the first cycle with ``ring_in_valid`` low.
     - bench run ``ring_reset``
   * - S5
     - The state is initialized from the shadows' reset values before the
       host has configured the block.
     - serious
     - After a clk reset the intake stays in ``INIT`` until a committed
       configuration has loaded, then the state is initialized.
     - every bench run (configuration written after both resets); bench
       run ``clk_reset``
   * - S6
     - An instance above in reset hides the end of a frame, and the intake
       merges two frames.
     - serious
     - An own beat of a new frame number during a collection restarts the
       collection.
     - bench run ``intake``
   * - G1
     - An SRAM gate whose enable is stuck at 1 clocks the macro in every
       cycle, as release 1.0 does. No port shows it, and the sign-off mutant
       check proves such a mutant equal and sets it aside.
     - serious
     - A checker in a file of its own, bound to each SRAM macro, asserts that
       the macro's clock rises in func mode exactly in the cycles with
       ``ce_in`` high. The 1.0 testbench stays as it is.
     - ``tb/norfork_sram_clock_checks.sv`` in every run of ``make
       eco_bench`` (patched RTL) and ``make eco_bench_gates`` (ECO netlist);
       seen to fail on a gate held open by ``make eco_gate_check_bad``; the
       sign-off power on the workload. Closed in run 019: the checker passed
       every run on the patched RTL and three on the ECO netlist, failed on
       each of six bad inputs, and the power check read 61.6 mW against
       116.2 mW for release 1.0.
   * - G2
     - A reset force inside the gate wrapper gives all 18 macros clock edges
       in reset with ``ce_in`` low, against "exactly in the cycles in which
       ``ce_in`` is high".
     - minor
     - The force applies to the lane and solver enables only, outside the
       gate wrapper, so the SRAM gates are closed in reset.
     - the four-state reset check on the routed ECO netlist (``make
       reset_x`` on it); the G1 checker across each reset, which also
       requires ``ce_in`` low from the third cycle of the internal reset and
       in the first cycle after it. Closed in run 019: ``make eco_reset_x``
       passed on the patched RTL and the ECO netlist, and the checker passed
       across every reset of the ``clk_reset`` and ``ring_reset`` runs.
   * - S1
     - At about 615 ps of logic a binary32 unit needs five stages. If the
       multiplier, adder and loads went to a write latency of five while the
       reciprocal and the conversion kept four, a multiply and a reciprocal
       issued a cycle apart would both write the register file's one port in
       the same cycle, and one result would be lost.
     - serious
     - The multiplier, adder and both loads keep one common write latency of
       four through one tag pipeline; their stages were rebalanced instead of
       deepened. The reciprocal holds its result and its destination's busy
       bit until a cycle that the tags leave free. The integer conversion
       writes ``coef_q`` and the moment conversion its own registers, never
       the port.
     - ``tb/norfork_solver_checks.sv`` in every RTL run of ``make bench`` and
       in the sign-off command's extra bench: at most one writer a cycle,
       every result written four cycles after issue to its register, each
       reciprocal written once. Seen to fail on a reciprocal written without
       waiting and on a multiplier one cycle early (``make
       solver_check_bad``). The bench's bit-exact profile comparison.
   * - S2
     - Release 1.1 already used 63.7% of the locked outline, and added stages
       had no bound but routing overflow.
     - serious
     - An area budget of routed utilization at most 65%. Paths were closed by
       restructuring before adding stages, and each change counts its flops.
     - the floorplan check (``make check``, ``make check_route``), which now
       holds placed and routed utilization to 65%. Closed in run 023:
       62.93% placed and 64.09% routed, with 265 scan flops added in all
       (runs 022 and 023). The sign-off layout of run 024 routes at 64.14%.
   * - S3
     - Deeper multipliers and a longer intake drain would give a solve of
       about 3,600 cycles, past the requirements' 3,500, and a four-lane
       latency past 23,000.
     - minor
     - The solve is a checked figure, and the cycle table gives the 2.0 fill,
       drain and solve at both lane counts.
     - ``FIGURE solve_cycles`` of the solver checker in every bench run, with
       an error past 3,500 (seen to fail with the limit at 1,000): 1,456
       cycles in every solve. Closed: the workload run gives 22,742 cycles of
       profile latency at two lanes and ``make latency4`` 14,662 at four.
   * - S4
     - With ``prof_ready`` held low across a profile, which later profile
       finds the emitter busy and is dropped depends on the cycle counts, so
       "the same outputs for the same inputs" cannot hold under back-pressure
       across releases.
     - minor
     - Every profile that is sent is the same bit for bit. Which profiles are
       dropped under back-pressure may differ, and comparisons between
       releases hold ``prof_ready`` high.
     - bench run ``backpressure`` on the 2.0 RTL (``make bench``) and on the
       routed netlist (``make bench_gates``). Closed in run 023: both pass,
       and no failure came from the changed latency. Both passed again in
       run 024.
   * - P1
     - The bank writer's phase counts down on every candidate of its
       segment. With the gate opening only on stores, a segment whose
       stride is 2 stores its first candidate and never counts down again,
       so it keeps no further sample and the next profile differs from 2.0.
     - serious
     - Each segment's count, phase, fill and stride are gated on a hit of
       the segment, its flush, the start of collection or reset
       (``g_segment[s].u_cg_count``), the holding word on its store
       (``u_cg_word``). The flush, write enable and address and the
       stored-count delay stay on the free clock.
     - the bit-exact profile comparison in every bench run (``workload``
       keeps every third candidate, ``stride``); gating the segment state on
       stores only fails ``workload`` and ``stride``. The clock gate checker
       (``tb/norfork_clock_gate_checks.sv``) in every RTL bench run.
   * - P2
     - The ego distance loads on the intake's close and the acknowledges
       fall when their request falls. Gated on commits only, the distance
       stays 0 and a stuck acknowledge refuses later commits.
     - serious
     - Only the wide sets are gated, each on its own load: the configuration
       on its load (``u_cg_config``), the next ego set on its take
       (``u_cg_next_ego``), the ego distance on the close
       (``u_cg_ego_dist``). Acknowledges, flags and synchronizers stay on
       the free clock.
     - bench runs ``ego``, ``ring`` and ``ring_reset`` with the bit-exact
       comparison; the review's case (gate on the commit) fails all ten
       runs. Loading the ego distance on the take instead of the close is
       caught by ``backpressure`` and ``ring`` only, not by ``ego`` (listed
       in the bench notes).
   * - P3
     - The intake's data stages load in every cycle, pixels below the
       confidence threshold included, so gating them on valid changes where
       2.0 loads, and with the gates open for every own pixel the intake
       saves only part of its 4.15 mW.
     - serious
     - Each stage of the tap, back-projection and gate is gated on its input
       valid (18 gates); the tap's serializer on an accepted beat or a held
       pixel. Pixels that fail the checks leave the tap with no valid.
     - the bit-exact profile comparison in every bench run; the clock gate
       checker, which fails on its five bad inputs (``make
       clock_gate_check_bad``). The intake stages are open in 41 to 63% of
       the workload's cycles. The power table by unit (runs 026 and 027):
       in run 027 the intake's gate, back-projection and tap fell from 2.32
       to 1.62 mW.
   * - P4
     - The moment accumulators add in every slot, so held operands in a
       sparse segment's empty slots would add the last sample's products
       again.
     - minor
     - Operands are held only where every consumer is qualified by a valid.
       The lanes are not gated; the gate's arithmetic stages end in its
       valid, and the bank writer stores only on its valid.
     - bench run ``sparse`` with the bit-exact comparison.
   * - P5
     - The emitter's profile port row is held within 10 ps of the mean
       arrival and loads on ``prof_ready`` at 420 ps into the cycle; behind
       a gate it would lose that margin.
     - minor
     - The port row stays on the free tree with multiplexer enables; only
       the 19 body words and the tail are gated.
     - the own clock tree check of the port rows at SS and FF (``make
       clock_tree``). In run 028 the profile row lies within -0.7 to +2.5 ps
       of the mean at SS and -1.8 to +2.0 ps at FF (in run 027 it reached
       +14.0 ps at SS, after the ECO's slew repair of the group gates moved
       the mean; ``runs/028-clock-tree-repair.rst``).
   * - P6
     - The plan's power split added cell leakage to the kinds that already
       include it, and called 5.3 mW a fifth.
     - minor
     - Leakage is shown within each kind; the goal is a cut of 5.3 mW (19%)
       to 58 mW.
     - ``scripts/power_table.py`` on the power check's instance tables of
       runs 024 and 028 (the 2.0 against 2.1 table in the README).

The four-lane build's workload run (``make latency4`` on commit 3636e93) gave
a profile latency of 14,611 cycles against the specification's 23,000. The seam check of run 017 met ``clk`` hold at FF by
64.8 ps with 8 ps of skew between the instances.
