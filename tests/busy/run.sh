#!/bin/sh
# usage: SIM_RUN="simulator command" run.sh OUT_DIR REVISION CHANNELS TEST [TEST ...]
# SIM_RUN takes the top module's name, then files and plusargs
set -eu

out=$1
revision=$2
channels=$3
shift 3
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
design=designs/tdcp_$revision.json
mkdir -p "$out"

# package copy at the channel count asked for, as for the solve bound
sed -E "s/(localparam int NUM_CHANNELS = )[0-9]+;/\1$channels;/" rtl/tdcp_pkg.sv > "$out/tdcp_pkg.sv"
if [ "$(grep -c "NUM_CHANNELS = $channels;" "$out/tdcp_pkg.sv")" -ne 1 ]; then
  echo "busy: NUM_CHANNELS not found in rtl/tdcp_pkg.sv"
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
  echo tests/busy/probe.sv
} > "$list"

status=0
for test in "$@"; do
  log=$out/$test.log
  run=0
  $SIM_RUN tdcp_tb -f "$list" +test=$test +period_ns=9.259 > "$log" 2>&1 || run=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$run" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "busy: $revision, $channels channels, $test: the testbench failed (exit $run, ${last:-no verdict}), see $log"
    status=1
  fi
done
exit $status
