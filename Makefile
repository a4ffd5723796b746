include tools/tools.mk

TOP := norfork_rpt
BUILD := build/flow
THREADS ?= 8
LANES ?= 2

RTL := rtl/norfork_pkg.sv $(filter-out rtl/norfork_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all synth floorplan place scan cts route recover eco finish gds image route_image report check check_route layout clean
all: place report image check

# Content stamps: each stamp is rewritten only when its file's checksum
# changes, so a stage is redone when its inputs change, not when they are
# merely touched.
STAMPS := $(BUILD)/stamps
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@
.PHONY: FORCE
FORCE:
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

SETTINGS := flow/settings.tcl $(LAYOUT_HOOKS)
SDC := constraints/norfork_rpt_func.sdc constraints/norfork_rpt_shift.sdc

# synthesis
NETLIST := $(BUILD)/synth/$(TOP).v
synth: $(NETLIST)
$(NETLIST): $(call stamp,$(RTL) tools/synth.tcl $(SETTINGS) $(SDC))
	@mkdir -p $(dir $@)
	$(SYNTH) $@ $(THREADS) $(LANES) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -E "FLOW-040|^wns|^tns" $(BUILD)/synth/synth.log

# layout stages: each reads the database of the one before and writes its own,
# with a DEF beside it for the tools that cannot read the database
define stage
$(BUILD)/$(1).odb: $(call stamp,flow/$(1).tcl $(SETTINGS) $(SDC) $(2))
	@mkdir -p $(BUILD)/logs
	FLOW_BUILD=$(BUILD) $(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || (tail -30 $(BUILD)/logs/$(1).log; exit 1)
endef

$(eval $(call stage,floorplan,$(NETLIST)))
$(eval $(call stage,scan_swap,$(BUILD)/floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/scan_swap.odb))
$(eval $(call stage,place,$(BUILD)/pdn.odb))
$(eval $(call stage,scan_stitch,$(BUILD)/place.odb flow/bus_fence.tcl))
$(eval $(call stage,cts,$(BUILD)/scan_stitch.odb flow/bus_fence.tcl flow/clock_arrival.tcl))
$(eval $(call stage,route,$(BUILD)/cts.odb flow/bus_fence.tcl flow/clock_arrival.tcl))
$(eval $(call stage,recover,$(BUILD)/route.odb flow/bus_fence.tcl flow/clock_arrival.tcl))
$(eval $(call stage,eco,$(BUILD)/recover.odb flow/bus_fence.tcl flow/clock_arrival.tcl))

# final database, netlist, parasitics and GDS
FINAL := $(BUILD)/final/$(TOP)
ASAP7 := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FINAL).odb: $(call stamp,flow/finish.tcl $(SETTINGS) $(SDC) $(BUILD)/eco.odb flow/clock_arrival.tcl)
	@mkdir -p $(BUILD)/logs
	FLOW_BUILD=$(BUILD) $(LAYOUT) flow/finish.tcl > $(BUILD)/logs/finish.log 2>&1 || (tail -30 $(BUILD)/logs/finish.log; exit 1)
	@grep -E "^(clock|worst|tns)" $(BUILD)/logs/finish.log || true
$(FINAL).def $(FINAL).v $(FINAL).spef: $(FINAL).odb ;

$(FINAL).gds: $(call stamp,$(FINAL).def scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --tech $(ASAP7)/KLayout/asap7.lyt --top $(TOP) \
	  $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram_256x64 fakeram7_128x64,--lef $(ASAP7)/lef/$(lef).lef) \
	  $(foreach vt,L SL R,--gds $(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --black-box fakeram_256x64 --black-box fakeram7_128x64 \
	  $(FINAL).def $@ > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)

$(BUILD)/%.def: $(BUILD)/%.odb ;

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
scan: $(BUILD)/scan_stitch.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
recover: $(BUILD)/recover.odb
eco: $(BUILD)/eco.odb
finish: $(FINAL).odb
gds: $(FINAL).gds

# reports and pictures
report: $(BUILD)/reports/place_timing.rpt
$(BUILD)/reports/place_timing.rpt: $(call stamp,$(BUILD)/place.odb flow/report.tcl $(SETTINGS) $(SDC))
	@mkdir -p $(dir $@)
	FLOW_BUILD=$(BUILD) $(LAYOUT) flow/report.tcl > $@ 2>&1 || (tail -30 $@; exit 1)
	@grep -E "^(wns|tns|worst)" $@ || true

OPENROAD = openroad -exit -no_init -threads $(THREADS)
image: $(BUILD)/images/place.png
$(BUILD)/images/place.png: $(call stamp,$(BUILD)/place.def flow/image.tcl)
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) $(OPENROAD) flow/image.tcl > $(BUILD)/logs/image.log 2>&1 || (tail -20 $(BUILD)/logs/image.log; exit 1)

check: $(BUILD)/place.odb
	FLOW_BUILD=$(BUILD) $(LAYOUT) scripts/check_floorplan.tcl

# routed picture and checks of the routed database
route_image: $(BUILD)/images/final.png
$(BUILD)/images/final.png: $(call stamp,$(FINAL).def flow/image.tcl)
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) IMAGE_STAGE=final $(OPENROAD) flow/image.tcl > $(BUILD)/logs/image_final.log 2>&1 || (tail -20 $(BUILD)/logs/image_final.log; exit 1)

