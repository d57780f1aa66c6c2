#!/bin/sh
# usage: SIM_RUN="simulator command" run.sh OUT_DIR REVISION CHANNELS BOUND
# SIM_RUN takes the top module's name, then files and plusargs
set -eu

out=$1
revision=$2
channels=$3
bound=$4
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
design=designs/tdcp_$revision.json
mkdir -p "$out"

# package copy at the channel count asked for; the committed package keeps the built size
sed -E "s/(localparam int NUM_CHANNELS = )[0-9]+;/\1$channels;/" rtl/tdcp_pkg.sv > "$out/tdcp_pkg.sv"
if [ "$(grep -c "NUM_CHANNELS = $channels;" "$out/tdcp_pkg.sv")" -ne 1 ]; then
  echo "solve-bound: NUM_CHANNELS not found in rtl/tdcp_pkg.sv"
  exit 1
fi

list=$out/files.f
{
  echo -DFUNCTIONAL
  echo -DUNIT_DELAY=
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  ls tb/models/*.sv
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"] + design["bench"]["files"]:
    print(sys.argv[2] if path == "rtl/tdcp_pkg.sv" else path)' "$design" "$out/tdcp_pkg.sv"
} > "$list"

# workload: every channel solved and aided; integrity: a faulty channel, excluded in the final revision
status=0
for test in workload integrity; do
  log=$out/$test.log
  start=$(date +%s)
  run=0
  $SIM_RUN tdcp_tb -f "$list" +test=$test +solve_bound=$bound +period_ns=9.259 > "$log" 2>&1 || run=$?
  seconds=$(( $(date +%s) - start ))
  figure=$(sed -n 's/^FIGURE solve_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  grep -E 'channels$|epochs solved|worst epoch|failures|bound|still busy' "$log" | head -n 12 || true
  if [ -z "$figure" ]; then
    echo "solve-bound: $revision, $channels channels, $test: no solve_cycles figure (exit $run, $seconds s)"
    status=1
  elif [ "$run" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ "$figure" -gt "$bound" ]; then
    echo "solve-bound: $revision, $channels channels, $test: $figure cycles, bound $bound: FAIL (exit $run, ${last:-no verdict}, $seconds s)"
    status=1
  else
    echo "solve-bound: $revision, $channels channels, $test: $figure cycles, bound $bound: pass ($seconds s)"
  fi
done
exit $status
