#!/usr/bin/env bash
# usage: tools/mutant_equiv.sh MUTANT RUN_DIR THREADS
# MUTANT is asm_port (solver line 435) or tag_valid (solver assembly line 138)
set -euo pipefail

mutant=$1
run_dir=$2
threads=$3

solver=(rtl/norfork_solver.sv rtl/norfork_solver_assembly.sv rtl/norfork_solver_program.sv
  rtl/norfork_fp_add.sv rtl/norfork_fp_from_int.sv rtl/norfork_fp_ge.sv rtl/norfork_fp_mul.sv
  rtl/norfork_fp_recip.sv rtl/norfork_fp_to_int.sv rtl/norfork_sram_128x64.sv rtl/norfork_clock_gate.sv)

case $mutant in
  asm_port)
    source_file=rtl/norfork_solver.sv
    edit=(435 "~asm_port" "~1'b0")
    ;;
  tag_valid)
    source_file=rtl/norfork_solver_assembly.sv
    edit=(138 "tag_valid[2]" "1'b1")
    ;;
  *)
    echo "mutant_equiv: unknown mutant $mutant" >&2
    exit 5
    ;;
esac

libs=$(tclsh scripts/slow_libs.tcl)
lib_args=()
while read -r lib; do
  lib_args+=(--lib "$lib")
done <<< "$libs"

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in" "$run_dir/mutant"
mkdir -p "$run_dir/in" "$run_dir/mutant"

# mutant copy of the solver sources
mutant_files=()
for file in "${solver[@]}"; do
  if [ "$file" = "$source_file" ]; then
    python3 scripts/rtl_copy.py "$file" "$run_dir/mutant/$(basename "$file")" --edit "${edit[@]}"
    mutant_files+=("$run_dir/mutant/$(basename "$file")")
  else
    mutant_files+=("$file")
  fi
done

# reference of the RTL solver
gatesyn ref --top norfork_solver "${lib_args[@]}" --findings "$run_dir/findings.txt" \
  -o "$run_dir/in/ref.v" "${solver[@]}" > "$run_dir/ref.log" 2>&1 \
  || { tail -20 "$run_dir/ref.log"; exit 4; }

# netlist of the mutant solver, registers kept by name
gatesyn --top norfork_solver "${lib_args[@]}" --threads "$threads" --period 842 \
  --same-polarity --registers keep --stages "$run_dir/in/stages" \
  -o "$run_dir/in/net.v" "${mutant_files[@]}" > "$run_dir/synth.log" 2>&1 \
  || { tail -20 "$run_dir/synth.log"; exit 4; }

# Registers are free and both designs start from the solver reset, because
# the mutant differs from the RTL only in states that the reset never
# reaches, if at all.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: norfork_solver"
  echo "verilog_design2_top: norfork_solver"
  echo "liberty_files: [$(echo "$libs" | paste -sd, | sed 's/,/, /g')]"
  echo "mode: reset"
  echo "reset: {rst: 1}"
  echo "reset_cycles: 2"
  if [ -n "${EQUIV_UNSET_REGISTERS:-}" ]; then
    echo "unset_registers: $EQUIV_UNSET_REGISTERS"
  fi
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk]"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-300}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$run_dir/job.yaml"

# proof
cd "$run_dir"
start=$(date +%s)
status=0
eqcheck --config job.yaml > verdict.log 2>&1 || status=$?
grep -h "Verdict:" verdict.log || tail -5 verdict.log
echo "mutant_equiv: $mutant exit $status after $(( $(date +%s) - start )) s, $run_dir"
exit "$status"