check_route: $(FINAL).odb
	FLOW_BUILD=$(BUILD) CHECK_DB=$(FINAL).odb $(LAYOUT) scripts/check_floorplan.tcl

layout: gds route_image check_route

# simulation, models and sign-off targets go below

# own checks
CHECKS := build/checks
CHECK_THREADS := 4
CHECK_LIBS = $$(tclsh scripts/slow_libs.tcl | sed 's/^/--lib /')
PLACED_NETLIST := $(CHECKS)/netlists/place.v

.PHONY: equiv bus_flops slvt reset_x

# netlist of a layout stage
$(CHECKS)/netlists/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_CHECKS) scripts/write_netlist.tcl > $(CHECKS)/netlists/$*.log 2>&1 || (tail -20 $(CHECKS)/netlists/$*.log; exit 1)

stage_netlist = $(if $(filter synth,$(1)),$(NETLIST),$(CHECKS)/netlists/$(1).v)

# equivalence of the RTL and the netlist of EQUIV_STAGE, synth or a layout stage
EQUIV_STAGE ?= synth
EQUIV_NETLIST := $(call stage_netlist,$(EQUIV_STAGE))

# A layout netlist is proved equal to the synthesized one, and that to the RTL.
equiv: $(EQUIV_NETLIST) $(NETLIST) tools/equiv.sh scripts/remove_ports.py
	$(if $(filter synth,$(EQUIV_STAGE)),,EQUIV_SYNTH=$(NETLIST)) $(EQUIV) $(EQUIV_NETLIST) $(BUILD)/synth/stages $(CHECKS)/equiv/$(EQUIV_STAGE) $(TOP) $(LANES) $(CHECK_THREADS) $(RTL)

# pixel bus flop rows
bus_flops: $(NETLIST) $(PLACED_NETLIST)
	python3 scripts/check_bus_flops.py $(NETLIST) --top $(TOP) $(CHECK_LIBS)
	python3 scripts/check_bus_flops.py $(PLACED_NETLIST) --top $(TOP) $(CHECK_LIBS)

# threshold mix of the placed and routed cells
slvt: $(BUILD)/place.def $(FINAL).def
	python3 scripts/check_slvt.py $(BUILD)/place.def
	python3 scripts/check_slvt.py $(FINAL).def

