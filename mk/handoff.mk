# hand-off folder for SoC integration
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(CHECKS)/handoff
HANDOFF_DB ?= $(FINAL).odb
HANDOFF_SPEF ?= $(FINAL).spef
HANDOFF_GDS ?= $(FINAL).gds
HANDOFF_FINAL_NETLIST ?= $(FINAL).v
HANDOFF_NETLIST ?= $(CHECKS)/netlists/eco.v
HANDOFF_HINTS ?= $(BUILD)/synth/stages
HANDOFF_SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
HANDOFF_RTL ?= $(RTL)

# the modes of the sign-off configuration
HANDOFF_MODES := func shift

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
HANDOFF_READ := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_read.sdc)
HANDOFF_REGISTERS := $(HANDOFF)/$(TOP)_registers.json $(HANDOFF)/$(TOP)_registers.h
HANDOFF_COPIED := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef $(HANDOFF)/$(TOP)_scan_chains.txt

# physical cells that the final stage adds to the netlist, with no pins
HANDOFF_PHYSICAL := ^ (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]* \(\);$$

.PHONY: handoff registers
.SECONDARY: $(HANDOFF_READ)

# The views come from their own target, whose file names are known only once
# every include is read, so they are copied in the recipe.
handoff: registers views $(HANDOFF_COPIED) $(HANDOFF_SDC) $(HANDOFF_REGISTERS)
	cp $(VIEWS_LEF) $(VIEWS_LIBS) $(HANDOFF)/
	cd $(HANDOFF) && md5sum $(notdir $(HANDOFF_COPIED) $(VIEWS_LEF) $(VIEWS_LIBS) $(HANDOFF_SDC) $(HANDOFF_REGISTERS)) > $(TOP).md5
	@echo "handoff: $$(wc -l < $(HANDOFF)/$(TOP).md5) files in $(HANDOFF), listed in $(TOP).md5"

# register table and map
registers:
	python3 scripts/gen_registers.py --check
	python3 scripts/check_registers.py

$(HANDOFF_REGISTERS) &: doc/registers.toml scripts/gen_registers.py
	@mkdir -p $(HANDOFF)
	python3 scripts/gen_registers.py --json $(HANDOFF)/$(TOP)_registers.json --header $(HANDOFF)/$(TOP)_registers.h

# layout, parasitics and scan chains as the flow wrote them
$(HANDOFF)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).spef: $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP)_scan_chains.txt: $(HANDOFF_SCAN_CHAINS)
	@mkdir -p $(HANDOFF)
	test $$(grep -c '^chain ' $<) -eq 16 || (echo "handoff: $< does not list 16 chains"; exit 1)
	cp $< $@

# The netlist handed off is the one that the equivalence check proves. The
# final stage only adds fill and tap cells, so the final netlist less those
# must equal it line for line.
$(HANDOFF_WORK)/equiv.md5: $(HANDOFF_NETLIST) $(NETLIST) $(HANDOFF_RTL) tools/equiv.sh scripts/remove_ports.py
	@mkdir -p $(HANDOFF_WORK)
	EQUIV_SYNTH=$(NETLIST) $(EQUIV) $(HANDOFF_NETLIST) $(HANDOFF_HINTS) $(HANDOFF_WORK)/equiv $(TOP) $(LANES) $(CHECK_THREADS) $(HANDOFF_RTL)
	md5sum $(HANDOFF_NETLIST) > $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_WORK)/equiv.md5 $(HANDOFF_FINAL_NETLIST)
	@mkdir -p $(HANDOFF)
	md5sum --quiet -c $< || (echo "handoff: $(HANDOFF_NETLIST) changed after its proof"; exit 1)
	grep -Ev '$(HANDOFF_PHYSICAL)' $(HANDOFF_FINAL_NETLIST) | cmp -s - $(HANDOFF_NETLIST) \
	  || (echo "handoff: $(HANDOFF_FINAL_NETLIST) differs from $(HANDOFF_NETLIST) in more than fill and tap cells"; exit 1)
	cp $(HANDOFF_NETLIST) $@

# Constraints of each mode as the timer reads them on the routed layout, made
# stand-alone, then read back without the helper that the project's SDC
# sources, and compared command by command.
$(HANDOFF_WORK)/%_read.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF) constraints/$(TOP)_%.sdc scripts/write_sdc.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	SDC_DB=$(HANDOFF_DB) SDC_SPEF=$(HANDOFF_SPEF) SDC_IN=constraints/$(TOP)_$*.sdc SDC_OUT=$@ \
	  $(LAYOUT_CHECKS) scripts/write_sdc.tcl > $(HANDOFF_WORK)/$*_read.log 2>&1 || (tail -20 $(HANDOFF_WORK)/$*_read.log; exit 1)

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_WORK)/%_read.sdc scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_sdc.py write $< $(HANDOFF_WORK)/$*_handoff.sdc --source constraints/$(TOP)_$*.sdc --mode $*
	SDC_DB=$(HANDOFF_DB) SDC_IN=$(HANDOFF_WORK)/$*_handoff.sdc SDC_OUT=$(HANDOFF_WORK)/$*_back.sdc \
	  $(LAYOUT_CHECKS) scripts/write_sdc.tcl > $(HANDOFF_WORK)/$*_back.log 2>&1 || (tail -20 $(HANDOFF_WORK)/$*_back.log; exit 1)
	python3 scripts/handoff_sdc.py compare $< $(HANDOFF_WORK)/$*_back.sdc
	cp $(HANDOFF_WORK)/$*_handoff.sdc $@
