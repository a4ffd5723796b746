# bench runs with the bound checkers, on the RTL and on a gate netlist
BENCH := build/bench
BENCH_BAD := build/bench_bad
BENCH_CHECKS := tb/norfork_assertions.sv tb/norfork_sram_clock_checks.sv tb/norfork_solver_checks.sv \
  tb/norfork_clock_gate_checks.sv
# A flattened netlist has no solver module and no group gate wrapper for
# their checkers to bind to.
GATE_BENCH_CHECKS := $(filter-out tb/norfork_solver_checks.sv tb/norfork_clock_gate_checks.sv,$(BENCH_CHECKS))
BENCH_PERIOD_NS := 0.75757

# One extended regex a checker, each in single quotes, for the summary line
# that the checker prints at the end of every run.
BENCH_SUMMARIES := '^sram_clock: [0-9]+ macros' '^solver_checks: [0-9]+ solvers' '^clock_gates: [0-9]+ gates'

# A run of several plusargs is passed with commas in place of its spaces.
BENCH_RUNS = $(shell python3 -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
  sys.exit("bench: a plusargs entry with a comma") if any("," in run for run in runs) else print(" ".join(run.replace(" ", ",") for run in runs))')

.PHONY: bench bench_gates gate_check_bad clock_gate_check_bad

# A run passes when this prints nothing for its log and exit status. The
# checkers' end-of-run errors come from final blocks, which a simulator may
# not count in its exit status, so the log is judged on its own as well.
bench_verdict = verdict() { \
  [ "$$2" -eq 0 ] || echo "exit status $$2"; \
  grep -q "^BENCH PASS" "$$1" || echo "no BENCH PASS"; \
  ! grep -q "BENCH FAIL" "$$1" || echo "BENCH FAIL"; \
  errors=$$(grep -Ec "^(ERROR|FATAL)" "$$1"); \
  [ "$$errors" -eq 0 ] || echo "ERROR or FATAL lines: $$errors"; \
  for summary in $(BENCH_SUMMARIES); do \
    grep -Eq "$$summary" "$$1" || echo "no summary $$summary"; \
  done; \
};

# file list, log folder, runs, simulation and target
define bench_runs
	@mkdir -p $(2)
	@$(bench_verdict) \
	test -n "$(strip $(3))" || { echo "$(5): no runs"; exit 1; }; \
	failed=0; \
	for run in $(3); do \
	  args=$$(echo "$$run" | tr ',' ' '); \
	  name=$$(echo "$$run" | sed -e 's/^+test=//' -e 's/,+cases=.*\//_/' -e 's/,.*//'); log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(call $(4),$(1),norfork_tb) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  reasons=$$(verdict $$log $$status | paste -sd ',' | sed 's/,/, /g'); \
	  if [ -z "$$reasons" ]; then \
	    summaries=$$(for summary in $(BENCH_SUMMARIES); do grep -m1 -E "$$summary" $$log; done | paste -sd ';'); \
	    printf '$(5): %-12s PASS %6.1f s  %s\n' $$name $$seconds "$$summaries"; \
	  else \
	    printf '$(5): %-12s FAIL %6.1f s  %s\n' $$name $$seconds "$$reasons"; \
	    grep -E "^(ERROR|FATAL)|BENCH" $$log | head -10; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

bench: $(RTL) $(SIM_MODELS) $(BENCH_CHECKS) $(BENCH_FILES) design.json
	@mkdir -p $(BENCH)
	@printf '%s\n' $(RTL) $(SIM_MODELS) $(BENCH_CHECKS) $(BENCH_FILES) > $(BENCH)/rtl.f
	$(call bench_runs,$(BENCH)/rtl.f,$(BENCH)/rtl,$(BENCH_RUNS),sim_rtl,bench)

# gate models
$(BENCH)/cells.v: $(SETTINGS)
	@mkdir -p $(dir $@)
	$(CELL_MODELS) $@ > $(BENCH)/cells.log 2>&1 || (tail -20 $(BENCH)/cells.log; exit 1)

# The cell models from Liberty leave the clock gates out, so every other size
# of the gate that the RTL instantiates is modelled from that one
# (GATE_MODELS, named in the Makefile).

$(GATE_MODELS): tb/cells/ICGx2_ASAP7_75t_L.v
	@mkdir -p $(dir $@)
	for size in ICGx1 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC; do \
	  sed 's/^module ICGx2_ASAP7_75t_L /module '$${size}'_ASAP7_75t_L /' $<; \
	done > $@
	test $$(grep -c '^module ICG' $@) -eq 9

# routed netlist, from the final database in its own folder
BENCH_NETLIST ?= $(CHECKS)/netlists/final.v

$(CHECKS)/netlists/final.v: $(FINAL).odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_CHECKS) scripts/write_netlist.tcl > $(CHECKS)/netlists/final.log 2>&1 || (tail -20 $(CHECKS)/netlists/final.log; exit 1)