# unknown control outputs after reset, on the RTL and the netlist of
# RESET_X_STAGE, synth or a layout stage
RESET_X := $(CHECKS)/reset_x
RESET_X_STAGE ?= synth
RESET_X_NETLIST := $(call stage_netlist,$(RESET_X_STAGE))
RESET_X_BENCH := tb/norfork_reset_tb.sv
# models of the clock gate sizes that the RTL's group gates and layout use
GATE_MODELS := build/bench/models/icg_sizes.v
SIM_MODELS := $(wildcard macros/*.v) $(wildcard tb/cells/*.v) $(GATE_MODELS)

$(RESET_X)/cells.v: $(SETTINGS)
	@mkdir -p $(dir $@)
	$(CELL_MODELS) $@ > $(RESET_X)/cells.log 2>&1 || (tail -20 $(RESET_X)/cells.log; exit 1)

reset_x: $(RTL) $(RESET_X_NETLIST) $(RESET_X)/cells.v $(RESET_X_BENCH) $(SIM_MODELS)
	@mkdir -p $(RESET_X)
	printf '%s\n' $(RTL) $(SIM_MODELS) $(RESET_X_BENCH) > $(RESET_X)/rtl.f
	printf '%s\n' $(RESET_X_NETLIST) $(RESET_X)/cells.v $(SIM_MODELS) $(RESET_X_BENCH) > $(RESET_X)/gates.f
	$(call sim_rtl,$(RESET_X)/rtl.f,norfork_reset_tb) > $(RESET_X)/rtl.log 2>&1 || (tail -20 $(RESET_X)/rtl.log; exit 1)
	@grep "^reset_x" $(RESET_X)/rtl.log
	$(call sim_gates,$(RESET_X)/gates.f,norfork_reset_tb) > $(RESET_X)/gates.log 2>&1 || (tail -20 $(RESET_X)/gates.log; exit 1)
	@grep "^reset_x" $(RESET_X)/gates.log

# workload latency of the four-lane build, from a copy of the top with four
# lanes as its default, since the bench never overrides a parameter
LANES4 := build/lanes4
BENCH_FILES := tb/norfork_tb.sv

latency4:
	@mkdir -p $(LANES4)
	sed 's/parameter int LANES = 2/parameter int LANES = 4/' rtl/norfork_rpt.sv > $(LANES4)/norfork_rpt.sv
	printf '%s\n' $(filter-out rtl/norfork_rpt.sv,$(RTL)) $(LANES4)/norfork_rpt.sv $(SIM_MODELS) $(BENCH_FILES) > $(LANES4)/files.f
	$(call sim_rtl,$(LANES4)/files.f,norfork_tb) +test=workload +lanes=4 +period_ns=$(BENCH_PERIOD_NS) > $(LANES4)/workload.log 2>&1 || (tail -20 $(LANES4)/workload.log; exit 1)
	@grep -E "^FIGURE|^frame|BENCH" $(LANES4)/workload.log

# sign-off command and continuous integration
SIGNOFF_CONFIG := signoff/norfork_rpt.toml
SIGNOFF_OUT := build/signoff

.PHONY: cases function early ci latency4 signoff

cases:
	python3 model/gen_cases.py --check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

early: $(BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(SIGNOFF_OUT)/early

# CI builds the flow through detailed routing and GDS, with the early check at
# placement, and lets the sign-off command judge the layout, so that a miss
# fails unless signoff/pending lists it. The power check and the goals, which
# need it, run in make signoff only. The function checks and the benches with
# the project's checkers run beside the layout, and the equivalence of the
# routed netlist beside the layout checks, four threads or jobs a side.
LAYOUT_CHECKS_ONLY := lock,design,slack,routing,placement,macros,grid

CI_FUNCTION := function bench arm_bench arm_check_bad gate_check_bad clock_gate_check_bad fp_ge_vectors fp_ge_check fp_ge_check_bad

# each step's wall time, for the run record
since = $$(( $$(date +%s) - $(1) ))

ci: cases registers
	@mkdir -p $(SIGNOFF_OUT)
	@start=$$(date +%s); \
	( $(MAKE) $(CI_FUNCTION); status=$$?; echo "ci: function checks and benches $(call since,$$start) s"; exit $$status ) \
	  > $(SIGNOFF_OUT)/function.log 2>&1 & function=$$!; \
	$(MAKE) layout; layout=$$?; \
	echo "ci: layout $(call since,$$start) s"; \
	step=$$(date +%s); \
	test $$layout -eq 0 && $(MAKE) early; early=$$?; \
	echo "ci: early check $(call since,$$step) s"; \
	wait $$function; function=$$?; \
	grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF)|^bench|^arm_|^gate_check_bad|^clock_gate_check_bad|^fp_ge|^ci:" $(SIGNOFF_OUT)/function.log; \
	test $$layout -eq 0 && test $$early -eq 0 && test $$function -eq 0
	@start=$$(date +%s); \
	( $(MAKE) equiv EQUIV_STAGE=eco CHECK_THREADS=4; status=$$?; echo "ci: equivalence $(call since,$$start) s"; exit $$status ) \
	  > $(SIGNOFF_OUT)/equiv.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS_ONLY) -j 4 --out $(SIGNOFF_OUT)/layout; layout=$$?; \
	echo "ci: layout checks $(call since,$$start) s"; \
	wait $$checks; checks=$$?; \
	grep -E "^equiv|FAIL|rror|^ci:" $(SIGNOFF_OUT)/equiv.log; \
	test $$layout -eq 0 && test $$checks -eq 0

# The whole sign-off of release 2.1 on a layout rebuilt from this checkout,
# then the own checks, the views, seam and pin checks and the hand-off.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: layout
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/norfork_rpt.log 2>&1; status=$$?; \
	grep -E "^(FAIL|SIGNOFF)" $(SIGNOFF_OUT)/norfork_rpt.log; \
	test $$status -eq 0
	$(MAKE) equiv EQUIV_STAGE=eco
	$(MAKE) bus_flops slvt scan_shift scan_capture clock_tree check_route
	$(MAKE) reset_x RESET_X_STAGE=eco
	$(MAKE) bench bench_gates arm_bench arm_check_bad gate_check_bad clock_gate_check_bad fp_ge_vectors fp_ge_check fp_ge_check_bad
	$(MAKE) views_check seam_check lef_pins mutant_proofs
	$(MAKE) handoff

# scan shift through every chain of the final netlist, with lengths from the
# stitching log
SCAN_SHIFT := $(CHECKS)/scan_shift
SCAN_SHIFT_DB ?= $(FINAL).odb
SCAN_SHIFT_NETLIST ?= $(SCAN_SHIFT)/final.v
SCAN_CHAIN_LOG ?= $(BUILD)/logs/scan_stitch.log
SCAN_SHIFT_BENCH := tb/norfork_scan_tb.sv

.PHONY: scan_shift clock_tree

$(BUILD)/logs/scan_stitch.log: $(BUILD)/scan_stitch.odb ;

$(SCAN_SHIFT)/final.v: $(SCAN_SHIFT_DB) scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_CHECKS) scripts/write_netlist.tcl > $(SCAN_SHIFT)/final.log 2>&1 || (tail -20 $(SCAN_SHIFT)/final.log; exit 1)

$(SCAN_SHIFT)/cells.v: $(SETTINGS)
	@mkdir -p $(dir $@)
	$(CELL_MODELS) $@ > $(SCAN_SHIFT)/cells.log 2>&1 || (tail -20 $(SCAN_SHIFT)/cells.log; exit 1)

scan_shift: $(SCAN_SHIFT_NETLIST) $(SCAN_CHAIN_LOG) $(SCAN_SHIFT)/cells.v $(SCAN_SHIFT_BENCH) $(SIM_MODELS)
	@mkdir -p $(SCAN_SHIFT)
	sed -n 's/^scan_stitch: chain \([0-9]*\) has \([0-9]*\) flops.*/+chain_length_\1=\2/p' $(SCAN_CHAIN_LOG) > $(SCAN_SHIFT)/chains.f
	test $$(wc -l < $(SCAN_SHIFT)/chains.f) -eq 16 || (echo "scan_shift: $(SCAN_CHAIN_LOG) does not list 16 chains"; exit 1)
	printf '%s\n' $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT)/cells.v $(SIM_MODELS) $(SCAN_SHIFT_BENCH) -f $(SCAN_SHIFT)/chains.f > $(SCAN_SHIFT)/gates.f
	$(call sim_gates,$(SCAN_SHIFT)/gates.f,norfork_scan_tb) > $(SCAN_SHIFT)/gates.log 2>&1 || (grep "scan_shift" $(SCAN_SHIFT)/gates.log | tail -30; exit 1)
	@grep "^scan_shift" $(SCAN_SHIFT)/gates.log

# clock insertion and skew of the routed database, one corner a session,
# against the specification's limits (ps)
CLOCK_TREE_DB ?= $(FINAL).odb
CLOCK_TREE_SPEF ?= $(FINAL).spef
CLOCK_INSERTION_LIMIT ?= 380
CLOCK_SKEW_LIMIT ?= 60
CLOCK_PORT_ROW_LIMIT ?= 10

clock_tree: $(CLOCK_TREE_DB) $(CLOCK_TREE_SPEF) scripts/check_clock_tree.tcl
	@mkdir -p $(CHECKS)/clock_tree
	@failed=0; \
	for corner in SS FF; do \
	  log=$(CHECKS)/clock_tree/$$corner.log; \
	  CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_CORNER=$$corner \
	    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    CLOCK_PORT_ROW_LIMIT=$(CLOCK_PORT_ROW_LIMIT) \
	    $(LAYOUT_CHECKS) scripts/check_clock_tree.tcl > $$log 2>&1 || failed=1; \
	  grep "^clock_tree" $$log || true; \
	  grep -Eq "^clock_tree: [a-z]+ (PASS|FAIL) on" $$log || tail -5 $$log; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)

# checks and deliverables kept in their own includes
include $(wildcard mk/*.mk)
