# Release 1.1: clock gates on the SRAMs, as a functional ECO on the routed
# database of release 1.0. The patched RTL (mk/eco_rtl.mk) is synthesized for
# the equivalence proofs alone; the layout is the 1.0 database with the ECO
# stage applied, finished by the 1.0 finish script.
ECO_BUILD ?= build/gate_eco
ECO_START := $(FINAL).odb
ECO_FINAL := $(ECO_BUILD)/final/$(TOP)
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco_synth eco_layout eco_stage eco_finish eco_gds eco_image eco_check_route

# synthesis of the patched RTL
eco_synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(call stamp,$(ECO_RTL) tools/synth.tcl $(SETTINGS) $(SDC))
	@mkdir -p $(dir $@)
	$(SYNTH) $@ $(THREADS) $(LANES) $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	@grep -E "FLOW-040|^wns|^tns" $(ECO_BUILD)/synth/synth.log || true

# the ECO stage on the 1.0 routed database
eco_stage: $(ECO_BUILD)/eco.odb
$(ECO_BUILD)/eco.odb: $(call stamp,flow/gate_eco.tcl $(SETTINGS) $(SDC) flow/bus_fence.tcl flow/clock_arrival.tcl $(ECO_START))
	@mkdir -p $(ECO_BUILD)/logs
	FLOW_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) $(LAYOUT) flow/gate_eco.tcl > $(ECO_BUILD)/logs/gate_eco.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/gate_eco.log; exit 1)
	@grep -E "^gate_eco: (round|ends)" $(ECO_BUILD)/logs/gate_eco.log || true
$(ECO_BUILD)/eco.def: $(ECO_BUILD)/eco.odb ;

# fill, netlist, parasitics and GDS, as for 1.0
eco_finish: $(ECO_FINAL).odb
$(ECO_FINAL).odb: $(call stamp,flow/finish.tcl $(SETTINGS) $(SDC) $(ECO_BUILD)/eco.odb flow/clock_arrival.tcl)
	@mkdir -p $(ECO_BUILD)/logs
	FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) flow/finish.tcl > $(ECO_BUILD)/logs/finish.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/finish.log; exit 1)
	@grep -E "^(clock|worst|tns|finish)" $(ECO_BUILD)/logs/finish.log || true
$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef: $(ECO_FINAL).odb ;

eco_gds: $(ECO_FINAL).gds
$(ECO_FINAL).gds: $(call stamp,$(ECO_FINAL).def scripts/gds_merge.py)
	$(PYTHON) scripts/gds_merge.py --tech $(ASAP7)/KLayout/asap7.lyt --top $(TOP) \
	  $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_128x64,--lef $(ASAP7)/lef/$(lef).lef) \
	  $(foreach vt,L SL,--gds $(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --black-box fakeram_256x64 --black-box fakeram7_128x64 \
	  $(ECO_FINAL).def $@ > $(ECO_BUILD)/logs/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/gds.log; exit 1)

eco_image: $(ECO_BUILD)/images/final.png
$(ECO_BUILD)/images/final.png: $(call stamp,$(ECO_FINAL).def flow/image.tcl)
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(ECO_BUILD) IMAGE_STAGE=final $(OPENROAD) flow/image.tcl > $(ECO_BUILD)/logs/image_final.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/image_final.log; exit 1)

eco_check_route: $(ECO_FINAL).odb
	FLOW_BUILD=$(ECO_BUILD) CHECK_DB=$(ECO_FINAL).odb $(LAYOUT) scripts/check_floorplan.tcl

eco_layout: eco_rtl eco_synth eco_gds eco_image eco_check_route

# own checks on the ECO database, beside those of 1.0 in build/checks
ECO_OWN := build/checks_eco
ECO_CHECK_NETLIST := $(ECO_OWN)/netlists/gate_eco.v
ECO_SCAN_NETLIST := $(ECO_OWN)/netlists/final.v

.PHONY: eco_equiv eco_bus_flops eco_slvt eco_scan eco_clock_tree eco_reset_x eco_own_checks

$(ECO_CHECK_NETLIST): $(ECO_BUILD)/eco.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_CHECKS) scripts/write_netlist.tcl > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)

$(ECO_SCAN_NETLIST): $(ECO_FINAL).odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_CHECKS) scripts/write_netlist.tcl > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)

# The proof takes its guidance from the synthesis of the patched RTL. With
# that of the 1.0 RTL it found no partner for 472 registers and gave no
# answer after 938 s (run 018).
eco_equiv: $(ECO_CHECK_NETLIST) $(ECO_RTL) $(ECO_NETLIST) tools/equiv.sh scripts/remove_ports.py
	$(EQUIV) $(ECO_CHECK_NETLIST) $(ECO_BUILD)/synth/stages $(ECO_OWN)/equiv $(TOP) $(LANES) $(CHECK_THREADS) $(ECO_RTL)

eco_bus_flops: $(ECO_NETLIST) $(ECO_CHECK_NETLIST)
	python3 scripts/check_bus_flops.py $(ECO_NETLIST) --top $(TOP) $(CHECK_LIBS)
	python3 scripts/check_bus_flops.py $(ECO_CHECK_NETLIST) --top $(TOP) $(CHECK_LIBS)

