# proofs on the two control mutants that survive the sign-off mutant check,
# and a block case for the third, in the binary32 compare
PROOFS := $(CHECKS)/proofs
PROOF_COPIES := $(PROOFS)/copies
PROOF_RTL := rtl/norfork_solver.sv rtl/norfork_solver_assembly.sv rtl/norfork_solver_program.sv \
  rtl/norfork_fp_add.sv rtl/norfork_fp_from_int.sv rtl/norfork_fp_ge.sv rtl/norfork_fp_mul.sv \
  rtl/norfork_fp_recip.sv rtl/norfork_fp_to_int.sv rtl/norfork_sram_128x64.sv \
  rtl/norfork_clock_gate.sv

.PHONY: mutant_proofs mutant_equiv

# mutant and broken copies
$(PROOF_COPIES)/norfork_solver_assembly_mutant.sv: rtl/norfork_solver_assembly.sv scripts/rtl_copy.py
	@mkdir -p $(dir $@)
	python3 scripts/rtl_copy.py $< $@ --edit 138 "tag_valid[2]" "1'b1" \
	  --rename norfork_solver_assembly norfork_solver_assembly_mutant

# The broken copies let the assembly stop inside a group, start the count of
# released rows at 20 and let the forward program write the moment store
# while the assembly reads, so that each proof is seen to fail.
$(PROOF_COPIES)/norfork_solver_assembly_broken.sv: rtl/norfork_solver_assembly.sv scripts/rtl_copy.py
	@mkdir -p $(dir $@)
	python3 scripts/rtl_copy.py $< $@ --edit 33 "(row <= released)" "(row <= released) & ~release_row"

$(PROOF_COPIES)/norfork_solver_assembly_broken_mutant.sv: rtl/norfork_solver_assembly.sv scripts/rtl_copy.py
	@mkdir -p $(dir $@)
	python3 scripts/rtl_copy.py $< $@ --edit 33 "(row <= released)" "(row <= released) & ~release_row" \
	  --edit 138 "tag_valid[2]" "1'b1" --rename norfork_solver_assembly norfork_solver_assembly_mutant

$(PROOF_COPIES)/norfork_solver_assembly_broken_reset.sv: rtl/norfork_solver_assembly.sv scripts/rtl_copy.py
	@mkdir -p $(dir $@)
	python3 scripts/rtl_copy.py $< $@ --edit 65 "5'd0" "5'd20"

$(PROOF_COPIES)/norfork_solver_program_broken.sv: rtl/norfork_solver_program.sv scripts/rtl_copy.py
	@mkdir -p $(dir $@)
	python3 scripts/rtl_copy.py $< $@ --edit 222 K_LOAD K_MSTORE

PROOF_COPY_FILES := $(addprefix $(PROOF_COPIES)/,norfork_solver_assembly_mutant.sv \
  norfork_solver_assembly_broken.sv norfork_solver_assembly_broken_mutant.sv \
  norfork_solver_assembly_broken_reset.sv norfork_solver_program_broken.sv)

