#!/bin/sh
# SIM_RUN, when set, takes a file list and runs top module tb in place of the Verilator build
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/dma_stream/sim
mkdir -p "$out"

list="$out/files.f"
printf '%s\n' rtl/tdcp_pkg.sv rtl/tdcp_rev_base_pkg.sv rtl/dma_stream.sv rtl/sram_512x32.sv \
  rtl/sram_256x32.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tests/unit/dma_stream/tb.sv > "$list"

if [ -n "${SIM_RUN:-}" ]; then
  $SIM_RUN "$list"
else
  verilator --binary --timing --assert --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD --top-module tb -Mdir "$out/obj" -o tb -f "$list" > "$out/build.log" 2>&1
  "$out/obj/tb"
fi