eco_slvt: $(ECO_FINAL).def
	python3 scripts/check_slvt.py $<

# The ECO keeps the 1.0 chains, so the stitching log and chain file of 1.0
# give the lengths and cells.
eco_scan: $(ECO_SCAN_NETLIST) $(ECO_CELL_MODELS)
	$(MAKE) scan_shift scan_capture SCAN_SHIFT=$(ECO_OWN)/scan_shift SCAN_CAPTURE=$(ECO_OWN)/scan_capture \
	  SCAN_SHIFT_NETLIST=$(ECO_SCAN_NETLIST) SIM_MODELS="$(ECO_SIM_MODELS)"

eco_clock_tree: $(ECO_FINAL).odb $(ECO_FINAL).spef
	$(MAKE) clock_tree CHECKS=$(ECO_OWN) CLOCK_TREE_DB=$(ECO_FINAL).odb CLOCK_TREE_SPEF=$(ECO_FINAL).spef

ECO_RESET_X := $(ECO_OWN)/reset_x
eco_reset_x: $(ECO_RTL) $(ECO_CHECK_NETLIST) $(RESET_X)/cells.v $(RESET_X_BENCH) $(ECO_SIM_MODELS)
	@mkdir -p $(ECO_RESET_X)
	printf '%s\n' $(ECO_RTL) $(SIM_MODELS) $(RESET_X_BENCH) > $(ECO_RESET_X)/rtl.f
	printf '%s\n' $(ECO_CHECK_NETLIST) $(RESET_X)/cells.v $(ECO_SIM_MODELS) $(RESET_X_BENCH) > $(ECO_RESET_X)/gates.f
	$(call sim_rtl,$(ECO_RESET_X)/rtl.f,norfork_reset_tb) > $(ECO_RESET_X)/rtl.log 2>&1 || (tail -20 $(ECO_RESET_X)/rtl.log; exit 1)
	@grep "^reset_x" $(ECO_RESET_X)/rtl.log
	$(call sim_gates,$(ECO_RESET_X)/gates.f,norfork_reset_tb) > $(ECO_RESET_X)/gates.log 2>&1 || (tail -20 $(ECO_RESET_X)/gates.log; exit 1)
	@grep "^reset_x" $(ECO_RESET_X)/gates.log

eco_own_checks: eco_equiv eco_bus_flops eco_slvt eco_scan eco_clock_tree eco_reset_x eco_bench_gates

# views and hand-off of release 1.1, from the ECO database
ECO_VIEWS := build/views_eco
ECO_HANDOFF := build/handoff_1_1
ECO_VIEW_VARS = VIEWS=$(ECO_VIEWS) VIEWS_DB=$(ECO_FINAL).odb VIEWS_SPEF=$(ECO_FINAL).spef VIEWS_NETLIST=$(ECO_FINAL).v

.PHONY: eco_views eco_views_check eco_seam_check eco_lef_pins eco_handoff

eco_views: $(ECO_FINAL).odb $(ECO_FINAL).spef
	$(MAKE) views $(ECO_VIEW_VARS)

eco_views_check: eco_views
	$(MAKE) views_check $(ECO_VIEW_VARS)

eco_seam_check: eco_views
	$(MAKE) seam_check $(ECO_VIEW_VARS)

# the pins of the 1.1 abstract against those of the 1.0 abstract, and once
# against a copy with the first pin shape moved, which must fail
ECO_LEF_1_0 := build/views/$(TOP).lef

eco_lef_pins: eco_views scripts/compare_lef_pins.py
	$(MAKE) $(ECO_LEF_1_0)
	python3 scripts/compare_lef_pins.py $(ECO_LEF_1_0) $(ECO_VIEWS)/$(TOP).lef
	@mkdir -p $(ECO_OWN)
	sed '0,/RECT  *[0-9.-]* /s//RECT 0.001 /' $(ECO_VIEWS)/$(TOP).lef > $(ECO_OWN)/moved_pin.lef
	@if python3 scripts/compare_lef_pins.py $(VIEWS_LEF) $(ECO_OWN)/moved_pin.lef; then \
	  echo "eco_lef_pins: a moved pin shape was not caught"; exit 1; \
	else echo "eco_lef_pins: a moved pin shape fails as it must"; fi

eco_handoff: eco_views $(ECO_CHECK_NETLIST) $(ECO_NETLIST) $(ECO_FINAL).gds
	$(MAKE) handoff $(ECO_VIEW_VARS) HANDOFF=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO_OWN)/handoff \
	  HANDOFF_DB=$(ECO_FINAL).odb HANDOFF_SPEF=$(ECO_FINAL).spef HANDOFF_GDS=$(ECO_FINAL).gds \
	  HANDOFF_FINAL_NETLIST=$(ECO_FINAL).v HANDOFF_NETLIST=$(ECO_CHECK_NETLIST) HANDOFF_RTL="$(ECO_RTL)" \
	  HANDOFF_HINTS=$(ECO_BUILD)/synth/stages