# formal proofs, each on the RTL and on its broken copy, which must fail
mutant_proofs: $(PROOF_COPY_FILES) $(PROOF_RTL) $(wildcard formal/*.sby formal/*.sv) \
  negative_pivot negative_pivot_bad
	@failed=0; \
	for job in tag_valid released asm_port; do \
	  sby -f -j 2 --prefix $(PROOFS)/$$job formal/$$job.sby rtl broken > $(PROOFS)/$$job.log 2>&1 || failed=1; \
	  grep -hE "\] DONE|Elapsed clock|failed assertion|successful proof" $(PROOFS)/$$job.log || { tail -5 $(PROOFS)/$$job.log; failed=1; }; \
	done; \
	exit $$failed

# the same two mutants through the equivalence checker, mode reset
mutant_equiv: tools/mutant_equiv.sh scripts/rtl_copy.py $(PROOF_RTL)
	@failed=0; \
	for mutant in asm_port tag_valid; do \
	  $(MUTANT_EQUIV) $$mutant $(PROOFS)/equiv_$$mutant $(CHECK_THREADS) || failed=1; \
	done; \
	exit $$failed

# The binary32 compare survivor is reached from the ring, with a negative
# PIVOT_FLOOR and negative pivots, so it gets a block case instead of a proof.
# The bench's stride run replays the case from its own folder, because
# tests/cases holds the locked cases only.
PIVOT_CASE := tests/negative_pivot
PIVOT_RUNS := $(CHECKS)/negative_pivot
PIVOT_CASE_FILES := $(PIVOT_CASE)/stride/stim.hex $(PIVOT_CASE)/stride/expect.hex

.PHONY: negative_pivot negative_pivot_bad

# file list and log; sets status, seconds and reasons
define pivot_run
	log=$(PIVOT_RUNS)/$(2).log; \
	start=$$(date +%s.%N); \
	$(call sim_rtl,$(1),norfork_tb) +test=stride +cases=$(PIVOT_CASE) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc)
endef

# the RTL with the checkers of make bench, under its pass rule
negative_pivot: $(RTL) $(SIM_MODELS) $(BENCH_CHECKS) $(BENCH_FILES) $(PIVOT_CASE_FILES)
	@mkdir -p $(PIVOT_RUNS)
	@printf '%s\n' $(RTL) $(SIM_MODELS) $(BENCH_CHECKS) $(BENCH_FILES) > $(PIVOT_RUNS)/rtl.f
	@$(bench_verdict) \
	$(call pivot_run,$(PIVOT_RUNS)/rtl.f,rtl); \
	reasons=$$(verdict $$log $$status | paste -sd ',' | sed 's/,/, /g'); \
	if [ -z "$$reasons" ]; then \
	  printf 'negative_pivot: RTL PASS %5.1f s  %s\n' $$seconds "$$(grep -m1 '^case stride:' $$log)"; \
	else \
	  printf 'negative_pivot: RTL FAIL %5.1f s  %s\n' $$seconds "$$reasons"; \
	  grep -E "^(ERROR|FATAL)|BENCH" $$log | head -10; \
	  exit 1; \
	fi

# The mutant runs with the design's bench alone, as in the sign-off mutant
# check, and its first error must be a profile word that differs from the
# model's, so that a crash or an unread case is not taken for a catch.
negative_pivot_bad: BENCH_SUMMARIES :=
negative_pivot_bad: $(RTL) $(SIM_MODELS) $(BENCH_FILES) $(PIVOT_CASE_FILES) scripts/rtl_copy.py
	@rm -rf $(PIVOT_RUNS)/mutant && mkdir -p $(PIVOT_RUNS)/mutant
	@python3 scripts/rtl_copy.py rtl/norfork_fp_ge.sv $(PIVOT_RUNS)/mutant/norfork_fp_ge.sv $(FP_GE_MUTANT)
	@printf '%s\n' $(patsubst rtl/norfork_fp_ge.sv,$(PIVOT_RUNS)/mutant/norfork_fp_ge.sv,$(RTL)) \
	  $(SIM_MODELS) $(BENCH_FILES) > $(PIVOT_RUNS)/mutant.f
	@$(bench_verdict) \
	$(call pivot_run,$(PIVOT_RUNS)/mutant.f,mutant); \
	reasons=$$(verdict $$log 0 | paste -sd ',' | sed 's/,/, /g'); \
	first=$$(grep -m1 -E "^ERROR" $$log); \
	words=$$(grep -cE "^ERROR cycle [0-9]+ ring cycle [0-9]+: packet [0-9]+ word [0-9]+ .* is [0-9a-f]+, expected [0-9a-f]+$$" $$log); \
	if [ -n "$$reasons" ] && echo "$$first" | grep -qE ": packet [0-9]+ word [0-9]+ .* is [0-9a-f]+, expected [0-9a-f]+$$"; then \
	  printf 'negative_pivot_bad: mutant fails as it must %5.1f s  exit %s  %s profile words differ, the first %s\n' \
	    $$seconds $$status $$words "$${first#*: }"; \
	  echo "  bench pass rule, exit status taken as 0: $$reasons"; \
	else \
	  echo "negative_pivot_bad: mutant was not caught (exit $$status, pass rule: $${reasons:-pass})"; \
	  grep -E "^(ERROR|FATAL)|BENCH" $$log | head -10; \
	  exit 1; \
	fi
