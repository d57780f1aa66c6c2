#!/usr/bin/env bash
# usage: tests/unit/loop_engine/run.sh [verilator|poppy] [seed]
set -euo pipefail
cd "$(dirname "$0")/../../.."

simulator=${1:-verilator}
seed=${2:-1}
out=build/loop_engine/sim

mkdir -p "$out"
python3 model/loop_engine.py --count 20000
if [ "$simulator" = poppy ]; then
  poppy sim -f tests/unit/loop_engine/files.f --top tb --seed "$seed"
else
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb \
    --Mdir "$out" -f tests/unit/loop_engine/files.f -o tb_loop_engine > "$out/build.log"
  "$out/tb_loop_engine" +verilator+seed+"$seed"
fi
