029 Frames that start in the first armed cycle
==============================================

The gating checker of ``tb/norfork_assertions.sv`` required the solver clock
gate to be closed in every ``COLLECT`` cycle. The frame controller keeps that
gate open for the two cycles after ``fit_done`` (``SOLVER_COOL``), while the
intake is already ``ARMED``, so a frame whose first own beat is on ``bus_in``
in the cycle of ``fit_done`` reaches ``COLLECT`` in the second of those
cycles, and the checker stopped a legal run there. No sample is collected
in that cycle, since the start beat's first sample reaches the bank writer
about 20 cycles later. ``norfork_tb`` never placed a beat there, because
its idle gap before each frame outlasts the fit.

The locked copy of the assertions file was corrected to accept an open
solver gate while ``done_history`` is nonzero, and was taken into ``tb/``
unchanged. The RTL and the layout of release 2.1 (commit 0394244) are
unchanged, and the release stays signed off on run 028.

Bench
-----

``tb/norfork_arm_tb.sv`` replays the cases ``small`` and ``banks`` and, from
the third frame on, puts the first own beat on ``bus_in`` in the cycle in
which ``fit_done`` is 1 inside the design. It compares every packet with the
model's and counts the frames so placed and the collection cycles with the
solver gate open. ``make arm_bench`` runs it at two lanes and on a copy of
the top with four, with the assertions file bound.

.. list-table::
   :header-rows: 1

   * - Run
     - Old collect check (commit 71a8485)
     - Locked collect check (commit 5397685)
   * - ``small``, 2 lanes
     - fail, 2 gating errors, 3 of 3 packets equal
     - pass, 3 of 3 packets equal
   * - ``banks``, 2 lanes
     - fail, 2 gating errors, 3 of 3 packets equal
     - pass, 3 of 3 packets equal
   * - ``small``, 4 lanes
     - fail, 2 gating errors, 3 of 3 packets equal
     - pass, 3 of 3 packets equal
   * - ``banks``, 4 lanes
     - fail, 2 gating errors, 3 of 3 packets equal
     - pass, 3 of 3 packets equal

Each run places two frames, and each placed frame gives exactly one
collection cycle with the solver gate open::

    ERROR: tb/norfork_assertions.sv:39: solver clock gate open while samples collect
    arm: lanes 4, 2 frames started in the fit_done cycle, 2 collection cycles with the solver gate open, 3 of 3 packets equal to the model's

``make arm_check_bad`` keeps the old collect check as a bad input: a copy of
the assertions file with that one line as it was must fail the ``small``
run, and does, with two gating errors.

Function checks
---------------

On commit 5397685, ``signoff lock`` passed with none of the 18 locked files
missing or changed. ``make bench`` passed all eleven runs of the design
description with every checker's summary. The sign-off command with ``--only
lock,design,bench,coverage,mutants`` passed all five groups (bench 15 of 15
items, coverage lines 98.5% and branches 96.4% by the design's own bench,
mutants 93.3% by the design's own bench with the two known survivors 91 and
104, workload latency 22,742 cycles), so the extra bench with the new
checker passes in the sign-off command's coverage and mutant checks too.

CI
--

``.ci/run`` passed in a fresh clone of commit cbe9af0 with an empty HOME in
2,910 s. The layout, rebuilt from the unchanged RTL and flow, ended with the
same figures as run 028 (flow setup +6.2 ps and hold +8.6 ps after the ECO
stage, 16,538 um² of cells, and the sign-off command's setup +7.7 ps and
hold +8.8 ps), and the function part ran ``make arm_bench`` and ``make
arm_check_bad`` with the other benches.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - layout, from the start
     - 2,041
   * - function checks and benches, beside the layout
     - 632
   * - early check
     - 157
   * - layout checks
     - 706
   * - equivalence, beside the layout checks
     - 39
   * - whole run
     - 2,910

Not run
-------

No layout, ECO or sign-off of the layout was run for this change, which
touches only the testbench. The armed-start bench runs on the RTL only,
because it reads the frame controller by name, and is not part of the
sign-off command's benches. It places the start beat after a fit, not after
the initialization, and in the one beat phase in which the old check
failed.
