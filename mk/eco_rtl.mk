# release 1.1 RTL, patched into a copy so that rtl/ stays at release 1.0
ECO_BUILD := build/gate_eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_PATCH := eco/sram_clock_gate.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))

.PHONY: eco_rtl eco_bench eco_bench_gates eco_gate_check_bad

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

# Gate simulation models of the ICG sizes that the ECO may place, made from
# the model of the size that the RTL instantiates, since the cell models from
# Liberty leave the clock gates out.
ECO_CELL_MODELS := $(ECO_BUILD)/cells/icg_sizes.v
ECO_SIM_MODELS = $(SIM_MODELS) $(ECO_CELL_MODELS)

$(ECO_CELL_MODELS): tb/cells/ICGx2_ASAP7_75t_L.v
	@mkdir -p $(dir $@)
	for size in ICGx1 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC; do \
	  sed 's/^module ICGx2_ASAP7_75t_L /module '$${size}'_ASAP7_75t_L /' $<; \
	done > $@
	test $$(grep -c '^module ICG' $@) -eq 9

# bench runs of the design description, each with the clk period last
ECO_BENCH := $(ECO_BUILD)/bench
ECO_CHECKS := tb/norfork_assertions.sv tb/norfork_sram_clock_checks.sv
ECO_RUNS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
ECO_PERIOD := +period_ns=0.84175

