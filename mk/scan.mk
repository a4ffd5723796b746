# scan load, capture and unload of the final netlist, cell by cell from the
# chain file of the stitching
SCAN_CAPTURE := $(CHECKS)/scan_capture
SCAN_CAPTURE_NETLIST ?= $(SCAN_SHIFT_NETLIST)
SCAN_CHAIN_FILE ?= $(BUILD)/scan_chains.txt
SCAN_CAPTURE_BENCH := tb/norfork_capture_tb.sv

.PHONY: scan_capture

$(BUILD)/scan_chains.txt: $(BUILD)/scan_stitch.odb ;

# The bench include is written on every run, so that it always follows the
# chain file named on the command line.
scan_capture: $(SCAN_CAPTURE_NETLIST) $(SCAN_CHAIN_FILE) scripts/scan_cells.py $(SCAN_SHIFT)/cells.v $(SCAN_CAPTURE_BENCH) $(SIM_MODELS)
	@mkdir -p $(SCAN_CAPTURE)
	python3 scripts/scan_cells.py $(SCAN_CHAIN_FILE) $(SCAN_CAPTURE)/scan_cells.svh
	printf '%s\n' +incdir+$(SCAN_CAPTURE) $(SCAN_CAPTURE_NETLIST) $(SCAN_SHIFT)/cells.v $(SIM_MODELS) $(SCAN_CAPTURE_BENCH) > $(SCAN_CAPTURE)/gates.f
	$(call sim_gates,$(SCAN_CAPTURE)/gates.f,norfork_capture_tb) > $(SCAN_CAPTURE)/gates.log 2>&1 || (grep "scan_capture" $(SCAN_CAPTURE)/gates.log | tail -30; exit 1)
	@grep "^scan_capture" $(SCAN_CAPTURE)/gates.log | tail -3
