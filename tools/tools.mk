# synthesis
SYNTH = gatesyn tools/synth.tcl

# layout stages and checks
LAYOUT = laypnr -exit -no_init -threads $(THREADS)
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# netlists for the own checks
LAYOUT_CHECKS = laypnr -exit -no_init -threads $(CHECK_THREADS)

# equivalence of the RTL and a synthesized or layout netlist
EQUIV = tools/equiv.sh

# four-state simulation of a file list and its top, on the RTL or on gates
sim_rtl = poppy sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS)
sim_gates = $(call sim_rtl,$(1),$(2)) -nospecify

# cell models from the slow libraries, without the macros
CELL_MODELS = gatesyn models $$(tclsh scripts/slow_libs.tcl | grep -v fakeram | sed 's/^/--lib /') -o

# equivalence of the RTL solver and a copy with one sign-off mutant
MUTANT_EQUIV = tools/mutant_equiv.sh