# Each run must exit 0, end in BENCH PASS, report no error and print the
# checker's summary, which is missing when the checker is bound to nothing.
define eco_runs
	@mkdir -p $(2)
	@failed=0; \
	for run in $(3); do \
	  name=$${run#+test=}; log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(call $(4),$(1),norfork_tb) $$run $(ECO_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  summary=$$(grep -m1 "^sram_clock: [0-9]* macros" $$log); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -Eq "^(ERROR|FATAL)|BENCH FAIL" $$log && [ -n "$$summary" ]; then \
	    printf '$(5): %-12s PASS %6.1f s  %s\n' $$name $$seconds "$$summary"; \
	  else \
	    printf '$(5): %-12s FAIL %6.1f s  exit %s\n' $$name $$seconds $$status; \
	    grep -E "^(ERROR|FATAL)|BENCH|^sram_clock" $$log | head -10; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

eco_bench: $(ECO_RTL) $(SIM_MODELS) $(ECO_CHECKS) $(BENCH_FILES) design.json
	@mkdir -p $(ECO_BENCH)/rtl
	printf '%s\n' $(ECO_RTL) $(SIM_MODELS) $(ECO_CHECKS) $(BENCH_FILES) > $(ECO_BENCH)/rtl.f
	$(call eco_runs,$(ECO_BENCH)/rtl.f,$(ECO_BENCH)/rtl,$(ECO_RUNS),sim_rtl,eco_bench)

# A gate netlist is run on the workload, which reaches every SRAM, and on the
# two runs with clk resets in mid-traffic; the other runs are left to the RTL.
ECO_BENCH_NETLIST ?= build/checks_eco/netlists/final.v
ECO_GATE_RUNS ?= +test=workload +test=clk_reset +test=bus

$(ECO_BENCH)/cells.v: $(SETTINGS)
	@mkdir -p $(dir $@)
	$(CELL_MODELS) $@ > $(ECO_BENCH)/cells.log 2>&1 || (tail -20 $(ECO_BENCH)/cells.log; exit 1)

eco_bench_gates: $(ECO_BENCH_NETLIST) $(ECO_BENCH)/cells.v $(ECO_SIM_MODELS) $(ECO_CHECKS) $(BENCH_FILES)
	@mkdir -p $(ECO_BENCH)/gates
	printf '%s\n' $(ECO_BENCH_NETLIST) $(ECO_BENCH)/cells.v $(ECO_SIM_MODELS) $(ECO_CHECKS) $(BENCH_FILES) > $(ECO_BENCH)/gates.f
	$(call eco_runs,$(ECO_BENCH)/gates.f,$(ECO_BENCH)/gates,$(ECO_GATE_RUNS),sim_gates,eco_bench_gates)

# Each check of the SRAM clock checker must fail on a copy of the patched RTL
# broken for it, and the gate check also on the release 1.0 RTL, whose macros
# are clocked in every cycle. The copies differ from the patched RTL in one
# line each.
ECO_BAD := $(ECO_BUILD)/bad

# name, file, line, text and its replacement
define eco_bad_copy
	@rm -rf $(ECO_BAD)/$(1) && mkdir -p $(ECO_BAD)/$(1)
	cp $(ECO_RTL) $(ECO_BAD)/$(1)/
	python3 scripts/rtl_copy.py $(ECO_RTL_DIR)/$(2) $(ECO_BAD)/$(1)/$(2) --edit $(3) "$(4)" "$(5)"
	printf '%s\n' $(patsubst $(ECO_RTL_DIR)/%,$(ECO_BAD)/$(1)/%,$(ECO_RTL)) $(SIM_MODELS) $(ECO_CHECKS) $(BENCH_FILES) > $(ECO_BAD)/$(1).f
endef

# name and the message that the checker must give
define eco_bad_run
	@start=$$(date +%s.%N); \
	$(call sim_rtl,$(ECO_BAD)/$(1).f,norfork_tb) +test=workload $(ECO_PERIOD) > $(ECO_BAD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	first=$$(grep -m1 -E "^ERROR: .*sram_clock: .*$(2)" $(ECO_BAD)/$(1).log); \
	if [ $$status -ne 0 ] && [ -n "$$first" ]; then \
	  printf 'eco_gate_check_bad: %-20s fails as it must %5.1f s  %s\n' $(1) $$seconds "$${first#*sram_clock: }"; \
	else \
	  echo "eco_gate_check_bad: $(1) was not caught by the checker (exit $$status)"; \
	  grep -E "^(ERROR|FATAL)|BENCH|^sram_clock" $(ECO_BAD)/$(1).log | head -10; \
	  exit 1; \
	fi
endef

eco_gate_check_bad: $(ECO_RTL) $(RTL) $(SIM_MODELS) $(ECO_CHECKS) $(BENCH_FILES) scripts/rtl_copy.py
	$(call eco_bad_copy,held_open,norfork_sram_128x64.sv,17,(en),(1'b1))
	$(call eco_bad_copy,held_closed,norfork_sram_128x64.sv,17,(en),(1'b0))
	$(call eco_bad_copy,enabled_in_reset,norfork_moment_store.sv,80,sol_en;,sol_en || rst;)
	$(call eco_bad_copy,enabled_after_reset,norfork_moment_store.sv,80,sol_en;,sol_en || (rst_q & ~rst);)
	$(call eco_bad_copy,unknown_enable,norfork_moment_store.sv,80,sol_en;,sol_en || 1'bx;)
	printf '%s\n' $(RTL) $(SIM_MODELS) $(ECO_CHECKS) $(BENCH_FILES) > $(ECO_BAD)/release_1_0.f
	$(call eco_bad_run,held_open,u_ldlt_store\.u_macro[^:]*: macro clock rose in a cycle with ce_in low)
	$(call eco_bad_run,held_closed,u_ldlt_store\.u_macro[^:]*: 0 macro clock rises in a cycle with ce_in high)
	$(call eco_bad_run,enabled_in_reset,u_moment_store\.u_sram\.u_macro[^:]*: ce_in high in cycle 2 of the internal reset)
	$(call eco_bad_run,enabled_after_reset,u_moment_store\.u_sram\.u_macro[^:]*: ce_in high in the first cycle after the internal reset)
	$(call eco_bad_run,unknown_enable,u_moment_store\.u_sram\.u_macro[^:]*: ce_in unknown)
	$(call eco_bad_run,release_1_0,macro clock rose in a cycle with ce_in low)
