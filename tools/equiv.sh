#!/usr/bin/env bash
# usage: tools/equiv.sh NETLIST STAGES RUN_DIR TOP LANES THREADS RTL...
set -euo pipefail

netlist=$1
stages=$2
run_dir=$3
top=$4
lanes=$5
threads=$6
shift 6
rtl=("$@")

for input in "$netlist" "$stages/hints.lec" "${rtl[@]}"; do
  if [ ! -e "$input" ]; then
    echo "equiv: missing $input" >&2
    exit 5
  fi
done

libs=$(tclsh scripts/slow_libs.tcl)
lib_args=()
while read -r lib; do
  lib_args+=(--lib "$lib")
done <<< "$libs"

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in"
mkdir -p "$run_dir/in"

# reference
gatesyn ref --top "$top" -G LANES="$lanes" "${lib_args[@]}" \
  --remove-port scan_out --findings "$run_dir/findings.txt" \
  -o "$run_dir/in/ref.v" "${rtl[@]}" > "$run_dir/ref.log" 2>&1 \
  || { tail -20 "$run_dir/ref.log"; exit 4; }

# The scan outputs are tied low in the RTL and carry the chains in the
# layout, so they are taken off both sides.
python3 scripts/remove_ports.py "$netlist" "$run_dir/in/net.v" --top "$top" --port scan_out
cp -r "$stages" "$run_dir/in/stages"

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: [$(echo "$libs" | paste -sd, | sed 's/,/, /g')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk, ring_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  # the layout copies each register group's clock gate
  echo "cloned_gates: allow"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$run_dir/job.yaml"

# proof
cd "$run_dir"
start=$(date +%s)
status=0
eqcheck --config job.yaml > verdict.log 2>&1 || status=$?
grep -h "Verdict:" verdict.log || tail -5 verdict.log
echo "equiv: exit $status after $(( $(date +%s) - start )) s, $run_dir"
exit "$status"
