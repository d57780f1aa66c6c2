#!/usr/bin/env bash
# sample interface unit bench under Verilator; run from anywhere
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/sample_if}
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sample_if -Mdir "$out/obj" -o tb \
  rtl/tdcp_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/sample_fifo.sv rtl/sample_if.sv \
  tests/unit/sample_if/tb_sample_if.sv > "$out/build.log" 2>&1
"$out/obj/tb" +verilator+seed+${SEED:-1} | tee "$out/sample_if.log"

! grep -qE "[1-9][0-9]* failed" "$out/sample_if.log"
