# unit bench of the binary32 compare, on the RTL and on the mutant that the
# design's bench lets through (~b_zero taken as b_zero in mag_le)
UNITS := build/units
FP_GE_RTL := rtl/norfork_fp_ge.sv
FP_GE_BENCH := tb/norfork_fp_ge_tb.sv
FP_GE_VECTORS ?= tests/units/fp_ge_vectors.hex
FP_GE_MUTANT := --edit 47 "~b_zero" "b_zero"

.PHONY: fp_ge_vectors fp_ge_check fp_ge_check_bad

fp_ge_vectors:
	python3 model/gen_fp_ge_vectors.py --check

# file list, log and target; sets status and summary for the verdict after it
define fp_ge_run
	@printf '%s\n' $(1) $(FP_GE_BENCH) > $(UNITS)/$(2).f
	@$(call sim_rtl,$(UNITS)/$(2).f,norfork_fp_ge_tb) +vectors=$(FP_GE_VECTORS) > $(UNITS)/$(2).log 2>&1; \
	status=$$?; log=$(UNITS)/$(2).log; \
	summary=$$(grep -m1 -E '^fp_ge: [0-9]+ vectors, [0-9]+ both negative, [0-9]+ mismatches$$' $$log); \
	mismatches=$$(echo "$$summary" | sed -nE 's/.* ([0-9]+) mismatches$$/\1/p'); \
	$(3)
endef

fp_ge_pass = \
	if [ $$status -eq 0 ] && [ "$$mismatches" = 0 ] && grep -q '^FP_GE PASS$$' $$log && \
	   ! grep -q 'FP_GE FAIL' $$log && ! grep -Eq '^(ERROR|FATAL)' $$log; then \
	  echo "fp_ge_check: PASS  $$summary"; \
	else \
	  echo "fp_ge_check: FAIL  exit $$status, $${summary:-no summary line}"; \
	  grep -E '^(ERROR|FATAL)|FP_GE' $$log | head -10; \
	  exit 1; \
	fi

# The mutant must be seen to fail by the bench's own verdict, with a full
# summary, so that a crash or an unread file is not taken for a catch.
fp_ge_fail = \
	if [ $$status -ne 0 ] && [ -n "$$mismatches" ] && [ "$$mismatches" -gt 0 ] && \
	   grep -q '^FP_GE FAIL$$' $$log && ! grep -q 'FP_GE PASS' $$log; then \
	  echo "fp_ge_check_bad: mutant fails as it must, exit $$status, $$summary"; \
	  grep -m1 '^ERROR' $$log; \
	else \
	  echo "fp_ge_check_bad: mutant was not caught (exit $$status, $${summary:-no summary line})"; \
	  grep -E '^(ERROR|FATAL)|FP_GE' $$log | head -10; \
	  exit 1; \
	fi

fp_ge_check: $(FP_GE_RTL) $(FP_GE_BENCH) $(FP_GE_VECTORS)
	@mkdir -p $(UNITS)
	$(call fp_ge_run,$(FP_GE_RTL),fp_ge,$(fp_ge_pass))

fp_ge_check_bad: $(FP_GE_RTL) $(FP_GE_BENCH) $(FP_GE_VECTORS) scripts/rtl_copy.py
	@mkdir -p $(UNITS)/mutant
	@python3 scripts/rtl_copy.py $(FP_GE_RTL) $(UNITS)/mutant/norfork_fp_ge.sv $(FP_GE_MUTANT)
	$(call fp_ge_run,$(UNITS)/mutant/norfork_fp_ge.sv,fp_ge_mutant,$(fp_ge_fail))
