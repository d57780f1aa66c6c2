#!/bin/bash
# usage: eqcheck.sh --out DIR --netlist FILE --lib FILE... [--wall SECONDS] RTL...
set -euo pipefail

libs=()
wall=3600
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --lib) libs+=("$(realpath "$2")"); shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    *) break ;;
  esac
done
threads=${EQCHECK_THREADS:-4}
start=$(date +%s)

# eqcheck refuses paths through the build link and inputs beside its job, so it runs in the real
# folder with every input one level below
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")

# reference without the scan outputs
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top tdcp "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

# netlist copy with scan_out as an inner wire
awk '
  !done && /^module tdcp *\(/ { header = 1 }
  header {
    text = text $0 "\n"
    if ($0 !~ /\);/) next
    gsub(/,[ \t\n]*scan_out[ \t\n]*\)/, ")", text)
    gsub(/scan_out,[ \t\n]*/, "", text)
    printf "%s", text
    header = 0; done = 1
    next
  }
  /^ *output +\[15:0\] +scan_out;/ { sub(/output/, "wire") }
  { print }
' "$netlist" > "$work/in/net.v"
grep -q "^ *wire \[15:0\] scan_out;" "$work/in/net.v" || { echo "eqcheck.sh: no scan_out port in $netlist"; exit 4; }

# an x of the reference may take any value where the findings name one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

quoted_libs=$(printf "'%s', " "${libs[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: tdcp"
  echo "verilog_design2_top: tdcp"
  echo "liberty_files: [${quoted_libs%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [clk_core, clk_ahb, clk_adc]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
exit $status
