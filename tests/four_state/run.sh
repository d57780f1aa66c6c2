#!/bin/sh
# usage: SIM_RUN="simulator command" run.sh OUT_DIR RTL...
# SIM_RUN takes the file list after -f and runs module tb
set -eu

out=$1
shift
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# the RTL instantiates the kit's clock gate, so its cell model comes along
list=$out/files.f
{
  echo -DFUNCTIONAL
  echo -DUNIT_DELAY=
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  ls tb/models/*.sv
  printf '%s\n' "$@"
  echo tests/four_state/tb.sv
} > "$list"

start=$(date +%s)
status=0
$SIM_RUN -f "$list" > "$out/sim.log" 2>&1 || status=$?
grep -iE '^(power-up|rst_|all resets|four-state)|transfers|checked|error' "$out/sim.log" | head -40
echo "four-state: exit $status after $(( $(date +%s) - start )) s"
exit $status