# The workload reaches every SRAM, clk_reset and bus hold clk resets in
# mid-traffic, and backpressure drops a profile at the emitter, which
# depends on the cycle counts. The other runs are left to the RTL.
BENCH_GATE_RUNS ?= +test=workload +test=clk_reset +test=bus +test=backpressure

bench_gates: BENCH_SUMMARIES := '^sram_clock: [0-9]+ macros'
bench_gates: $(BENCH_NETLIST) $(BENCH)/cells.v $(SIM_MODELS) $(GATE_BENCH_CHECKS) $(BENCH_FILES)
	@mkdir -p $(BENCH)
	@printf '%s\n' $(BENCH_NETLIST) $(BENCH)/cells.v $(SIM_MODELS) $(GATE_BENCH_CHECKS) $(BENCH_FILES) > $(BENCH)/gates.f
	$(call bench_runs,$(BENCH)/gates.f,$(BENCH)/gates,$(BENCH_GATE_RUNS),sim_gates,bench_gates)

# Bad inputs of the SRAM clock checker. Each is a copy of rtl/ or of the
# checker that differs in one line, or one line a file, and each must fail the
# workload run with the checker's own message.

# name, file, line, text and its replacement
define bad_edit
	@python3 scripts/rtl_copy.py rtl/$(2) $(BENCH_BAD)/$(1)/$(2) --edit $(3) "$(4)" "$(5)"
endef

define bad_copy
	@rm -rf $(BENCH_BAD)/$(1) && mkdir -p $(BENCH_BAD)/$(1)
	@cp $(RTL) $(BENCH_BAD)/$(1)/
	$(call bad_edit,$(1),$(2),$(3),$(4),$(5))
	@printf '%s\n' $(patsubst rtl/%,$(BENCH_BAD)/$(1)/%,$(RTL)) $(SIM_MODELS) $(BENCH_CHECKS) $(BENCH_FILES) > $(BENCH_BAD)/$(1).f
endef

# name and the edits of the checker
define bad_checker
	@mkdir -p $(BENCH_BAD)
	@python3 scripts/rtl_copy.py tb/norfork_sram_clock_checks.sv $(BENCH_BAD)/$(1)_checks.sv $(2)
	@printf '%s\n' $(RTL) $(SIM_MODELS) \
	  $(patsubst tb/norfork_sram_clock_checks.sv,$(BENCH_BAD)/$(1)_checks.sv,$(BENCH_CHECKS)) $(BENCH_FILES) > $(BENCH_BAD)/$(1).f
endef

