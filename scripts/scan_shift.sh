#!/bin/sh
# usage: SIM_RUN="simulator command" scan_shift.sh NETLIST CHAIN_REPORT OUT_DIR
# SIM_RUN takes the file list after -f and the bench's plusargs, and runs module tb
set -eu

netlist=$1
report=$2
out=$3
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

[ -f "$netlist" ] || { echo "scan-shift: no netlist $netlist"; exit 1; }
[ -f "$report" ] || { echo "scan-shift: no chain report $report"; exit 1; }
mkdir -p "$out"

list=$out/files.f
{
  echo -DFUNCTIONAL
  echo -DUNIT_DELAY=
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  ls tb/models/*.sv
  echo "$netlist"
  echo tests/scan_shift/tb.sv
} > "$list"

start=$(date +%s)
status=0
$SIM_RUN -f "$list" +chains="$report" > "$out/sim.log" 2>&1 || status=$?
grep -iE '^(chain|scan-shift)|error' "$out/sim.log" | head -40
echo "scan-shift: $netlist, exit $status after $(( $(date +%s) - start )) s"
exit $status
