Release 1.1 RTL change
======================

``sram_clock_gate.patch`` is the RTL change of release 1.1. It puts a clock
gate in front of the clock pin of each of the 18 SRAM macros, so that a macro
is clocked only in the cycles in which its wrapper's ``en`` is high, and in
every cycle of scan shift. The reason and the plan are given in the
architecture, section Release 1.1. Nothing seen at the ports of ``norfork_rpt``
changes.

Each wrapper (``norfork_sram_256x64``, ``norfork_sram_128x64``) instantiates
``norfork_clock_gate u_clock_gate`` with ``en`` as its enable and ``scan_en``
as its test enable, and the macro takes the gated clock. The read-data
register of the wrapper stays on the wrapper's own clock. ``scan_en`` reaches
the wrappers from the top's port of the same name.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``norfork_sram_256x64``, ``norfork_sram_128x64``
     - input ``scan_en``; gate ``u_clock_gate`` in front of ``u_macro``
   * - ``norfork_moment_store``
     - input ``scan_en``, passed to ``u_sram``
   * - ``norfork_solver``
     - input ``scan_en``, passed to ``u_ldlt_store``
   * - ``norfork_rpt``
     - ``scan_en`` connected to ``u_bank[0..15].u_sram``,
       ``u_moment_store`` and ``u_solver``

The gate cells then stand at the paths below, which flattened synthesis keeps
as instance names.

.. list-table::
   :header-rows: 1

   * - Macro
     - Gate cell
   * - ``u_bank[b].u_sram.u_macro``
     - ``u_bank[b].u_sram.u_clock_gate.u_icg``
   * - ``u_moment_store.u_sram.u_macro``
     - ``u_moment_store.u_sram.u_clock_gate.u_icg``
   * - ``u_solver.u_ldlt_store.u_macro``
     - ``u_solver.u_ldlt_store.u_clock_gate.u_icg``

The LDLT store's wrapper is clocked by the solver's gated clock, so its gate
sits behind the solver gate. The enables of the lane and solver gates keep
their forced-on term in reset, which stays in ``norfork_rpt`` outside the gate
wrapper, so the SRAM gates are not forced open in reset.

Applying the patch
------------------

``rtl/`` holds release 1.0 and is never edited. ``make eco_rtl`` copies
``rtl/*.sv`` to ``build/gate_eco/rtl``, applies the patch there with ``patch
-p1`` and writes ``build/gate_eco/design.json``, the design description with
the patched files in place of ``rtl/`` (``scripts/eco_design.py``). The copy is
made again whenever the patch or an RTL file changes in content. A hunk that
is rejected, or that applies only with an offset or fuzz, stops make with the
output of ``patch``, because it means that ``rtl/`` is no longer the text the
patch was made from. ``ECO_RTL`` lists the patched files in the order of
``RTL``.

The patch was written by ``diff -u`` between a copy of ``rtl/`` and the edited
copy, one file at a time, with the labels ``a/rtl/NAME`` and ``b/rtl/NAME``.
To change it, edit a copy of ``build/gate_eco/rtl`` and write the patch again
in the same way against ``rtl/``.