# name and the message asked for, then the checker's prefix, the target and
# the folder, by default those of the SRAM clock checker. The log alone must
# fail the pass rule of bench, with the exit status taken as 0.
define bad_run
	@$(bench_verdict) \
	log=$(or $(5),$(BENCH_BAD))/$(1).log; \
	start=$$(date +%s.%N); \
	$(call sim_rtl,$(or $(5),$(BENCH_BAD))/$(1).f,norfork_tb) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	reasons=$$(verdict $$log 0 | paste -sd ',' | sed 's/,/, /g'); \
	first=$$(grep -m1 -E "^ERROR: .*$(or $(3),sram_clock): .*$(2)" $$log); \
	if [ -n "$$reasons" ] && [ -n "$$first" ]; then \
	  printf '$(or $(4),gate_check_bad): %-20s fails as it must %5.1f s  exit %s  %s\n' $(1) $$seconds $$status "$${first#*$(or $(3),sram_clock): }"; \
	  echo "  bench pass rule, exit status taken as 0: $$reasons"; \
	else \
	  echo "$(or $(4),gate_check_bad): $(1) was not caught (exit $$status, pass rule: $${reasons:-pass})"; \
	  grep -E "^(ERROR|FATAL)|BENCH|^$(or $(3),sram_clock)" $$log | head -10; \
	  exit 1; \
	fi
endef

# The first checker copy loses its bind to fakeram7_128x64, the LDLT store's
# macro, and the second never starts judging. Both runs end with the checker's
# final-block errors alone.
BAD_MACRO_COUNT := --edit 169 "bind" "/* bind" --edit 176 ");" ");*/"
BAD_NO_CYCLE := --edit 103 "1'b1" "1'b0"
comma := ,

