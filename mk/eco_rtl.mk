# release 1.1 RTL, patched into a copy so that rtl/ stays at release 1.0
ECO_BUILD := build/gate_eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_PATCH := eco/sram_clock_gate.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))

.PHONY: eco_rtl

eco_rtl: $(ECO_RTL) $(ECO_BUILD)/design.json

# A hunk that needs fuzz or an offset means that rtl/ is no longer the text the
# patch was made from, so it fails like a rejected hunk.
$(ECO_RTL) &: $(call stamp,$(RTL) $(ECO_PATCH))
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(RTL) $(ECO_RTL_DIR)/
	patch -d $(ECO_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	  -i $(abspath $(ECO_PATCH)) > $(ECO_BUILD)/patch.log 2>&1 \
	  && ! grep -Eq "offset|fuzz" $(ECO_BUILD)/patch.log \
	  || (cat $(ECO_BUILD)/patch.log; rm -rf $(ECO_RTL_DIR); echo "eco_rtl: $(ECO_PATCH) does not apply cleanly to rtl/"; exit 1)
	@echo "eco_rtl: $$(grep -c '^patching file' $(ECO_BUILD)/patch.log) files patched in $(ECO_RTL_DIR)"

$(ECO_BUILD)/design.json: design.json scripts/eco_design.py $(ECO_RTL)
	python3 scripts/eco_design.py design.json $(ECO_RTL_DIR) $@
