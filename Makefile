include tools/tools.mk

TOP := norfork_rpt
BUILD := build/flow
THREADS ?= 8
LANES ?= 2

RTL := rtl/norfork_pkg.sv $(filter-out rtl/norfork_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all synth floorplan place image report check clean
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

SETTINGS := flow/settings.tcl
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

$(BUILD)/%.def: $(BUILD)/%.odb ;

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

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

# simulation, models and sign-off targets go below

clean:
	rm -rf $(BUILD)
