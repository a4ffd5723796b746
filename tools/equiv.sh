#!/usr/bin/env bash
# usage: tools/equiv.sh NETLIST STAGES RUN_DIR TOP LANES THREADS RTL...
# With EQUIV_SYNTH set to the synthesized netlist, NETLIST is a layout
# netlist, which is proved equal to the synthesized one register by register,
# and the synthesized one to the RTL.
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
layout_netlist=""
if [ -n "${EQUIV_SYNTH:-}" ]; then
  layout_netlist=$netlist
  netlist=$EQUIV_SYNTH
fi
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
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$run_dir/job.yaml"

# The layout keeps every register and its name, and copies each register
# group's clock gate, so its netlist is compared with the synthesized one
# register by register, with copies of clock gates allowed.
if [ -n "$layout_netlist" ]; then
  mkdir -p "$run_dir/layout/in"
  cp "$run_dir/in/net.v" "$run_dir/layout/in/synth.v"
  python3 scripts/remove_ports.py "$layout_netlist" "$run_dir/layout/in/layout.v" --top "$top" --port scan_out
  {
    echo "input_paths:"
    echo "  - ['in/synth.v', '$run_dir/in/ref.v.boxes']"
    echo "  - ['in/layout.v', '$run_dir/in/ref.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$(echo "$libs" | paste -sd, | sed 's/,/, /g')]"
    echo "registers: paired"
    echo "mode: strict"
    echo "clock: [clk, ring_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "cloned_gates: allow"
    echo "threads: $threads"
    echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$run_dir/layout/job.yaml"
fi

# proofs
run_job() {
  local folder=$1 label=$2 start status=0
  start=$(date +%s)
  (cd "$folder" && eqcheck --config job.yaml > verdict.log 2>&1) || status=$?
  grep -h "Verdict:" "$folder/verdict.log" || tail -5 "$folder/verdict.log"
  echo "equiv: $label exit $status after $(( $(date +%s) - start )) s, $folder"
  return "$status"
}

status=0
run_job "$run_dir" "RTL against $(basename "$netlist")" || status=$?
if [ -n "$layout_netlist" ]; then
  run_job "$run_dir/layout" "$(basename "$netlist") against $(basename "$layout_netlist")" || status=$?
fi
exit "$status"
