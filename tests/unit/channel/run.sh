#!/usr/bin/env bash
# channel and code generator unit benches under Verilator; run from anywhere
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/channel}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_code_gen -Mdir "$out/code_gen" -o tb \
  rtl/code_gen.sv tests/unit/channel/tb_code_gen.sv > "$out/code_gen.build.log" 2>&1
"$out/code_gen/tb" | tee "$out/code_gen.log"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_channel -Mdir "$out/channel" -o tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  rtl/tdcp_pkg.sv rtl/clock_gate.sv rtl/code_gen.sv rtl/channel.sv \
  tests/unit/channel/tb_channel.sv > "$out/channel.build.log" 2>&1
"$out/channel/tb" +verilator+seed+${SEED:-1} | tee "$out/channel.log"

! grep -qE "[1-9][0-9]* failed" "$out/code_gen.log" "$out/channel.log"
