#!/usr/bin/env bash
# usage: tests/unit/loop_engine/run.sh [seed]
# SIM_RUN, when set, names another simulator's command that takes a file list and runs top tb
set -euo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
out=build/loop_engine/sim

mkdir -p "$out"
python3 model/loop_engine.py --count 20000
python3 model/loop_closed_loop.py --check
if [ -n "${SIM_RUN:-}" ]; then
  $SIM_RUN tests/unit/loop_engine/files.f
else
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb \
    --Mdir "$out" -f tests/unit/loop_engine/files.f -o tb_loop_engine > "$out/build.log"
  "$out/tb_loop_engine" +verilator+seed+"$seed"
fi
