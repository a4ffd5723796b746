# proofs on the two control mutants that survive the sign-off mutant check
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
mutant_proofs: $(PROOF_COPY_FILES) $(PROOF_RTL) $(wildcard formal/*.sby formal/*.sv)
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