gate_check_bad: $(RTL) $(SIM_MODELS) $(BENCH_CHECKS) $(BENCH_FILES) scripts/rtl_copy.py
	$(call bad_copy,held_open,norfork_sram_128x64.sv,17,(en),(1'b1))
	$(call bad_copy,held_closed,norfork_sram_128x64.sv,17,(en),(1'b0))
	$(call bad_copy,enabled_in_reset,norfork_moment_store.sv,80,sol_en;,sol_en || rst;)
	$(call bad_copy,enabled_after_reset,norfork_moment_store.sv,80,sol_en;,sol_en || (rst_q & ~rst);)
	$(call bad_copy,unknown_enable,norfork_moment_store.sv,80,sol_en;,sol_en || 1'bx;)
	$(call bad_copy,release_1_0,norfork_sram_128x64.sv,27,(macro_clk),(clk))
	$(call bad_edit,release_1_0,norfork_sram_256x64.sv,27,(macro_clk),(clk))
	$(call bad_checker,macro_count,$(BAD_MACRO_COUNT))
	$(call bad_checker,no_cycle,$(BAD_NO_CYCLE))
	$(call bad_run,held_open,u_ldlt_store\.u_macro[^:]*: macro clock rose in a cycle with ce_in low)
	$(call bad_run,held_closed,u_ldlt_store\.u_macro[^:]*: 0 macro clock rises in a cycle with ce_in high)
	$(call bad_run,enabled_in_reset,u_moment_store\.u_sram\.u_macro[^:]*: ce_in high in cycle 2 of the internal reset)
	$(call bad_run,enabled_after_reset,u_moment_store\.u_sram\.u_macro[^:]*: ce_in high in the first cycle after the internal reset)
	$(call bad_run,unknown_enable,u_moment_store\.u_sram\.u_macro[^:]*: ce_in unknown)
	$(call bad_run,release_1_0,macro clock rose in a cycle with ce_in low)
	$(call bad_run,macro_count,bound to 17 macros$(comma) not 18)
	$(call bad_run,no_cycle,no cycle was checked)

# Bad inputs of the group clock gate checker, on the design of CLOCK_GATE_RTL.
# The wrapper's copies fail only where the design instantiates the wrapper.
CLOCK_GATE_RTL ?= $(RTL)
CLOCK_GATE_WRAPPER = $(filter %/norfork_group_gate.sv,$(CLOCK_GATE_RTL))
CLOCK_GATE_BAD := $(BENCH_BAD)/clock_gates

# name, line, text and its replacement
define clock_gate_bad_wrapper
	@mkdir -p $(CLOCK_GATE_BAD)/$(1)
	@python3 scripts/rtl_copy.py $(CLOCK_GATE_WRAPPER) $(CLOCK_GATE_BAD)/$(1)/norfork_group_gate.sv --edit $(2) "$(3)" "$(4)"
	@printf '%s\n' $(patsubst $(CLOCK_GATE_WRAPPER),$(CLOCK_GATE_BAD)/$(1)/norfork_group_gate.sv,$(CLOCK_GATE_RTL)) \
	  $(SIM_MODELS) $(BENCH_CHECKS) $(BENCH_FILES) > $(CLOCK_GATE_BAD)/$(1).f
endef

define clock_gate_bad_checker
	@mkdir -p $(CLOCK_GATE_BAD)/$(1)
	@python3 scripts/rtl_copy.py tb/norfork_clock_gate_checks.sv $(CLOCK_GATE_BAD)/$(1)/norfork_clock_gate_checks.sv --edit $(2) "$(3)" "$(4)"
	@printf '%s\n' $(CLOCK_GATE_RTL) $(SIM_MODELS) \
	  $(patsubst tb/norfork_clock_gate_checks.sv,$(CLOCK_GATE_BAD)/$(1)/norfork_clock_gate_checks.sv,$(BENCH_CHECKS)) \
	  $(BENCH_FILES) > $(CLOCK_GATE_BAD)/$(1).f
endef

# name and the message asked for
clock_gate_bad_run = $(call bad_run,$(1),$(2),clock_gates,clock_gate_check_bad,$(CLOCK_GATE_BAD))

clock_gate_check_bad: $(CLOCK_GATE_RTL) $(SIM_MODELS) $(BENCH_CHECKS) $(BENCH_FILES) scripts/rtl_copy.py
	@test $(words $(CLOCK_GATE_WRAPPER)) -eq 1 || { echo "clock_gate_check_bad: $(words $(CLOCK_GATE_WRAPPER)) group gate wrappers in CLOCK_GATE_RTL"; exit 1; }
	$(call clock_gate_bad_wrapper,no_clear,12,load | clear,load)
	$(call clock_gate_bad_wrapper,unknown_enable,12,load | clear,load | clear | 1'bx)
	$(call clock_gate_bad_checker,never_judges,78,if (judging),if (1'b0))
	$(call clock_gate_bad_checker,reset_unseen,148,(rst_clk),(1'b0))
	$(call clock_gate_bad_checker,gate_count,6,GATES =,GATES = 1 +)
	$(call clock_gate_bad_run,no_clear,enable [0xz] in a cycle with clear high)
	$(call clock_gate_bad_run,unknown_enable,enable x after the clear)
	$(call clock_gate_bad_run,never_judges,no cycle was checked)
	$(call clock_gate_bad_run,reset_unseen,clk reset never seen high)
	$(call clock_gate_bad_run,gate_count,bound to [0-9]+ gates$(comma) not [0-9]+)

# Frames whose first own beat arrives in the cycle of fit_done, so that they
# start in the first armed cycle while the solver gate is still open, on the
# RTL with two lanes and on a copy of the top with four, with the checkers of
# tb/norfork_assertions.sv bound. The bench reads fit_done inside the design,
# so it runs here and not in the sign-off command's mutant check.
ARM := $(BENCH)/arm
ARM_BENCH := tb/norfork_arm_tb.sv
ARM_CHECKS := tb/norfork_assertions.sv
ARM_LANES4 := $(ARM)/lanes4/norfork_rpt.sv

.PHONY: arm_bench arm_check_bad

$(ARM_LANES4): rtl/norfork_rpt.sv
	@mkdir -p $(dir $@)
	sed 's/parameter int LANES = 2/parameter int LANES = 4/' $< > $@
	grep -q 'parameter int LANES = 4' $@

# file list, lanes and case
define arm_run
	@$(bench_verdict) \
	log=$(ARM)/lanes$(2)_$(3).log; \
	start=$$(date +%s.%N); \
	$(call sim_rtl,$(1),norfork_arm_tb) +case=$(3) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	reasons=$$(verdict $$log $$status | paste -sd ',' | sed 's/,/, /g'); \
	grep -q "^arm: lanes $(2)," $$log || reasons="$${reasons:+$$reasons, }not built with $(2) lanes"; \
	if [ -z "$$reasons" ]; then \
	  printf 'arm_bench: lanes %s %-6s PASS %5.1f s  %s\n' $(2) $(3) $$seconds "$$(grep -m1 '^arm:' $$log)"; \
	else \
	  printf 'arm_bench: lanes %s %-6s FAIL %5.1f s  %s\n' $(2) $(3) $$seconds "$$reasons"; \
	  grep -E "^(ERROR|FATAL)|BENCH|^arm:" $$log | head -10; \
	  exit 1; \
	fi
endef

arm_bench arm_check_bad: BENCH_SUMMARIES := '^arm: lanes [24], [0-9]+ frames'
arm_bench: $(RTL) $(SIM_MODELS) $(ARM_CHECKS) $(ARM_BENCH) $(ARM_LANES4)
	@mkdir -p $(ARM)
	@printf '%s\n' $(RTL) $(SIM_MODELS) $(ARM_CHECKS) $(ARM_BENCH) > $(ARM)/lanes2.f
	@printf '%s\n' $(filter-out rtl/norfork_rpt.sv,$(RTL)) $(ARM_LANES4) $(SIM_MODELS) $(ARM_CHECKS) $(ARM_BENCH) > $(ARM)/lanes4.f
	$(call arm_run,$(ARM)/lanes2.f,2,small)
	$(call arm_run,$(ARM)/lanes2.f,2,banks)
	$(call arm_run,$(ARM)/lanes4.f,4,small)
	$(call arm_run,$(ARM)/lanes4.f,4,banks)

# The gating checker as it stood before it accepted the solver gate's two
# cycles after the done pulse must fail the arm bench.
ARM_OLD_CHECKER := --edit 57 "solver_open === 1'b0 || done_history != 2'b00" "solver_open === 1'b0"

arm_check_bad: $(RTL) $(SIM_MODELS) $(ARM_CHECKS) $(ARM_BENCH) scripts/rtl_copy.py
	@mkdir -p $(BENCH_BAD)
	@python3 scripts/rtl_copy.py $(ARM_CHECKS) $(BENCH_BAD)/solver_gate_tail_checks.sv $(ARM_OLD_CHECKER)
	@printf '%s\n' $(RTL) $(SIM_MODELS) $(BENCH_BAD)/solver_gate_tail_checks.sv $(ARM_BENCH) > $(BENCH_BAD)/solver_gate_tail.f
	@$(bench_verdict) \
	log=$(BENCH_BAD)/solver_gate_tail.log; \
	$(call sim_rtl,$(BENCH_BAD)/solver_gate_tail.f,norfork_arm_tb) +case=small +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	reasons=$$(verdict $$log 0 | paste -sd ',' | sed 's/,/, /g'); \
	first=$$(grep -m1 -E "^ERROR: [^ ]*: solver clock gate open while samples collect" $$log); \
	if [ -n "$$reasons" ] && [ -n "$$first" ]; then \
	  echo "arm_check_bad: solver_gate_tail fails as it must, exit $$status, $$(grep -c '^ERROR: [^ ]*: solver clock gate open' $$log) gating errors"; \
	  echo "  bench pass rule, exit status taken as 0: $$reasons"; \
	else \
	  echo "arm_check_bad: solver_gate_tail was not caught (exit $$status, pass rule: $${reasons:-pass})"; \
	  grep -E "^(ERROR|FATAL)|BENCH|^arm:" $$log | head -10; \
	  exit 1; \
	fi
