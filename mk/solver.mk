# The solver's write port checker must fail on copies of the solver in which
# two units can write the register file in one cycle: the reciprocal written
# without waiting for a free cycle, and the multiplier given a write latency
# one cycle shorter than the other units. Its solve limit must fail on a copy
# of the checker whose limit is 1,000 cycles. Each copy differs from its file
# in one line and runs the bench's workload.
SOLVER_BAD := build/solver_bad
SOLVER_CHECKS := tb/norfork_assertions.sv tb/norfork_sram_clock_checks.sv tb/norfork_solver_checks.sv
SOLVER_BAD_PERIOD_NS := 0.75757

.PHONY: solver_check_bad

# name, line, text and its replacement
define solver_bad_copy
	@rm -rf $(SOLVER_BAD)/$(1) && mkdir -p $(SOLVER_BAD)/$(1)
	python3 scripts/rtl_copy.py rtl/norfork_solver.sv $(SOLVER_BAD)/$(1)/norfork_solver.sv --edit $(2) "$(3)" "$(4)"
	printf '%s\n' $(filter-out rtl/norfork_solver.sv,$(RTL)) $(SOLVER_BAD)/$(1)/norfork_solver.sv \
	  $(SIM_MODELS) $(SOLVER_CHECKS) $(BENCH_FILES) > $(SOLVER_BAD)/$(1).f
endef

$(SOLVER_BAD)/solve_limit.f: $(RTL) $(SIM_MODELS) $(SOLVER_CHECKS) $(BENCH_FILES) scripts/rtl_copy.py
	@rm -rf $(SOLVER_BAD)/solve_limit && mkdir -p $(SOLVER_BAD)/solve_limit
	python3 scripts/rtl_copy.py tb/norfork_solver_checks.sv $(SOLVER_BAD)/solve_limit/norfork_solver_checks.sv \
	  --edit 5 "SOLVE_LIMIT = 3500" "SOLVE_LIMIT = 1000"
	printf '%s\n' $(RTL) $(SIM_MODELS) $(filter-out tb/norfork_solver_checks.sv,$(SOLVER_CHECKS)) \
	  $(SOLVER_BAD)/solve_limit/norfork_solver_checks.sv $(BENCH_FILES) > $@

# name and the message that the checker must give first
define solver_bad_run
	@start=$$(date +%s.%N); \
	$(call sim_rtl,$(SOLVER_BAD)/$(1).f,norfork_tb) +test=workload +period_ns=$(SOLVER_BAD_PERIOD_NS) > $(SOLVER_BAD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	first=$$(grep -m1 -E "^ERROR: .*solver_checks: " $(SOLVER_BAD)/$(1).log); \
	if [ $$status -ne 0 ] && echo "$$first" | grep -Eq "solver_checks: .*$(2)"; then \
	  printf 'solver_check_bad: %-16s fails as it must %5.1f s  %s\n' $(1) $$seconds "$${first#*solver_checks: }"; \
	else \
	  echo "solver_check_bad: $(1) was not caught by the checker (exit $$status)"; \
	  grep -E "^(ERROR|FATAL)|BENCH|^solver_checks" $(SOLVER_BAD)/$(1).log | head -10; \
	  exit 1; \
	fi
endef

solver_check_bad: $(RTL) $(SIM_MODELS) $(SOLVER_CHECKS) $(BENCH_FILES) scripts/rtl_copy.py $(SOLVER_BAD)/solve_limit.f
	$(call solver_bad_copy,recip_unwaited,450,recip_done & ~tag_valid[WRITE_STAGE],recip_done)
	$(call solver_bad_copy,mul_early,447,tag_valid[WRITE_STAGE] & (tag_unit[WRITE_STAGE] == U_MUL),tag_valid[WRITE_STAGE-1] & (tag_unit[WRITE_STAGE-1] == U_MUL))
	$(call solver_bad_run,recip_unwaited,2 units write the register file in one cycle)
	$(call solver_bad_run,mul_early,write with no result due)
	$(call solver_bad_run,solve_limit,solve of [0-9]+ cycles exceeds 1000)
